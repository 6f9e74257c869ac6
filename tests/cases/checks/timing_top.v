// Test netlist for the flat timing check: a top flop, two tiles in a row and a top flop after them
module timing_top (clk, data_in, data_out, pipe_en, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input data_in;
  output data_out;
  input pipe_en;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire feed_qn;
  wire between;
  wire last;
  wire scan_between;

  DFFHQNx1_ASAP7_75t_L feed (.CLK(clk), .D(data_in), .QN(feed_qn));
  timing_tile u_tile_0 (.clk(clk), .west_data(feed_qn), .east_data(between), .pipe_en(pipe_en), .rst_n(rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_between));
  timing_tile u_tile_1 (.clk(clk), .west_data(between), .east_data(last), .pipe_en(pipe_en), .rst_n(rst_n),
    .scan_en(scan_en), .scan_in(scan_between), .scan_out(scan_out));
  DFFHQNx1_ASAP7_75t_L collect (.CLK(clk), .D(last), .QN(data_out));
endmodule
