// Descriptor router: skid at the pins, routing by the lane field and per-lane
// credits. The lane field is not carried, since every buffer knows its lane.
module ple_desc_router
  import ple_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      desc_data,
  input  logic             desc_valid,
  output logic             desc_ready,

  input  logic [LANES-1:0] lane_reset,
  input  logic [LANES-1:0] lane_discard,
  input  logic [LANES-1:0] credit_return,

  output logic             west_valid,
  output logic             east_valid,
  output logic [1:0]       stage_lane,
  output logic [60:0]      stage_data,

  output logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] held,
  output logic [LANES-1:0] discarded
);

  ple_route_skid #(
    .WIDTH(61),
    .DEPTH(TOP_DESC_DEPTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_lane(desc_data[DESC_LANE_LSB +: 3]),
    .in_data({desc_data[63:DESC_LANE_LSB+3], desc_data[DESC_LANE_LSB-1:0]}),
    .lane_reset(lane_reset),
    .lane_discard(lane_discard),
    .credit_return(credit_return),
    .west_valid(west_valid),
    .east_valid(east_valid),
    .stage_lane(stage_lane),
    .stage_data(stage_data),
    .lane_ready(lane_ready),
    .held(held),
    .discarded(discarded)
  );

endmodule
