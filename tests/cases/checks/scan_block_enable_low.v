// Test netlist for the scan shift check: the second flop of chain 0 has its test enable tied low
module scan_block (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_qn;
  wire first_inverted;
  wire second_qn;
  wire gated_clk;
  wire low;
  wire third_qn;
  wire third_delayed;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  INVx1_ASAP7_75t_L invert (.A(first_qn), .Y(first_inverted));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_qn), .SE(low), .SI(first_inverted), .QN(second_qn));
  BUFx2_ASAP7_75t_L drive (.A(second_qn), .Y(scan_out[0]));

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L third (.CLK(gated_clk), .D(second_qn), .SE(scan_en), .SI(scan_in[1]), .QN(third_qn));
  HB1xp67_ASAP7_75t_L delay (.A(third_qn), .Y(third_delayed));
  SDFHx2_ASAP7_75t_SL fourth (.CLK(clk), .D(third_qn), .SE(scan_en), .SI(third_delayed), .QN(scan_out[1]));
  BUFx2_ASAP7_75t_L out (.A(third_qn), .Y(q));
endmodule
