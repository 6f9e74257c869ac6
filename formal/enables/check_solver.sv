// Solver enables: the RTL against a patched copy, whose registers load in every cycle in the proof. Both start in
// reset, as the top's units do, and the proof's data registers are compared only where their stage is valid, since
// the copy loads them in idle cycles too. The must-fail run starts both copies from one free state instead, because
// a write after the walk has stopped comes only at the end of a pass, 12,300 cycles after a start.
module check_solver
  import dpd_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [7:0]       cfg_lambda,
  input logic [3:0]       cfg_iters,
  input logic [2:0][38:0] sum_rdata,
  input logic [2:0][38:0] iter_rdata
);

  logic started = 1'b0;
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef FREE_START
  assign unit_rst_n = rst_n;
`else
  // Reset in the first cycle
  assign unit_rst_n = rst_n & started;
`endif

  logic [2:0]       rtl_sum_ce;
  logic [2:0]       rtl_sum_we;
  logic [2:0][10:0] rtl_sum_addr;
  logic [2:0][38:0] rtl_sum_wdata;
  logic [2:0]       rtl_iter_ce;
  logic [2:0]       rtl_iter_we;
  logic [2:0][10:0] rtl_iter_addr;
  logic [2:0][38:0] rtl_iter_wdata;
  logic             rtl_done;
  logic [2:0]       patched_sum_ce;
  logic [2:0]       patched_sum_we;
  logic [2:0][10:0] patched_sum_addr;
  logic [2:0][38:0] patched_sum_wdata;
  logic [2:0]       patched_iter_ce;
  logic [2:0]       patched_iter_we;
  logic [2:0][10:0] patched_iter_addr;
  logic [2:0][38:0] patched_iter_wdata;
  logic             patched_done;

  dpd_solver rtl_unit (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .start      (start),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (rtl_sum_ce),
    .sum_we     (rtl_sum_we),
    .sum_addr   (rtl_sum_addr),
    .sum_wdata  (rtl_sum_wdata),
    .sum_rdata  (sum_rdata),
    .iter_ce    (rtl_iter_ce),
    .iter_we    (rtl_iter_we),
    .iter_addr  (rtl_iter_addr),
    .iter_wdata (rtl_iter_wdata),
    .iter_rdata (iter_rdata),
    .done       (rtl_done)
  );

  patched_dpd_solver patched_unit (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .start      (start),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (patched_sum_ce),
    .sum_we     (patched_sum_we),
    .sum_addr   (patched_sum_addr),
    .sum_wdata  (patched_sum_wdata),
    .sum_rdata  (sum_rdata),
    .iter_ce    (patched_iter_ce),
    .iter_we    (patched_iter_we),
    .iter_addr  (patched_iter_addr),
    .iter_wdata (patched_iter_wdata),
    .iter_rdata (iter_rdata),
    .done       (patched_done)
  );

  // Walk, valid bits and iterates, which load alike in both copies
  logic same_control;

  assign same_control = rtl_unit.running == patched_unit.running && rtl_unit.draining == patched_unit.draining
                        && rtl_unit.drain_count == patched_unit.drain_count && rtl_unit.pass == patched_unit.pass
                        && rtl_unit.phase == patched_unit.phase && rtl_unit.bin == patched_unit.bin
                        && rtl_unit.prefetch == patched_unit.prefetch && rtl_unit.cell_set == patched_unit.cell_set
                        && rtl_unit.cell_base == patched_unit.cell_base && rtl_unit.cell_x == patched_unit.cell_x
                        && rtl_unit.cell_y == patched_unit.cell_y && rtl_unit.request_live == patched_unit.request_live
                        && rtl_unit.track_fetch == patched_unit.track_fetch
                        && rtl_unit.track_compute == patched_unit.track_compute
                        && rtl_unit.stage_valid == patched_unit.stage_valid
                        && rtl_unit.prev_z == patched_unit.prev_z && rtl_unit.cur_z == patched_unit.cur_z
                        && rtl_unit.next_z == patched_unit.next_z;

`ifdef FREE_START
  always_comb begin
    if (!started)
      assume (same_control && rtl_unit.track_set == patched_unit.track_set
              && rtl_unit.track_base == patched_unit.track_base && rtl_unit.track_bin == patched_unit.track_bin
              && rtl_unit.track_has == patched_unit.track_has && rtl_unit.pair_x == patched_unit.pair_x
              && rtl_unit.pair_y == patched_unit.pair_y && rtl_unit.pair_bin == patched_unit.pair_bin
              && rtl_unit.pair_count == patched_unit.pair_count && rtl_unit.pair_w == patched_unit.pair_w
              && rtl_unit.pair_wd == patched_unit.pair_wd && rtl_unit.pair_old == patched_unit.pair_old
              && rtl_unit.pair_set == patched_unit.pair_set && rtl_unit.pair_addr == patched_unit.pair_addr
              && rtl_unit.lambda == patched_unit.lambda && rtl_unit.total_sum == patched_unit.total_sum
              && rtl_unit.total_den == patched_unit.total_den && rtl_unit.total_wd == patched_unit.total_wd
              && rtl_unit.total_old == patched_unit.total_old && rtl_unit.total_set == patched_unit.total_set
              && rtl_unit.total_addr == patched_unit.total_addr && rtl_unit.scale_high == patched_unit.scale_high
              && rtl_unit.scale_low == patched_unit.scale_low && rtl_unit.scale_den == patched_unit.scale_den
              && rtl_unit.scale_den3 == patched_unit.scale_den3 && rtl_unit.scale_wd == patched_unit.scale_wd
              && rtl_unit.scale_old == patched_unit.scale_old && rtl_unit.scale_set == patched_unit.scale_set
              && rtl_unit.scale_addr == patched_unit.scale_addr && rtl_unit.div_rem == patched_unit.div_rem
              && rtl_unit.div_den == patched_unit.div_den && rtl_unit.div_den3 == patched_unit.div_den3
              && rtl_unit.div_quot == patched_unit.div_quot && rtl_unit.div_zero == patched_unit.div_zero
              && rtl_unit.div_old == patched_unit.div_old && rtl_unit.div_set == patched_unit.div_set
              && rtl_unit.div_addr == patched_unit.div_addr && rtl_unit.done == patched_unit.done
              && rtl_unit.sum_ce == patched_unit.sum_ce && rtl_unit.sum_we == patched_unit.sum_we
              && rtl_unit.sum_addr == patched_unit.sum_addr && rtl_unit.iter_ce == patched_unit.iter_ce
              && rtl_unit.iter_we == patched_unit.iter_we && rtl_unit.iter_addr == patched_unit.iter_addr
              && rtl_unit.iter_wdata == patched_unit.iter_wdata);
  end
`endif

  always_comb begin
    outputs: assert (rtl_sum_ce == patched_sum_ce && rtl_sum_we == patched_sum_we && rtl_sum_addr == patched_sum_addr
                     && rtl_sum_wdata == patched_sum_wdata && rtl_iter_ce == patched_iter_ce
                     && rtl_iter_we == patched_iter_we && rtl_iter_addr == patched_iter_addr
                     && rtl_iter_wdata == patched_iter_wdata && rtl_done == patched_done);
  end

`ifndef OUTPUTS_ONLY
  // Every register that the outputs read, equal where it is read, which makes the outputs' equality inductive
  always_comb begin
    control: assert (same_control);
    if (rtl_unit.stage_valid[0])
      pair: assert (rtl_unit.pair_x == patched_unit.pair_x && rtl_unit.pair_y == patched_unit.pair_y
                    && rtl_unit.pair_bin == patched_unit.pair_bin && rtl_unit.pair_count == patched_unit.pair_count
                    && rtl_unit.pair_w == patched_unit.pair_w && rtl_unit.pair_wd == patched_unit.pair_wd
                    && rtl_unit.pair_old == patched_unit.pair_old && rtl_unit.pair_set == patched_unit.pair_set
                    && rtl_unit.pair_addr == patched_unit.pair_addr);
    if (rtl_unit.stage_valid[0] || rtl_unit.stage_valid[1])
      lambda: assert (rtl_unit.lambda == patched_unit.lambda);
    if (rtl_unit.stage_valid[1])
      total: assert (rtl_unit.total_sum == patched_unit.total_sum && rtl_unit.total_den == patched_unit.total_den
                     && rtl_unit.total_wd == patched_unit.total_wd && rtl_unit.total_old == patched_unit.total_old
                     && rtl_unit.total_set == patched_unit.total_set && rtl_unit.total_addr == patched_unit.total_addr);
    if (rtl_unit.stage_valid[2])
      scale: assert (rtl_unit.scale_high == patched_unit.scale_high && rtl_unit.scale_low == patched_unit.scale_low
                     && rtl_unit.scale_den == patched_unit.scale_den && rtl_unit.scale_den3 == patched_unit.scale_den3
                     && rtl_unit.scale_wd == patched_unit.scale_wd && rtl_unit.scale_old == patched_unit.scale_old
                     && rtl_unit.scale_set == patched_unit.scale_set
                     && rtl_unit.scale_addr == patched_unit.scale_addr);
  end

  for (genvar s = 0; s < 4; s++) begin : g_track
    always_comb begin
      compute_in_fetch: assert (!rtl_unit.track_compute[s] || rtl_unit.track_fetch[s]);
      if (rtl_unit.track_fetch[s])
        track: assert (rtl_unit.track_set[s] == patched_unit.track_set[s]
                       && rtl_unit.track_base[s] == patched_unit.track_base[s]
                       && rtl_unit.track_bin[s] == patched_unit.track_bin[s]
                       && rtl_unit.track_has[s] == patched_unit.track_has[s]);
    end
  end

  for (genvar s = 0; s <= 5; s++) begin : g_digit
    always_comb begin
      if (rtl_unit.stage_valid[3+s])
        divide: assert (rtl_unit.div_rem[s] == patched_unit.div_rem[s] && rtl_unit.div_den[s] == patched_unit.div_den[s]
                        && rtl_unit.div_den3[s] == patched_unit.div_den3[s]
                        && rtl_unit.div_quot[s] == patched_unit.div_quot[s]
                        && rtl_unit.div_zero[s] == patched_unit.div_zero[s]
                        && rtl_unit.div_old[s] == patched_unit.div_old[s]
                        && rtl_unit.div_set[s] == patched_unit.div_set[s]
                        && rtl_unit.div_addr[s] == patched_unit.div_addr[s]);
    end
  end
`endif

endmodule
