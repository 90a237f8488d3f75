// Two-entry skid at the pins that routes every entry by its lane to the west
// or the east pipeline stage. An entry leaves the head with a credit of its
// lane's buffer, is dropped while its lane is out of service, and waits while
// its lane is in reset. in_ready is registered and falls only when both
// entries are full, which a host that follows lane_ready never causes.
module ple_route_skid
  import ple_pkg::*;
#(
  parameter int WIDTH = 257,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_lane,
  input  logic [WIDTH-1:0] in_data,

  // lane state and credits
  input  logic [LANES-1:0] lane_reset,
  input  logic [LANES-1:0] lane_discard,
  input  logic [LANES-1:0] credit_return,

  // stages, lanes 0 to 3 west and 4 to 7 east
  output logic             west_valid,
  output logic             east_valid,
  output logic [1:0]       stage_lane,
  output logic [WIDTH-1:0] stage_data,

  output logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] held,
  output logic [LANES-1:0] discarded
);

  logic             accept;
  logic [1:0]       slot_valid;
  logic [1:0]       slot_valid_next;
  logic [1:0]       slot_left;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       slot_clk;
  logic [2:0]       slot_lane [2];
  logic [WIDTH-1:0] slot_data [2];

  logic             head_valid;
  logic [2:0]       head_lane;
  logic             head_discard;
  logic             head_go;
  logic             pop;
  logic             dispatch;
  logic [LANES-1:0] credit_available;

  assign accept = in_valid & in_ready;

  // slots
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [2:0]       lane_q;
    logic [WIDTH-1:0] data_q;

    ple_clock_gate u_gate (
      .clk(clk),
      .en(accept && (write_slot == 1'(k))),
      .test_en(scan_en),
      .gclk(slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      lane_q <= in_lane;
      data_q <= in_data;
    end

    assign slot_lane[k] = lane_q;
    assign slot_data[k] = data_q;
  end

  // head
  assign head_valid = slot_valid[read_slot];
  assign head_lane = slot_lane[read_slot];
  assign head_discard = lane_discard[head_lane];
  assign head_go = head_discard | (!lane_reset[head_lane] & credit_available[head_lane]);
  assign pop = head_valid & head_go;
  assign dispatch = pop & !head_discard;

  assign west_valid = dispatch & !head_lane[2];
  assign east_valid = dispatch & head_lane[2];
  assign stage_lane = head_lane[1:0];
  assign stage_data = slot_data[read_slot];

  // occupancy
  always_comb begin
    slot_left = slot_valid;
    if (pop) begin
      slot_left[read_slot] = 1'b0;
    end
    slot_valid_next = slot_left;
    if (accept) begin
      slot_valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ pop;
      in_ready <= !(&slot_valid_next);
    end
  end

  // credits and status per lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [1:0] match;
    logic [1:0] waiting;

    assign match[0] = slot_lane[0] == 3'(i);
    assign match[1] = slot_lane[1] == 3'(i);
    assign held[i] = |(slot_valid & match);
    assign waiting = {1'b0, slot_left[0] & match[0]} + {1'b0, slot_left[1] & match[1]};
    assign discarded[i] = pop & head_discard & (head_lane == 3'(i));

    ple_credit #(
      .DEPTH(DEPTH),
      .MARGIN(TOP_READY_MARGIN)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .lane_reset(lane_reset[i]),
      .lane_discard(lane_discard[i]),
      .take(dispatch && (head_lane == 3'(i))),
      .give(credit_return[i]),
      .waiting(waiting),
      .arriving(accept && (in_lane == 3'(i))),
      .available(credit_available[i]),
      .status(lane_ready[i])
    );
  end

endmodule
