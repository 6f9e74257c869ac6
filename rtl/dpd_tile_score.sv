// Score of one window pair from the scaled covariance and the two reciprocal
// roots, then clamped to +-16384. Each of the two products is split at bit 7
// of the root into two short products, which the next stage adds. A flat
// window scores 0 and an invalid one the minimum.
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

  localparam int LOW_W = 7;
  localparam int HIGH_W = ROOT_W - LOW_W;
  localparam int LOW_PRODUCT_W = SCALED_W + LOW_W;
  localparam int HIGH_PRODUCT_W = SCALED_W + HIGH_W;
  localparam int PRODUCT_W = SCALED_W + ROOT_W;
  localparam int LEFT_SHIFT = 12;
  localparam int RIGHT_SHIFT = 13;
  localparam logic signed [SCALED_W-1:0] SCORE_HIGH = SCALED_W'(16384);
  localparam logic signed [SCALED_W-1:0] SCORE_LOW = -SCALED_W'(16384);

  logic signed [LOW_PRODUCT_W-1:0]  left_low;
  logic signed [HIGH_PRODUCT_W-1:0] left_high;
  logic [ROOT_W-1:0]                root_right_left;
  logic                             flat_left;
  logic                             valid_left;

  logic signed [PRODUCT_W-1:0]      left_product;
  logic signed [SCALED_W-1:0]       partial;
  logic [ROOT_W-1:0]                root_right_partial;
  logic                             flat_partial;
  logic                             valid_partial;

  logic signed [LOW_PRODUCT_W-1:0]  right_low;
  logic signed [HIGH_PRODUCT_W-1:0] right_high;
  logic                             flat_right;
  logic                             valid_right;

  logic signed [PRODUCT_W-1:0]      right_product;
  logic signed [SCALED_W-1:0]       raw;
  logic signed [SCORE_W-1:0]        score_next;

  // c1 * TL in two halves
  always_ff @(posedge clk) begin
    if (enable) begin
      left_low <= covariance_scaled * $signed({1'b0, root_left[LOW_W-1:0]});
      left_high <= covariance_scaled * $signed({1'b0, root_left[ROOT_W-1:LOW_W]});
      root_right_left <= root_right;
      flat_left <= flat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_left <= 1'b0;
    else if (enable)
      valid_left <= normalize_valid;
  end

  // p1 = (c1 * TL) >>> 12
  assign left_product = (PRODUCT_W'(left_high) <<< LOW_W) + PRODUCT_W'(left_low);

  always_ff @(posedge clk) begin
    if (enable) begin
      partial <= left_product[LEFT_SHIFT +: SCALED_W];
      root_right_partial <= root_right_left;
      flat_partial <= flat_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_partial <= 1'b0;
    else if (enable)
      valid_partial <= valid_left;
  end

  // p1 * TR in two halves
  always_ff @(posedge clk) begin
    if (enable) begin
      right_low <= partial * $signed({1'b0, root_right_partial[LOW_W-1:0]});
      right_high <= partial * $signed({1'b0, root_right_partial[ROOT_W-1:LOW_W]});
      flat_right <= flat_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_right <= 1'b0;
    else if (enable)
      valid_right <= valid_partial;
  end

  // s = (p1 * TR) >>> 13
  assign right_product = (PRODUCT_W'(right_high) <<< LOW_W) + PRODUCT_W'(right_low);
  assign raw = right_product[RIGHT_SHIFT +: SCALED_W];

  // clamp and special cases
  always_comb begin
    if (!valid_right)
      score_next = SCORE_MIN;
    else if (flat_right)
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
