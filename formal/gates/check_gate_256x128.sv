// A memory wrapper as written against a copy whose clock gate is held open, driven by the same inputs. The clock is
// a free input, so edges and input changes come in any order. With WRONG_ENABLE the first is a copy whose gate takes
// another enable, and the proof must fail.

module check_gate_256x128 (
  input logic         clk,
  input logic         ce,
  input logic         we,
  input logic [7:0]   addr,
  input logic [127:0] wdata
);

  logic [127:0] gated_rdata;
  logic [127:0] ungated_rdata;

`ifdef WRONG_ENABLE
  wrong_dpd_sram_256x128 gated (
`else
  dpd_sram_256x128 gated (
`endif
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (gated_rdata)
  );

  ungated_dpd_sram_256x128 ungated (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (ungated_rdata)
  );

  always_comb begin
    outputs: assert (gated_rdata == ungated_rdata);
  end

endmodule
