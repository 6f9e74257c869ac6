// Five-row sums of one left and right column pair: pixels, squares and cross
// products. We add the fifteen 10 x 10 products in two stages, pairs of rows
// first, because one tree of all five rows misses the clock by far.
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

  localparam int GROUPS = (ROWS + 1) / 2;
  localparam int PRODUCT_W = 2 * PIX_W;
  localparam int PAIR_W = PRODUCT_W + 1;

  logic [ROWS-1:0][PIX_W-1:0]     left_pixel;
  logic [ROWS-1:0][PIX_W-1:0]     right_pixel;
  logic [ROWS-1:0][PRODUCT_W-1:0] left_product;
  logic [ROWS-1:0][PRODUCT_W-1:0] right_product;
  logic [ROWS-1:0][PRODUCT_W-1:0] cross_product;

  logic [SUM_W-1:0]               sum_left_next;
  logic [SUM_W-1:0]               sum_right_next;
  logic [GROUPS-1:0][PAIR_W-1:0]  pair_left_next;
  logic [GROUPS-1:0][PAIR_W-1:0]  pair_right_next;
  logic [GROUPS-1:0][PAIR_W-1:0]  pair_cross_next;
  logic                           valid_next;

  logic [SUM_W-1:0]               sum_left_pair;
  logic [SUM_W-1:0]               sum_right_pair;
  logic [GROUPS-1:0][PAIR_W-1:0]  pair_left;
  logic [GROUPS-1:0][PAIR_W-1:0]  pair_right;
  logic [GROUPS-1:0][PAIR_W-1:0]  pair_cross;
  logic                           valid_pair;
  logic [SQUARE_W-1:0]            square_left_next;
  logic [SQUARE_W-1:0]            square_right_next;
  logic [SQUARE_W-1:0]            square_cross_next;

  // products per row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign left_pixel[row] = left_col[row*PIX_W +: PIX_W];
    assign right_pixel[row] = right_col[row*PIX_W +: PIX_W];
    assign left_product[row] = left_pixel[row] * left_pixel[row];
    assign right_product[row] = right_pixel[row] * right_pixel[row];
    assign cross_product[row] = left_pixel[row] * right_pixel[row];
  end

  // row pairs
  always_comb begin
    sum_left_next = '0;
    sum_right_next = '0;
    pair_left_next = '0;
    pair_right_next = '0;
    pair_cross_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      sum_left_next = sum_left_next + SUM_W'(left_pixel[row]);
      sum_right_next = sum_right_next + SUM_W'(right_pixel[row]);
      pair_left_next[row/2] = pair_left_next[row/2] + PAIR_W'(left_product[row]);
      pair_right_next[row/2] = pair_right_next[row/2] + PAIR_W'(right_product[row]);
      pair_cross_next[row/2] = pair_cross_next[row/2] + PAIR_W'(cross_product[row]);
    end
  end

  assign valid_next = left_flags[F_INTERIOR]
                    & left_flags[F_VVALID]
                    & right_flags[F_INTERIOR]
                    & right_flags[F_VVALID]
                    & (left_flags[F_PARITY] == right_flags[F_PARITY]);

  // stage 1
  always_ff @(posedge clk) begin
    if (enable) begin
      sum_left_pair <= sum_left_next;
      sum_right_pair <= sum_right_next;
      pair_left <= pair_left_next;
      pair_right <= pair_right_next;
      pair_cross <= pair_cross_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_pair <= 1'b0;
    else if (enable)
      valid_pair <= valid_next;
  end

  // stage 2
  always_comb begin
    square_left_next = '0;
    square_right_next = '0;
    square_cross_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      square_left_next = square_left_next + SQUARE_W'(pair_left[group]);
      square_right_next = square_right_next + SQUARE_W'(pair_right[group]);
      square_cross_next = square_cross_next + SQUARE_W'(pair_cross[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_left <= sum_left_pair;
      sum_right <= sum_right_pair;
      square_left <= square_left_next;
      square_right <= square_right_next;
      square_cross <= square_cross_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (enable)
      valid <= valid_pair;
  end

endmodule
