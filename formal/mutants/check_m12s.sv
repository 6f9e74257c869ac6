// Survivor 12, the splat's side: sum bank 2's read register, original against mutant, in every cycle in which the
// splat takes the bank's word
module check_m12s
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
  input logic [4:0]             cfg_base,
  input logic                   solver_ce,
  input logic                   solver_we,
  input logic [10:0]            solver_addr,
  input logic                   clear_ce,
  input logic [10:0]            clear_addr,
  input logic [1:0][38:0]       other_sum_rdata
);

  // The splat, fed by the original's register
  logic             splat_room;
  logic             splat_done;
  logic [2:0]       splat_ce;
  logic [2:0]       splat_we;
  logic [2:0][10:0] splat_addr;
  logic [2:0][38:0] splat_wdata;
  logic [38:0]      gold_bank_rd;
  logic [38:0]      mutant_bank_rd;

  dpd_splat splat (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_base   (cfg_base),
    .splat_room (splat_room),
    .sum_ce     (splat_ce),
    .sum_we     (splat_we),
    .sum_addr   (splat_addr),
    .sum_wdata  (splat_wdata),
    .sum_rdata  ({gold_bank_rd, other_sum_rdata}),
    .splat_done (splat_done)
  );

  // Original and mutant bank on the same requests
  dpd_sram_2048x39 gold_bank (
    .clk  (clk),
    .ce   (clear_ce | splat_ce[2] | solver_ce),
    .we   (clear_ce | splat_we[2] | solver_we),
    .addr (clear_addr | splat_addr[2] | solver_addr),
    .wd   (splat_wdata[2]),
    .rd   (gold_bank_rd)
  );

  mutant_dpd_sram_2048x39 mutant_bank (
    .clk  (clk),
    .ce   (clear_ce | splat_ce[2] | solver_ce),
    .we   (clear_ce | splat_we[2] | solver_we),
    .addr (clear_addr | splat_addr[2] | solver_addr),
    .wd   (splat_wdata[2]),
    .rd   (mutant_bank_rd)
  );

  // Premise: one unit at a time on the bank, and an idle unit drives 0 on
  // every request line
  always_comb begin
    assume (!(clear_ce && splat_ce[2]) && !(solver_ce && (clear_ce || splat_ce[2])));
    if (!solver_ce)
      assume (!solver_we && solver_addr == '0);
    if (!clear_ce)
      assume (clear_addr == '0);
  end

  // Output: the word that the splat takes, three cycles after issuing its read
  always_comb begin
    if (splat.read_pipe[2][2])
      outputs: assert (gold_bank_rd == mutant_bank_rd);
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (splat.read_pipe[2][0])
      issued: assert (splat_ce[2] && !splat_we[2]);
    if (splat.read_pipe[2][1])
      loading: assert (gold_bank.read_d && mutant_bank.read_d);
  end
`endif

endmodule
