// Splat accumulator enables: the RTL against a patched copy, whose bins load in every cycle in the proof
module check_splat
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
  input logic [2:0][38:0]       sum_rdata
);

  logic             rtl_room;
  logic             rtl_done;
  logic [2:0]       rtl_ce;
  logic [2:0]       rtl_we;
  logic [2:0][10:0] rtl_addr;
  logic [2:0][38:0] rtl_wdata;
  logic             patched_room;
  logic             patched_done;
  logic [2:0]       patched_ce;
  logic [2:0]       patched_we;
  logic [2:0][10:0] patched_addr;
  logic [2:0][38:0] patched_wdata;

  dpd_splat rtl_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_base   (cfg_base),
    .splat_room (rtl_room),
    .sum_ce     (rtl_ce),
    .sum_we     (rtl_we),
    .sum_addr   (rtl_addr),
    .sum_wdata  (rtl_wdata),
    .sum_rdata  (sum_rdata),
    .splat_done (rtl_done)
  );

  patched_dpd_splat patched_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_base   (cfg_base),
    .splat_room (patched_room),
    .sum_ce     (patched_ce),
    .sum_we     (patched_we),
    .sum_addr   (patched_addr),
    .sum_wdata  (patched_wdata),
    .sum_rdata  (sum_rdata),
    .splat_done (patched_done)
  );

  always_comb begin
    outputs: assert (rtl_room == patched_room && rtl_done == patched_done && rtl_ce == patched_ce
                     && rtl_we == patched_we && rtl_addr == patched_addr && rtl_wdata == patched_wdata);
  end

endmodule
