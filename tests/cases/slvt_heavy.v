// ============================================================================
// slvt_heavy.v : small netlist with too many SLVT cells
// ============================================================================
// Two of the seven logic cells are SLVT (28.6%). The tap and fill cells would
// bring the share under 28% if they were counted.
module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R u_and (.A(n2), .B(a), .Y(n3));
  OR2x2_ASAP7_75t_R u_or (.A(n3), .B(b), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv2 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L \u_reg[0]  (.CLK(clk), .D(n6), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLER_ASAP7_75t_R u_fill_0 ();
endmodule
