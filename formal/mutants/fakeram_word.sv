// Grid memory for the proofs that follow a memory's contents (survivors 7 and 9)
// The word at one free address is kept as the macro keeps it: every access
// returns it, a write replaces it. Any other access returns a free word. The
// proof script shares the free address and the free word with the same
// memory of the other copy, so a proof that holds for the kept address holds
// for every address.
//
// The memory steps on the proof's own clock (the check module PROOF_TOP's
// clk) and leaves its clock pin, which comes from the wrapper's clock gate,
// unread, as fakeram_oracle.v does: the proof engine takes no clock made by
// logic. Its ce_in decides the access, and the gate proofs (gate-proofs in
// formal.mk) show that the wrapper's read data are the same either way.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [10:0] tracked_addr;
  logic [38:0] other_word;
  logic [38:0] tracked_word;
  logic        tracked;

  free_address u_tracked_addr (.value (tracked_addr));
  free_word u_other_word (.value (other_word));

  assign tracked = ce_in && addr_in == tracked_addr;

  always_ff @(posedge $root.`PROOF_TOP.clk) begin
    rd_out <= tracked ? tracked_word : other_word;
    if (tracked && we_in)
      tracked_word <= wd_in;
  end

endmodule
