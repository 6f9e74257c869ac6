// Line feeder enables: the RTL against a patched copy, whose beat stages and frame constants load in every cycle in
// the proof. Both start in reset, as the top's units do, and both read the same words from their line memories
// (line_feeder.sby), which holds because their requests are equal.
module check_line_feeder
  import dpd_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     beat_valid,
  input logic [LANES*2*PIX_W-1:0] beat_data,
  input logic                     beat_last,
  input logic [11:0]              cfg_width,
  input logic [4:0]               cfg_base,
  input logic                     advance,
  input logic                     chain_en
);

  // Reset in the first cycle
  logic started = 1'b0;
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign unit_rst_n = rst_n & started;

  logic                    rtl_pop;
  logic                    rtl_avail;
  logic                    rtl_last;
  logic [LANES*COL_W-1:0]  rtl_left_col;
  logic [LANES*FLAG_W-1:0] rtl_left_flags;
  logic [LANES*COL_W-1:0]  rtl_right_col;
  logic [LANES*FLAG_W-1:0] rtl_right_flags;
  logic                    patched_pop;
  logic                    patched_avail;
  logic                    patched_last;
  logic [LANES*COL_W-1:0]  patched_left_col;
  logic [LANES*FLAG_W-1:0] patched_left_flags;
  logic [LANES*COL_W-1:0]  patched_right_col;
  logic [LANES*FLAG_W-1:0] patched_right_flags;

  dpd_line_feeder rtl_unit (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_pop    (rtl_pop),
    .cfg_width   (cfg_width),
    .cfg_base    (cfg_base),
    .advance     (advance),
    .chain_en    (chain_en),
    .col_avail   (rtl_avail),
    .col_last    (rtl_last),
    .left_col    (rtl_left_col),
    .left_flags  (rtl_left_flags),
    .right_col   (rtl_right_col),
    .right_flags (rtl_right_flags)
  );

  patched_dpd_line_feeder patched_unit (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_pop    (patched_pop),
    .cfg_width   (cfg_width),
    .cfg_base    (cfg_base),
    .advance     (advance),
    .chain_en    (chain_en),
    .col_avail   (patched_avail),
    .col_last    (patched_last),
    .left_col    (patched_left_col),
    .left_flags  (patched_left_flags),
    .right_col   (patched_right_col),
    .right_flags (patched_right_flags)
  );

  always_comb begin
    outputs: assert (rtl_pop == patched_pop && rtl_avail == patched_avail && rtl_last == patched_last
                     && rtl_left_col == patched_left_col && rtl_left_flags == patched_left_flags
                     && rtl_right_col == patched_right_col && rtl_right_flags == patched_right_flags);
  end

`ifndef OUTPUTS_ONLY
  // Every register of the two copies equal but the enables' own, which makes the outputs' equality inductive
  always_comb begin
    input_side: assert (rtl_unit.flush_q == patched_unit.flush_q
                        && rtl_unit.flush_second_q == patched_unit.flush_second_q
                        && rtl_unit.in_x_q == patched_unit.in_x_q && rtl_unit.in_phase_q == patched_unit.in_phase_q
                        && rtl_unit.in_addr_q == patched_unit.in_addr_q
                        && rtl_unit.in_row_end_q == patched_unit.in_row_end_q
                        && rtl_unit.in_rot_q == patched_unit.in_rot_q && rtl_unit.in_ge2_q == patched_unit.in_ge2_q
                        && rtl_unit.in_ge4_q == patched_unit.in_ge4_q && rtl_unit.gather == patched_unit.gather
                        && rtl_unit.ready_valid_q == patched_unit.ready_valid_q
                        && rtl_unit.ready_word_q == patched_unit.ready_word_q
                        && rtl_unit.ready_addr_q == patched_unit.ready_addr_q
                        && rtl_unit.ready_beats_q == patched_unit.ready_beats_q
                        && rtl_unit.ready_rot_q == patched_unit.ready_rot_q
                        && rtl_unit.ready_emit_q == patched_unit.ready_emit_q
                        && rtl_unit.ready_vvalid_q == patched_unit.ready_vvalid_q
                        && rtl_unit.ready_last_q == patched_unit.ready_last_q);
    frame: assert (rtl_unit.width_seen == patched_unit.width_seen && rtl_unit.base_seen == patched_unit.base_seen
                   && rtl_unit.end_x == patched_unit.end_x && rtl_unit.real_limit == patched_unit.real_limit
                   && rtl_unit.interior_limit == patched_unit.interior_limit
                   && rtl_unit.base_negative == patched_unit.base_negative
                   && rtl_unit.main_distance == patched_unit.main_distance
                   && rtl_unit.other_distance == patched_unit.other_distance);
    decision: assert (rtl_unit.dec_left_q == patched_unit.dec_left_q && rtl_unit.dec_phase_q == patched_unit.dec_phase_q
                      && rtl_unit.cur_addr_q == patched_unit.cur_addr_q && rtl_unit.cur_rot_q == patched_unit.cur_rot_q
                      && rtl_unit.cur_vvalid_q == patched_unit.cur_vvalid_q
                      && rtl_unit.cur_last_q == patched_unit.cur_last_q && rtl_unit.req_ce == patched_unit.req_ce
                      && rtl_unit.req_we == patched_unit.req_we && rtl_unit.req_addr == patched_unit.req_addr
                      && rtl_unit.req_wdata == patched_unit.req_wdata);
    beats: assert (rtl_unit.take_d1 == patched_unit.take_d1 && rtl_unit.take_d2 == patched_unit.take_d2
                   && rtl_unit.take_d3 == patched_unit.take_d3 && rtl_unit.x_d1 == patched_unit.x_d1
                   && rtl_unit.phase_d1 == patched_unit.phase_d1 && rtl_unit.rot_d1 == patched_unit.rot_d1
                   && rtl_unit.vvalid_d1 == patched_unit.vvalid_d1 && rtl_unit.phase_d2 == patched_unit.phase_d2
                   && rtl_unit.rot_d2 == patched_unit.rot_d2 && rtl_unit.flags_d2 == patched_unit.flags_d2
                   && rtl_unit.bottom_d2 == patched_unit.bottom_d2 && rtl_unit.row_pick_d3 == patched_unit.row_pick_d3
                   && rtl_unit.slot_pick_d3 == patched_unit.slot_pick_d3
                   && rtl_unit.flags_d3 == patched_unit.flags_d3 && rtl_unit.bottom_d3 == patched_unit.bottom_d3);
    chain: assert (rtl_unit.main_col == patched_unit.main_col && rtl_unit.other_col == patched_unit.other_col
                   && rtl_unit.new_flags == patched_unit.new_flags
                   && rtl_unit.main_history_col == patched_unit.main_history_col
                   && rtl_unit.main_history_flags == patched_unit.main_history_flags
                   && rtl_unit.other_history_col == patched_unit.other_history_col
                   && rtl_unit.other_history_flags == patched_unit.other_history_flags);
  end

  for (genvar i = 0; i < 2; i++) begin : g_image
    for (genvar m = 0; m < 4; m++) begin : g_row
      always_comb begin
        memory: assert (rtl_unit.g_image[i].g_row[m].u_sram.read_d == patched_unit.g_image[i].g_row[m].u_sram.read_d
                        && rtl_unit.g_image[i].g_row[m].u_sram.rdata
                           == patched_unit.g_image[i].g_row[m].u_sram.rdata);
      end
    end
  end
`endif

endmodule
