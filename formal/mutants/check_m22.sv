// Survivor 22: the grid reader's bank enables, original against mutant, with the three iterate banks
module check_m22
  import dpd_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [3:0]       cfg_iters,
  input logic [4:0]       cfg_base,
  input logic             grid_ready,
  input logic             clear_ce,
  input logic [10:0]      clear_addr,
  input logic [2:0]       solver_ce,
  input logic [2:0]       solver_we,
  input logic [2:0][10:0] solver_addr,
  input logic [2:0][38:0] solver_wdata
);

  // Original
  logic [2:0]       gold_out_ce;
  logic [2:0][10:0] gold_out_addr;
  logic [2:0][38:0] gold_rdata;
  logic             gold_valid;
  logic [63:0]      gold_data;
  logic             gold_last;
  logic [2:0]       gold_ce;
  logic [2:0]       gold_we;
  logic [2:0][10:0] gold_addr;
  logic [2:0][38:0] gold_wd;

  dpd_grid_out gold_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .iter_ce    (gold_out_ce),
    .iter_addr  (gold_out_addr),
    .iter_rdata (gold_rdata),
    .grid_valid (gold_valid),
    .grid_data  (gold_data),
    .grid_last  (gold_last),
    .grid_ready (grid_ready)
  );

  // Mutant
  logic [2:0]       mutant_out_ce;
  logic [2:0][10:0] mutant_out_addr;
  logic [2:0][38:0] mutant_rdata;
  logic             mutant_valid;
  logic [63:0]      mutant_data;
  logic             mutant_last;
  logic [2:0]       mutant_ce;
  logic [2:0]       mutant_we;
  logic [2:0][10:0] mutant_addr;
  logic [2:0][38:0] mutant_wd;

  mutant_dpd_grid_out mutant_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .iter_ce    (mutant_out_ce),
    .iter_addr  (mutant_out_addr),
    .iter_rdata (mutant_rdata),
    .grid_valid (mutant_valid),
    .grid_data  (mutant_data),
    .grid_last  (mutant_last),
    .grid_ready (grid_ready)
  );

  // Iterate banks, each request ORed as in the grid
  for (genvar k = 0; k < 3; k++) begin : g_bank
    assign gold_ce[k] = clear_ce | solver_ce[k] | gold_out_ce[k];
    assign gold_we[k] = clear_ce | solver_we[k];
    assign gold_addr[k] = clear_addr | solver_addr[k] | gold_out_addr[k];
    assign gold_wd[k] = solver_wdata[k];
    assign mutant_ce[k] = clear_ce | solver_ce[k] | mutant_out_ce[k];
    assign mutant_we[k] = clear_ce | solver_we[k];
    assign mutant_addr[k] = clear_addr | solver_addr[k] | mutant_out_addr[k];
    assign mutant_wd[k] = solver_wdata[k];

    dpd_sram_2048x39 gold_bank (
      .clk  (clk),
      .ce   (gold_ce[k]),
      .we   (gold_we[k]),
      .addr (gold_addr[k]),
      .wd   (gold_wd[k]),
      .rd   (gold_rdata[k])
    );

    dpd_sram_2048x39 mutant_bank (
      .clk  (clk),
      .ce   (mutant_ce[k]),
      .we   (mutant_we[k]),
      .addr (mutant_addr[k]),
      .wd   (mutant_wd[k]),
      .rd   (mutant_rdata[k])
    );
  end

  // Premise: every other unit's requests are zero while the grid reader reads
  always_comb begin
    if (gold_out_ce != '0)
      assume (!clear_ce && clear_addr == '0 && solver_ce == '0 && solver_we == '0 && solver_addr == '0
              && solver_wdata == '0);
  end

  // Outputs: the grid packet, and the same writes to every bank
  always_comb begin
    outputs: assert (gold_valid == mutant_valid && gold_data == mutant_data && gold_last == mutant_last
                     && gold_we == mutant_we && (gold_ce & gold_we) == (mutant_ce & mutant_we));
  end

`ifndef OUTPUTS_ONLY
  // Writes equal, and the mutant's extra reads are of address 0
  for (genvar k = 0; k < 3; k++) begin : g_write
    always_comb begin
      if (gold_we[k])
        writes: assert (gold_addr[k] == mutant_addr[k] && gold_wd[k] == mutant_wd[k]);
      if (gold_ce[k] != mutant_ce[k])
        extra_reads: assert (!gold_ce[k] && !mutant_we[k] && mutant_addr[k] == '0);
      else if (gold_ce[k])
        same_reads: assert (gold_addr[k] == mutant_addr[k]);
    end
  end

  // Reader: every register equal but the bank enables, and the read word wherever it is used
  always_comb begin
    reader_walk: assert (gold_reader.running == mutant_reader.running
                         && gold_reader.cell_set == mutant_reader.cell_set
                         && gold_reader.cell_base == mutant_reader.cell_base && gold_reader.bin == mutant_reader.bin
                         && gold_reader.beat == mutant_reader.beat && gold_reader.reserved == mutant_reader.reserved
                         && gold_out_addr == mutant_out_addr && (gold_out_ce & ~mutant_out_ce) == '0
                         && (gold_out_ce != '0) == (mutant_out_ce != '0) && gold_reader.cell_set <= 2'd2);
    reader_tags: assert (gold_reader.read_valid == mutant_reader.read_valid
                         && gold_reader.read_set == mutant_reader.read_set
                         && gold_reader.read_slot == mutant_reader.read_slot
                         && gold_reader.read_last == mutant_reader.read_last);
    reader_fifo: assert (gold_reader.offset == mutant_reader.offset && gold_reader.partial == mutant_reader.partial
                         && gold_reader.fifo == mutant_reader.fifo && gold_reader.write_ptr == mutant_reader.write_ptr
                         && gold_reader.read_ptr == mutant_reader.read_ptr && gold_reader.count == mutant_reader.count);
    if (gold_reader.read_valid[3])
      reader_word: assert (gold_reader.z == mutant_reader.z);
  end
`endif

endmodule
