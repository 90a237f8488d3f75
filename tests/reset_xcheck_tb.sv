`timescale 1ns/1ps

// Four-state reset bench of ple_top for scripts/reset_xcheck, which judges the printed samples
module reset_xcheck_tb;

  localparam int SCAN_CHAINS = ple_pkg::TOP_SCAN_CHAINS;

  // Resets are held for 10 cfg_clk cycles. Every synchronizer and the lane's
  // cross-domain reset handshake settle within the next 250 ns, and the
  // outputs are then sampled on each clk_core falling edge for 60 ns.
  localparam real HOLD_NS = 100.0;
  localparam real SETTLE_NS = 250.0;
  localparam real WINDOW_NS = 60.0;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [7:0]   ch_clk = '0;
  logic [7:0]   rst_ch_n = '0;
  logic         cfg_clk = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [2:0]   s_axis_tdest = '0;
  logic [63:0]  desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [7:0]   stat_lane_ready;
  logic [7:0]   stat_desc_ready;
  logic [7:0]   stat_lane_active;
  logic         stat_rate_pending;
  logic         stat_error;
  logic [7:0]   chan_valid;
  logic [7:0]   chan_ready = '1;
  logic [511:0] chan_data;
  logic [63:0]  chan_keep;
  logic [15:0]  chan_die;
  logic [31:0]  chan_cw;
  logic [79:0]  chan_word;
  logic [15:0]  chan_rate;
  logic [7:0]   chan_first;
  logic [7:0]   chan_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  ple_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ch_clk(ch_clk),
    .rst_ch_n(rst_ch_n),
    .cfg_clk(cfg_clk),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .stat_lane_ready(stat_lane_ready),
    .stat_desc_ready(stat_desc_ready),
    .stat_lane_active(stat_lane_active),
    .stat_rate_pending(stat_rate_pending),
    .stat_error(stat_error),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_data(chan_data),
    .chan_keep(chan_keep),
    .chan_die(chan_die),
    .chan_cw(chan_cw),
    .chan_word(chan_word),
    .chan_rate(chan_rate),
    .chan_first(chan_first),
    .chan_last(chan_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // clocks, channel clocks and cfg_clk at unrelated phases
  always #0.444 clk_core = ~clk_core;

  for (genvar i = 0; i < 8; i++) begin : g_channel_clock
    initial begin
      #(0.137 * (i + 1));
      forever #1.111 ch_clk[i] = ~ch_clk[i];
    end
  end

  initial begin
    #1.3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // one k or x a lane, lane 7 first like %b
  function automatic string lanes_known(input logic [511:0] value, input int width);
    string text;
    text = "";
    for (int i = 7; i >= 0; i--) begin
      text = {text, $isunknown(value[i * width +: 64] & ~({64{1'b1}} << width)) ? "x" : "k"};
    end
    return text;
  endfunction

  task automatic sample(input string phase);
    $display("XCHECK SAMPLE %s %0.3f s_axis_tready=%b desc_ready=%b stat_lane_ready=%b stat_desc_ready=%b stat_lane_active=%b stat_rate_pending=%b stat_error=%b chan_valid=%b chan_first=%b chan_last=%b reg_ack=%b scan_out=%b chan_data=%s chan_keep=%s chan_die=%s chan_cw=%s chan_word=%s chan_rate=%s reg_rdata=%s",
             phase, $realtime, s_axis_tready, desc_ready, stat_lane_ready, stat_desc_ready,
             stat_lane_active, stat_rate_pending, stat_error, chan_valid, chan_first, chan_last,
             reg_ack, scan_out,
             lanes_known(chan_data, 64), lanes_known({448'd0, chan_keep}, 8),
             lanes_known({496'd0, chan_die}, 2), lanes_known({480'd0, chan_cw}, 4),
             lanes_known({432'd0, chan_word}, 10), lanes_known({496'd0, chan_rate}, 2),
             $isunknown(reg_rdata) ? "x" : "k");
  endtask

  task automatic check(input string phase);
    real stop;
    #(SETTLE_NS);
    stop = $realtime + WINDOW_NS;
    while ($realtime < stop) begin
      @(negedge clk_core);
      sample(phase);
    end
  endtask

  initial begin
    $display("XCHECK PHASE full");
    #(HOLD_NS);
    rst_core_n = 1'b1;
    rst_ch_n = '1;
    rst_cfg_n = 1'b1;
    check("full");

    $display("XCHECK PHASE rst_core_n");
    rst_core_n = 1'b0;
    #(HOLD_NS);
    rst_core_n = 1'b1;
    check("rst_core_n");

    for (int i = 0; i < 8; i++) begin
      $display("XCHECK PHASE rst_ch_n[%0d]", i);
      rst_ch_n[i] = 1'b0;
      #(HOLD_NS);
      rst_ch_n[i] = 1'b1;
      check($sformatf("rst_ch_n[%0d]", i));
    end

    $display("XCHECK PHASE rst_cfg_n");
    rst_cfg_n = 1'b0;
    #(HOLD_NS);
    rst_cfg_n = 1'b1;
    check("rst_cfg_n");

    $display("XCHECK END");
    $finish;
  end

endmodule
