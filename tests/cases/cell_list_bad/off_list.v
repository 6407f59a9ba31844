// expect: off-list instances
module off_list (clk, a, b, c, y);
  input clk;
  input [8:0] a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;

  // fractional drive strength
  NAND2xp5_ASAP7_75t_R u_nand (.A(b), .B(c), .Y(n1));

  // nine inputs
  AO333x1_ASAP7_75t_R u_ao (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(a[3]), .B2(a[4]), .B3(a[5]),
    .C1(a[6]), .C2(a[7]), .C3(a[8]), .Y(n2));

  // SLVT flip-flop
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(n3));

  NOR2x1_ASAP7_75t_R u_nor (.A(n1), .B(n3), .Y(y));
endmodule
