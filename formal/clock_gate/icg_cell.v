// Kit clock gate for the proof, as its Liberty states it: the state latch
// is open while CLK is low and takes ENA | SE, and GCLK is CLK & state.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg state;

  always @*
    if (!CLK)
      state = ENA | SE;

  assign GCLK = CLK & state;

endmodule
