// Clock gate held open: the clock passes whatever the enable
module dpd_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
