// Deliberate bad input for the SLVT share check: 3 of its 10 logic cells
// (30%) are SLVT, and the tap cell is not counted.
module vt_share_slvt_heavy (clk, a, b, c, y, q);
  input clk, a, b, c;
  output y, q;
  wire n1, n2, n3, n4, n5, n6, n7, qn;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_SL u_and (.A(n2), .B(c), .Y(n3));
  NOR2xp33_ASAP7_75t_L u_nor (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_L u_or (.A(n4), .B(b), .Y(n5));
  XOR2xp5_ASAP7_75t_R u_xor (.A(n5), .B(c), .Y(n6));
  BUFx2_ASAP7_75t_R u_buf (.A(n6), .Y(y));
  INVx1_ASAP7_75t_R u_inv1 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n7), .QN(qn));
  INVx1_ASAP7_75t_R u_inv2 (.A(qn), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
