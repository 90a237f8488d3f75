// Bad input for scripts/slvt_share: three of the five standard cells are SLVT (60 %)
module slvt_high(clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire y_pre;
  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_SL u_buf (
    .A(n2),
    .Y(y_pre)
  );
  BUFx2_ASAP7_75t_L u_out (
    .A(y_pre),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk_core),
    .D(a),
    .QN()
  );
endmodule
