// Survivor 14: bit 11 of p1 in tile 0's incoming record, original against mutant
module check_m14
  import dpd_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic [TILES-1:0]        enable,
  input logic [REC_W-1:0]        west_best,
  input logic [TILES*SCORE_W-1:0] scores,
  input logic                    chain_en,
  input logic [REC_W-1:0]        other_lane_0,
  input logic [REC_W-1:0]        other_lane_2,
  input logic [LANES*COL_W-1:0]  tile_left_col,
  input logic [LANES*FLAG_W-1:0] tile_left_flags,
  input logic [4:0]              cfg_base
);

  localparam logic [REC_W-1:0] EMPTY_RECORD = {SCORE_MIN, 1'b0, SCORE_MIN, SCORE_MIN, SCORE_MIN, 3'd0};

  // Premise: tile 0 starts from the empty record, both in its incoming
  // register and at its west port. The script leaves those two registers
  // uninitialised, so that the first step can set them here.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (west_best == EMPTY_RECORD);
    if (!started)
      assume (gold_first.incoming == EMPTY_RECORD && mutant_first.incoming_held == EMPTY_RECORD);
  end

  // Running best of lane 1 through the eight tiles
  logic [REC_W-1:0] gold_record [TILES+1];
  logic [REC_W-1:0] mutant_record [TILES+1];

  assign gold_record[0] = west_best;
  assign mutant_record[0] = west_best;

  dpd_tile_best gold_first (
    .clk       (clk),
    .enable    (enable[0]),
    .west_best (gold_record[0]),
    .score     (scores[0 +: SCORE_W]),
    .east_best (gold_record[1])
  );

  mutant_dpd_tile_best mutant_first (
    .clk       (clk),
    .enable    (enable[0]),
    .west_best (mutant_record[0]),
    .score     (scores[0 +: SCORE_W]),
    .east_best (mutant_record[1])
  );

  for (genvar t = 1; t < TILES; t++) begin : g_tile
    dpd_tile_best gold_best (
      .clk       (clk),
      .enable    (enable[t]),
      .west_best (gold_record[t]),
      .score     (scores[t*SCORE_W +: SCORE_W]),
      .east_best (gold_record[t+1])
    );

    dpd_tile_best mutant_best (
      .clk       (clk),
      .enable    (enable[t]),
      .west_best (mutant_record[t]),
      .score     (scores[t*SCORE_W +: SCORE_W]),
      .east_best (mutant_record[t+1])
    );
  end

  // Fit
  logic                   gold_res_valid;
  logic [LANES*20-1:0]    gold_res_data;
  logic [LANES*PIX_W-1:0] gold_res_pix;
  logic [LANES-1:0]       gold_res_real;
  logic                   mutant_res_valid;
  logic [LANES*20-1:0]    mutant_res_data;
  logic [LANES*PIX_W-1:0] mutant_res_pix;
  logic [LANES-1:0]       mutant_res_real;

  dpd_subpixel gold_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_en        (chain_en),
    .tile_best       ({other_lane_2, gold_record[TILES], other_lane_0}),
    .tile_left_col   (tile_left_col),
    .tile_left_flags (tile_left_flags),
    .cfg_base        (cfg_base),
    .res_valid       (gold_res_valid),
    .res_data        (gold_res_data),
    .res_pix         (gold_res_pix),
    .res_real        (gold_res_real)
  );

  dpd_subpixel mutant_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_en        (chain_en),
    .tile_best       ({other_lane_2, mutant_record[TILES], other_lane_0}),
    .tile_left_col   (tile_left_col),
    .tile_left_flags (tile_left_flags),
    .cfg_base        (cfg_base),
    .res_valid       (mutant_res_valid),
    .res_data        (mutant_res_data),
    .res_pix         (mutant_res_pix),
    .res_real        (mutant_res_real)
  );

  // Outputs
  always_comb begin
    outputs: assert (gold_res_valid == mutant_res_valid && gold_res_data == mutant_res_data
                     && gold_res_pix == mutant_res_pix && gold_res_real == mutant_res_real);
  end

`ifndef OUTPUTS_ONLY
  // Records equal but for p1 bit 11, which may differ only while c0 is still the minimum
  function automatic logic related(input logic [REC_W-1:0] gold, input logic [REC_W-1:0] mutant);
    return gold[REC_W-1:47] == mutant[REC_W-1:47] && gold[45:0] == mutant[45:0]
           && (gold[46] == mutant[46] || gold[34:19] == SCORE_MIN);
  endfunction

  // Stage invariants
  always_comb begin
    first_incoming: assert (gold_first.incoming == EMPTY_RECORD && mutant_first.incoming_held == EMPTY_RECORD);
  end

  for (genvar t = 1; t <= TILES; t++) begin : g_chain
    always_comb begin
      east: assert (related(gold_record[t], mutant_record[t]));
    end
  end

  for (genvar t = 1; t < TILES; t++) begin : g_incoming
    always_comb begin
      incoming: assert (related(g_tile[t].gold_best.incoming, g_tile[t].mutant_best.incoming));
    end
  end

  always_comb begin
    fit_loads: assert (gold_fit.align_load == mutant_fit.align_load && gold_fit.base_seen == mutant_fit.base_seen
                       && gold_fit.stage_load == mutant_fit.stage_load);
    fit_valid: assert (gold_fit.align_valid == mutant_fit.align_valid && gold_fit.fit_valid == mutant_fit.fit_valid
                       && gold_fit.divide_valid == mutant_fit.divide_valid);
  end

  for (genvar k = 0; k < BEST_LAG; k++) begin : g_delay
    always_comb begin
      fit_delay: assert (gold_fit.pix_delay[k] == mutant_fit.pix_delay[k]
                         && gold_fit.real_delay[k] == mutant_fit.real_delay[k]);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_comb begin
      align: assert (gold_fit.g_lane[j].align_dist == mutant_fit.g_lane[j].align_dist
                     && gold_fit.g_lane[j].align_m1 == mutant_fit.g_lane[j].align_m1
                     && gold_fit.g_lane[j].align_c0 == mutant_fit.g_lane[j].align_c0
                     && gold_fit.g_lane[j].align_pix == mutant_fit.g_lane[j].align_pix
                     && gold_fit.g_lane[j].align_real == mutant_fit.g_lane[j].align_real
                     && (gold_fit.g_lane[j].align_p1 == mutant_fit.g_lane[j].align_p1
                         || (j == 1 && gold_fit.g_lane[j].align_c0 == SCORE_MIN)));
      fit_flags: assert (gold_fit.g_lane[j].fit_offset_en == mutant_fit.g_lane[j].fit_offset_en
                         && gold_fit.g_lane[j].fit_shift == mutant_fit.g_lane[j].fit_shift
                         && gold_fit.g_lane[j].fit_conf == mutant_fit.g_lane[j].fit_conf
                         && gold_fit.g_lane[j].fit_pix == mutant_fit.g_lane[j].fit_pix
                         && gold_fit.g_lane[j].fit_real == mutant_fit.g_lane[j].fit_real);
      if (gold_fit.g_lane[j].fit_offset_en || j != 1)
        fit_terms: assert (gold_fit.g_lane[j].fit_num == mutant_fit.g_lane[j].fit_num
                           && gold_fit.g_lane[j].fit_den == mutant_fit.g_lane[j].fit_den
                           && gold_fit.g_lane[j].fit_negate == mutant_fit.g_lane[j].fit_negate);
    end

    for (genvar s = 0; s < 5; s++) begin : g_step
      always_comb begin
        divide_flags: assert (gold_fit.g_lane[j].div_offset_en[s] == mutant_fit.g_lane[j].div_offset_en[s]
                              && gold_fit.g_lane[j].div_shift[s] == mutant_fit.g_lane[j].div_shift[s]
                              && gold_fit.g_lane[j].div_conf[s] == mutant_fit.g_lane[j].div_conf[s]
                              && gold_fit.g_lane[j].div_pix[s] == mutant_fit.g_lane[j].div_pix[s]
                              && gold_fit.g_lane[j].div_real[s] == mutant_fit.g_lane[j].div_real[s]);
        if (gold_fit.g_lane[j].div_offset_en[s] || j != 1)
          divide_terms: assert (gold_fit.g_lane[j].div_rem[s] == mutant_fit.g_lane[j].div_rem[s]
                                && gold_fit.g_lane[j].div_den[s] == mutant_fit.g_lane[j].div_den[s]
                                && gold_fit.g_lane[j].div_quot[s] == mutant_fit.g_lane[j].div_quot[s]
                                && gold_fit.g_lane[j].div_clamp[s] == mutant_fit.g_lane[j].div_clamp[s]
                                && gold_fit.g_lane[j].div_negate[s] == mutant_fit.g_lane[j].div_negate[s]);
      end
    end
  end
`endif

endmodule
