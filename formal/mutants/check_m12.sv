// Survivor 12, the solver's side: sum bank 2's read register, original against mutant, with the solver
module check_m12
  import dpd_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   splat_done,
  input logic                   splat_ce,
  input logic                   splat_we,
  input logic [10:0]            splat_addr,
  input logic [38:0]            splat_wdata,
  input logic [7:0]             cfg_lambda,
  input logic [3:0]             cfg_iters,
  input logic                   clear_ce,
  input logic [10:0]            clear_addr,
  input logic [1:0][38:0]       other_sum_rdata,
  input logic [2:0][38:0]       iter_rdata
);

  // Original
  logic [2:0]       gold_solver_sum_ce;
  logic [2:0]       gold_solver_sum_we;
  logic [2:0][10:0] gold_solver_sum_addr;
  logic [2:0][38:0] gold_solver_sum_wdata;
  logic [2:0]       gold_iter_ce;
  logic [2:0]       gold_iter_we;
  logic [2:0][10:0] gold_iter_addr;
  logic [2:0][38:0] gold_iter_wdata;
  logic             gold_done;
  logic [38:0]      gold_bank_rd;
  logic [2:0][38:0] gold_sum_rdata;

  assign gold_sum_rdata = {gold_bank_rd, other_sum_rdata};

  dpd_solver gold_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (splat_done),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (gold_solver_sum_ce),
    .sum_we     (gold_solver_sum_we),
    .sum_addr   (gold_solver_sum_addr),
    .sum_wdata  (gold_solver_sum_wdata),
    .sum_rdata  (gold_sum_rdata),
    .iter_ce    (gold_iter_ce),
    .iter_we    (gold_iter_we),
    .iter_addr  (gold_iter_addr),
    .iter_wdata (gold_iter_wdata),
    .iter_rdata (iter_rdata),
    .done       (gold_done)
  );

  dpd_sram_2048x39 gold_bank (
    .clk  (clk),
    .ce   (clear_ce | splat_ce | gold_solver_sum_ce[2]),
    .we   (clear_ce | splat_we | gold_solver_sum_we[2]),
    .addr (clear_addr | splat_addr | gold_solver_sum_addr[2]),
    .wd   (splat_wdata | gold_solver_sum_wdata[2]),
    .rd   (gold_bank_rd)
  );

  // Mutant
  logic [2:0]       mutant_solver_sum_ce;
  logic [2:0]       mutant_solver_sum_we;
  logic [2:0][10:0] mutant_solver_sum_addr;
  logic [2:0][38:0] mutant_solver_sum_wdata;
  logic [2:0]       mutant_iter_ce;
  logic [2:0]       mutant_iter_we;
  logic [2:0][10:0] mutant_iter_addr;
  logic [2:0][38:0] mutant_iter_wdata;
  logic             mutant_done;
  logic [38:0]      mutant_bank_rd;
  logic [2:0][38:0] mutant_sum_rdata;

  assign mutant_sum_rdata = {mutant_bank_rd, other_sum_rdata};

  dpd_solver mutant_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (splat_done),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (mutant_solver_sum_ce),
    .sum_we     (mutant_solver_sum_we),
    .sum_addr   (mutant_solver_sum_addr),
    .sum_wdata  (mutant_solver_sum_wdata),
    .sum_rdata  (mutant_sum_rdata),
    .iter_ce    (mutant_iter_ce),
    .iter_we    (mutant_iter_we),
    .iter_addr  (mutant_iter_addr),
    .iter_wdata (mutant_iter_wdata),
    .iter_rdata (iter_rdata),
    .done       (mutant_done)
  );

  mutant_dpd_sram_2048x39 mutant_bank (
    .clk  (clk),
    .ce   (clear_ce | splat_ce | mutant_solver_sum_ce[2]),
    .we   (clear_ce | splat_we | mutant_solver_sum_we[2]),
    .addr (clear_addr | splat_addr | mutant_solver_sum_addr[2]),
    .wd   (splat_wdata | mutant_solver_sum_wdata[2]),
    .rd   (mutant_bank_rd)
  );

  // Premise: the clear and the splat never request the bank together,
  // neither requests it while the solver runs or drains, and an idle unit
  // drives 0 on every request line
  always_comb begin
    assume (!(clear_ce && splat_ce));
    assume (!((gold_solver.running || gold_solver.draining) && (clear_ce || splat_ce)));
    if (!splat_ce)
      assume (!splat_we && splat_addr == '0 && splat_wdata == '0);
    if (!clear_ce)
      assume (clear_addr == '0);
  end

  // Memory: an access right after a read of the same address returns the
  // word just read. Both copies share the original's memory, which the
  // script connects, and its requests are the mutant's too.
  logic        read_before;
  logic [10:0] addr_before;
  logic        same_word;
  logic [38:0] word_before;

  always_ff @(posedge clk) begin
    read_before <= gold_bank.ce && !gold_bank.we;
    addr_before <= gold_bank.addr;
    same_word <= gold_bank.ce && read_before && gold_bank.addr == addr_before;
    word_before <= gold_bank.macro_rd;
  end

  always_comb begin
    if (same_word)
      assume (gold_bank.macro_rd == word_before);
  end

`ifdef OUTPUTS_ONLY
  // The must-fail search starts the solver once, with the other units idle
  // and reset off, and so reaches the solver's write-back sooner.
  logic searching;

  always_ff @(posedge clk) begin
    searching <= 1'b1;
  end

  always_comb begin
    assume (rst_n && !clear_ce && !splat_ce && splat_done == !searching && cfg_iters == 4'd1);
  end
`endif

  // Outputs
  always_comb begin
    outputs: assert (gold_solver_sum_ce == mutant_solver_sum_ce && gold_solver_sum_we == mutant_solver_sum_we
                     && gold_solver_sum_addr == mutant_solver_sum_addr
                     && gold_solver_sum_wdata == mutant_solver_sum_wdata
                     && gold_iter_ce == mutant_iter_ce && gold_iter_we == mutant_iter_we
                     && gold_iter_addr == mutant_iter_addr && gold_iter_wdata == mutant_iter_wdata
                     && gold_done == mutant_done);
  end

`ifndef OUTPUTS_ONLY
  // Solver: control and iterates equal, the sum datapath equal wherever its stage is valid
  always_comb begin
    solver_walk: assert (gold_solver.running == mutant_solver.running && gold_solver.draining == mutant_solver.draining
                         && gold_solver.drain_count == mutant_solver.drain_count && gold_solver.pass == mutant_solver.pass
                         && gold_solver.phase == mutant_solver.phase && gold_solver.bin == mutant_solver.bin
                         && gold_solver.prefetch == mutant_solver.prefetch
                         && gold_solver.cell_set == mutant_solver.cell_set
                         && gold_solver.cell_base == mutant_solver.cell_base
                         && gold_solver.cell_x == mutant_solver.cell_x && gold_solver.cell_y == mutant_solver.cell_y
                         && gold_solver.track_fetch == mutant_solver.track_fetch
                         && gold_solver.track_compute == mutant_solver.track_compute
                         && gold_solver.track_set == mutant_solver.track_set
                         && gold_solver.track_base == mutant_solver.track_base
                         && gold_solver.track_bin == mutant_solver.track_bin
                         && gold_solver.track_has == mutant_solver.track_has
                         && gold_solver.stage_valid == mutant_solver.stage_valid);
    solver_iterates: assert (gold_solver.prev_z == mutant_solver.prev_z && gold_solver.cur_z == mutant_solver.cur_z
                             && gold_solver.next_z == mutant_solver.next_z
                             && gold_solver.pair_x == mutant_solver.pair_x && gold_solver.pair_y == mutant_solver.pair_y
                             && gold_solver.pair_bin == mutant_solver.pair_bin
                             && gold_solver.pair_count == mutant_solver.pair_count
                             && gold_solver.pair_old == mutant_solver.pair_old
                             && gold_solver.pair_set == mutant_solver.pair_set
                             && gold_solver.pair_addr == mutant_solver.pair_addr
                             && gold_solver.lambda == mutant_solver.lambda
                             && gold_solver.total_sum == mutant_solver.total_sum
                             && gold_solver.total_old == mutant_solver.total_old
                             && gold_solver.total_set == mutant_solver.total_set
                             && gold_solver.total_addr == mutant_solver.total_addr
                             && gold_solver.scale_high == mutant_solver.scale_high
                             && gold_solver.scale_low == mutant_solver.scale_low
                             && gold_solver.scale_old == mutant_solver.scale_old
                             && gold_solver.scale_set == mutant_solver.scale_set
                             && gold_solver.scale_addr == mutant_solver.scale_addr
                             && gold_solver.div_old == mutant_solver.div_old
                             && gold_solver.div_set == mutant_solver.div_set
                             && gold_solver.div_addr == mutant_solver.div_addr);
    if (gold_solver.stage_valid[0])
      solver_pair: assert (gold_solver.pair_w == mutant_solver.pair_w && gold_solver.pair_wd == mutant_solver.pair_wd);
    if (gold_solver.stage_valid[1])
      solver_total: assert (gold_solver.total_den == mutant_solver.total_den
                            && gold_solver.total_wd == mutant_solver.total_wd);
    if (gold_solver.stage_valid[2])
      solver_scale: assert (gold_solver.scale_den == mutant_solver.scale_den
                            && gold_solver.scale_den3 == mutant_solver.scale_den3
                            && gold_solver.scale_wd == mutant_solver.scale_wd);
  end

  // Sum bank 2 from each read to its use, four cycles after the slot
  always_comb begin
    solver_control: assert ((gold_solver.sum_we & ~gold_solver.sum_ce) == '0
                            && (gold_solver.sum_ce == '0 || gold_solver.running || gold_solver.draining));
    if (gold_solver.sum_ce[2] && !gold_solver.sum_we[2])
      solver_read: assert (gold_solver.running && gold_solver.phase && !gold_solver.prefetch
                           && gold_solver.cell_set == 2'd2
                           && gold_solver.sum_addr[2] == {gold_solver.cell_base, gold_solver.bin});
    if (gold_solver.track_compute[0] && gold_solver.track_set[0] == 2'd2)
      solver_issued: assert (gold_solver.sum_ce[2] && !gold_solver.sum_we[2]);
    if (gold_solver.track_compute[1] && gold_solver.track_set[1] == 2'd2)
      solver_loading: assert (gold_bank.read_d && mutant_bank.read_d && read_before
                              && (!gold_bank.ce || (gold_bank.we && gold_bank.addr == addr_before)));
    if (gold_solver.track_compute[2] && gold_solver.track_set[2] == 2'd2)
      solver_loaded: assert (gold_bank_rd == mutant_bank_rd && (!mutant_bank.read_d || same_word));
    if (gold_solver.track_compute[3] && gold_solver.track_set[3] == 2'd2)
      solver_word: assert (gold_bank_rd == mutant_bank_rd);
  end

  for (genvar s = 0; s <= 5; s++) begin : g_digit
    always_comb begin
      if (gold_solver.stage_valid[3+s])
        solver_divide: assert (gold_solver.div_rem[s] == mutant_solver.div_rem[s]
                               && gold_solver.div_den[s] == mutant_solver.div_den[s]
                               && gold_solver.div_den3[s] == mutant_solver.div_den3[s]
                               && gold_solver.div_quot[s] == mutant_solver.div_quot[s]
                               && gold_solver.div_zero[s] == mutant_solver.div_zero[s]);
    end
  end
`endif

endmodule
