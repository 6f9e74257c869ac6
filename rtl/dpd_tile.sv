// Correlation tile. It scores the right stream against the left stream at one
// shift by ZNCC over a 5 x 5 window and folds the score into the running best
// record of each lane. Both streams leave two steps after they arrive, the
// right one moved a lane east, and a score is ready BEST_LAG steps after its
// left column, just as that column's record arrives from the west.
module dpd_tile
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pipe_en,
  input  logic                    scan_en,
  input  logic [LANES*COL_W-1:0]  west_left_col,
  input  logic [LANES*FLAG_W-1:0] west_left_flags,
  input  logic [LANES*COL_W-1:0]  west_right_col,
  input  logic [LANES*FLAG_W-1:0] west_right_flags,
  input  logic [LANES*REC_W-1:0]  west_best,
  input  logic [PT_W-1:0]         west_pt_data,
  input  logic                    west_pt_valid,
  input  logic [SCAN_W-1:0]       scan_in,
  output logic [LANES*COL_W-1:0]  east_left_col,
  output logic [LANES*FLAG_W-1:0] east_left_flags,
  output logic [LANES*COL_W-1:0]  east_right_col,
  output logic [LANES*FLAG_W-1:0] east_right_flags,
  output logic [LANES*REC_W-1:0]  east_best,
  output logic [PT_W-1:0]         east_pt_data,
  output logic                    east_pt_valid,
  output logic [SCAN_W-1:0]       scan_out
);

  localparam int SUM_W = PIX_W + 3;
  localparam int SQUARE_W = 2 * PIX_W + 3;
  localparam int WINDOW_SUM_W = PIX_W + 5;
  localparam int WINDOW_SQUARE_W = 2 * PIX_W + 5;
  localparam int VARIANCE_W = 2 * WINDOW_SUM_W;
  localparam int COVARIANCE_W = VARIANCE_W + 1;
  localparam int ROOT_W = 13;
  localparam int SCALED_W = 18;

  logic reset_n;
  logic enable;
  logic gated_clk;

  logic [LANES*COL_W-1:0]  left_col;
  logic [LANES*FLAG_W-1:0] left_flags;
  logic [LANES*COL_W-1:0]  right_col;
  logic [LANES*FLAG_W-1:0] right_flags;

  logic [LANES-1:0][SUM_W-1:0]    sum_left;
  logic [LANES-1:0][SUM_W-1:0]    sum_right;
  logic [LANES-1:0][SQUARE_W-1:0] square_left;
  logic [LANES-1:0][SQUARE_W-1:0] square_right;
  logic [LANES-1:0][SQUARE_W-1:0] square_cross;
  logic [LANES-1:0]               column_valid;

  logic [LANES-1:0][WINDOW_SUM_W-1:0]    window_sum_left;
  logic [LANES-1:0][WINDOW_SUM_W-1:0]    window_sum_right;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_left;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_right;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_cross;
  logic [LANES-1:0]                      window_valid;

  logic [LANES-1:0][VARIANCE_W-1:0]          variance_left;
  logic [LANES-1:0][VARIANCE_W-1:0]          variance_right;
  logic signed [LANES-1:0][COVARIANCE_W-1:0] covariance;
  logic [LANES-1:0]                          variance_valid;

  logic [LANES-1:0][ROOT_W-1:0]          root_left;
  logic [LANES-1:0][ROOT_W-1:0]          root_right;
  logic signed [LANES-1:0][SCALED_W-1:0] covariance_scaled;
  logic [LANES-1:0]                      flat;
  logic [LANES-1:0]                      normalize_valid;

  logic signed [LANES-1:0][SCORE_W-1:0] score;

  // reset and enable at the north edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      enable <= 1'b0;
    else
      enable <= pipe_en;
  end

  // Clock of the units
  // Every register of the units holds while enable is low outside reset, so
  // their clock stops then. It runs in reset for the registers that clear.
  // The pass-through bank and the two registers above stay on clk.
  dpd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable | ~reset_n),
    .gated_clk (gated_clk)
  );

  // column streams
  dpd_tile_columns u_columns (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .enable           (enable),
    .west_left_col    (west_left_col),
    .west_left_flags  (west_left_flags),
    .west_right_col   (west_right_col),
    .west_right_flags (west_right_flags),
    .left_col         (left_col),
    .left_flags       (left_flags),
    .right_col        (right_col),
    .right_flags      (right_flags),
    .east_left_col    (east_left_col),
    .east_left_flags  (east_left_flags),
    .east_right_col   (east_right_col),
    .east_right_flags (east_right_flags)
  );

  // column sums
  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    dpd_tile_column_sums u_column_sums (
      .clk          (gated_clk),
      .reset_n      (reset_n),
      .enable       (enable),
      .left_col     (left_col[lane*COL_W +: COL_W]),
      .left_flags   (left_flags[lane*FLAG_W +: FLAG_W]),
      .right_col    (right_col[lane*COL_W +: COL_W]),
      .right_flags  (right_flags[lane*FLAG_W +: FLAG_W]),
      .sum_left     (sum_left[lane]),
      .sum_right    (sum_right[lane]),
      .square_left  (square_left[lane]),
      .square_right (square_right[lane]),
      .square_cross (square_cross[lane]),
      .valid        (column_valid[lane])
    );
  end

  // window sums
  dpd_tile_window u_window (
    .clk                 (gated_clk),
    .reset_n             (reset_n),
    .enable              (enable),
    .sum_left            (sum_left),
    .sum_right           (sum_right),
    .square_left         (square_left),
    .square_right        (square_right),
    .square_cross        (square_cross),
    .column_valid        (column_valid),
    .window_sum_left     (window_sum_left),
    .window_sum_right    (window_sum_right),
    .window_square_left  (window_square_left),
    .window_square_right (window_square_right),
    .window_square_cross (window_square_cross),
    .window_valid        (window_valid)
  );

  // score per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_score
    dpd_tile_variance u_variance (
      .clk                 (gated_clk),
      .reset_n             (reset_n),
      .enable              (enable),
      .window_sum_left     (window_sum_left[lane]),
      .window_sum_right    (window_sum_right[lane]),
      .window_square_left  (window_square_left[lane]),
      .window_square_right (window_square_right[lane]),
      .window_square_cross (window_square_cross[lane]),
      .window_valid        (window_valid[lane]),
      .variance_left       (variance_left[lane]),
      .variance_right      (variance_right[lane]),
      .covariance          (covariance[lane]),
      .valid               (variance_valid[lane])
    );

    dpd_tile_normalize u_normalize (
      .clk               (gated_clk),
      .reset_n           (reset_n),
      .enable            (enable),
      .variance_left     (variance_left[lane]),
      .variance_right    (variance_right[lane]),
      .covariance        (covariance[lane]),
      .variance_valid    (variance_valid[lane]),
      .root_left         (root_left[lane]),
      .root_right        (root_right[lane]),
      .covariance_scaled (covariance_scaled[lane]),
      .flat              (flat[lane]),
      .valid             (normalize_valid[lane])
    );

    dpd_tile_score u_score (
      .clk               (gated_clk),
      .reset_n           (reset_n),
      .enable            (enable),
      .root_left         (root_left[lane]),
      .root_right        (root_right[lane]),
      .covariance_scaled (covariance_scaled[lane]),
      .flat              (flat[lane]),
      .normalize_valid   (normalize_valid[lane]),
      .score             (score[lane])
    );

    dpd_tile_best u_best (
      .clk       (gated_clk),
      .enable    (enable),
      .west_best (west_best[lane*REC_W +: REC_W]),
      .score     (score[lane]),
      .east_best (east_best[lane*REC_W +: REC_W])
    );
  end

  // pass-through
  dpd_tile_passthrough u_passthrough (
    .clk           (clk),
    .west_pt_data  (west_pt_data),
    .west_pt_valid (west_pt_valid),
    .east_pt_data  (east_pt_data),
    .east_pt_valid (east_pt_valid)
  );

  // Scan chains are stitched in layout, so scan_in and scan_en stay open here.
  assign scan_out = '0;

endmodule
