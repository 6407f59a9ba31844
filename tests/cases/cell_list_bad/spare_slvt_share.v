// expect: SLVT is .* with the spares
module spare_slvt_share (a, b, y);
  input a;
  input b;
  output [1:0] y;
  wire spare_00_hi;
  wire spare_00_lo;
  NAND2x1_ASAP7_75t_R u_gate_0 (.A(a), .B(b), .Y(y[0]));
  NAND2x1_ASAP7_75t_R u_gate_1 (.A(a), .B(b), .Y(y[1]));
  TIEHIx1_ASAP7_75t_SL spare_00_tiehi (.H(spare_00_hi));
  TIELOx1_ASAP7_75t_SL spare_00_tielo (.L(spare_00_lo));
  NAND2x1_ASAP7_75t_SL spare_00_nand2_0 (.A(spare_00_hi), .B(spare_00_hi), .Y());
  INVx1_ASAP7_75t_SL spare_00_inv_0 (.A(spare_00_lo), .Y());
endmodule
