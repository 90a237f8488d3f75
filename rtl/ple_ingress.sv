// Sector ingress: skid at the pins, routing by tdest and per-lane credits
module ple_ingress
  import ple_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [255:0]     s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  input  logic [2:0]       s_axis_tdest,

  input  logic [LANES-1:0] lane_reset,
  input  logic [LANES-1:0] lane_discard,
  input  logic [LANES-1:0] credit_return,

  output logic             west_valid,
  output logic             east_valid,
  output logic [1:0]       stage_lane,
  output logic [256:0]     stage_data,

  output logic [LANES-1:0] lane_ready,
  output logic [LANES-1:0] held,
  output logic [LANES-1:0] discarded_sector
);

  logic [LANES-1:0] discarded;

  ple_route_skid #(
    .WIDTH(257),
    .DEPTH(TOP_BEAT_DEPTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(s_axis_tvalid),
    .in_ready(s_axis_tready),
    .in_lane(s_axis_tdest),
    .in_data({s_axis_tlast, s_axis_tdata}),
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

  // a sector counts as discarded with its last beat
  assign discarded_sector = discarded & {LANES{stage_data[256]}};

endmodule
