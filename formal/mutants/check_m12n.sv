// Survivor 12, the splat's side: the splat's outputs depend on sum bank 2's word only in the cycles in which it
// takes the word. Two splats get the same inputs, except that the second sees a free word in every other cycle.
module check_m12n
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
  input logic [2:0][38:0]       sum_rdata,
  input logic [38:0]            other_word
);

  logic             taken;
  logic [38:0]      word;
  logic             first_room;
  logic             first_done;
  logic [2:0]       first_ce;
  logic [2:0]       first_we;
  logic [2:0][10:0] first_addr;
  logic [2:0][38:0] first_wdata;
  logic             second_room;
  logic             second_done;
  logic [2:0]       second_ce;
  logic [2:0]       second_we;
  logic [2:0][10:0] second_addr;
  logic [2:0][38:0] second_wdata;

  // The must-fail case lets the free word in one cycle early.
`ifdef WRONG_CYCLE
  assign taken = first.read_pipe[2][1];
`else
  assign taken = first.read_pipe[2][2];
`endif
  assign word = taken ? sum_rdata[2] : other_word;

  dpd_splat first (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_base   (cfg_base),
    .splat_room (first_room),
    .sum_ce     (first_ce),
    .sum_we     (first_we),
    .sum_addr   (first_addr),
    .sum_wdata  (first_wdata),
    .sum_rdata  (sum_rdata),
    .splat_done (first_done)
  );

  dpd_splat second (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_base   (cfg_base),
    .splat_room (second_room),
    .sum_ce     (second_ce),
    .sum_we     (second_we),
    .sum_addr   (second_addr),
    .sum_wdata  (second_wdata),
    .sum_rdata  ({word, sum_rdata[1:0]}),
    .splat_done (second_done)
  );

  always_comb begin
    outputs: assert (first_room == second_room && first_done == second_done && first_ce == second_ce
                     && first_we == second_we && first_addr == second_addr && first_wdata == second_wdata);
  end

endmodule
