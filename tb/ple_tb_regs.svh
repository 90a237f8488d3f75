// Register port on cfg_clk, resets and rate-change requests

localparam logic [7:0] REG_ID = 8'h00;
localparam logic [7:0] REG_RATE_TABLE = 8'h04;
localparam logic [7:0] REG_RATE_REQ = 8'h08;
localparam logic [7:0] REG_STATUS = 8'h0C;
localparam logic [7:0] REG_FLUSH = 8'h10;
localparam logic [7:0] REG_GATE_CTRL = 8'h14;
localparam logic [7:0] REG_LANE_STATE = 8'h18;
localparam logic [7:0] REG_LANE_ERRORS = 8'h20;
localparam logic [7:0] REG_LANE_DISCARDS = 8'h40;

int  cfg_reset_age = 0;
realtime reg_ack_time = 0;
realtime core_release_time = 0;
realtime cfg_release_time = 0;

initial begin
  reg_req = 0;
  reg_write = 0;
  reg_addr = '0;
  reg_wdata = '0;
end

// no acknowledge while the cfg side is in reset
always @(negedge cfg_clk) begin
  if (!rst_cfg_n) begin
    cfg_reset_age = cfg_reset_age + 1;
  end else begin
    cfg_reset_age = 0;
  end
  if (cfg_reset_age >= 5 && reg_ack) begin
    fail("reg_ack high while the register port is in reset");
  end
end

task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
  int wait_cycles;
  @(negedge cfg_clk);
  reg_addr = addr;
  reg_write = write;
  reg_wdata = wdata;
  reg_req = 1;
  wait_cycles = 0;
  do begin
    @(negedge cfg_clk);
    wait_cycles++;
  end while (!reg_ack && (wait_cycles < CFG_TIMEOUT || core_in_reset || !rst_core_n));
  if (!reg_ack) begin
    fail($sformatf("register %s of 0x%02h: no reg_ack within %0d cfg_clk cycles", write ? "write" : "read",
                   addr, CFG_TIMEOUT));
  end
  rdata = reg_rdata;
  reg_ack_time = $realtime;
  reg_req = 0;
  wait_cycles = 0;
  do begin
    @(negedge cfg_clk);
    wait_cycles++;
  end while (reg_ack && wait_cycles < CFG_TIMEOUT);
  if (reg_ack) begin
    fail($sformatf("register access of 0x%02h: reg_ack stays high after reg_req fell", addr));
  end
endtask

task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
  reg_access(0, addr, '0, rdata);
endtask

task automatic reg_write_value(input logic [7:0] addr, input logic [31:0] wdata);
  logic [31:0] unused;
  reg_access(1, addr, wdata, unused);
endtask

task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                          input string what);
  logic [31:0] value;
  reg_read(addr, value);
  if ((value & mask) != (expected & mask)) begin
    fail($sformatf("register 0x%02h (%s): read %h, expected %h under mask %h", addr, what, value, expected, mask));
  end
endtask

// rate change request; the bench follows the change when it expects it to be accepted
task automatic rate_request(input int wear_class, input int rate, input bit expect_accept);
  logic [31:0] value;
  logic [31:0] status;
  if (expect_accept) begin
    rc_any = 1;
    rc_pending = 1;
    rc_armed = 1;
    rc_seen_high = 0;
    rc_commit_seen = 0;
    rc_class = wear_class;
    rc_old = rate_of_class(tb_table, wear_class);
    rc_new = rate;
    rc_request_time = $realtime;
    for (int l = 0; l < LANES; l++) begin
      rc_new_seen[l] = 0;
      for (int d = 0; d < DIES; d++) begin
        // noted for certain: an open stripe of the class that the scoreboard has already seen
        note_valid[l][d] = die_open[l][d] && die_class[l][d] == wear_class && !out_of_service[l]
                           && !lane_in_reset[l];
        note_seq[l][d] = die_seq[l][d];
        note_end_time[l][d] = 0;
      end
    end
  end
  reg_write_value(REG_RATE_REQ, 32'(wear_class) | (32'(rate) << 8));
  if (expect_accept) begin
    rc_ack_time = $realtime;
    rate_requests_accepted++;
    note_drain_bounds();
    repeat (20) @(negedge clk_core);
    if (!rc_seen_high) begin
      fail($sformatf("rate request of class %0d to rate %0d: stat_rate_pending never rose", wear_class, rate));
    end
  end
endtask

// a noted stripe counts only where its completing descriptor was sent after the request
function automatic void notes_keep_sure();
  for (int l = 0; l < LANES; l++) begin
    for (int d = 0; d < DIES; d++) begin
      if (note_valid[l][d] && desc_next[l] > 0) begin
        // entries already accepted before the request may have completed it before the notes
        for (int n = expect_head[l]; n < expect_tail[l]; n++) begin
          int m;
          m = expect_entry[l][n % MAX_ENTRIES];
          if (desc_die(entry_desc(entry[l][m])) == d && desc_accept_time[l][m] < rc_request_time) begin
            note_valid[l][d] = 0;
          end
        end
      end
    end
  end
endfunction

task automatic wait_commit(input real timeout_ns);
  realtime limit;
  limit = $realtime + timeout_ns;
  while (rc_pending && $realtime < limit) begin
    @(negedge clk_core);
  end
  if (rc_pending) begin
    fail($sformatf("rate change of class %0d not committed within %0.0f ns", rc_class, timeout_ns));
  end
endtask

// core reset: every lane and the top restart, the host presents the next epoch during the reset
task automatic core_reset(input real hold_ns, input bit present_in_reset);
  $display("INFO %0.3f ns: rst_core_n asserted", $realtime);
  rst_core_n = 0;
  core_in_reset = 1;
  core_assert_cycle = core_cycle;
  host_drop();
  #(12.0);
  for (int l = 0; l < LANES; l++) begin
    rx_flush(l);
    lane_model_reset(l);
    advance_epoch(l, lane_epoch[l] + 1, 0);
    service_desc[l] = 0;
    service_sectors[l] = 0;
    pending_work[l] = 0;
    out_of_service[l] = 0;
    for (int d = 0; d < DIES; d++) begin
      note_valid[l][d] = 0;
    end
    ignore_status[l] = present_in_reset;
    expected_desc_errors[l] = 0;
    expected_frame_errors[l] = 0;
    expected_desc_discards[l] = 0;
    expected_sector_discards[l] = 0;
  end
  present_in_core_reset = present_in_reset;
  tb_table = RESET_RATE_TABLE;
  rc_pending = 0;
  rc_armed = 0;
  rc_any = 0;
  #(hold_ns - 12.0);
  @(negedge clk_core);
  rst_core_n = 1;
  $display("INFO %0.3f ns: rst_core_n released", $realtime);
  core_in_reset = 0;
  present_in_core_reset = 0;
  core_release_cycle = core_cycle;
  core_release_time = $realtime;
  repeat (12) @(negedge clk_core);
  for (int l = 0; l < LANES; l++) begin
    ignore_status[l] = 0;
  end
  begin
    int first;
    first = 1 << 30;
    for (int l = 0; l < LANES; l++) begin
      if (last_accept_cycle[l] >= core_release_cycle && last_accept_cycle[l] < first) first = last_accept_cycle[l];
    end
    $display("INFO first transfer after the core reset accepted %0d edges after the release", first - core_release_cycle);
  end
endtask

// channel reset of one lane; the caller has stopped its traffic. The reset asserts
// phase_ns after a falling edge of clk_core (0.344 is 100 ps before a rising edge).
task automatic channel_reset_assert(input int l, input real phase_ns = 0.0);
  @(negedge clk_core);
  #(phase_ns);
  channel_reset_mark(l);
endtask

task automatic channel_reset_mark(input int l);
  $display("INFO %0.3f ns: rst_ch_n[%0d] asserted", $realtime, l);
  rst_ch_n[l] = 0;
  lane_in_reset[l] = 1;
  lane_assert_cycle[l] = core_cycle;
  out_of_service[l] = 1;
  pending_work[l] = 0;
  service_sectors[l] = service_desc[l];
  for (int d = 0; d < DIES; d++) begin
    note_valid[l][d] = 0;
  end
endtask

task automatic channel_reset_clean(input int l);
  rx_flush(l);
  lane_model_reset(l);
endtask

task automatic channel_reset_release(input int l);
  @(negedge clk_core);
  rst_ch_n[l] = 1;
  $display("INFO %0.3f ns: rst_ch_n[%0d] released", $realtime, l);
  lane_in_reset[l] = 0;
  lane_release_cycle[l] = core_cycle;
endtask

// return a lane to service; its traffic is held during the write
task automatic flush_lane(input int l, input int next_epoch);
  bit saved_desc;
  bit saved_beats;
  saved_desc = hold_desc[l];
  saved_beats = hold_beats[l];
  hold_desc[l] = 1;
  hold_beats[l] = 1;
  repeat (3) @(negedge clk_core);
  reg_write_value(REG_FLUSH, 32'(1) << l);
  out_of_service[l] = 0;
  service_desc[l] = 0;
  service_sectors[l] = 0;
  advance_epoch(l, next_epoch, 0);
  @(negedge clk_core);
  hold_desc[l] = saved_desc;
  hold_beats[l] = saved_beats;
endtask
