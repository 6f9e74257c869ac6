// Survivor 9: bank 2's write data in a down-neighbour fetch, original against mutant, with the solver and the
// three iterate banks
module check_m9
  import dpd_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [7:0]       cfg_lambda,
  input logic [3:0]       cfg_iters,
  input logic [2:0][38:0] sum_rdata,
  input logic             clear_ce,
  input logic [10:0]      clear_addr,
  input logic [2:0]       out_ce,
  input logic [2:0][10:0] out_addr
);

  // Original
  logic [2:0]       gold_sum_ce;
  logic [2:0]       gold_sum_we;
  logic [2:0][10:0] gold_sum_addr;
  logic [2:0][38:0] gold_sum_wdata;
  logic [2:0]       gold_iter_ce;
  logic [2:0]       gold_iter_we;
  logic [2:0][10:0] gold_iter_addr;
  logic [2:0][38:0] gold_iter_wdata;
  logic [2:0][38:0] gold_iter_rdata;
  logic             gold_done;

  dpd_solver gold_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (gold_sum_ce),
    .sum_we     (gold_sum_we),
    .sum_addr   (gold_sum_addr),
    .sum_wdata  (gold_sum_wdata),
    .sum_rdata  (sum_rdata),
    .iter_ce    (gold_iter_ce),
    .iter_we    (gold_iter_we),
    .iter_addr  (gold_iter_addr),
    .iter_wdata (gold_iter_wdata),
    .iter_rdata (gold_iter_rdata),
    .done       (gold_done)
  );

  // Mutant
  logic [2:0]       mutant_sum_ce;
  logic [2:0]       mutant_sum_we;
  logic [2:0][10:0] mutant_sum_addr;
  logic [2:0][38:0] mutant_sum_wdata;
  logic [2:0]       mutant_iter_ce;
  logic [2:0]       mutant_iter_we;
  logic [2:0][10:0] mutant_iter_addr;
  logic [2:0][38:0] mutant_iter_wdata;
  logic [2:0][38:0] mutant_iter_rdata;
  logic             mutant_done;

  mutant_dpd_solver mutant_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (mutant_sum_ce),
    .sum_we     (mutant_sum_we),
    .sum_addr   (mutant_sum_addr),
    .sum_wdata  (mutant_sum_wdata),
    .sum_rdata  (sum_rdata),
    .iter_ce    (mutant_iter_ce),
    .iter_we    (mutant_iter_we),
    .iter_addr  (mutant_iter_addr),
    .iter_wdata (mutant_iter_wdata),
    .iter_rdata (mutant_iter_rdata),
    .done       (mutant_done)
  );

  // Iterate banks, each request ORed as in the grid
  for (genvar k = 0; k < 3; k++) begin : g_bank
    dpd_sram_2048x39 gold_bank (
      .clk  (clk),
      .ce   (clear_ce | gold_iter_ce[k] | out_ce[k]),
      .we   (clear_ce | gold_iter_we[k]),
      .addr (clear_addr | gold_iter_addr[k] | out_addr[k]),
      .wd   (gold_iter_wdata[k]),
      .rd   (gold_iter_rdata[k])
    );

    dpd_sram_2048x39 mutant_bank (
      .clk  (clk),
      .ce   (clear_ce | mutant_iter_ce[k] | out_ce[k]),
      .we   (clear_ce | mutant_iter_we[k]),
      .addr (clear_addr | mutant_iter_addr[k] | out_addr[k]),
      .wd   (mutant_iter_wdata[k]),
      .rd   (mutant_iter_rdata[k])
    );
  end

  // Premise: the clear does not write while the solver reads an iterate bank
  always_comb begin
    assume (!(clear_ce && (gold_iter_ce & ~gold_iter_we) != '0));
  end

  // Solver state, equal but for the mutant's write data in a read
  logic same_solver;
  logic same_banks;

  assign same_solver = gold_solver.running == mutant_solver.running
                       && gold_solver.draining == mutant_solver.draining
                       && gold_solver.drain_count == mutant_solver.drain_count
                       && gold_solver.pass == mutant_solver.pass && gold_solver.phase == mutant_solver.phase
                       && gold_solver.bin == mutant_solver.bin && gold_solver.prefetch == mutant_solver.prefetch
                       && gold_solver.cell_set == mutant_solver.cell_set
                       && gold_solver.cell_base == mutant_solver.cell_base
                       && gold_solver.cell_x == mutant_solver.cell_x && gold_solver.cell_y == mutant_solver.cell_y
                       && gold_done == mutant_done
                       && gold_iter_ce == mutant_iter_ce && gold_iter_we == mutant_iter_we
                       && gold_iter_addr == mutant_iter_addr && gold_iter_wdata[1:0] == mutant_iter_wdata[1:0]
                       && (gold_iter_wdata[2] == mutant_iter_wdata[2]
                           || (gold_iter_ce[2] && !gold_iter_we[2] && (gold_iter_wdata[2] ^ mutant_iter_wdata[2]) == 39'd4))
                       && gold_sum_ce == mutant_sum_ce && gold_sum_we == mutant_sum_we
                       && gold_sum_addr == mutant_sum_addr
                       && gold_solver.track_fetch == mutant_solver.track_fetch
                       && gold_solver.track_compute == mutant_solver.track_compute
                       && gold_solver.track_set == mutant_solver.track_set
                       && gold_solver.track_base == mutant_solver.track_base
                       && gold_solver.track_bin == mutant_solver.track_bin
                       && gold_solver.track_has == mutant_solver.track_has
                       && gold_solver.prev_z == mutant_solver.prev_z && gold_solver.cur_z == mutant_solver.cur_z
                       && gold_solver.next_z == mutant_solver.next_z
                       && gold_solver.pair_x == mutant_solver.pair_x && gold_solver.pair_y == mutant_solver.pair_y
                       && gold_solver.pair_bin == mutant_solver.pair_bin
                       && gold_solver.pair_count == mutant_solver.pair_count
                       && gold_solver.pair_w == mutant_solver.pair_w && gold_solver.pair_wd == mutant_solver.pair_wd
                       && gold_solver.pair_old == mutant_solver.pair_old
                       && gold_solver.pair_set == mutant_solver.pair_set
                       && gold_solver.pair_addr == mutant_solver.pair_addr
                       && gold_solver.lambda == mutant_solver.lambda
                       && gold_solver.total_sum == mutant_solver.total_sum
                       && gold_solver.total_den == mutant_solver.total_den
                       && gold_solver.total_wd == mutant_solver.total_wd
                       && gold_solver.total_old == mutant_solver.total_old
                       && gold_solver.total_set == mutant_solver.total_set
                       && gold_solver.total_addr == mutant_solver.total_addr
                       && gold_solver.scale_high == mutant_solver.scale_high
                       && gold_solver.scale_low == mutant_solver.scale_low
                       && gold_solver.scale_den == mutant_solver.scale_den
                       && gold_solver.scale_den3 == mutant_solver.scale_den3
                       && gold_solver.scale_wd == mutant_solver.scale_wd
                       && gold_solver.scale_old == mutant_solver.scale_old
                       && gold_solver.scale_set == mutant_solver.scale_set
                       && gold_solver.scale_addr == mutant_solver.scale_addr
                       && gold_solver.div_rem == mutant_solver.div_rem && gold_solver.div_den == mutant_solver.div_den
                       && gold_solver.div_den3 == mutant_solver.div_den3
                       && gold_solver.div_quot == mutant_solver.div_quot
                       && gold_solver.div_zero == mutant_solver.div_zero
                       && gold_solver.div_old == mutant_solver.div_old && gold_solver.div_set == mutant_solver.div_set
                       && gold_solver.div_addr == mutant_solver.div_addr
                       && gold_solver.stage_valid == mutant_solver.stage_valid;

  // Banks: the kept word, the macro's output and the read register
  assign same_banks = gold_iter_rdata == mutant_iter_rdata
                      && g_bank[0].gold_bank.read_d == g_bank[0].mutant_bank.read_d
                      && g_bank[1].gold_bank.read_d == g_bank[1].mutant_bank.read_d
                      && g_bank[2].gold_bank.read_d == g_bank[2].mutant_bank.read_d
                      && g_bank[0].gold_bank.macro_rd == g_bank[0].mutant_bank.macro_rd
                      && g_bank[1].gold_bank.macro_rd == g_bank[1].mutant_bank.macro_rd
                      && g_bank[2].gold_bank.macro_rd == g_bank[2].mutant_bank.macro_rd
                      && g_bank[0].gold_bank.u_macro.tracked_word == g_bank[0].mutant_bank.u_macro.tracked_word
                      && g_bank[1].gold_bank.u_macro.tracked_word == g_bank[1].mutant_bank.u_macro.tracked_word
                      && g_bank[2].gold_bank.u_macro.tracked_word == g_bank[2].mutant_bank.u_macro.tracked_word;

`ifdef FREE_START
  // A down fetch comes in the second pass at the earliest, 12,300 cycles
  // after a start, so the must-fail runs start both copies from the same
  // free state instead of from reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (same_solver && same_banks);
  end
`endif

  // Outputs: the sum requests, done, every read word and the kept words
  always_comb begin
    outputs: assert (gold_sum_ce == mutant_sum_ce && gold_sum_we == mutant_sum_we && gold_sum_addr == mutant_sum_addr
                     && gold_sum_wdata == mutant_sum_wdata && gold_done == mutant_done
                     && gold_iter_rdata == mutant_iter_rdata
                     && g_bank[0].gold_bank.u_macro.tracked_word == g_bank[0].mutant_bank.u_macro.tracked_word
                     && g_bank[1].gold_bank.u_macro.tracked_word == g_bank[1].mutant_bank.u_macro.tracked_word
                     && g_bank[2].gold_bank.u_macro.tracked_word == g_bank[2].mutant_bank.u_macro.tracked_word);
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    solver: assert (same_solver);
    banks: assert (same_banks);
  end
`endif

endmodule
