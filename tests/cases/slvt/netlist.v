// ============================================================================
// netlist.v : three cells, one of them SLVT
// ============================================================================

module hwc (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(y));
endmodule
