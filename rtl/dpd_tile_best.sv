// Running best of one lane. The record from the west meets this tile's score
// of the same left column and leaves east one step later.
module dpd_tile_best
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic [REC_W-1:0]          west_best,
  input  logic signed [SCORE_W-1:0] score,
  output logic [REC_W-1:0]          east_best
);

  typedef struct packed {
    logic signed [SCORE_W-1:0] own;
    logic                      pending;
    logic signed [SCORE_W-1:0] above;
    logic signed [SCORE_W-1:0] best;
    logic signed [SCORE_W-1:0] below;
    logic [2:0]                distance;
  } record_t;

  record_t incoming;
  record_t updated;

  always_ff @(posedge clk) begin
    if (enable)
      incoming <= west_best;
  end

  // record update
  always_comb begin
    updated = incoming;
    updated.distance = incoming.distance + 3'd1;
    updated.own = score;
    if (score > incoming.best) begin
      updated.distance = 3'd0;
      updated.below = incoming.own;
      updated.best = score;
      updated.above = SCORE_MIN;
      updated.pending = 1'b1;
    end else if (incoming.pending) begin
      updated.above = score;
      updated.pending = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable)
      east_best <= updated;
  end

endmodule
