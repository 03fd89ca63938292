module slvt_case (a, b, clk, y);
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
  wire n7;
  wire n8;
  wire n9;

  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_L u_nand0 (.A(n1), .B(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L u_nor0 (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u_and0 (.A(n5), .B(b), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n6), .QN(n7));
  INVx2_ASAP7_75t_SL u_inv2 (.A(n7), .Y(n8));
  BUFx4_ASAP7_75t_SL u_buf1 (.A(n8), .Y(y));
  INVx1_ASAP7_75t_SL u_inv3 (.A(n2), .Y(n9));
endmodule
