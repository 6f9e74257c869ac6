// Line memory: 256 words of 128 bits, clocked only on access, read data registered and held
module dpd_sram_256x128 #(
  parameter int DATA_W = 128
) (
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [DATA_W-1:0] wdata,
  output logic [DATA_W-1:0] rdata
);

  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         read_d;
  logic         macro_clk;

  // Bits above DATA_W are written as 0 and never read back.
  assign macro_wdata = 128'(wdata);

  // The macro draws its clock power on every edge, ce or not, so its clock
  // runs only in cycles with an access. The read capture below stays on clk.
  dpd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // A write also returns the old word, and the line feeder relies on it, so
  // every access counts as a read here. The macro output is defined only in
  // the cycle after an access, so we capture it then and hold it.
  always_ff @(posedge clk) begin
    read_d <= ce;
  end

  always_ff @(posedge clk) begin
    if (read_d) begin
      rdata <= macro_rdata[DATA_W-1:0];
    end
  end

endmodule
