// deliberately bad input for the scan shift simulation: the middle flop of chain 1 has no clock
module scan_case (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(n1), .QN(n0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n0), .QN(n1), .SE(scan_en), .SI(n0));
  BUFx2_ASAP7_75t_R out0 (.A(n1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(n4), .QN(n2), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_L f3 (.CLK(1'b0), .D(n2), .QN(n3), .SE(scan_en), .SI(n2));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(n3), .QN(n4), .SE(scan_en), .SI(n3));
  INVx1_ASAP7_75t_SL out1 (.A(n4), .Y(scan_out[1]));
endmodule
