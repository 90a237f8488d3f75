// Run requests for the eight regional clock gates. A lane keeps its clock while
// it is busy, while the top holds anything for it, while a rate change is
// pending, while it is in reset, and with automatic gating off; every request
// then holds for TOP_GATE_HOLD more cycles, which covers the reset release and
// the delay of lane_idle after the last transfer.
module ple_clock_ctrl
  import ple_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] held,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_reset,
  input  logic             rate_pending,
  input  logic             auto_gating,
  output logic [LANES-1:0] en_request
);

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic       keep;
    logic [2:0] hold;

    assign keep = held[i] | lane_busy[i] | lane_reset[i] | rate_pending | !auto_gating;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= 3'(TOP_GATE_HOLD);
        en_request[i] <= 1'b1;
      end else begin
        hold <= keep ? 3'(TOP_GATE_HOLD) : hold - {2'd0, hold != 3'd0};
        en_request[i] <= keep | (hold != 3'd0);
      end
    end
  end

endmodule
