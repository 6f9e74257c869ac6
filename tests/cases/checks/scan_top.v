// Test netlist for the scan shift check: one own flop per chain, then two copies of scan_block in a row
module scan_top (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] head;
  wire [1:0] middle;
  wire between;
  wire unused;

  SDFHx1_ASAP7_75t_L head_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(head[0]));
  SDFHx1_ASAP7_75t_L head_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(head[1]));
  scan_block u_tile_0 (.clk(clk), .scan_en(scan_en), .d(d), .q(between), .scan_in(head), .scan_out(middle));
  scan_block u_tile_1 (.clk(clk), .scan_en(scan_en), .d(between), .q(q), .scan_in(middle), .scan_out(scan_out));
endmodule
