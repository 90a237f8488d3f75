// Two-flop synchronizer. With ASYNC_RESET the chain is a reset synchronizer:
// d is tied high, rst_n clears every stage at once and release follows clk.
module ple_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter bit ASYNC_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) begin
          stage[i] <= RESET_VALUE;
        end
      end else begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES; i++) begin
          stage[i] <= RESET_VALUE;
        end
      end else begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
