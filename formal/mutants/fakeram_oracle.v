// Grid memory for the proofs. A read returns a free value, which the proof script shares with the same memory of
// the other copy. With SAME_WORD, an access right after a read of the same address returns the word just read.
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  wire [38:0] oracle = $anyseq;
  reg         read_before;
  reg  [10:0] addr_before;

  always @(posedge clk) begin
    read_before <= ce_in && !we_in;
    addr_before <= addr_in;
`ifdef SAME_WORD
    if (ce_in && read_before && addr_in == addr_before)
      rd_out <= rd_out;
    else
`endif
      rd_out <= oracle;
  end

endmodule
