// A memory wrapper as written against a copy whose clock gate is held open, driven by the same inputs. The clock is
// a free input, so edges and input changes come in any order. With WRONG_ENABLE the first is a copy whose gate takes
// another enable, and the proof must fail.

module check_gate_2048x39 (
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [10:0] addr,
  input logic [38:0] wd
);

  logic [38:0] gated_rd;
  logic [38:0] ungated_rd;

`ifdef WRONG_ENABLE
  wrong_dpd_sram_2048x39 gated (
`else
  dpd_sram_2048x39 gated (
`endif
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wd   (wd),
    .rd   (gated_rd)
  );

  ungated_dpd_sram_2048x39 ungated (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wd   (wd),
    .rd   (ungated_rd)
  );

  always_comb begin
    outputs: assert (gated_rd == ungated_rd);
  end

endmodule
