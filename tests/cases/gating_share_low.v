// Bad input for scripts/gating_share: two of the three clk_core flops bypass the clock gate (33 %)
module gating_low(clk_core, ch_clk, scan_en, load, d, q);
  input clk_core;
  input ch_clk;
  input scan_en;
  input load;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  wire clk_buffered;
  ICGx1_ASAP7_75t_L u_gate (
    .CLK(clk_core),
    .ENA(load),
    .GCLK(gclk),
    .SE(scan_en)
  );
  BUFx2_ASAP7_75t_L u_clock_buffer (
    .A(clk_core),
    .Y(clk_buffered)
  );
  DFFHQNx1_ASAP7_75t_L \data_q[0]  (
    .CLK(gclk),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \data_q[1]  (
    .CLK(clk_buffered),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_SL \data_q[2]  (
    .CLK(clk_core),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_L \channel_q  (
    .CLK(ch_clk),
    .D(d[3]),
    .QN(q[3])
  );
endmodule
