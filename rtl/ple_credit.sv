// Credits of one lane buffer at the ingress, and the lane's ready status
module ple_credit #(
  parameter int DEPTH = 4,
  parameter int MARGIN = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lane_reset,
  input  logic       lane_discard,
  input  logic       take,
  input  logic       give,
  input  logic [1:0] waiting,
  input  logic       arriving,
  output logic       available,
  output logic       status
);

  logic [3:0] credit;
  logic [3:0] credit_next;
  logic [3:0] need;
  logic       room_now;
  logic       room_after;

  assign credit_next = lane_reset ? 4'(DEPTH) : credit - {3'd0, take} + {3'd0, give};

  // Status counts the entries still waiting in the skid. A new arrival at
  // this edge comes straight from the pins, so it only picks between two
  // compares that are ready early.
  assign need = {2'd0, waiting} + 4'(MARGIN);
  assign room_now = credit_next >= need;
  assign room_after = credit_next > need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(DEPTH);
      status <= 1'b0;
    end else begin
      credit <= credit_next;
      status <= !lane_reset & (lane_discard | (arriving ? room_after : room_now));
    end
  end

  assign available = credit != 4'd0;

endmodule
