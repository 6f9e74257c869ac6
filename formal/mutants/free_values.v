// Free values for the grid memory of the proofs, read by the Verilog frontend
module free_address (
  output wire [10:0] value
);
  assign value = $anyconst;
endmodule

module free_word (
  output wire [38:0] value
);
  assign value = $anyseq;
endmodule
