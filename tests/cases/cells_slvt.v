// Partition netlist with two of its four cells in SLVT
module eu_partition (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_first (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_second (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_out (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
endmodule
