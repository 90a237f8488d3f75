// Top level of the page layout engine. Sector beats and descriptors enter at a
// skid near the north pins, are routed by lane and sent west or east through
// one pipeline stage into a buffer above each lane, under credit flow control.
// The top also holds the register port, the rate table and rate-change
// controller, the regional clock gate of every lane and the 32 ring banks.
module ple_top
  import ple_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [7:0]   ch_clk,
  input  logic [7:0]   rst_ch_n,
  input  logic         cfg_clk,
  input  logic         rst_cfg_n,

  // scan: lane i owns chains 9i to 9i+8, then the top's clk_core chains, then its cfg_clk chain
  input  logic         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // sector ingress
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,

  // descriptors
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // status
  output logic [7:0]   stat_lane_ready,
  output logic [7:0]   stat_desc_ready,
  output logic [7:0]   stat_lane_active,
  output logic         stat_rate_pending,
  output logic         stat_error,

  // channel outputs, lane i in bits [i*W +: W]
  output logic [7:0]   chan_valid,
  input  logic [7:0]   chan_ready,
  output logic [511:0] chan_data,
  output logic [63:0]  chan_keep,
  output logic [15:0]  chan_die,
  output logic [31:0]  chan_cw,
  output logic [79:0]  chan_word,
  output logic [15:0]  chan_rate,
  output logic [7:0]   chan_first,
  output logic [7:0]   chan_last,

  // register port (cfg_clk)
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // resets
  logic             core_rst_n;
  logic             cfg_rst_n;
  logic [LANES-1:0] channel_rst_n;
  logic [LANES-1:0] channel_in_reset;

  ple_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .rst_n(core_rst_n)
  );

  ple_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_async(rst_cfg_n),
    .rst_n(cfg_rst_n)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_channel_reset
    ple_reset_sync u_sync (
      .clk(clk_core),
      .rst_n_async(rst_ch_n[i]),
      .rst_n(channel_rst_n[i])
    );
  end

  assign channel_in_reset = ~channel_rst_n;

  // the top's own chains are stitched in the layout flow
  assign scan_out[TOP_SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // lane state from the status block
  logic [LANES-1:0] lane_reset;
  logic [LANES-1:0] lane_discard;
  logic [LANES-1:0] lane_excused;
  logic [LANES-1:0] lane_busy;
  logic             auto_gating;

  // sector ingress
  logic [1:0]       beat_dispatch;
  logic [1:0]       beat_dispatch_lane;
  logic [256:0]     beat_dispatch_data;
  logic [1:0]       beat_stage_valid;
  logic [1:0]       beat_stage_lane [2];
  logic [256:0]     beat_stage_data [2];
  logic [LANES-1:0] beat_credit;
  logic [LANES-1:0] beat_held;
  logic [LANES-1:0] discarded_sector;

  ple_ingress u_ingress (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .lane_reset(lane_reset),
    .lane_discard(lane_discard),
    .credit_return(beat_credit),
    .west_valid(beat_dispatch[0]),
    .east_valid(beat_dispatch[1]),
    .stage_lane(beat_dispatch_lane),
    .stage_data(beat_dispatch_data),
    .lane_ready(stat_lane_ready),
    .held(beat_held),
    .discarded_sector(discarded_sector)
  );

  // descriptor router
  logic [1:0]       desc_dispatch;
  logic [1:0]       desc_dispatch_lane;
  logic [60:0]      desc_dispatch_data;
  logic [1:0]       desc_stage_valid;
  logic [1:0]       desc_stage_lane [2];
  logic [60:0]      desc_stage_data [2];
  logic [LANES-1:0] desc_credit;
  logic [LANES-1:0] desc_held;
  logic [LANES-1:0] discarded_desc;

  ple_desc_router u_desc_router (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .lane_reset(lane_reset),
    .lane_discard(lane_discard),
    .credit_return(desc_credit),
    .west_valid(desc_dispatch[0]),
    .east_valid(desc_dispatch[1]),
    .stage_lane(desc_dispatch_lane),
    .stage_data(desc_dispatch_data),
    .lane_ready(stat_desc_ready),
    .held(desc_held),
    .discarded(discarded_desc)
  );

  // pipeline stages, index 0 west and 1 east
  for (genvar s = 0; s < 2; s++) begin : g_side
    ple_pipe_stage #(
      .WIDTH(257)
    ) u_beat_stage (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(beat_dispatch[s]),
      .in_lane(beat_dispatch_lane),
      .in_data(beat_dispatch_data),
      .out_valid(beat_stage_valid[s]),
      .out_lane(beat_stage_lane[s]),
      .out_data(beat_stage_data[s])
    );

    ple_pipe_stage #(
      .WIDTH(61)
    ) u_desc_stage (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(desc_dispatch[s]),
      .in_lane(desc_dispatch_lane),
      .in_data(desc_dispatch_data),
      .out_valid(desc_stage_valid[s]),
      .out_lane(desc_stage_lane[s]),
      .out_data(desc_stage_data[s])
    );
  end

  // clock controller
  logic [LANES-1:0] held;
  logic [LANES-1:0] en_request;
  logic             rate_pending;

  ple_clock_ctrl u_clock_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .held(held),
    .lane_busy(lane_busy),
    .lane_reset(lane_reset),
    .rate_pending(rate_pending),
    .auto_gating(auto_gating),
    .en_request(en_request)
  );

  // lane ports
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_clocked;
  logic [LANES-1:0] sec_valid;
  logic [LANES-1:0] sec_ready;
  logic [63:0]      sec_data [LANES];
  logic [LANES-1:0] sec_last;
  logic [LANES-1:0] lane_desc_valid;
  logic [LANES-1:0] lane_desc_ready;
  logic [63:0]      lane_desc_data [LANES];
  logic [LANES-1:0] lane_rate_done;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_in_reset;
  logic [LANES-1:0] lane_desc_err;
  logic [LANES-1:0] lane_frame_err;
  logic [63:0]      sram_wdata [LANES];
  logic [3:0]       sram_wen [LANES];
  logic [27:0]      sram_waddr [LANES];
  logic [31:0]      sram_wmask [LANES];
  logic [3:0]       sram_ren [LANES];
  logic [27:0]      sram_raddr [LANES];
  logic [255:0]     sram_rdata [LANES];

  // gate, buffers and ring banks above each lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int SIDE = i / (LANES / 2);
    localparam logic [1:0] LOCAL = 2'(i % (LANES / 2));

    logic present_ok;
    logic beat_in;
    logic desc_in;
    logic beat_buffer_held;
    logic desc_buffer_held;

    ple_lane_gate u_lane_gate (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .en_request(en_request[i]),
      .gclk(lane_clk[i]),
      .lane_clocked(lane_clocked[i]),
      .present_ok(present_ok)
    );

    assign beat_in = beat_stage_valid[SIDE] & (beat_stage_lane[SIDE] == LOCAL);
    assign desc_in = desc_stage_valid[SIDE] & (desc_stage_lane[SIDE] == LOCAL);

    ple_gearbox #(
      .DEPTH(TOP_BEAT_DEPTH)
    ) u_gearbox (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .lane_reset(lane_reset[i]),
      .present_ok(present_ok),
      .in_valid(beat_in),
      .in_data(beat_stage_data[SIDE]),
      .sec_valid(sec_valid[i]),
      .sec_ready(sec_ready[i]),
      .sec_data(sec_data[i]),
      .sec_last(sec_last[i]),
      .credit_return(beat_credit[i]),
      .held(beat_buffer_held)
    );

    ple_desc_buffer #(
      .DEPTH(TOP_DESC_DEPTH),
      .LANE(i)
    ) u_desc_buffer (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .lane_reset(lane_reset[i]),
      .present_ok(present_ok),
      .in_valid(desc_in),
      .in_data(desc_stage_data[SIDE]),
      .desc_valid(lane_desc_valid[i]),
      .desc_ready(lane_desc_ready[i]),
      .desc_data(lane_desc_data[i]),
      .credit_return(desc_credit[i]),
      .held(desc_buffer_held)
    );

    assign held[i] = beat_held[i] | desc_held[i] | beat_in | desc_in | beat_buffer_held | desc_buffer_held;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      ple_ring_bank u_bank (
        .wclk(lane_clk[i]),
        .wen(sram_wen[i][b]),
        .waddr(sram_waddr[i][7*b +: 7]),
        .wdata(sram_wdata[i]),
        .wmask(sram_wmask[i][8*b +: 8]),
        .rclk(ch_clk[i]),
        .ren(sram_ren[i][b]),
        .raddr(sram_raddr[i][7*b +: 7]),
        .rdata(sram_rdata[i][64*b +: 64])
      );
    end
  end

  // rate table and rate change
  logic [7:0] rate_table;
  logic       rate_req;
  logic [1:0] rate_req_class;
  logic       rate_commit;
  logic       rate_refused;
  logic [1:0] rate_value;
  logic       rate_request_write;
  logic       access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_value;

  ple_rate_ctrl u_rate_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .request_write(rate_request_write),
    .request_class(access_wdata[1:0]),
    .request_rate(access_wdata[9:8]),
    .lane_rate_done(lane_rate_done),
    .lane_excused(lane_excused),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .pending(rate_pending),
    .refused(rate_refused),
    .last_rate(rate_value)
  );

  // registers and status
  ple_status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .channel_in_reset(channel_in_reset),
    .lane_idle(lane_idle),
    .lane_in_reset(lane_in_reset),
    .lane_desc_err(lane_desc_err),
    .lane_frame_err(lane_frame_err),
    .lane_clocked(lane_clocked),
    .en_request(en_request),
    .discarded_desc(discarded_desc),
    .discarded_sector(discarded_sector),
    .lane_reset(lane_reset),
    .lane_discard(lane_discard),
    .lane_excused(lane_excused),
    .lane_busy(lane_busy),
    .auto_gating(auto_gating),
    .rate_table(rate_table),
    .rate_pending(rate_pending),
    .rate_refused(rate_refused),
    .rate_class(rate_req_class),
    .rate_value(rate_value),
    .rate_request_write(rate_request_write),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_value(read_value),
    .stat_lane_active(stat_lane_active),
    .stat_rate_pending(stat_rate_pending),
    .stat_error(stat_error)
  );

  // register port crossing
  logic        reg_request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  ple_reg_cfg u_reg_cfg (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request(reg_request),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  ple_reg_core u_reg_core (
    .clk(clk_core),
    .core_rst_n(core_rst_n),
    .request(reg_request),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack(core_ack),
    .rdata(core_rdata),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_value(read_value)
  );

  // lanes, which synchronize both raw resets themselves
  ple_lane u_lane0 (
    .clk_core(lane_clk[0]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[0]),
    .rst_ch_n(rst_ch_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:0]),
    .scan_out(scan_out[8:0]),
    .sec_valid(sec_valid[0]),
    .sec_ready(sec_ready[0]),
    .sec_data(sec_data[0]),
    .sec_last(sec_last[0]),
    .desc_valid(lane_desc_valid[0]),
    .desc_ready(lane_desc_ready[0]),
    .desc_data(lane_desc_data[0]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[0]),
    .lane_idle(lane_idle[0]),
    .lane_in_reset(lane_in_reset[0]),
    .lane_desc_err(lane_desc_err[0]),
    .lane_frame_err(lane_frame_err[0]),
    .sram_wdata(sram_wdata[0]),
    .sram_wen(sram_wen[0]),
    .sram_waddr(sram_waddr[0]),
    .sram_wmask(sram_wmask[0]),
    .sram_ren(sram_ren[0]),
    .sram_raddr(sram_raddr[0]),
    .sram_rdata(sram_rdata[0]),
    .chan_valid(chan_valid[0]),
    .chan_ready(chan_ready[0]),
    .chan_data(chan_data[63:0]),
    .chan_keep(chan_keep[7:0]),
    .chan_die(chan_die[1:0]),
    .chan_cw(chan_cw[3:0]),
    .chan_word(chan_word[9:0]),
    .chan_rate(chan_rate[1:0]),
    .chan_first(chan_first[0]),
    .chan_last(chan_last[0])
  );

  ple_lane u_lane1 (
    .clk_core(lane_clk[1]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[1]),
    .rst_ch_n(rst_ch_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[17:9]),
    .scan_out(scan_out[17:9]),
    .sec_valid(sec_valid[1]),
    .sec_ready(sec_ready[1]),
    .sec_data(sec_data[1]),
    .sec_last(sec_last[1]),
    .desc_valid(lane_desc_valid[1]),
    .desc_ready(lane_desc_ready[1]),
    .desc_data(lane_desc_data[1]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[1]),
    .lane_idle(lane_idle[1]),
    .lane_in_reset(lane_in_reset[1]),
    .lane_desc_err(lane_desc_err[1]),
    .lane_frame_err(lane_frame_err[1]),
    .sram_wdata(sram_wdata[1]),
    .sram_wen(sram_wen[1]),
    .sram_waddr(sram_waddr[1]),
    .sram_wmask(sram_wmask[1]),
    .sram_ren(sram_ren[1]),
    .sram_raddr(sram_raddr[1]),
    .sram_rdata(sram_rdata[1]),
    .chan_valid(chan_valid[1]),
    .chan_ready(chan_ready[1]),
    .chan_data(chan_data[127:64]),
    .chan_keep(chan_keep[15:8]),
    .chan_die(chan_die[3:2]),
    .chan_cw(chan_cw[7:4]),
    .chan_word(chan_word[19:10]),
    .chan_rate(chan_rate[3:2]),
    .chan_first(chan_first[1]),
    .chan_last(chan_last[1])
  );

  ple_lane u_lane2 (
    .clk_core(lane_clk[2]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[2]),
    .rst_ch_n(rst_ch_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[26:18]),
    .scan_out(scan_out[26:18]),
    .sec_valid(sec_valid[2]),
    .sec_ready(sec_ready[2]),
    .sec_data(sec_data[2]),
    .sec_last(sec_last[2]),
    .desc_valid(lane_desc_valid[2]),
    .desc_ready(lane_desc_ready[2]),
    .desc_data(lane_desc_data[2]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[2]),
    .lane_idle(lane_idle[2]),
    .lane_in_reset(lane_in_reset[2]),
    .lane_desc_err(lane_desc_err[2]),
    .lane_frame_err(lane_frame_err[2]),
    .sram_wdata(sram_wdata[2]),
    .sram_wen(sram_wen[2]),
    .sram_waddr(sram_waddr[2]),
    .sram_wmask(sram_wmask[2]),
    .sram_ren(sram_ren[2]),
    .sram_raddr(sram_raddr[2]),
    .sram_rdata(sram_rdata[2]),
    .chan_valid(chan_valid[2]),
    .chan_ready(chan_ready[2]),
    .chan_data(chan_data[191:128]),
    .chan_keep(chan_keep[23:16]),
    .chan_die(chan_die[5:4]),
    .chan_cw(chan_cw[11:8]),
    .chan_word(chan_word[29:20]),
    .chan_rate(chan_rate[5:4]),
    .chan_first(chan_first[2]),
    .chan_last(chan_last[2])
  );

  ple_lane u_lane3 (
    .clk_core(lane_clk[3]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[3]),
    .rst_ch_n(rst_ch_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:27]),
    .scan_out(scan_out[35:27]),
    .sec_valid(sec_valid[3]),
    .sec_ready(sec_ready[3]),
    .sec_data(sec_data[3]),
    .sec_last(sec_last[3]),
    .desc_valid(lane_desc_valid[3]),
    .desc_ready(lane_desc_ready[3]),
    .desc_data(lane_desc_data[3]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[3]),
    .lane_idle(lane_idle[3]),
    .lane_in_reset(lane_in_reset[3]),
    .lane_desc_err(lane_desc_err[3]),
    .lane_frame_err(lane_frame_err[3]),
    .sram_wdata(sram_wdata[3]),
    .sram_wen(sram_wen[3]),
    .sram_waddr(sram_waddr[3]),
    .sram_wmask(sram_wmask[3]),
    .sram_ren(sram_ren[3]),
    .sram_raddr(sram_raddr[3]),
    .sram_rdata(sram_rdata[3]),
    .chan_valid(chan_valid[3]),
    .chan_ready(chan_ready[3]),
    .chan_data(chan_data[255:192]),
    .chan_keep(chan_keep[31:24]),
    .chan_die(chan_die[7:6]),
    .chan_cw(chan_cw[15:12]),
    .chan_word(chan_word[39:30]),
    .chan_rate(chan_rate[7:6]),
    .chan_first(chan_first[3]),
    .chan_last(chan_last[3])
  );

  ple_lane u_lane4 (
    .clk_core(lane_clk[4]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[4]),
    .rst_ch_n(rst_ch_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[44:36]),
    .scan_out(scan_out[44:36]),
    .sec_valid(sec_valid[4]),
    .sec_ready(sec_ready[4]),
    .sec_data(sec_data[4]),
    .sec_last(sec_last[4]),
    .desc_valid(lane_desc_valid[4]),
    .desc_ready(lane_desc_ready[4]),
    .desc_data(lane_desc_data[4]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[4]),
    .lane_idle(lane_idle[4]),
    .lane_in_reset(lane_in_reset[4]),
    .lane_desc_err(lane_desc_err[4]),
    .lane_frame_err(lane_frame_err[4]),
    .sram_wdata(sram_wdata[4]),
    .sram_wen(sram_wen[4]),
    .sram_waddr(sram_waddr[4]),
    .sram_wmask(sram_wmask[4]),
    .sram_ren(sram_ren[4]),
    .sram_raddr(sram_raddr[4]),
    .sram_rdata(sram_rdata[4]),
    .chan_valid(chan_valid[4]),
    .chan_ready(chan_ready[4]),
    .chan_data(chan_data[319:256]),
    .chan_keep(chan_keep[39:32]),
    .chan_die(chan_die[9:8]),
    .chan_cw(chan_cw[19:16]),
    .chan_word(chan_word[49:40]),
    .chan_rate(chan_rate[9:8]),
    .chan_first(chan_first[4]),
    .chan_last(chan_last[4])
  );

  ple_lane u_lane5 (
    .clk_core(lane_clk[5]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[5]),
    .rst_ch_n(rst_ch_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[53:45]),
    .scan_out(scan_out[53:45]),
    .sec_valid(sec_valid[5]),
    .sec_ready(sec_ready[5]),
    .sec_data(sec_data[5]),
    .sec_last(sec_last[5]),
    .desc_valid(lane_desc_valid[5]),
    .desc_ready(lane_desc_ready[5]),
    .desc_data(lane_desc_data[5]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[5]),
    .lane_idle(lane_idle[5]),
    .lane_in_reset(lane_in_reset[5]),
    .lane_desc_err(lane_desc_err[5]),
    .lane_frame_err(lane_frame_err[5]),
    .sram_wdata(sram_wdata[5]),
    .sram_wen(sram_wen[5]),
    .sram_waddr(sram_waddr[5]),
    .sram_wmask(sram_wmask[5]),
    .sram_ren(sram_ren[5]),
    .sram_raddr(sram_raddr[5]),
    .sram_rdata(sram_rdata[5]),
    .chan_valid(chan_valid[5]),
    .chan_ready(chan_ready[5]),
    .chan_data(chan_data[383:320]),
    .chan_keep(chan_keep[47:40]),
    .chan_die(chan_die[11:10]),
    .chan_cw(chan_cw[23:20]),
    .chan_word(chan_word[59:50]),
    .chan_rate(chan_rate[11:10]),
    .chan_first(chan_first[5]),
    .chan_last(chan_last[5])
  );

  ple_lane u_lane6 (
    .clk_core(lane_clk[6]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[6]),
    .rst_ch_n(rst_ch_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[62:54]),
    .scan_out(scan_out[62:54]),
    .sec_valid(sec_valid[6]),
    .sec_ready(sec_ready[6]),
    .sec_data(sec_data[6]),
    .sec_last(sec_last[6]),
    .desc_valid(lane_desc_valid[6]),
    .desc_ready(lane_desc_ready[6]),
    .desc_data(lane_desc_data[6]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[6]),
    .lane_idle(lane_idle[6]),
    .lane_in_reset(lane_in_reset[6]),
    .lane_desc_err(lane_desc_err[6]),
    .lane_frame_err(lane_frame_err[6]),
    .sram_wdata(sram_wdata[6]),
    .sram_wen(sram_wen[6]),
    .sram_waddr(sram_waddr[6]),
    .sram_wmask(sram_wmask[6]),
    .sram_ren(sram_ren[6]),
    .sram_raddr(sram_raddr[6]),
    .sram_rdata(sram_rdata[6]),
    .chan_valid(chan_valid[6]),
    .chan_ready(chan_ready[6]),
    .chan_data(chan_data[447:384]),
    .chan_keep(chan_keep[55:48]),
    .chan_die(chan_die[13:12]),
    .chan_cw(chan_cw[27:24]),
    .chan_word(chan_word[69:60]),
    .chan_rate(chan_rate[13:12]),
    .chan_first(chan_first[6]),
    .chan_last(chan_last[6])
  );

  ple_lane u_lane7 (
    .clk_core(lane_clk[7]),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk[7]),
    .rst_ch_n(rst_ch_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[71:63]),
    .scan_out(scan_out[71:63]),
    .sec_valid(sec_valid[7]),
    .sec_ready(sec_ready[7]),
    .sec_data(sec_data[7]),
    .sec_last(sec_last[7]),
    .desc_valid(lane_desc_valid[7]),
    .desc_ready(lane_desc_ready[7]),
    .desc_data(lane_desc_data[7]),
    .rate_table(rate_table),
    .rate_req(rate_req),
    .rate_req_class(rate_req_class),
    .rate_commit(rate_commit),
    .lane_rate_done(lane_rate_done[7]),
    .lane_idle(lane_idle[7]),
    .lane_in_reset(lane_in_reset[7]),
    .lane_desc_err(lane_desc_err[7]),
    .lane_frame_err(lane_frame_err[7]),
    .sram_wdata(sram_wdata[7]),
    .sram_wen(sram_wen[7]),
    .sram_waddr(sram_waddr[7]),
    .sram_wmask(sram_wmask[7]),
    .sram_ren(sram_ren[7]),
    .sram_raddr(sram_raddr[7]),
    .sram_rdata(sram_rdata[7]),
    .chan_valid(chan_valid[7]),
    .chan_ready(chan_ready[7]),
    .chan_data(chan_data[511:448]),
    .chan_keep(chan_keep[63:56]),
    .chan_die(chan_die[15:14]),
    .chan_cw(chan_cw[31:28]),
    .chan_word(chan_word[79:70]),
    .chan_rate(chan_rate[15:14]),
    .chan_first(chan_first[7]),
    .chan_last(chan_last[7])
  );

endmodule
