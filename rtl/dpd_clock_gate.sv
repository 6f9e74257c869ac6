// Clock gate: one of the kit's integrated clock gate cells
module dpd_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The test enable is tied low here and joined to scan_en in layout, as the
  // synthesized gates' test enables are.
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
