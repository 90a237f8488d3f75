// Reset of one side of the ring, on its own clock. The combined lane reset
// is synchronized, then passed through plain flops so that the logic sees
// assertion and release on clock edges only. The side stays in reset until it
// has seen the other side in reset and cleared its published pointers, so no
// Gray pointer changes under a receiver that is out of reset.
module ple_ring_reset (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic peer_in_reset,
  output logic in_reset,
  output logic rst_n,
  output logic stop_n,
  output logic clear_pointers
);

  logic released;
  logic released_q;
  logic peer_seen;
  logic cleared;

  // reset synchronizer
  ple_sync #(
    .WIDTH(1),
    .ASYNC_RESET(1'b1)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(raw_rst_n),
    .d(1'b1),
    .q(released)
  );

  // other side's reset state
  ple_sync #(
    .WIDTH(1)
  ) u_peer_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(peer_in_reset),
    .q(peer_seen)
  );

  always_ff @(posedge clk) begin
    released_q <= released;
  end

  // held until the published pointers are cleared
  always_ff @(posedge clk) begin
    if (!released_q) begin
      in_reset <= 1'b1;
    end else if (cleared) begin
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_reset) begin
      cleared <= 1'b0;
    end else if (peer_seen) begin
      cleared <= 1'b1;
    end
  end

  assign clear_pointers = in_reset & peer_seen;
  assign rst_n = ~in_reset;

  // ready and valid outputs drop in the cycle the reset asserts
  assign stop_n = released_q & ~in_reset;

endmodule
