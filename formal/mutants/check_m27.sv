// Survivor 27: bit 30 of the partial covariance difference, original against mutant
module check_m27
  import dpd_pkg::*;
(
  input logic        clk,
  input logic        reset_n,
  input logic        enable,
  input logic [14:0] window_sum_left,
  input logic [14:0] window_sum_right,
  input logic [24:0] window_square_left,
  input logic [24:0] window_square_right,
  input logic [24:0] window_square_cross,
  input logic        window_valid
);

  // Original
  logic [29:0]               gold_variance_left;
  logic [29:0]               gold_variance_right;
  logic signed [30:0]        gold_covariance;
  logic                      gold_variance_valid;
  logic [12:0]               gold_root_left;
  logic [12:0]               gold_root_right;
  logic signed [17:0]        gold_covariance_scaled;
  logic                      gold_flat;
  logic                      gold_normalize_valid;
  logic signed [SCORE_W-1:0] gold_score;

  dpd_tile_variance gold_variance (
    .clk                 (clk),
    .reset_n             (reset_n),
    .enable              (enable),
    .window_sum_left     (window_sum_left),
    .window_sum_right    (window_sum_right),
    .window_square_left  (window_square_left),
    .window_square_right (window_square_right),
    .window_square_cross (window_square_cross),
    .window_valid        (window_valid),
    .variance_left       (gold_variance_left),
    .variance_right      (gold_variance_right),
    .covariance          (gold_covariance),
    .valid               (gold_variance_valid)
  );

  dpd_tile_normalize gold_normalize (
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

  // Mutant
  logic [29:0]               mutant_variance_left;
  logic [29:0]               mutant_variance_right;
  logic signed [30:0]        mutant_covariance;
  logic                      mutant_variance_valid;
  logic [12:0]               mutant_root_left;
  logic [12:0]               mutant_root_right;
  logic signed [17:0]        mutant_covariance_scaled;
  logic                      mutant_flat;
  logic                      mutant_normalize_valid;
  logic signed [SCORE_W-1:0] mutant_score;

  mutant_dpd_tile_variance mutant_variance (
    .clk                 (clk),
    .reset_n             (reset_n),
    .enable              (enable),
    .window_sum_left     (window_sum_left),
    .window_sum_right    (window_sum_right),
    .window_square_left  (window_square_left),
    .window_square_right (window_square_right),
    .window_square_cross (window_square_cross),
    .window_valid        (window_valid),
    .variance_left       (mutant_variance_left),
    .variance_right      (mutant_variance_right),
    .covariance          (mutant_covariance),
    .valid               (mutant_variance_valid)
  );

  dpd_tile_normalize mutant_normalize (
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

  // Premise: a valid variance is below 2^28
  always_comb begin
    if (enable && gold_variance_valid)
      assume (gold_variance_left < 30'd268435456 && gold_variance_right < 30'd268435456);
  end

  // Shared products, as for survivor 11
  (* keep *) logic share_left;
  (* keep *) logic share_right;
  logic share_left_seen;
  logic share_right_seen;

  assign share_left = enable && gold_covariance_scaled == mutant_covariance_scaled
                      && gold_root_left == mutant_root_left;
  assign share_right = enable && gold_score_unit.partial == mutant_score_unit.partial
                       && gold_score_unit.root_right_partial == mutant_score_unit.root_right_partial;

  always_ff @(posedge clk) begin
    share_left_seen <= share_left;
    share_right_seen <= share_right;
  end

  always_comb begin
    if (share_left_seen)
      assume (gold_score_unit.left_low == mutant_score_unit.left_low
              && gold_score_unit.left_high == mutant_score_unit.left_high);
    if (share_right_seen)
      assume (gold_score_unit.right_low == mutant_score_unit.right_low
              && gold_score_unit.right_high == mutant_score_unit.right_high);
  end

  // Outputs
  always_comb begin
    outputs: assert (gold_score == mutant_score && gold_normalize_valid == mutant_normalize_valid);
  end

`ifndef OUTPUTS_ONLY
  // Stage invariants: only covariance bit 30 differs, and it is shifted out of every valid window
  always_comb begin
    variance_stage: assert (gold_variance.low_left == mutant_variance.low_left
                            && gold_variance.low_right == mutant_variance.low_right
                            && gold_variance.low_cross == mutant_variance.low_cross
                            && gold_variance.high_left == mutant_variance.high_left
                            && gold_variance.high_right == mutant_variance.high_right
                            && gold_variance.scaled_left == mutant_variance.scaled_left
                            && gold_variance.scaled_right == mutant_variance.scaled_right
                            && gold_variance.high_cross == mutant_variance.high_cross
                            && gold_variance.scaled_cross == mutant_variance.scaled_cross
                            && gold_variance.valid_product == mutant_variance.valid_product
                            && gold_variance_left == mutant_variance_left
                            && gold_variance_right == mutant_variance_right
                            && gold_variance_valid == mutant_variance_valid
                            && gold_covariance[29:0] == mutant_covariance[29:0]);
    normalize_held: assert (gold_normalize.scale_left == mutant_normalize.scale_left
                            && gold_normalize.scale_right == mutant_normalize.scale_right
                            && gold_normalize.mantissa_left == mutant_normalize.mantissa_left
                            && gold_normalize.mantissa_right == mutant_normalize.mantissa_right
                            && gold_normalize.flat_held == mutant_normalize.flat_held
                            && gold_normalize.valid_held == mutant_normalize.valid_held
                            && gold_normalize.covariance_held[29:0] == mutant_normalize.covariance_held[29:0]);
    if (gold_normalize.valid_held)
      normalize_scale: assert (gold_normalize.scale_left <= 4'd13 && gold_normalize.scale_right <= 4'd13);
    normalize_flags: assert (gold_root_left == mutant_root_left && gold_root_right == mutant_root_right
                             && gold_flat == mutant_flat);
    if (gold_normalize_valid)
      normalize_out: assert (gold_covariance_scaled == mutant_covariance_scaled);
    score_flags: assert (gold_score_unit.valid_left == mutant_score_unit.valid_left
                         && gold_score_unit.flat_left == mutant_score_unit.flat_left
                         && gold_score_unit.valid_partial == mutant_score_unit.valid_partial
                         && gold_score_unit.flat_partial == mutant_score_unit.flat_partial
                         && gold_score_unit.valid_right == mutant_score_unit.valid_right
                         && gold_score_unit.flat_right == mutant_score_unit.flat_right);
    if (gold_score_unit.valid_left)
      score_left: assert (gold_score_unit.left_low == mutant_score_unit.left_low
                          && gold_score_unit.left_high == mutant_score_unit.left_high
                          && gold_score_unit.root_right_left == mutant_score_unit.root_right_left);
    if (gold_score_unit.valid_partial)
      score_partial: assert (gold_score_unit.partial == mutant_score_unit.partial
                             && gold_score_unit.root_right_partial == mutant_score_unit.root_right_partial);
    if (gold_score_unit.valid_right)
      score_right: assert (gold_score_unit.right_low == mutant_score_unit.right_low
                           && gold_score_unit.right_high == mutant_score_unit.right_high);
  end
`endif

endmodule
