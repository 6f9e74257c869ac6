// Survivor 7: the clear's write order, original against mutant, with the six grid memories
module check_m7
  import dpd_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   res_valid,
  input logic [LANES*20-1:0]    res_data,
  input logic [LANES*PIX_W-1:0] res_pix,
  input logic [LANES-1:0]       res_real,
  input logic [11:0]            cfg_width,
  input logic [10:0]            cfg_height,
  input logic [7:0]             cfg_lambda,
  input logic [3:0]             cfg_iters,
  input logic [4:0]             cfg_base,
  input logic                   grid_ready
);

  // Both grids. The script cuts out the splat, the solver and the grid
  // reader and gives both copies the same free requests, which holds as long
  // as the units see the same read words.
  logic        gold_room;
  logic        gold_valid;
  logic [63:0] gold_data;
  logic        gold_last;
  logic        gold_busy;
  logic        mutant_room;
  logic        mutant_valid;
  logic [63:0] mutant_data;
  logic        mutant_last;
  logic        mutant_busy;

  dpd_grid gold_grid (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .splat_room (gold_room),
    .grid_valid (gold_valid),
    .grid_data  (gold_data),
    .grid_last  (gold_last),
    .grid_ready (grid_ready),
    .clear_busy (gold_busy)
  );

  mutant_dpd_grid mutant_grid (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .splat_room (mutant_room),
    .grid_valid (mutant_valid),
    .grid_data  (mutant_data),
    .grid_last  (mutant_last),
    .grid_ready (grid_ready),
    .clear_busy (mutant_busy)
  );

  // Premise: no unit drives a memory while the clear runs
  logic clearing;

  assign clearing = gold_grid.clear_busy || gold_grid.clear_ce;

  always_comb begin
    if (clearing)
      assume (gold_grid.splat_ce == '0 && gold_grid.splat_we == '0 && gold_grid.splat_addr == '0
              && gold_grid.splat_wdata == '0 && gold_grid.solver_sum_ce == '0 && gold_grid.solver_sum_we == '0
              && gold_grid.solver_sum_addr == '0 && gold_grid.solver_sum_wdata == '0
              && gold_grid.solver_iter_ce == '0 && gold_grid.solver_iter_we == '0
              && gold_grid.solver_iter_addr == '0 && gold_grid.solver_iter_wdata == '0
              && gold_grid.out_ce == '0 && gold_grid.out_addr == '0);
  end

`ifdef OUTPUTS_ONLY
  // The must-fail search is pinned to one sequence, because the clear takes
  // 2,048 cycles: word 1 is written to address 1,500 of sum bank 0, a reset
  // follows, the clear runs to its end and the address is read again.
  localparam logic [11:0] READ_STEP = 12'd2051;

  logic [11:0] step = '0;

  always_ff @(posedge clk) begin
    if (step != '1)
      step <= step + 12'd1;
  end

  always_comb begin
    assume (rst_n == (step != 12'd1) && gold_grid.u_sum_0.u_macro.tracked_addr == 11'd1500);
    if (step == '0 || step == READ_STEP)
      assume (gold_grid.splat_ce == 3'b001 && gold_grid.splat_we == {2'b0, step == '0}
              && gold_grid.splat_addr == {22'd0, 11'd1500} && gold_grid.splat_wdata == {78'd0, 39'(step == '0)}
              && gold_grid.solver_sum_ce == '0 && gold_grid.solver_sum_we == '0 && gold_grid.solver_sum_addr == '0
              && gold_grid.solver_sum_wdata == '0 && gold_grid.solver_iter_ce == '0
              && gold_grid.solver_iter_we == '0 && gold_grid.solver_iter_addr == '0
              && gold_grid.solver_iter_wdata == '0 && gold_grid.out_ce == '0 && gold_grid.out_addr == '0);
    else
      assume (gold_grid.splat_ce == '0 && gold_grid.splat_we == '0 && gold_grid.splat_addr == '0
              && gold_grid.splat_wdata == '0 && gold_grid.solver_sum_ce == '0 && gold_grid.solver_sum_we == '0
              && gold_grid.solver_sum_addr == '0 && gold_grid.solver_sum_wdata == '0
              && gold_grid.solver_iter_ce == '0 && gold_grid.solver_iter_we == '0
              && gold_grid.solver_iter_addr == '0 && gold_grid.solver_iter_wdata == '0
              && gold_grid.out_ce == '0 && gold_grid.out_addr == '0);
  end
`endif

  // Outputs: the busy flag and every read word that a unit takes
  always_comb begin
    outputs: assert (gold_busy == mutant_busy && gold_grid.sum_rdata == mutant_grid.sum_rdata
                     && gold_grid.iter_rdata == mutant_grid.iter_rdata);
  end

`ifndef OUTPUTS_ONLY
  // Clear: the mutant writes the address with bit 10 inverted
  logic [10:0] pending;

  assign pending = gold_grid.clear_addr;

  always_comb begin
    clear_state: assert (gold_grid.clear_busy == mutant_grid.clear_busy
                         && gold_grid.clear_count == mutant_grid.clear_count
                         && gold_grid.clear_ce == mutant_grid.clear_ce
                         && mutant_grid.clear_addr == (pending ^ {gold_grid.clear_ce, 10'd0}));
    if (gold_grid.clear_ce)
      clear_walk: assert (gold_grid.clear_busy ? pending == gold_grid.clear_count - 11'd1
                                               : pending == 11'd2047 && gold_grid.clear_count == '0);
    else
      clear_idle: assert (pending == '0 && gold_grid.clear_count == '0);
  end

  // Memories: the kept word is 0 once the clear has written it, in each copy
  // at its own address, and the same in both copies when the clear is idle
  `define KEPT_WORD(bank) \
    always_comb begin \
      if (gold_grid.bank.read_d) \
        bank``_read: assert (mutant_grid.bank.read_d \
                             && gold_grid.bank.u_macro.rd_out == mutant_grid.bank.u_macro.rd_out); \
      else \
        bank``_idle: assert (!mutant_grid.bank.read_d); \
      if (!clearing) \
        bank``_same: assert (gold_grid.bank.u_macro.tracked_word == mutant_grid.bank.u_macro.tracked_word); \
      if (gold_grid.clear_ce && gold_grid.bank.u_macro.tracked_addr < pending) \
        bank``_gold: assert (gold_grid.bank.u_macro.tracked_word == '0); \
      if (gold_grid.clear_ce && (gold_grid.bank.u_macro.tracked_addr ^ 11'h400) < pending) \
        bank``_mutant: assert (mutant_grid.bank.u_macro.tracked_word == '0); \
    end

  `KEPT_WORD(u_sum_0)
  `KEPT_WORD(u_sum_1)
  `KEPT_WORD(u_sum_2)
  `KEPT_WORD(u_iter_0)
  `KEPT_WORD(u_iter_1)
  `KEPT_WORD(u_iter_2)
`endif

endmodule
