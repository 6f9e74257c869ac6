// Variances and covariance of one window pair, scaled by the 25 pixels of the
// window. Each 15 x 15 product of the sums is split at bit 8 of its second
// factor into two short products in the first stage, and the second stage
// subtracts both halves from 25 times the sum of products.
module dpd_tile_variance
  import dpd_pkg::*;
#(
  localparam int WINDOW_SUM_W = PIX_W + 5,
  localparam int WINDOW_SQUARE_W = 2 * PIX_W + 5,
  localparam int VARIANCE_W = 2 * WINDOW_SUM_W,
  localparam int COVARIANCE_W = VARIANCE_W + 1
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           enable,
  input  logic [WINDOW_SUM_W-1:0]        window_sum_left,
  input  logic [WINDOW_SUM_W-1:0]        window_sum_right,
  input  logic [WINDOW_SQUARE_W-1:0]     window_square_left,
  input  logic [WINDOW_SQUARE_W-1:0]     window_square_right,
  input  logic [WINDOW_SQUARE_W-1:0]     window_square_cross,
  input  logic                           window_valid,
  output logic [VARIANCE_W-1:0]          variance_left,
  output logic [VARIANCE_W-1:0]          variance_right,
  output logic signed [COVARIANCE_W-1:0] covariance,
  output logic                           valid
);

  localparam logic [4:0] PIXELS = 5'(ROWS * ROWS);
  localparam int LOW_W = 8;
  localparam int HIGH_W = WINDOW_SUM_W - LOW_W;
  localparam int LOW_PRODUCT_W = WINDOW_SUM_W + LOW_W;
  localparam int HIGH_PRODUCT_W = WINDOW_SUM_W + HIGH_W;

  logic [LOW_PRODUCT_W-1:0]  low_left;
  logic [LOW_PRODUCT_W-1:0]  low_right;
  logic [LOW_PRODUCT_W-1:0]  low_cross;
  logic [HIGH_PRODUCT_W-1:0] high_left;
  logic [HIGH_PRODUCT_W-1:0] high_right;
  logic [HIGH_PRODUCT_W-1:0] high_cross;
  logic [VARIANCE_W-1:0]     scaled_left;
  logic [VARIANCE_W-1:0]     scaled_right;
  logic [VARIANCE_W-1:0]     scaled_cross;
  logic                      valid_product;

  // split products and scaled sums of products
  always_ff @(posedge clk) begin
    if (enable) begin
      low_left <= window_sum_left * window_sum_left[LOW_W-1:0];
      low_right <= window_sum_right * window_sum_right[LOW_W-1:0];
      low_cross <= window_sum_left * window_sum_right[LOW_W-1:0];
      high_left <= window_sum_left * window_sum_left[WINDOW_SUM_W-1:LOW_W];
      high_right <= window_sum_right * window_sum_right[WINDOW_SUM_W-1:LOW_W];
      high_cross <= window_sum_left * window_sum_right[WINDOW_SUM_W-1:LOW_W];
      scaled_left <= PIXELS * window_square_left;
      scaled_right <= PIXELS * window_square_right;
      scaled_cross <= PIXELS * window_square_cross;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_product <= 1'b0;
    else if (enable)
      valid_product <= window_valid;
  end

  // differences
  always_ff @(posedge clk) begin
    if (enable) begin
      variance_left <= scaled_left - (VARIANCE_W'(high_left) << LOW_W) - VARIANCE_W'(low_left);
      variance_right <= scaled_right - (VARIANCE_W'(high_right) << LOW_W) - VARIANCE_W'(low_right);
      covariance <= COVARIANCE_W'(scaled_cross)
                  - (COVARIANCE_W'(high_cross) << LOW_W)
                  - COVARIANCE_W'(low_cross);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (enable)
      valid <= valid_product;
  end

endmodule
