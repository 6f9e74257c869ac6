// Premise of survivor 5's proof, bound into every tile

module dpd_tile_gate_premise (
  input logic clk,
  input logic gated_clk,
  input logic reset_n,
  input logic enable
);

  // Two cycles of reset in a row arm the check. Before the first reset the
  // reset register of the tile still shifts random start values.
  logic reset_held = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    reset_held <= !reset_n;
    if (reset_held && !reset_n)
      armed <= 1'b1;
  end

  // Both registers change at the same clock edge, so the check reads the
  // values the units sample, before the update.
  always @(posedge gated_clk) begin
    if (armed)
      assert (enable || !reset_n)
        else $error("premise 5: the units' clock has an edge with enable low outside reset");
  end

endmodule

bind dpd_tile dpd_tile_gate_premise gate_premise (
  .clk       (clk),
  .gated_clk (gated_clk),
  .reset_n   (reset_n),
  .enable    (enable)
);
