// expect: off-list instances
module spare_off_list (a, b, y);
  input a;
  input b;
  output y;
  wire spare_00_hi;
  wire spare_00_lo;
  NAND2x1_ASAP7_75t_R u_gate (.A(a), .B(b), .Y(y));
  TIEHIx1_ASAP7_75t_R spare_00_tiehi (.H(spare_00_hi));
  TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_lo));
  NAND2xp5_ASAP7_75t_R spare_00_nand2_0 (.A(spare_00_hi), .B(spare_00_hi), .Y());
endmodule
