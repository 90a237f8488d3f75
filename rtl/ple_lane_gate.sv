// Regional clock gate of one lane with its enable flop, placed together above
// the lane. The gate sees the early clock, so the enable flop drives the gate
// alone; a copy with the same input tells the lane buffers whether the lane
// has a running clock.
module ple_lane_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic en_request,
  output logic gclk,
  output logic lane_clocked,
  output logic present_ok
);

  logic enable;
  logic running;
  logic running_before;

  // The two flops must stay apart in synthesis and placement: enable sits
  // beside the gate and has no other load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      running <= 1'b1;
      running_before <= 1'b1;
    end else begin
      enable <= en_request;
      running <= en_request;
      running_before <= running;
    end
  end

  ple_clock_gate u_gate (
    .clk(clk),
    .en(enable),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // The lane took the last edge when running_before is set, so its outputs
  // are fresh; with running set as well it also takes the next one.
  assign lane_clocked = running_before;
  assign present_ok = running & running_before;

endmodule
