// expect: SLVT is
module slvt_share (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_L u_out (.A(n4), .Y(y));
endmodule
