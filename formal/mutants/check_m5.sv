// Survivor 5: bit 9 of sum_left_product's hold value in tile 3, original against mutant from the column registers
// to the running best
module check_m5
  import dpd_pkg::*;
(
  input logic                    clk,
  input logic                    reset_n,
  input logic                    enable,
  input logic [LANES*COL_W-1:0]  west_left_col,
  input logic [LANES*FLAG_W-1:0] west_left_flags,
  input logic [LANES*COL_W-1:0]  west_right_col,
  input logic [LANES*FLAG_W-1:0] west_right_flags,
  input logic [LANES*REC_W-1:0]  west_best
);

  localparam int SUM_W = PIX_W + 3;
  localparam int SQUARE_W = 2 * PIX_W + 3;
  localparam int WINDOW_SUM_W = PIX_W + 5;
  localparam int WINDOW_SQUARE_W = 2 * PIX_W + 5;
  localparam int VARIANCE_W = 2 * WINDOW_SUM_W;
  localparam int COVARIANCE_W = VARIANCE_W + 1;
  localparam int ROOT_W = 13;
  localparam int SCALED_W = 18;

  // Premise: each step is an edge of the units' clock, which the tile's entry
  // gate passes only with enable high or in reset. The open run leaves it out
  // and must fail.
`ifndef GATE_OPEN
  always_comb begin
    assume (enable || !reset_n);
  end
`endif

  // Lanes that carry the mutant
  // The script gives this register no start value, so it holds a free choice
  // of lanes over the whole run.
  logic [LANES-1:0] mutated;

  always_ff @(posedge clk) begin
    mutated <= mutated;
  end

`ifdef OUTPUTS_ONLY
  // Search aid
  // The search at the outputs alone runs a stream that advances at every
  // step, with left columns of one grey level and a right column that
  // repeats, so that the original scores every valid window as flat. On a
  // free stream the solver finds no changed score within several minutes.
  logic [PIX_W-1:0]       left_level;
  logic [LANES*COL_W-1:0] right_column;

  always_ff @(posedge clk) begin
    left_level <= left_level;
    right_column <= right_column;
  end

  always_comb begin
    assume (enable && reset_n);
    assume (west_left_col == {LANES*ROWS{left_level}});
    assume (west_right_col == right_column);
  end
`endif

  // Column registers, the same in both copies
  logic [LANES*COL_W-1:0]  left_col;
  logic [LANES*FLAG_W-1:0] left_flags;
  logic [LANES*COL_W-1:0]  right_col;
  logic [LANES*FLAG_W-1:0] right_flags;
  logic [LANES*COL_W-1:0]  east_left_col;
  logic [LANES*FLAG_W-1:0] east_left_flags;
  logic [LANES*COL_W-1:0]  east_right_col;
  logic [LANES*FLAG_W-1:0] east_right_flags;

  dpd_tile_columns columns (
    .clk              (clk),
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

  // Column sums
  logic [LANES-1:0][SUM_W-1:0]    gold_sum_left;
  logic [LANES-1:0][SUM_W-1:0]    gold_sum_right;
  logic [LANES-1:0][SQUARE_W-1:0] gold_square_left;
  logic [LANES-1:0][SQUARE_W-1:0] gold_square_right;
  logic [LANES-1:0][SQUARE_W-1:0] gold_square_cross;
  logic [LANES-1:0]               gold_column_valid;
  logic [LANES-1:0][SUM_W-1:0]    mutant_sum_left;
  logic [LANES-1:0][SUM_W-1:0]    mutant_sum_right;
  logic [LANES-1:0][SQUARE_W-1:0] mutant_square_left;
  logic [LANES-1:0][SQUARE_W-1:0] mutant_square_right;
  logic [LANES-1:0][SQUARE_W-1:0] mutant_square_cross;
  logic [LANES-1:0]               mutant_column_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    logic [SUM_W-1:0]    sum_left;
    logic [SUM_W-1:0]    sum_right;
    logic [SQUARE_W-1:0] square_left;
    logic [SQUARE_W-1:0] square_right;
    logic [SQUARE_W-1:0] square_cross;
    logic                valid;

    dpd_tile_column_sums gold_sums (
      .clk          (clk),
      .reset_n      (reset_n),
      .enable       (enable),
      .left_col     (left_col[lane*COL_W +: COL_W]),
      .left_flags   (left_flags[lane*FLAG_W +: FLAG_W]),
      .right_col    (right_col[lane*COL_W +: COL_W]),
      .right_flags  (right_flags[lane*FLAG_W +: FLAG_W]),
      .sum_left     (gold_sum_left[lane]),
      .sum_right    (gold_sum_right[lane]),
      .square_left  (gold_square_left[lane]),
      .square_right (gold_square_right[lane]),
      .square_cross (gold_square_cross[lane]),
      .valid        (gold_column_valid[lane])
    );

    mutant_dpd_tile_column_sums mutant_sums (
      .clk          (clk),
      .reset_n      (reset_n),
      .enable       (enable),
      .left_col     (left_col[lane*COL_W +: COL_W]),
      .left_flags   (left_flags[lane*FLAG_W +: FLAG_W]),
      .right_col    (right_col[lane*COL_W +: COL_W]),
      .right_flags  (right_flags[lane*FLAG_W +: FLAG_W]),
      .sum_left     (sum_left),
      .sum_right    (sum_right),
      .square_left  (square_left),
      .square_right (square_right),
      .square_cross (square_cross),
      .valid        (valid)
    );

    // An unmutated lane of the mutant's tile is the original unit.
    assign mutant_sum_left[lane] = mutated[lane] ? sum_left : gold_sum_left[lane];
    assign mutant_sum_right[lane] = mutated[lane] ? sum_right : gold_sum_right[lane];
    assign mutant_square_left[lane] = mutated[lane] ? square_left : gold_square_left[lane];
    assign mutant_square_right[lane] = mutated[lane] ? square_right : gold_square_right[lane];
    assign mutant_square_cross[lane] = mutated[lane] ? square_cross : gold_square_cross[lane];
    assign mutant_column_valid[lane] = mutated[lane] ? valid : gold_column_valid[lane];
  end

  // Window sums
  logic [LANES-1:0][WINDOW_SUM_W-1:0]    gold_window_sum_left;
  logic [LANES-1:0][WINDOW_SUM_W-1:0]    gold_window_sum_right;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] gold_window_square_left;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] gold_window_square_right;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] gold_window_square_cross;
  logic [LANES-1:0]                      gold_window_valid;
  logic [LANES-1:0][WINDOW_SUM_W-1:0]    mutant_window_sum_left;
  logic [LANES-1:0][WINDOW_SUM_W-1:0]    mutant_window_sum_right;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] mutant_window_square_left;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] mutant_window_square_right;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] mutant_window_square_cross;
  logic [LANES-1:0]                      mutant_window_valid;

  dpd_tile_window gold_window (
    .clk                 (clk),
    .reset_n             (reset_n),
    .enable              (enable),
    .sum_left            (gold_sum_left),
    .sum_right           (gold_sum_right),
    .square_left         (gold_square_left),
    .square_right        (gold_square_right),
    .square_cross        (gold_square_cross),
    .column_valid        (gold_column_valid),
    .window_sum_left     (gold_window_sum_left),
    .window_sum_right    (gold_window_sum_right),
    .window_square_left  (gold_window_square_left),
    .window_square_right (gold_window_square_right),
    .window_square_cross (gold_window_square_cross),
    .window_valid        (gold_window_valid)
  );

  dpd_tile_window mutant_window (
    .clk                 (clk),
    .reset_n             (reset_n),
    .enable              (enable),
    .sum_left            (mutant_sum_left),
    .sum_right           (mutant_sum_right),
    .square_left         (mutant_square_left),
    .square_right        (mutant_square_right),
    .square_cross        (mutant_square_cross),
    .column_valid        (mutant_column_valid),
    .window_sum_left     (mutant_window_sum_left),
    .window_sum_right    (mutant_window_sum_right),
    .window_square_left  (mutant_window_square_left),
    .window_square_right (mutant_window_square_right),
    .window_square_cross (mutant_window_square_cross),
    .window_valid        (mutant_window_valid)
  );

  // Score and running best per lane
  logic [LANES*REC_W-1:0] gold_east_best;
  logic [LANES*REC_W-1:0] mutant_east_best;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_score
    logic [VARIANCE_W-1:0]          gold_variance_left;
    logic [VARIANCE_W-1:0]          gold_variance_right;
    logic signed [COVARIANCE_W-1:0] gold_covariance;
    logic                           gold_variance_valid;
    logic [ROOT_W-1:0]              gold_root_left;
    logic [ROOT_W-1:0]              gold_root_right;
    logic signed [SCALED_W-1:0]     gold_covariance_scaled;
    logic                           gold_flat;
    logic                           gold_normalize_valid;
    logic signed [SCORE_W-1:0]      gold_score;
    logic [VARIANCE_W-1:0]          mutant_variance_left;
    logic [VARIANCE_W-1:0]          mutant_variance_right;
    logic signed [COVARIANCE_W-1:0] mutant_covariance;
    logic                           mutant_variance_valid;
    logic [ROOT_W-1:0]              mutant_root_left;
    logic [ROOT_W-1:0]              mutant_root_right;
    logic signed [SCALED_W-1:0]     mutant_covariance_scaled;
    logic                           mutant_flat;
    logic                           mutant_normalize_valid;
    logic signed [SCORE_W-1:0]      mutant_score;

    // original
    dpd_tile_variance gold_variance_unit (
      .clk                 (clk),
      .reset_n             (reset_n),
      .enable              (enable),
      .window_sum_left     (gold_window_sum_left[lane]),
      .window_sum_right    (gold_window_sum_right[lane]),
      .window_square_left  (gold_window_square_left[lane]),
      .window_square_right (gold_window_square_right[lane]),
      .window_square_cross (gold_window_square_cross[lane]),
      .window_valid        (gold_window_valid[lane]),
      .variance_left       (gold_variance_left),
      .variance_right      (gold_variance_right),
      .covariance          (gold_covariance),
      .valid               (gold_variance_valid)
    );

    dpd_tile_normalize gold_normalize_unit (
      .clk               (clk),
      .reset_n           (reset_n),
      .enable            (enable),
      .variance_left     (gold_variance_left),
      .variance_right    (gold_variance_right),
      .covariance        (gold_covariance),
      .variance_valid    (gold_variance_valid),
      .root_left         (gold_root_left),
      .root_right        (gold_root_right),
      .covariance_scaled (gold_covariance_scaled),
      .flat              (gold_flat),
      .valid             (gold_normalize_valid)
    );

    dpd_tile_score gold_score_unit (
      .clk               (clk),
      .reset_n           (reset_n),
      .enable            (enable),
      .root_left         (gold_root_left),
      .root_right        (gold_root_right),
      .covariance_scaled (gold_covariance_scaled),
      .flat              (gold_flat),
      .normalize_valid   (gold_normalize_valid),
      .score             (gold_score)
    );

    dpd_tile_best gold_best_unit (
      .clk       (clk),
      .enable    (enable),
      .west_best (west_best[lane*REC_W +: REC_W]),
      .score     (gold_score),
      .east_best (gold_east_best[lane*REC_W +: REC_W])
    );

    // mutant
    dpd_tile_variance mutant_variance_unit (
      .clk                 (clk),
      .reset_n             (reset_n),
      .enable              (enable),
      .window_sum_left     (mutant_window_sum_left[lane]),
      .window_sum_right    (mutant_window_sum_right[lane]),
      .window_square_left  (mutant_window_square_left[lane]),
      .window_square_right (mutant_window_square_right[lane]),
      .window_square_cross (mutant_window_square_cross[lane]),
      .window_valid        (mutant_window_valid[lane]),
      .variance_left       (mutant_variance_left),
      .variance_right      (mutant_variance_right),
      .covariance          (mutant_covariance),
      .valid               (mutant_variance_valid)
    );

    dpd_tile_normalize mutant_normalize_unit (
      .clk               (clk),
      .reset_n           (reset_n),
      .enable            (enable),
      .variance_left     (mutant_variance_left),
      .variance_right    (mutant_variance_right),
      .covariance        (mutant_covariance),
      .variance_valid    (mutant_variance_valid),
      .root_left         (mutant_root_left),
      .root_right        (mutant_root_right),
      .covariance_scaled (mutant_covariance_scaled),
      .flat              (mutant_flat),
      .valid             (mutant_normalize_valid)
    );

    dpd_tile_score mutant_score_unit (
      .clk               (clk),
      .reset_n           (reset_n),
      .enable            (enable),
      .root_left         (mutant_root_left),
      .root_right        (mutant_root_right),
      .covariance_scaled (mutant_covariance_scaled),
      .flat              (mutant_flat),
      .normalize_valid   (mutant_normalize_valid),
      .score             (mutant_score)
    );

    dpd_tile_best mutant_best_unit (
      .clk       (clk),
      .enable    (enable),
      .west_best (west_best[lane*REC_W +: REC_W]),
      .score     (mutant_score),
      .east_best (mutant_east_best[lane*REC_W +: REC_W])
    );

    // Shared products
    // The script lets the mutant's product registers load a free value
    // wherever their factors equal the original's, and the step after ties
    // it to the original's product. That spares the solver a second copy of
    // each multiplier.
    (* keep *) logic share_window;
    (* keep *) logic share_left;
    (* keep *) logic share_right;
    logic            share_window_seen;
    logic            share_left_seen;
    logic            share_right_seen;

    assign share_window = enable && gold_window_sum_left[lane] == mutant_window_sum_left[lane]
                          && gold_window_sum_right[lane] == mutant_window_sum_right[lane]
                          && gold_window_square_left[lane] == mutant_window_square_left[lane]
                          && gold_window_square_right[lane] == mutant_window_square_right[lane]
                          && gold_window_square_cross[lane] == mutant_window_square_cross[lane];
    assign share_left = enable && gold_covariance_scaled == mutant_covariance_scaled
                        && gold_root_left == mutant_root_left;
    assign share_right = enable && gold_score_unit.partial == mutant_score_unit.partial
                         && gold_score_unit.root_right_partial == mutant_score_unit.root_right_partial;

    always_ff @(posedge clk) begin
      share_window_seen <= share_window;
      share_left_seen <= share_left;
      share_right_seen <= share_right;
    end

    always_comb begin
      if (share_window_seen)
        assume (gold_variance_unit.low_left == mutant_variance_unit.low_left
                && gold_variance_unit.low_right == mutant_variance_unit.low_right
                && gold_variance_unit.low_cross == mutant_variance_unit.low_cross
                && gold_variance_unit.high_left == mutant_variance_unit.high_left
                && gold_variance_unit.high_right == mutant_variance_unit.high_right
                && gold_variance_unit.high_cross == mutant_variance_unit.high_cross
                && gold_variance_unit.scaled_left == mutant_variance_unit.scaled_left
                && gold_variance_unit.scaled_right == mutant_variance_unit.scaled_right
                && gold_variance_unit.scaled_cross == mutant_variance_unit.scaled_cross);
      if (share_left_seen)
        assume (gold_score_unit.left_low == mutant_score_unit.left_low
                && gold_score_unit.left_high == mutant_score_unit.left_high);
      if (share_right_seen)
        assume (gold_score_unit.right_low == mutant_score_unit.right_low
                && gold_score_unit.right_high == mutant_score_unit.right_high);
    end
  end

  // Outputs
  // The column streams leave through the shared column registers, so the
  // running best is the only output of the tile that the sums reach.
  always_comb begin
    outputs: assert (gold_east_best == mutant_east_best);
  end

`ifndef OUTPUTS_ONLY
  // Stage invariants
  // A held sum that differs was taken in reset and lies in a column that is
  // not valid, between two columns that are not valid either. Reset clears
  // the flags of the column registers, so the column after it is not valid.
  logic [LANES-1:0] held_differs;
  logic [LANES-1:0] loaded_differs;
  logic [LANES-1:0] gold_valid_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_differs
    assign held_differs[lane] = mutated[lane]
      && g_column[lane].gold_sums.sum_left_product != g_column[lane].mutant_sums.sum_left_product;
    assign loaded_differs[lane] = gold_sum_left[lane] != mutant_sum_left[lane];
    assign gold_valid_product[lane] = g_column[lane].gold_sums.valid_product;
  end

  always_comb begin
    if (held_differs != '0)
      held: assert (left_flags == '0 && right_flags == '0 && gold_valid_product == '0 && gold_column_valid == '0
                    && gold_window.valid_history == '0);
    if (loaded_differs != '0)
      loaded: assert (gold_valid_product == '0 && gold_column_valid == '0 && gold_window.valid_history == '0);
    window_flags: assert (gold_window.valid_history == mutant_window.valid_history
                          && gold_window_valid == mutant_window_valid);
    if (gold_window.column_history[1] != mutant_window.column_history[1])
      window_centre: assert (gold_window.valid_history == '0 && gold_column_valid == '0);
    if (gold_window.column_history[2] != mutant_window.column_history[2])
      window_oldest: assert (gold_window.valid_history == '0);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    always_comb begin
      sums_other: assert (g_column[lane].gold_sums.left_product == g_column[lane].mutant_sums.left_product
                          && g_column[lane].gold_sums.right_product == g_column[lane].mutant_sums.right_product
                          && g_column[lane].gold_sums.cross_product == g_column[lane].mutant_sums.cross_product
                          && g_column[lane].gold_sums.sum_right_product
                             == g_column[lane].mutant_sums.sum_right_product
                          && g_column[lane].gold_sums.valid_product == g_column[lane].mutant_sums.valid_product
                          && gold_sum_right[lane] == g_column[lane].sum_right
                          && gold_square_left[lane] == g_column[lane].square_left
                          && gold_square_right[lane] == g_column[lane].square_right
                          && gold_square_cross[lane] == g_column[lane].square_cross
                          && gold_column_valid[lane] == g_column[lane].valid);
      if (gold_window_valid[lane])
        window: assert (gold_window_sum_left[lane] == mutant_window_sum_left[lane]
                        && gold_window_sum_right[lane] == mutant_window_sum_right[lane]
                        && gold_window_square_left[lane] == mutant_window_square_left[lane]
                        && gold_window_square_right[lane] == mutant_window_square_right[lane]
                        && gold_window_square_cross[lane] == mutant_window_square_cross[lane]);

      variance_flags: assert (g_score[lane].gold_variance_unit.valid_product
                              == g_score[lane].mutant_variance_unit.valid_product
                              && g_score[lane].gold_variance_valid == g_score[lane].mutant_variance_valid);
      if (g_score[lane].gold_variance_unit.valid_product)
        variance_products: assert (g_score[lane].gold_variance_unit.low_left
                                   == g_score[lane].mutant_variance_unit.low_left
                                   && g_score[lane].gold_variance_unit.low_right
                                      == g_score[lane].mutant_variance_unit.low_right
                                   && g_score[lane].gold_variance_unit.low_cross
                                      == g_score[lane].mutant_variance_unit.low_cross
                                   && g_score[lane].gold_variance_unit.high_left
                                      == g_score[lane].mutant_variance_unit.high_left
                                   && g_score[lane].gold_variance_unit.high_right
                                      == g_score[lane].mutant_variance_unit.high_right
                                   && g_score[lane].gold_variance_unit.high_cross
                                      == g_score[lane].mutant_variance_unit.high_cross
                                   && g_score[lane].gold_variance_unit.scaled_left
                                      == g_score[lane].mutant_variance_unit.scaled_left
                                   && g_score[lane].gold_variance_unit.scaled_right
                                      == g_score[lane].mutant_variance_unit.scaled_right
                                   && g_score[lane].gold_variance_unit.scaled_cross
                                      == g_score[lane].mutant_variance_unit.scaled_cross);
      if (g_score[lane].gold_variance_valid)
        variance: assert (g_score[lane].gold_variance_left == g_score[lane].mutant_variance_left
                          && g_score[lane].gold_variance_right == g_score[lane].mutant_variance_right
                          && g_score[lane].gold_covariance == g_score[lane].mutant_covariance);

      normalize_flags: assert (g_score[lane].gold_normalize_unit.valid_held
                               == g_score[lane].mutant_normalize_unit.valid_held
                               && g_score[lane].gold_normalize_valid == g_score[lane].mutant_normalize_valid);
      if (g_score[lane].gold_normalize_unit.valid_held)
        normalize_held: assert (g_score[lane].gold_normalize_unit.scale_left
                                == g_score[lane].mutant_normalize_unit.scale_left
                                && g_score[lane].gold_normalize_unit.scale_right
                                   == g_score[lane].mutant_normalize_unit.scale_right
                                && g_score[lane].gold_normalize_unit.mantissa_left
                                   == g_score[lane].mutant_normalize_unit.mantissa_left
                                && g_score[lane].gold_normalize_unit.mantissa_right
                                   == g_score[lane].mutant_normalize_unit.mantissa_right
                                && g_score[lane].gold_normalize_unit.covariance_held
                                   == g_score[lane].mutant_normalize_unit.covariance_held
                                && g_score[lane].gold_normalize_unit.flat_held
                                   == g_score[lane].mutant_normalize_unit.flat_held);
      if (g_score[lane].gold_normalize_valid)
        normalize: assert (g_score[lane].gold_root_left == g_score[lane].mutant_root_left
                           && g_score[lane].gold_root_right == g_score[lane].mutant_root_right
                           && g_score[lane].gold_covariance_scaled == g_score[lane].mutant_covariance_scaled
                           && g_score[lane].gold_flat == g_score[lane].mutant_flat);

      score_flags: assert (g_score[lane].gold_score_unit.valid_left == g_score[lane].mutant_score_unit.valid_left
                           && g_score[lane].gold_score_unit.valid_partial
                              == g_score[lane].mutant_score_unit.valid_partial
                           && g_score[lane].gold_score_unit.valid_right
                              == g_score[lane].mutant_score_unit.valid_right);
      if (g_score[lane].gold_score_unit.valid_left)
        score_left: assert (g_score[lane].gold_score_unit.left_low == g_score[lane].mutant_score_unit.left_low
                            && g_score[lane].gold_score_unit.left_high == g_score[lane].mutant_score_unit.left_high
                            && g_score[lane].gold_score_unit.root_right_left
                               == g_score[lane].mutant_score_unit.root_right_left
                            && g_score[lane].gold_score_unit.flat_left == g_score[lane].mutant_score_unit.flat_left);
      if (g_score[lane].gold_score_unit.valid_partial)
        score_partial: assert (g_score[lane].gold_score_unit.partial == g_score[lane].mutant_score_unit.partial
                               && g_score[lane].gold_score_unit.root_right_partial
                                  == g_score[lane].mutant_score_unit.root_right_partial
                               && g_score[lane].gold_score_unit.flat_partial
                                  == g_score[lane].mutant_score_unit.flat_partial);
      if (g_score[lane].gold_score_unit.valid_right)
        score_right: assert (g_score[lane].gold_score_unit.right_low == g_score[lane].mutant_score_unit.right_low
                             && g_score[lane].gold_score_unit.right_high
                                == g_score[lane].mutant_score_unit.right_high
                             && g_score[lane].gold_score_unit.flat_right
                                == g_score[lane].mutant_score_unit.flat_right);
      score: assert (g_score[lane].gold_score == g_score[lane].mutant_score);
      best: assert (g_score[lane].gold_best_unit.incoming == g_score[lane].mutant_best_unit.incoming);
    end
  end
`endif

endmodule
