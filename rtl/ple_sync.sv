// Synchronizer of STAGES flops (at least two). With ASYNC_RESET the chain is a
// reset synchronizer: d is tied high, rst_n clears every stage at once and the
// release follows clk. The stages are one packed vector, stage 0 in the lowest
// WIDTH bits.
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

  logic [STAGES*WIDTH-1:0] chain;

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain <= {STAGES{RESET_VALUE}};
      end else begin
        chain <= {chain[(STAGES-1)*WIDTH-1:0], d};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain <= {STAGES{RESET_VALUE}};
      end else begin
        chain <= {chain[(STAGES-1)*WIDTH-1:0], d};
      end
    end
  end

  assign q = chain[STAGES*WIDTH-1 -: WIDTH];

endmodule
