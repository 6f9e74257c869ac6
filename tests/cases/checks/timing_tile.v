// Test netlist for the flat timing check: a tile with a flop at each edge and one control flop
module timing_tile (clk, west_data, east_data, pipe_en, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input west_data;
  output east_data;
  input pipe_en;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire west_qn;
  wire middle;
  wire east_qn;
  wire enable_qn;
  wire reset_qn;
  wire both;

  DFFHQNx1_ASAP7_75t_L west (.CLK(clk), .D(west_data), .QN(west_qn));
  INVx1_ASAP7_75t_L turn (.A(west_qn), .Y(middle));
  DFFHQNx1_ASAP7_75t_L east (.CLK(clk), .D(middle), .QN(east_qn));
  BUFx2_ASAP7_75t_L drive (.A(east_qn), .Y(east_data));
  DFFHQNx1_ASAP7_75t_L enable (.CLK(clk), .D(pipe_en), .QN(enable_qn));
  DFFHQNx1_ASAP7_75t_L reset (.CLK(clk), .D(rst_n), .QN(reset_qn));
  AND2x2_ASAP7_75t_L join (.A(enable_qn), .B(reset_qn), .Y(both));
  BUFx2_ASAP7_75t_L pass (.A(scan_in), .Y(scan_out));
endmodule
