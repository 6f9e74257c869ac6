// Score of one window pair from the scaled covariance and the two reciprocal
// roots, one product per stage, then clamped to +-16384. A flat window scores
// 0 and an invalid one the minimum.
module dpd_tile_score
  import dpd_pkg::*;
#(
  localparam int ROOT_W = 13,
  localparam int SCALED_W = 18
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       enable,
  input  logic [ROOT_W-1:0]          root_left,
  input  logic [ROOT_W-1:0]          root_right,
  input  logic signed [SCALED_W-1:0] covariance_scaled,
  input  logic                       flat,
  input  logic                       normalize_valid,
  output logic signed [SCORE_W-1:0]  score
);

  localparam int PRODUCT_W = SCALED_W + ROOT_W + 1;
  localparam int LEFT_SHIFT = 12;
  localparam int RIGHT_SHIFT = 13;
  localparam logic signed [SCALED_W-1:0] SCORE_HIGH = SCALED_W'(16384);
  localparam logic signed [SCALED_W-1:0] SCORE_LOW = -SCALED_W'(16384);

  logic signed [PRODUCT_W-1:0] product_left;
  logic signed [PRODUCT_W-1:0] product_right;

  logic signed [SCALED_W-1:0]  partial;
  logic [ROOT_W-1:0]           root_right_held;
  logic                        flat_partial;
  logic                        valid_partial;

  logic signed [SCALED_W-1:0]  raw;
  logic                        flat_raw;
  logic                        valid_raw;

  logic signed [SCORE_W-1:0]   score_next;

  // p1 = (c1 * TL) >>> 12
  assign product_left = covariance_scaled * $signed({1'b0, root_left});

  always_ff @(posedge clk) begin
    if (enable) begin
      partial <= product_left[LEFT_SHIFT +: SCALED_W];
      root_right_held <= root_right;
      flat_partial <= flat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_partial <= 1'b0;
    else if (enable)
      valid_partial <= normalize_valid;
  end

  // s = (p1 * TR) >>> 13
  assign product_right = partial * $signed({1'b0, root_right_held});

  always_ff @(posedge clk) begin
    if (enable) begin
      raw <= product_right[RIGHT_SHIFT +: SCALED_W];
      flat_raw <= flat_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_raw <= 1'b0;
    else if (enable)
      valid_raw <= valid_partial;
  end

  // clamp and special cases
  always_comb begin
    if (!valid_raw)
      score_next = SCORE_MIN;
    else if (flat_raw)
      score_next = '0;
    else if (raw > SCORE_HIGH)
      score_next = SCORE_W'(SCORE_HIGH);
    else if (raw < SCORE_LOW)
      score_next = SCORE_W'(SCORE_LOW);
    else
      score_next = SCORE_W'(raw);
  end

  always_ff @(posedge clk) begin
    if (enable)
      score <= score_next;
  end

endmodule
