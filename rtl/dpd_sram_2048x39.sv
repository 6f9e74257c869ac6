// Grid memory: 2,048 words of 39 bits, clocked only on access, read data registered and held
module dpd_sram_2048x39 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wd,
  output logic [38:0] rd
);

  logic [38:0] macro_rd;
  logic        read_d;
  logic        macro_clk;

  // The macro draws its clock power on every edge, ce or not, so its clock
  // runs only in cycles with an access. The read capture below stays on clk.
  dpd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .gated_clk (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (macro_rd)
  );

  // The macro output is only defined in the cycle after a read, so we
  // capture it then and hold it until the next read.
  always_ff @(posedge clk) begin
    read_d <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_d) begin
      rd <= macro_rd;
    end
  end

endmodule
