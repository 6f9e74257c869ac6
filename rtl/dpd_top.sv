// Top level of sardinia-dpd. The west units turn the input stream into 5-row
// columns and drive the chain of eight correlation tiles, the east units fit
// the running best that leaves u_tile_7 and send results and the grid out.
// One registered advance decision moves the chain and both ends in lockstep,
// and the pass-through bus runs beside the chain with a flop at each edge.
module dpd_top
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The first tile starts from an empty record: no best yet, nothing pending.
  localparam logic [REC_W-1:0] EMPTY_RECORD = {SCORE_MIN, 1'b0, SCORE_MIN, SCORE_MIN, SCORE_MIN, 3'd0};

  // Reset and advance
  logic             rst_top_n;
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] tile_pipe_en;
  logic             advance;
  logic             feed_chain_en;
  logic             tail_chain_en;
  logic             col_avail;
  logic             col_last;
  logic             result_room;
  logic             splat_room;

  // Frame configuration
  logic [11:0] cfg_width;
  logic [10:0] cfg_height;
  logic [7:0]  cfg_lambda;
  logic [3:0]  cfg_iters;
  logic [4:0]  cfg_base;

  // Input beats
  logic                     beat_valid;
  logic [LANES*2*PIX_W-1:0] beat_data;
  logic                     beat_last;
  logic                     beat_pop;
  logic                     clear_busy;
  logic                     grid_sent;

  // Chain, index k is the west side of u_tile_k
  logic [LANES*COL_W-1:0]  left_col [TILES+1];
  logic [LANES*FLAG_W-1:0] left_flags [TILES+1];
  logic [LANES*COL_W-1:0]  right_col [TILES+1];
  logic [LANES*FLAG_W-1:0] right_flags [TILES+1];
  logic [LANES*REC_W-1:0]  best [TILES+1];
  logic [PT_W-1:0]         pt_data [TILES+1];
  logic                    pt_valid [TILES+1];
  logic [SCAN_W-1:0]       scan [TILES+1];

  // The input closes in the first cycle of reset, before the registered reset
  // reaches the units, so rst_n gates s_axis_tready directly. Its pin sits at
  // the west end of the north edge, beside the input stream. The output is
  // across the die, so m_axis_tvalid falls one cycle later, from a register
  // of rst_n next to the output port.
  logic input_ready;
  logic output_valid;
  logic output_rst_n;

  always_ff @(posedge clk) begin
    output_rst_n <= rst_n;
  end

  assign s_axis_tready = input_ready & rst_n;
  assign m_axis_tvalid = output_valid & output_rst_n;

  // Results
  logic                   res_valid;
  logic [LANES*20-1:0]    res_data;
  logic [LANES*PIX_W-1:0] res_pix;
  logic [LANES-1:0]       res_real;
  logic                   grid_valid;
  logic [63:0]            grid_data;
  logic                   grid_last;
  logic                   grid_ready;

  dpd_pipe_ctrl u_pipe_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_top_n     (rst_top_n),
    .tile_rst_n    (tile_rst_n),
    .col_avail     (col_avail),
    .col_last      (col_last),
    .result_room   (result_room),
    .splat_room    (splat_room),
    .advance       (advance),
    .tile_pipe_en  (tile_pipe_en),
    .feed_chain_en (feed_chain_en),
    .tail_chain_en (tail_chain_en)
  );

  dpd_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (input_ready),
    .clear_busy    (clear_busy),
    .grid_sent     (grid_sent),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_lambda    (cfg_lambda),
    .cfg_iters     (cfg_iters),
    .cfg_base      (cfg_base)
  );

  dpd_line_feeder u_line_feeder (
    .clk         (clk),
    .rst_n       (rst_top_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_pop    (beat_pop),
    .cfg_width   (cfg_width),
    .cfg_base    (cfg_base),
    .advance     (advance),
    .chain_en    (feed_chain_en),
    .col_avail   (col_avail),
    .col_last    (col_last),
    .left_col    (left_col[0]),
    .left_flags  (left_flags[0]),
    .right_col   (right_col[0]),
    .right_flags (right_flags[0])
  );

  assign best[0] = {LANES{EMPTY_RECORD}};
  assign scan[0] = scan_in;
  assign scan_out = scan[TILES];

  // Pass-through, west edge
  logic [PT_W-1:0] pt_west_data;
  logic            pt_west_valid;

  always_ff @(posedge clk) begin
    pt_west_data <= pt_in_data;
    pt_west_valid <= pt_in_valid;
  end

  assign pt_data[0] = pt_west_data;
  assign pt_valid[0] = pt_west_valid;

  // Correlation tiles, u_tile_0 at the west end

  dpd_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .pipe_en          (tile_pipe_en[0]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[0]),
    .west_left_flags  (left_flags[0]),
    .west_right_col   (right_col[0]),
    .west_right_flags (right_flags[0]),
    .west_best        (best[0]),
    .west_pt_data     (pt_data[0]),
    .west_pt_valid    (pt_valid[0]),
    .scan_in          (scan[0]),
    .east_left_col    (left_col[1]),
    .east_left_flags  (left_flags[1]),
    .east_right_col   (right_col[1]),
    .east_right_flags (right_flags[1]),
    .east_best        (best[1]),
    .east_pt_data     (pt_data[1]),
    .east_pt_valid    (pt_valid[1]),
    .scan_out         (scan[1])
  );

  dpd_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .pipe_en          (tile_pipe_en[1]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[1]),
    .west_left_flags  (left_flags[1]),
    .west_right_col   (right_col[1]),
    .west_right_flags (right_flags[1]),
    .west_best        (best[1]),
    .west_pt_data     (pt_data[1]),
    .west_pt_valid    (pt_valid[1]),
    .scan_in          (scan[1]),
    .east_left_col    (left_col[2]),
    .east_left_flags  (left_flags[2]),
    .east_right_col   (right_col[2]),
    .east_right_flags (right_flags[2]),
    .east_best        (best[2]),
    .east_pt_data     (pt_data[2]),
    .east_pt_valid    (pt_valid[2]),
    .scan_out         (scan[2])
  );

  dpd_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .pipe_en          (tile_pipe_en[2]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[2]),
    .west_left_flags  (left_flags[2]),
    .west_right_col   (right_col[2]),
    .west_right_flags (right_flags[2]),
    .west_best        (best[2]),
    .west_pt_data     (pt_data[2]),
    .west_pt_valid    (pt_valid[2]),
    .scan_in          (scan[2]),
    .east_left_col    (left_col[3]),
    .east_left_flags  (left_flags[3]),
    .east_right_col   (right_col[3]),
    .east_right_flags (right_flags[3]),
    .east_best        (best[3]),
    .east_pt_data     (pt_data[3]),
    .east_pt_valid    (pt_valid[3]),
    .scan_out         (scan[3])
  );

  dpd_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .pipe_en          (tile_pipe_en[3]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[3]),
    .west_left_flags  (left_flags[3]),
    .west_right_col   (right_col[3]),
    .west_right_flags (right_flags[3]),
    .west_best        (best[3]),
    .west_pt_data     (pt_data[3]),
    .west_pt_valid    (pt_valid[3]),
    .scan_in          (scan[3]),
    .east_left_col    (left_col[4]),
    .east_left_flags  (left_flags[4]),
    .east_right_col   (right_col[4]),
    .east_right_flags (right_flags[4]),
    .east_best        (best[4]),
    .east_pt_data     (pt_data[4]),
    .east_pt_valid    (pt_valid[4]),
    .scan_out         (scan[4])
  );

  dpd_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .pipe_en          (tile_pipe_en[4]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[4]),
    .west_left_flags  (left_flags[4]),
    .west_right_col   (right_col[4]),
    .west_right_flags (right_flags[4]),
    .west_best        (best[4]),
    .west_pt_data     (pt_data[4]),
    .west_pt_valid    (pt_valid[4]),
    .scan_in          (scan[4]),
    .east_left_col    (left_col[5]),
    .east_left_flags  (left_flags[5]),
    .east_right_col   (right_col[5]),
    .east_right_flags (right_flags[5]),
    .east_best        (best[5]),
    .east_pt_data     (pt_data[5]),
    .east_pt_valid    (pt_valid[5]),
    .scan_out         (scan[5])
  );

  dpd_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .pipe_en          (tile_pipe_en[5]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[5]),
    .west_left_flags  (left_flags[5]),
    .west_right_col   (right_col[5]),
    .west_right_flags (right_flags[5]),
    .west_best        (best[5]),
    .west_pt_data     (pt_data[5]),
    .west_pt_valid    (pt_valid[5]),
    .scan_in          (scan[5]),
    .east_left_col    (left_col[6]),
    .east_left_flags  (left_flags[6]),
    .east_right_col   (right_col[6]),
    .east_right_flags (right_flags[6]),
    .east_best        (best[6]),
    .east_pt_data     (pt_data[6]),
    .east_pt_valid    (pt_valid[6]),
    .scan_out         (scan[6])
  );

  dpd_tile u_tile_6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .pipe_en          (tile_pipe_en[6]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[6]),
    .west_left_flags  (left_flags[6]),
    .west_right_col   (right_col[6]),
    .west_right_flags (right_flags[6]),
    .west_best        (best[6]),
    .west_pt_data     (pt_data[6]),
    .west_pt_valid    (pt_valid[6]),
    .scan_in          (scan[6]),
    .east_left_col    (left_col[7]),
    .east_left_flags  (left_flags[7]),
    .east_right_col   (right_col[7]),
    .east_right_flags (right_flags[7]),
    .east_best        (best[7]),
    .east_pt_data     (pt_data[7]),
    .east_pt_valid    (pt_valid[7]),
    .scan_out         (scan[7])
  );

  dpd_tile u_tile_7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .pipe_en          (tile_pipe_en[7]),
    .scan_en          (scan_en),
    .west_left_col    (left_col[7]),
    .west_left_flags  (left_flags[7]),
    .west_right_col   (right_col[7]),
    .west_right_flags (right_flags[7]),
    .west_best        (best[7]),
    .west_pt_data     (pt_data[7]),
    .west_pt_valid    (pt_valid[7]),
    .scan_in          (scan[7]),
    .east_left_col    (left_col[8]),
    .east_left_flags  (left_flags[8]),
    .east_right_col   (right_col[8]),
    .east_right_flags (right_flags[8]),
    .east_best        (best[8]),
    .east_pt_data     (pt_data[8]),
    .east_pt_valid    (pt_valid[8]),
    .scan_out         (scan[8])
  );

  // Pass-through, east edge
  always_ff @(posedge clk) begin
    pt_out_data <= pt_data[TILES];
    pt_out_valid <= pt_valid[TILES];
  end

  // East units
  dpd_subpixel u_subpixel (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .chain_en        (tail_chain_en),
    .tile_best       (best[TILES]),
    .tile_left_col   (left_col[TILES]),
    .tile_left_flags (left_flags[TILES]),
    .cfg_base        (cfg_base),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_pix         (res_pix),
    .res_real        (res_real)
  );

  dpd_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .grid_valid    (grid_valid),
    .grid_data     (grid_data),
    .grid_last     (grid_last),
    .grid_ready    (grid_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (output_valid),
    .m_axis_tready (m_axis_tready),
    .result_room   (result_room),
    .grid_sent     (grid_sent)
  );

  dpd_grid u_grid (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .splat_room (splat_room),
    .grid_valid (grid_valid),
    .grid_data  (grid_data),
    .grid_last  (grid_last),
    .grid_ready (grid_ready),
    .clear_busy (clear_busy)
  );

endmodule
