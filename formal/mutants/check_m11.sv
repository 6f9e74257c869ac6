// Survivor 11: the right scale of the lowest bit pair, original against mutant
module check_m11
  import dpd_pkg::*;
(
  input logic              clk,
  input logic              reset_n,
  input logic              enable,
  input logic [29:0]       variance_left,
  input logic [29:0]       variance_right,
  input logic signed [30:0] covariance,
  input logic              variance_valid
);

  // Original
  logic [12:0]               gold_root_left;
  logic [12:0]               gold_root_right;
  logic signed [17:0]        gold_covariance_scaled;
  logic                      gold_flat;
  logic                      gold_normalize_valid;
  logic signed [SCORE_W-1:0] gold_score;

  dpd_tile_normalize gold_normalize (
    .clk               (clk),
    .reset_n           (reset_n),
    .enable            (enable),
    .variance_left     (variance_left),
    .variance_right    (variance_right),
    .covariance        (covariance),
    .variance_valid    (variance_valid),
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
  logic [12:0]               mutant_root_left;
  logic [12:0]               mutant_root_right;
  logic signed [17:0]        mutant_covariance_scaled;
  logic                      mutant_flat;
  logic                      mutant_normalize_valid;
  logic signed [SCORE_W-1:0] mutant_score;

  mutant_dpd_tile_normalize mutant_normalize (
    .clk               (clk),
    .reset_n           (reset_n),
    .enable            (enable),
    .variance_left     (variance_left),
    .variance_right    (variance_right),
    .covariance        (covariance),
    .variance_valid    (variance_valid),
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

  // Premise: a valid window's variance is 0 or at least 24
  always_comb begin
    if (enable && variance_valid)
      assume (variance_right == '0 || variance_right >= 30'd24);
  end

  // Shared products. Where both score copies multiply the same operands,
  // the mutant copy's product registers take the original's values (the
  // script abstracts them under these conditions), so that the solver never
  // compares two multipliers.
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
  // Stage invariants: flags equal, data equal wherever a valid window is not flat
  always_comb begin
    normalize_flags: assert (gold_normalize.valid_held == mutant_normalize.valid_held
                             && gold_normalize.flat_held == mutant_normalize.flat_held
                             && gold_normalize.scale_left == mutant_normalize.scale_left
                             && gold_normalize.mantissa_left == mutant_normalize.mantissa_left
                             && gold_normalize.covariance_held == mutant_normalize.covariance_held
                             && gold_flat == mutant_flat && gold_root_left == mutant_root_left);
    if (gold_normalize.valid_held && !gold_normalize.flat_held)
      normalize_held: assert (gold_normalize.scale_right == mutant_normalize.scale_right
                              && gold_normalize.mantissa_right == mutant_normalize.mantissa_right);
    if (gold_normalize_valid && !gold_flat)
      normalize_out: assert (gold_root_right == mutant_root_right
                             && gold_covariance_scaled == mutant_covariance_scaled);
    score_flags: assert (gold_score_unit.valid_left == mutant_score_unit.valid_left
                         && gold_score_unit.flat_left == mutant_score_unit.flat_left
                         && gold_score_unit.valid_partial == mutant_score_unit.valid_partial
                         && gold_score_unit.flat_partial == mutant_score_unit.flat_partial
                         && gold_score_unit.valid_right == mutant_score_unit.valid_right
                         && gold_score_unit.flat_right == mutant_score_unit.flat_right);
    if (gold_score_unit.valid_left && !gold_score_unit.flat_left)
      score_left: assert (gold_score_unit.left_low == mutant_score_unit.left_low
                          && gold_score_unit.left_high == mutant_score_unit.left_high
                          && gold_score_unit.root_right_left == mutant_score_unit.root_right_left);
    if (gold_score_unit.valid_partial && !gold_score_unit.flat_partial)
      score_partial: assert (gold_score_unit.partial == mutant_score_unit.partial
                             && gold_score_unit.root_right_partial == mutant_score_unit.root_right_partial);
    if (gold_score_unit.valid_right && !gold_score_unit.flat_right)
      score_right: assert (gold_score_unit.right_low == mutant_score_unit.right_low
                           && gold_score_unit.right_high == mutant_score_unit.right_high);
  end
`endif

endmodule
