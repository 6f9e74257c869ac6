// Grid memory for the proofs. A read returns a free value, which the proof script shares with the same memory of
// the other copy. With SAME_WORD, an access right after a read of the same address returns the word just read.
//
// The memory steps once a cycle on the proof's global clock and leaves its clock pin, which comes from the wrapper's
// clock gate, unread. The proofs thus see the wrapper with its gate held open, and the gate proofs (gate-proofs in
// formal.mk) show that the wrapper's outputs and those of survivor 12's wrapper are the same either way.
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

  always @($global_clock) begin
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
