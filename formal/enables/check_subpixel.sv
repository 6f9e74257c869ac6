// Subpixel stage enables: the RTL against a patched copy, whose stages load in every cycle in the proof. Both start
// in reset, as the top's units do, because the enables load the stages from there on.
module check_subpixel
  import dpd_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    chain_en,
  input logic [LANES*REC_W-1:0]  tile_best,
  input logic [LANES*COL_W-1:0]  tile_left_col,
  input logic [LANES*FLAG_W-1:0] tile_left_flags,
  input logic [4:0]              cfg_base
);

  // Reset in the first cycle
  logic started = 1'b0;
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign unit_rst_n = rst_n & started;

  logic                   rtl_valid;
  logic [LANES*20-1:0]    rtl_data;
  logic [LANES*PIX_W-1:0] rtl_pix;
  logic [LANES-1:0]       rtl_real;
  logic                   patched_valid;
  logic [LANES*20-1:0]    patched_data;
  logic [LANES*PIX_W-1:0] patched_pix;
  logic [LANES-1:0]       patched_real;

  dpd_subpixel rtl_unit (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .chain_en        (chain_en),
    .tile_best       (tile_best),
    .tile_left_col   (tile_left_col),
    .tile_left_flags (tile_left_flags),
    .cfg_base        (cfg_base),
    .res_valid       (rtl_valid),
    .res_data        (rtl_data),
    .res_pix         (rtl_pix),
    .res_real        (rtl_real)
  );

  patched_dpd_subpixel patched_unit (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .chain_en        (chain_en),
    .tile_best       (tile_best),
    .tile_left_col   (tile_left_col),
    .tile_left_flags (tile_left_flags),
    .cfg_base        (cfg_base),
    .res_valid       (patched_valid),
    .res_data        (patched_data),
    .res_pix         (patched_pix),
    .res_real        (patched_real)
  );

  always_comb begin
    outputs: assert (rtl_valid == patched_valid && rtl_data == patched_data && rtl_pix == patched_pix
                     && rtl_real == patched_real);
  end

`ifndef OUTPUTS_ONLY
  // Every register of the two copies equal but the enables' own, which makes the outputs' equality inductive
  always_comb begin
    delays: assert (rtl_unit.pix_delay == patched_unit.pix_delay && rtl_unit.real_delay == patched_unit.real_delay
                    && rtl_unit.align_valid == patched_unit.align_valid && rtl_unit.fit_valid == patched_unit.fit_valid
                    && rtl_unit.divide_valid == patched_unit.divide_valid
                    && rtl_unit.align_load == patched_unit.align_load);
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_comb begin
      aligned: assert (rtl_unit.g_lane[j].align_dist == patched_unit.g_lane[j].align_dist
                       && rtl_unit.g_lane[j].align_m1 == patched_unit.g_lane[j].align_m1
                       && rtl_unit.g_lane[j].align_c0 == patched_unit.g_lane[j].align_c0
                       && rtl_unit.g_lane[j].align_p1 == patched_unit.g_lane[j].align_p1
                       && rtl_unit.g_lane[j].align_pix == patched_unit.g_lane[j].align_pix
                       && rtl_unit.g_lane[j].align_real == patched_unit.g_lane[j].align_real);
      fit: assert (rtl_unit.g_lane[j].fit_num == patched_unit.g_lane[j].fit_num
                   && rtl_unit.g_lane[j].fit_den == patched_unit.g_lane[j].fit_den
                   && rtl_unit.g_lane[j].fit_negate == patched_unit.g_lane[j].fit_negate
                   && rtl_unit.g_lane[j].fit_offset_en == patched_unit.g_lane[j].fit_offset_en
                   && rtl_unit.g_lane[j].fit_shift == patched_unit.g_lane[j].fit_shift
                   && rtl_unit.g_lane[j].fit_conf == patched_unit.g_lane[j].fit_conf
                   && rtl_unit.g_lane[j].fit_pix == patched_unit.g_lane[j].fit_pix
                   && rtl_unit.g_lane[j].fit_real == patched_unit.g_lane[j].fit_real);
    end

    for (genvar s = 0; s < 5; s++) begin : g_step
      always_comb begin
        divide: assert (rtl_unit.g_lane[j].div_rem[s] == patched_unit.g_lane[j].div_rem[s]
                        && rtl_unit.g_lane[j].div_den[s] == patched_unit.g_lane[j].div_den[s]
                        && rtl_unit.g_lane[j].div_quot[s] == patched_unit.g_lane[j].div_quot[s]
                        && rtl_unit.g_lane[j].div_clamp[s] == patched_unit.g_lane[j].div_clamp[s]
                        && rtl_unit.g_lane[j].div_negate[s] == patched_unit.g_lane[j].div_negate[s]
                        && rtl_unit.g_lane[j].div_offset_en[s] == patched_unit.g_lane[j].div_offset_en[s]
                        && rtl_unit.g_lane[j].div_shift[s] == patched_unit.g_lane[j].div_shift[s]
                        && rtl_unit.g_lane[j].div_conf[s] == patched_unit.g_lane[j].div_conf[s]
                        && rtl_unit.g_lane[j].div_pix[s] == patched_unit.g_lane[j].div_pix[s]
                        && rtl_unit.g_lane[j].div_real[s] == patched_unit.g_lane[j].div_real[s]);
      end
    end
  end
`endif

endmodule
