// Variances and covariance of one window pair, scaled by the 25 pixels of the
// window. The three 15 x 15 products take the first stage and the subtractions
// the second.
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

  logic [VARIANCE_W-1:0]      product_left;
  logic [VARIANCE_W-1:0]      product_right;
  logic [VARIANCE_W-1:0]      product_cross;
  logic [WINDOW_SQUARE_W-1:0] square_left;
  logic [WINDOW_SQUARE_W-1:0] square_right;
  logic [WINDOW_SQUARE_W-1:0] square_cross;
  logic                       valid_product;

  // sum products
  always_ff @(posedge clk) begin
    if (enable) begin
      product_left <= window_sum_left * window_sum_left;
      product_right <= window_sum_right * window_sum_right;
      product_cross <= window_sum_left * window_sum_right;
      square_left <= window_square_left;
      square_right <= window_square_right;
      square_cross <= window_square_cross;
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
      variance_left <= VARIANCE_W'(PIXELS * square_left) - product_left;
      variance_right <= VARIANCE_W'(PIXELS * square_right) - product_right;
      covariance <= COVARIANCE_W'(PIXELS * square_cross) - COVARIANCE_W'(product_cross);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (enable)
      valid <= valid_product;
  end

endmodule
