module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n6), .QN(n7));
  INVx1_ASAP7_75t_L u_out (.A(n7), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
  DECAPx1_ASAP7_75t_R u_decap ();
  fakeram_256x64 u_macro (.clk(clk));
endmodule
