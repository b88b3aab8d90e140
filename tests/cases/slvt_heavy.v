// Deliberate test netlist: three of eight logic cells are SLVT, over the 25 % limit.
module slvt_heavy (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(c), .Y(n3));
  BUFx2_ASAP7_75t_R u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u5 (.A(n4), .B(a), .Y(n5));
  INVx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  BUFx4_ASAP7_75t_R u7 (.A(n6), .Y(y));
  INVx1_ASAP7_75t_R u8 (.A(n1), .Y(z));
  TAPCELL_ASAP7_75t_R tap1 ();
endmodule
