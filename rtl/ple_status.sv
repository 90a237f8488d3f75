// Register map, lane state and status outputs. Lane outputs are registered
// here first; error pulses count only when the lane took the edge that made
// them, since a gated lane holds its outputs. FLUSH bit i is set for as long
// as lane i's channel reset is seen, and a write can clear it only once the
// lane is out of reset. A channel reset that is already asserted when the core
// reset ends leaves the lane in service, like the core reset itself.
module ple_status
  import ple_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // lanes
  input  logic [LANES-1:0] channel_in_reset,
  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] lane_in_reset,
  input  logic [LANES-1:0] lane_desc_err,
  input  logic [LANES-1:0] lane_frame_err,
  input  logic [LANES-1:0] lane_clocked,
  input  logic [LANES-1:0] en_request,
  input  logic [LANES-1:0] discarded_desc,
  input  logic [LANES-1:0] discarded_sector,

  output logic [LANES-1:0] lane_reset,
  output logic [LANES-1:0] lane_discard,
  output logic [LANES-1:0] lane_excused,
  output logic [LANES-1:0] lane_busy,
  output logic             auto_gating,

  // rate table and controller
  input  logic [7:0]       rate_table,
  input  logic             rate_pending,
  input  logic             rate_refused,
  input  logic [1:0]       rate_class,
  input  logic [1:0]       rate_value,
  output logic             rate_request_write,

  // register access
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      read_value,

  // status pins
  output logic [LANES-1:0] stat_lane_active,
  output logic             stat_rate_pending,
  output logic             stat_error
);

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_RATE_TABLE = 'h01;
  localparam int ADDR_RATE_REQ = 'h02;
  localparam int ADDR_STATUS = 'h03;
  localparam int ADDR_FLUSH = 'h04;
  localparam int ADDR_GATE_CTRL = 'h05;
  localparam int ADDR_LANE_STATE = 'h06;

  logic [5:0]       word_addr;
  logic             aligned;
  logic             write_status;
  logic             write_flush;
  logic             write_gate;
  logic [LANES-1:0] write_errors;
  logic [LANES-1:0] write_discards;

  logic [LANES-1:0] idle_q;
  logic [LANES-1:0] in_reset_q;
  logic [LANES-1:0] desc_err_q;
  logic [LANES-1:0] frame_err_q;
  logic [LANES-1:0] flush;
  logic [2:0]       sticky;
  logic [2:0]       sticky_next;
  logic             gate_ctrl;
  logic [LANES-1:0] flush_clear;
  logic [LANES-1:0] flush_armed;

  logic [15:0]      desc_errors [LANES];
  logic [15:0]      frame_errors [LANES];
  logic [15:0]      desc_discards [LANES];
  logic [15:0]      sector_discards [LANES];

  // decode
  assign word_addr = access_addr[7:2];
  assign aligned = access_addr[1:0] == 2'd0;
  assign rate_request_write = access_write & aligned & (word_addr == 6'(ADDR_RATE_REQ));
  assign write_status = access_write & aligned & (word_addr == 6'(ADDR_STATUS));
  assign write_flush = access_write & aligned & (word_addr == 6'(ADDR_FLUSH));
  assign write_gate = access_write & aligned & (word_addr == 6'(ADDR_GATE_CTRL));

  for (genvar i = 0; i < LANES; i++) begin : g_decode
    assign write_errors[i] = access_write & aligned & (word_addr == 6'(8 + i));
    assign write_discards[i] = access_write & aligned & (word_addr == 6'(16 + i));
  end

  // lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      in_reset_q <= '1;
      lane_reset <= '1;
      desc_err_q <= '0;
      frame_err_q <= '0;
      stat_lane_active <= '1;
    end else begin
      idle_q <= lane_idle;
      in_reset_q <= lane_in_reset;
      lane_reset <= channel_in_reset | in_reset_q;
      desc_err_q <= lane_desc_err & lane_clocked;
      frame_err_q <= lane_frame_err & lane_clocked;
      stat_lane_active <= en_request;
    end
  end

  assign flush_clear = {LANES{write_flush}} & access_wdata[LANES-1:0] & ~lane_reset;
  assign lane_discard = flush & ~lane_reset;
  assign lane_excused = flush | lane_reset;
  assign lane_busy = ~idle_q;
  assign auto_gating = gate_ctrl;

  // sticky status, a set wins over the clear
  assign sticky_next[0] = rate_refused | (sticky[0] & !(write_status & access_wdata[0]));
  assign sticky_next[1] = (|desc_err_q) | (sticky[1] & !(write_status & access_wdata[1]));
  assign sticky_next[2] = (|frame_err_q) | (sticky[2] & !(write_status & access_wdata[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      stat_error <= 1'b0;
      flush <= '0;
      flush_armed <= '0;
      gate_ctrl <= 1'b1;
    end else begin
      sticky <= sticky_next;
      stat_error <= |sticky_next;
      flush <= (channel_in_reset & flush_armed) | (flush & ~flush_clear);
      flush_armed <= flush_armed | ~channel_in_reset;
      if (write_gate) begin
        gate_ctrl <= access_wdata[0];
      end
    end
  end

  assign stat_rate_pending = rate_pending;

  // counters
  for (genvar i = 0; i < LANES; i++) begin : g_count
    ple_sat_counter u_desc_errors (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .count(desc_err_q[i]),
      .clear(write_errors[i]),
      .value(desc_errors[i])
    );

    ple_sat_counter u_frame_errors (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .count(frame_err_q[i]),
      .clear(write_errors[i]),
      .value(frame_errors[i])
    );

    ple_sat_counter u_desc_discards (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .count(discarded_desc[i]),
      .clear(write_discards[i]),
      .value(desc_discards[i])
    );

    ple_sat_counter u_sector_discards (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .count(discarded_sector[i]),
      .clear(write_discards[i]),
      .value(sector_discards[i])
    );
  end

  // read data, an AND-OR over the decoded word address
  logic [31:0] word_value [24];

  assign word_value[ADDR_ID] = TOP_ID;
  assign word_value[ADDR_RATE_TABLE] = {24'd0, rate_table};
  assign word_value[ADDR_RATE_REQ] = {rate_pending, 21'd0, rate_value, 6'd0, rate_class};
  assign word_value[ADDR_STATUS] = {23'd0, rate_pending, 5'd0, sticky};
  assign word_value[ADDR_FLUSH] = {24'd0, flush};
  assign word_value[ADDR_GATE_CTRL] = {31'd0, gate_ctrl};
  assign word_value[ADDR_LANE_STATE] = {8'd0, lane_reset, stat_lane_active, idle_q};
  assign word_value[7] = '0;

  for (genvar i = 0; i < LANES; i++) begin : g_read
    assign word_value[8 + i] = {frame_errors[i], desc_errors[i]};
    assign word_value[16 + i] = {sector_discards[i], desc_discards[i]};
  end

  always_comb begin
    read_value = '0;
    for (int a = 0; a < 24; a++) begin
      read_value = read_value | (word_value[a] & {32{aligned && (word_addr == 6'(a))}});
    end
  end

endmodule
