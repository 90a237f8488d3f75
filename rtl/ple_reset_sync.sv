// Reset synchronizer with two plain flops behind it, so that assertion also
// reaches the synchronous-reset flops on a clock edge
module ple_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic       released;
  logic [1:0] delay;

  ple_sync #(
    .ASYNC_RESET(1'b1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_async),
    .d(1'b1),
    .q(released)
  );

  always_ff @(posedge clk) begin
    delay <= {delay[0], released};
  end

  assign rst_n = delay[1];

endmodule
