// Line memory for the enable proofs: every read word is free, and the script shares it with the other copy's memory
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  assign rd_out = $anyseq;

endmodule
