// deliberately bad input for the Vt mix check: two of five cells are SLVT
module vt_case (a, y);
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_R u0 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_L u1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
endmodule
