// Five-row sums of one left and right column pair: pixels, squares and cross
// products. The fifteen 10 x 10 products are registered one by one and added
// in the next stage, because even a pair of products per stage leaves too
// little margin at the slow corner.
// The score is valid when both centre columns are interior and vertically
// valid and come from rows of the same parity.
module dpd_tile_column_sums
  import dpd_pkg::*;
#(
  localparam int SUM_W = PIX_W + 3,
  localparam int SQUARE_W = 2 * PIX_W + 3
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                enable,
  input  logic [COL_W-1:0]    left_col,
  input  logic [FLAG_W-1:0]   left_flags,
  input  logic [COL_W-1:0]    right_col,
  input  logic [FLAG_W-1:0]   right_flags,
  output logic [SUM_W-1:0]    sum_left,
  output logic [SUM_W-1:0]    sum_right,
  output logic [SQUARE_W-1:0] square_left,
  output logic [SQUARE_W-1:0] square_right,
  output logic [SQUARE_W-1:0] square_cross,
  output logic                valid
);

  localparam int PRODUCT_W = 2 * PIX_W;

  logic [ROWS-1:0][PIX_W-1:0]     left_pixel;
  logic [ROWS-1:0][PIX_W-1:0]     right_pixel;
  logic [SUM_W-1:0]               sum_left_next;
  logic [SUM_W-1:0]               sum_right_next;
  logic                           valid_next;

  logic [SUM_W-1:0]               sum_left_product;
  logic [SUM_W-1:0]               sum_right_product;
  logic [ROWS-1:0][PRODUCT_W-1:0] left_product;
  logic [ROWS-1:0][PRODUCT_W-1:0] right_product;
  logic [ROWS-1:0][PRODUCT_W-1:0] cross_product;
  logic                           valid_product;
  logic [SQUARE_W-1:0]            square_left_next;
  logic [SQUARE_W-1:0]            square_right_next;
  logic [SQUARE_W-1:0]            square_cross_next;

  // products per row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign left_pixel[row] = left_col[row*PIX_W +: PIX_W];
    assign right_pixel[row] = right_col[row*PIX_W +: PIX_W];

    always_ff @(posedge clk) begin
      if (enable) begin
        left_product[row] <= left_pixel[row] * left_pixel[row];
        right_product[row] <= right_pixel[row] * right_pixel[row];
        cross_product[row] <= left_pixel[row] * right_pixel[row];
      end
    end
  end

  // pixel sums
  always_comb begin
    sum_left_next = '0;
    sum_right_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      sum_left_next = sum_left_next + SUM_W'(left_pixel[row]);
      sum_right_next = sum_right_next + SUM_W'(right_pixel[row]);
    end
  end

  assign valid_next = left_flags[F_INTERIOR]
                    & left_flags[F_VVALID]
                    & right_flags[F_INTERIOR]
                    & right_flags[F_VVALID]
                    & (left_flags[F_PARITY] == right_flags[F_PARITY]);

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_left_product <= sum_left_next;
      sum_right_product <= sum_right_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_product <= 1'b0;
    else if (enable)
      valid_product <= valid_next;
  end

  // row sums
  always_comb begin
    square_left_next = '0;
    square_right_next = '0;
    square_cross_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      square_left_next = square_left_next + SQUARE_W'(left_product[row]);
      square_right_next = square_right_next + SQUARE_W'(right_product[row]);
      square_cross_next = square_cross_next + SQUARE_W'(cross_product[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_left <= sum_left_product;
      sum_right <= sum_right_product;
      square_left <= square_left_next;
      square_right <= square_right_next;
      square_cross <= square_cross_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (enable)
      valid <= valid_product;
  end

endmodule
