// Runs, selected by +test=NAME

task automatic bench_start();
  crc_table_init();
  host_reset_state();
  for (int l = 0; l < LANES; l++) begin
    lane_model_reset(l);
    ready_mode[l] = 0;
    ready_percent[l] = 100;
    rx_count[l] = 0;
    previous_done_time[l] = 0;
    words_seen[l] = 0;
    sectors_checked[l] = 0;
    straddles_checked[l] = 0;
    rotated_checked[l] = 0;
    window_lane_on[l] = 0;
    window_cycles[l] = 0;
    window_beats[l] = 0;
    held_valid[l] = 0;
    drain_reset_age[l] = 0;
    ch_cycle[l] = 0;
    rc_new_seen[l] = 0;
    for (int d = 0; d < DIES; d++) begin
      note_valid[l][d] = 0;
    end
  end
  for (int r = 0; r < 4; r++) begin
    rate_seen[r] = 0;
  end
  scan_en = 0;
  scan_in = '0;
  chan_ready = '1;
  s_axis_tvalid = 0;
  s_axis_tdata = '0;
  s_axis_tlast = 0;
  s_axis_tdest = '0;
  desc_valid = 0;
  desc_data = '0;
  rst_core_n = 0;
  rst_ch_n = '0;
  rst_cfg_n = 0;
  load_entries(test_name == "rate_reset" ? "ratereset" : test_name);
  #100.0;
  rst_cfg_n = 1;
  rst_ch_n = '1;
  @(negedge clk_core);
  rst_core_n = 1;
  core_release_cycle = core_cycle;
  core_release_time = $realtime;
  repeat (16) @(negedge clk_core);
endtask

function automatic bit lane_drained(input int l);
  return host_done(l) && expect_head[l] == expect_tail[l] && rx_count[l] == 0;
endfunction

// every sector accepted so far has been checked
function automatic bit lane_drained_so_far(input int l);
  return expect_head[l] == expect_tail[l] && rx_count[l] == 0;
endfunction

function automatic bit all_drained();
  for (int l = 0; l < LANES; l++) begin
    if (!lane_drained(l)) begin
      return 0;
    end
  end
  return 1;
endfunction

task automatic wait_drained(input real timeout_ns);
  realtime limit;
  limit = $realtime + timeout_ns;
  while (!all_drained() && $realtime < limit) begin
    @(negedge clk_core);
  end
  if (!all_drained()) begin
    for (int l = 0; l < LANES; l++) begin
      if (!lane_drained(l)) begin
        fail($sformatf("lane %0d not drained: descriptors %0d sectors %0d accepted, %0d sectors checked, %0d outstanding, %0d words of a burst, %0d of %0d entries sent",
                       l, accepted_desc[l], accepted_sectors[l], sectors_checked[l],
                       expect_tail[l] - expect_head[l], rx_count[l], sector_next[l], entry_count[l]));
      end
    end
  end
  // stray words after the last sector
  #200.0;
endtask

task automatic wait_until_checked(input int l, input int count, input real timeout_ns);
  realtime limit;
  limit = $realtime + timeout_ns;
  while (sectors_checked[l] < count && $realtime < limit) begin
    @(negedge clk_core);
  end
  if (sectors_checked[l] < count) begin
    fail($sformatf("lane %0d: %0d sectors checked within %0.0f ns, waited for %0d (accepted %0d descriptors, %0d beats, %0d sectors; stat_lane_ready %0d stat_desc_ready %0d; %0d words)",
                   l, sectors_checked[l], timeout_ns, count, accepted_desc[l], accepted_beats[l], accepted_sectors[l],
                   stat_lane_ready[l], stat_desc_ready[l], words_seen[l]));
  end
endtask

task automatic wait_gate_closed(input int l, input real timeout_ns);
  realtime limit;
  limit = $realtime + timeout_ns;
  while (stat_lane_active[l] && $realtime < limit) begin
    @(negedge clk_core);
  end
  if (stat_lane_active[l]) begin
    fail($sformatf("lane %0d: regional gate still open %0.0f ns after its traffic ended", l, timeout_ns));
  end
endtask

task automatic report_counts();
  for (int l = 0; l < LANES; l++) begin
    $display("INFO lane %0d: %0d sectors checked (%0d straddles, %0d rotated), %0d words", l, sectors_checked[l],
             straddles_checked[l], rotated_checked[l], words_seen[l]);
  end
endtask

function automatic void require_traffic(input int l, input int minimum);
  if (sectors_checked[l] < minimum) begin
    fail($sformatf("lane %0d: %0d sectors checked, the run needs at least %0d", l, sectors_checked[l], minimum));
  end
endfunction


task automatic check_error_registers();
  for (int l = 0; l < LANES; l++) begin
    reg_expect(REG_LANE_ERRORS + 8'(4 * l), (32'(expected_frame_errors[l]) << 16) | 32'(expected_desc_errors[l]),
               32'hFFFF_FFFF, $sformatf("LANE_ERRORS[%0d]", l));
  end
endtask

task automatic check_discard_registers();
  for (int l = 0; l < LANES; l++) begin
    reg_expect(REG_LANE_DISCARDS + 8'(4 * l),
               (32'(expected_sector_discards[l]) << 16) | 32'(expected_desc_discards[l]), 32'hFFFF_FFFF,
               $sformatf("LANE_DISCARDS[%0d]", l));
  end
endtask

// stop a lane's traffic at the end of its current sector
task automatic stop_lane(input int l);
  desc_limit[l] = desc_next[l];
  sector_limit[l] = sector_next[l] + ((sector_beat[l] > 0) ? 1 : 0);
  repeat (2) @(negedge clk_core);
  desc_limit[l] = desc_next[l];
  sector_limit[l] = sector_next[l] + ((sector_beat[l] > 0) ? 1 : 0);
  while (sector_beat[l] != 0 || (desc_busy && desc_lane_now == l) || (beat_busy && beat_lane_now == l)) begin
    @(negedge clk_core);
  end
  hold_desc[l] = 1;
  hold_beats[l] = 1;
  desc_limit[l] = MAX_ENTRIES;
  sector_limit[l] = MAX_ENTRIES;
endtask

// wait until the host has sent every entry of the lane's current epoch
task automatic wait_epoch_sent(input int l);
  while (next_desc_entry(l) >= 0 || next_sector_entry(l) >= 0 || (desc_busy && desc_lane_now == l)
         || (beat_busy && beat_lane_now == l)) begin
    @(negedge clk_core);
  end
  repeat (30) @(negedge clk_core);
endtask

// workload: all lanes, every chan_ready high, utilization in steady state
task automatic run_workload();
  real lowest;
  real share;
  int start_words;
  bench_start();
  host_enable = 1;
  start_words = 400;
  while (1) begin
    bit all_on;
    @(negedge clk_core);
    all_on = 1;
    for (int l = 0; l < LANES; l++) begin
      if (words_seen[l] < start_words) all_on = 0;
    end
    if (all_on || $realtime > 20000.0) break;
  end
  for (int l = 0; l < LANES; l++) begin
    window_lane_on[l] = 1;
  end
  reg_expect(REG_LANE_STATE, 32'h0000_FF00, 32'h00FF_FFFF, "LANE_STATE with every lane busy");
  while (1) begin
    bit any_on;
    @(negedge clk_core);
    any_on = 0;
    for (int l = 0; l < LANES; l++) begin
      if (host_done(l)) window_lane_on[l] = 0;
      any_on |= window_lane_on[l];
    end
    if (!any_on) break;
  end
  wait_drained(20000.0);
  lowest = 100.0;
  for (int l = 0; l < LANES; l++) begin
    share = (window_cycles[l] == 0) ? 0.0 : 100.0 * window_beats[l] / window_cycles[l];
    $display("INFO lane %0d: %0d beats in %0d ch_clk cycles of the window (%0.2f%%)", l, window_beats[l],
             window_cycles[l], share);
    if (share < lowest) lowest = share;
    require_traffic(l, 40);
  end
  report_counts();
  check_error_registers();
  reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clean traffic");
  $display("FIGURE channel_utilization_pct %0.2f", lowest);
  $display("FIGURE cycles %0d", core_cycle);
  if (lowest < 99.0) begin
    fail($sformatf("lowest channel utilization %0.2f%% is below 99%%", lowest));
  end
endtask


// straddle: 4 KiB footprints across stripe ends of every die, rotated sectors at every ring position.
// Lanes 2 and 6 close their main stripes during a change of class 0 while
// their class-0 stripes stay open, and the change commits only at their resets.
task automatic run_straddle();
  int held_seq [2];
  bench_start();
  host_enable = 1;

  // class-0 stripes open on lane 2 die 3 and lane 6 die 2
  wait_until_checked(2, 1, 10000.0);
  wait_until_checked(6, 3, 10000.0);
  if (!(die_open[2][3] && die_class[2][3] == 0 && die_open[6][2] && die_class[6][2] == 0)) begin
    fail("lane 2 die 3 and lane 6 die 2 must hold open class-0 stripes at the request");
  end
  if (straddles_checked[2] != 0 || straddles_checked[6] != 0) begin
    fail("lanes 2 and 6 must close their main stripes after the request");
  end
  held_seq[0] = die_seq[2][3];
  held_seq[1] = die_seq[6][2];
  rate_request(0, 3, 1);
  notes_keep_sure();
  wait_drained(40000.0);
  report_counts();

  // noted stripes still open
  if (!(die_open[2][3] && die_seq[2][3] == held_seq[0] && die_open[6][2] && die_seq[6][2] == held_seq[1])) begin
    fail("the class-0 stripes of lane 2 die 3 and lane 6 die 2 must stay open to the end of the traffic");
  end
  if (!stat_rate_pending || rc_commit_seen) begin
    fail("class 0 change committed while lanes 2 and 6 still hold their noted stripes");
  end
  check_notes_at_end();

  // lane 2 leaves, then lane 6
  channel_reset_assert(2, 0.2);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(2);
  #(40.0);
  channel_reset_release(2);
  #(300.0);
  if (!stat_rate_pending) fail("class 0 change committed at the reset of lane 2 with lane 6 still noted");
  channel_reset_assert(6, 0.3);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(6);
  #(40.0);
  channel_reset_release(6);
  wait_commit(3000.0);
  reg_expect(REG_RATE_TABLE, 32'hE7, 32'hFFFF_FFFF, "RATE_TABLE after class 0 to rate 3");
  reg_expect(REG_FLUSH, 32'h44, 32'hFF, "FLUSH after the resets of lanes 2 and 6");
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 20);
    if (straddles_checked[l] == 0) begin
      fail($sformatf("lane %0d: no straddling sector was checked", l));
    end
  end
  for (int r = 0; r < 4; r++) begin
    if (rate_seen[r] == 0) fail($sformatf("no stripe of rate %0d was checked", r));
  end
  check_error_registers();
endtask

// ratechange: class 3 moves from rate 3 to rate 0 under traffic, with lane 4's
// stripe the last to complete, then class 2 from rate 2 to rate 1 on lane 6 alone
function automatic int surely_noted();
  int notes;
  notes = 0;
  for (int l = 0; l < LANES; l++) begin
    for (int d = 0; d < DIES; d++) begin
      notes += note_valid[l][d];
    end
  end
  return notes;
endfunction

task automatic run_ratechange();
  logic [31:0] value;
  bench_start();
  for (int l = 0; l < LANES; l++) begin
    expected_desc_errors[l] = 0;
  end
  rc_bound_check = 1;
  host_enable = 1;
  for (int l = 0; l < 5; l++) begin
    wait_until_checked(l, 1, 10000.0);
  end
  rate_request(3, 0, 1);
  notes_keep_sure();
  if (surely_noted() < 5) fail($sformatf("only %0d stripes surely noted at the request, the run needs 5", surely_noted()));
  reg_read(REG_RATE_REQ, value);
  if (rc_pending && value != 32'h8000_0003) begin
    fail($sformatf("RATE_REQ reads %h during the change, expected 80000003", value));
  end
  reg_expect(REG_STATUS, 32'h100, 32'h107, "STATUS during the change");

  // a second request while pending is refused and changes nothing
  rate_request(1, 2, 0);
  reg_expect(REG_STATUS, 32'h101, 32'h107, "STATUS after a refused request");
  if (!stat_error) fail("stat_error low with STATUS bit 0 set");
  reg_expect(REG_RATE_REQ, 32'h8000_0003, 32'hFFFF_FFFF, "RATE_REQ after a refused request");
  reg_write_value(REG_STATUS, 32'h1);
  reg_expect(REG_STATUS, 32'h100, 32'h107, "STATUS after clearing bit 0");
  reg_expect(REG_RATE_TABLE, 32'hE4, 32'hFFFF_FFFF, "RATE_TABLE before the commit");
  wait_commit(40000.0);
  reg_expect(REG_RATE_TABLE, 32'h24, 32'hFFFF_FFFF, "RATE_TABLE after the commit");
  reg_expect(REG_RATE_REQ, 32'h0000_0003, 32'hFFFF_FFFF, "RATE_REQ after the commit");
  reg_expect(REG_STATUS, 32'h000, 32'h107, "STATUS after the commit");

  // second change once every lane is quiet: lane 6 waits with its class-2
  // stripe less than one footprint short of its end
  begin
    bit quiet;
    quiet = 0;
    while (!quiet) begin
      @(negedge clk_core);
      quiet = 1;
      for (int l = 0; l < LANES; l++) begin
        if ((l != 6 && !host_done(l)) || !lane_drained_so_far(l)) quiet = 0;
      end
    end
  end
  check_notes_at_end();
  repeat (20) @(negedge clk_core);
  rate_request(2, 1, 1);
  notes_keep_sure();
  if (!note_valid[6][3]) fail("lane 6 must hold a noted class 2 stripe on die 3");
  wait_commit(20000.0);
  #(300.0);
  check_notes_at_end();
  reg_expect(REG_RATE_TABLE, 32'h14, 32'hFFFF_FFFF, "RATE_TABLE after the second commit");
  reg_expect(REG_RATE_REQ, 32'h0000_0102, 32'hFFFF_FFFF, "RATE_REQ after the second commit");
  wait_drained(30000.0);
  report_counts();
  $display("INFO %0d noted stripes ended before a commit was seen, %0d straddles into a stripe of another rate, %0d stripes where either rate was legal",
           noted_checked, two_rate_straddles, free_rate_choices);
  if (two_rate_straddles == 0 || free_rate_choices == 0) begin
    fail("the rate change run needs a straddle into a stripe of the new rate and a stripe taken around the commit");
  end
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 10);
    if (straddles_checked[l] == 0) fail($sformatf("lane %0d: no straddle in the rate change run", l));
  end
  if (rate_seen[0] == 0 || rate_seen[3] == 0) begin
    fail($sformatf("stripes of the old rate (%0d) and the new rate (%0d) must both be checked", rate_seen[3],
                   rate_seen[0]));
  end
endtask

// rst_core: three core resets in traffic, at several offsets of a register read
task automatic run_rst_core();
  logic [31:0] value;
  real offsets [3] = '{2.0, 9.0, 21.0};
  bench_start();
  host_enable = 1;
  wait_until_checked(7, 2, 10000.0);
  wait_gate_closed(7, 3000.0);
  for (int r = 0; r < 3; r++) begin
    int base;
    base = sectors_checked[0];
    while (sectors_checked[0] < base + 5) @(negedge clk_core);
    if (r == 1) begin
      // pending at the reset, which must clear it with the table
      rate_request(1, 3, 1);
    end
    if (r == 2) begin
      // lanes 3, 6 and 7 out of service and discarding at the core reset, which
      // returns them to service and clears the counters
      int reset_lanes [3] = '{3, 6, 7};
      foreach (reset_lanes[i]) begin
        stop_lane(reset_lanes[i]);
      end
      repeat (12) @(negedge clk_core);
      foreach (reset_lanes[i]) begin
        channel_reset_assert(reset_lanes[i], 0.15 + 0.1 * i);
      end
      repeat (10) @(negedge clk_core);
      foreach (reset_lanes[i]) begin
        channel_reset_clean(reset_lanes[i]);
      end
      #(40.0);
      foreach (reset_lanes[i]) begin
        channel_reset_release(reset_lanes[i]);
        advance_epoch(reset_lanes[i], 3, 0);
        hold_desc[reset_lanes[i]] = 0;
        hold_beats[reset_lanes[i]] = 0;
      end
      foreach (reset_lanes[i]) begin
        wait_epoch_sent(reset_lanes[i]);
      end
      reg_expect(REG_FLUSH, 32'hC8, 32'hFF, "FLUSH after the resets of lanes 3, 6 and 7");
      check_discard_registers();
    end
    fork
      begin
        reg_read(REG_ID, value);
        if (value != ID_VALUE) fail($sformatf("ID read across a core reset returned %h", value));
        if (r == 2) begin
          // arrives during the reset and waits for its end
          reg_read(REG_RATE_TABLE, value);
          if (reg_ack_time < core_release_time + 1.0 || value != 32'hE4) begin
            fail($sformatf("RATE_TABLE read in core reset: %h acknowledged at %0.3f ns, reset released at %0.3f ns",
                           value, reg_ack_time, core_release_time));
          end
        end
      end
      begin
        @(posedge reg_req);
        #(offsets[r]);
        core_release_time = 1.0e9;
        core_reset(r == 2 ? 200.0 : 60.0, 1);
      end
    join
    // first register access after the reset
    reg_expect(REG_RATE_TABLE, 32'hE4, 32'hFFFF_FFFF, "RATE_TABLE after core reset");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after core reset");
    reg_expect(REG_RATE_REQ, 32'h0, 32'h8000_0000, "RATE_REQ pending after core reset");
    reg_expect(REG_FLUSH, 32'h0, 32'hFF, "FLUSH after core reset");
    if (stat_rate_pending) fail("stat_rate_pending high after core reset");
    if (r == 2) check_discard_registers();
  end
  wait_drained(30000.0);
  report_counts();
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 12);
  end
  check_error_registers();
endtask

// rst_ch: lane 2 reset in mid-sector, lane 5 while gated and idle, restart through FLUSH
task automatic run_rst_ch();
  logic [31:0] value;
  bench_start();
  host_enable = 1;
  wait_until_checked(5, 3, 10000.0);
  wait_until_checked(2, 6, 20000.0);

  // lane 2 stops in the middle of a sector, then is reset
  while (sector_beat[2] < 6) @(negedge clk_core);
  hold_beats[2] = 1;
  hold_desc[2] = 1;
  repeat (12) @(negedge clk_core);
  channel_reset_assert(2, 0.344);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(2);
  // the rest of the sector and the next transfers are presented in reset, against the status
  advance_epoch(2, 1, 1);
  ignore_status[2] = 1;
  hold_beats[2] = 0;
  hold_desc[2] = 0;
  reg_expect(REG_LANE_STATE, 32'h0004_0400, 32'h00FF_0400, "LANE_STATE during the reset of lane 2");
  reg_write_value(REG_FLUSH, 32'h4);
  reg_expect(REG_FLUSH, 32'h4, 32'hFF, "FLUSH during the reset of lane 2");
  begin
    int beats_taken;
    int desc_taken;
    beats_taken = accepted_beats[2];
    desc_taken = accepted_desc[2];
    repeat (20) @(negedge clk_core);
    $display("INFO %0d beats and %0d descriptors for lane 2 taken by the ingress during its reset",
             accepted_beats[2] - beats_taken, accepted_desc[2] - desc_taken);
    if (accepted_beats[2] - beats_taken > 2 || accepted_desc[2] - desc_taken > 2) begin
      fail("more than two transfers for lane 2 taken during its reset");
    end
  end
  // the transfers held in the ingress for lane 2 are dropped once its reset has ended
  channel_reset_release(2);
  repeat (12) @(negedge clk_core);
  ignore_status[2] = 0;
  reg_expect(REG_FLUSH, 32'h4, 32'hFF, "FLUSH after the reset of lane 2");
  while (next_desc_entry(2) >= 0 || next_sector_entry(2) >= 0) @(negedge clk_core);
  repeat (30) @(negedge clk_core);
  reg_expect(REG_LANE_DISCARDS + 8'h08, (32'(expected_sector_discards[2]) << 16) | 32'(expected_desc_discards[2]),
             32'hFFFF_FFFF, "LANE_DISCARDS[2] out of service");
  reg_expect(REG_LANE_STATE, 32'h0, 32'h0004_0000, "LANE_STATE after the reset of lane 2");
  flush_lane(2, 2);
  reg_expect(REG_FLUSH, 32'h0, 32'hFF, "FLUSH after returning lane 2");

  // lane 5: gated and idle when its reset comes
  wait_gate_closed(5, 3000.0);
  hold_desc[5] = 1;
  hold_beats[5] = 1;
  channel_reset_assert(5, 0.1);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(5);
  #(40.0);
  advance_epoch(5, 1, 0);
  ignore_status[5] = 1;
  hold_desc[5] = 0;
  hold_beats[5] = 0;
  channel_reset_release(5);
  repeat (12) @(negedge clk_core);
  ignore_status[5] = 0;
  while (next_desc_entry(5) >= 0 || next_sector_entry(5) >= 0) @(negedge clk_core);
  repeat (30) @(negedge clk_core);
  reg_expect(REG_FLUSH, 32'h20, 32'hFF, "FLUSH after the reset of lane 5");
  flush_lane(5, 2);
  wait_drained(30000.0);
  report_counts();
  check_discard_registers();
  require_traffic(2, 18);
  require_traffic(5, 10);
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 10);
  end
  check_error_registers();
endtask

// rst_cfg: register port resets during accesses, traffic carries on
task automatic run_rst_cfg();
  logic [31:0] value;
  int waited;
  bench_start();
  host_enable = 1;
  for (int r = 0; r < 3; r++) begin
    wait_until_checked(r, 4 + 6 * r, 20000.0);
    @(negedge cfg_clk);
    reg_addr = (r == 1) ? REG_RATE_TABLE : REG_GATE_CTRL;
    reg_write = (r == 2);
    reg_wdata = 32'h1;
    reg_req = 1;
    if (r == 0) begin
      repeat (2) @(negedge cfg_clk);
    end
    #(1.3 + 2.0 * r);
    $display("INFO %0.3f ns: rst_cfg_n asserted with reg_req %0d reg_ack %0d", $realtime, reg_req, reg_ack);
    rst_cfg_n = 0;
    if (r != 1) begin
      #(3.0);
      reg_req = 0;
    end
    #(120.0);
    @(negedge cfg_clk);
    rst_cfg_n = 1;
    cfg_release_time = $realtime;
    if (r == 1) begin
      // the request stayed up across the reset and completes after it
      waited = 0;
      while (!reg_ack && waited < CFG_TIMEOUT) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (!reg_ack || reg_rdata != 32'hE4) fail($sformatf("request held across a cfg reset: ack %0d data %h", reg_ack, reg_rdata));
      reg_req = 0;
      while (reg_ack && waited < 2 * CFG_TIMEOUT) begin
        @(negedge cfg_clk);
        waited++;
      end
    end else begin
      // access in the first cycle after the release
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID right after a cfg reset");
    end
    reg_expect(REG_GATE_CTRL, 32'h1, 32'hFFFF_FFFF, "GATE_CTRL after a cfg reset");
    reg_expect(REG_RATE_TABLE, 32'hE4, 32'hFFFF_FFFF, "RATE_TABLE after a cfg reset");
  end
  wait_drained(30000.0);
  report_counts();
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 20);
  end
  check_error_registers();
endtask


// gating: wake-ups with transfers in every cycle, a transfer as a gate closes, GATE_CTRL off
function automatic int gating_entries(input int l);
  return (l == 0) ? 12 : entry_count[l];
endfunction

task automatic run_gating();
  int close_delay [LANES];
  int target;
  int offset;
  bench_start();
  for (int l = 0; l < LANES; l++) begin
    desc_limit[l] = 0;
    sector_limit[l] = 0;
  end
  host_enable = 1;
  for (int l = 0; l < LANES; l++) begin
    wait_gate_closed(l, 2000.0);
  end
  reg_expect(REG_LANE_STATE, 32'h0000_00FF, 32'h00FF_FFFF, "LANE_STATE idle and gated after reset");

  // one wake-up each: descriptor first, beats first, both at once
  for (int l = 0; l < LANES; l++) begin
    int start_cycle;
    order_mode[l] = (l % 3 == 0) ? 2 : ((l % 3 == 1) ? 1 : 0);
    start_cycle = core_cycle;
    desc_limit[l] = 1;
    sector_limit[l] = 1;
    wait_until_checked(l, 1, 5000.0);
    wait_gate_closed(l, 3000.0);
    close_delay[l] = gate_fall_cycle[l] - last_accept_cycle[l];
    $display("INFO lane %0d: stat_lane_active fell %0d cycles after the last transfer", l, close_delay[l]);
  end

  // a descriptor presented in the cycles around the close of the gate
  for (int l = 0; l < LANES; l++) begin
    order_mode[l] = 2;
    desc_limit[l] = 2;
    sector_limit[l] = 2;
    while (accepted_sectors[l] < 2) @(negedge clk_core);
    offset = l - 4;
    target = last_accept_cycle[l] + close_delay[l] + offset - 1;
    while (core_cycle < target) @(negedge clk_core);
    desc_limit[l] = 3;
    sector_limit[l] = 3;
    while (accepted_desc[l] < 3) @(negedge clk_core);
    $display("INFO lane %0d: descriptor accepted at edge %0d, stat_lane_active fell at edge %0d", l,
             last_accept_cycle[l], gate_fall_cycle[l]);
    wait_until_checked(l, 2, 5000.0);
    wait_until_checked(l, 3, 5000.0);
  end

  // GATE_CTRL 0 keeps every gate open
  reg_write_value(REG_GATE_CTRL, 32'h0);
  gate_forced_open = 1;
  gate_forced_cycle = core_cycle;
  reg_expect(REG_GATE_CTRL, 32'h0, 32'h1, "GATE_CTRL after writing 0");
  #(300.0);
  reg_expect(REG_LANE_STATE, 32'h0000_FF00, 32'h00FF_FF00, "LANE_STATE with GATE_CTRL 0");
  for (int l = 0; l < LANES; l++) begin
    desc_limit[l] = 5;
    sector_limit[l] = 5;
  end
  for (int l = 0; l < LANES; l++) begin
    wait_until_checked(l, 5, 5000.0);
  end
  gate_forced_open = 0;
  reg_write_value(REG_GATE_CTRL, 32'h1);
  for (int l = 0; l < LANES; l++) begin
    wait_gate_closed(l, 2000.0);
  end

  // the rest one sector at a time with random pauses, so lanes wake at random cycles
  for (int l = 0; l < LANES; l++) begin
    order_mode[l] = l % 3;
  end
  while (1) begin
    int l;
    bit more;
    more = 0;
    for (int k = 0; k < LANES; k++) begin
      if (desc_limit[k] < gating_entries(k)) more = 1;
    end
    if (!more) break;
    l = $urandom_range(LANES - 1);
    if (desc_limit[l] < gating_entries(l)) begin
      desc_limit[l]++;
      sector_limit[l]++;
    end
    repeat ($urandom_range(60, 5)) @(negedge clk_core);
  end
  for (int l = 1; l < LANES; l++) begin
    desc_limit[l] = MAX_ENTRIES;
    sector_limit[l] = MAX_ENTRIES;
  end

  // lane 0: descriptors ahead of their sectors fill its queue of 32
  begin
    int desc_before;
    int taken;
    while (sectors_checked[0] < 12) @(negedge clk_core);
    order_mode[0] = 0;
    desc_before = accepted_desc[0];
    desc_limit[0] = entry_count[0];
    #(500.0);
    taken = accepted_desc[0] - desc_before;
    $display("INFO lane 0: %0d descriptors taken ahead of their sectors before stat_desc_ready fell", taken);
    if (taken < 32 || taken > 40 || stat_desc_ready[0]) begin
      fail($sformatf("lane 0 took %0d descriptors without sectors (stat_desc_ready %0d), its queue holds 32", taken,
                     stat_desc_ready[0]));
    end
    sector_limit[0] = entry_count[0];
  end
  wait_drained(20000.0);
  for (int l = 0; l < LANES; l++) begin
    wait_gate_closed(l, 2000.0);
  end
  reg_expect(REG_LANE_STATE, 32'h0000_00FF, 32'h00FF_FFFF, "LANE_STATE idle and gated at the end");
  report_counts();
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 12);
  end
endtask

// regs: every register, access types, unmapped addresses
task automatic check_all_registers(input logic [31:0] rate_table_value, input logic [31:0] rate_req_value,
                                   input logic [31:0] status_value, input logic [31:0] flush_value, input string when);
  reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", when});
  reg_expect(REG_RATE_TABLE, rate_table_value, 32'hFFFF_FFFF, {"RATE_TABLE ", when});
  reg_expect(REG_RATE_REQ, rate_req_value, 32'h8000_0303, {"RATE_REQ ", when});
  reg_expect(REG_STATUS, status_value, 32'h0000_0107, {"STATUS ", when});
  reg_expect(REG_FLUSH, flush_value, 32'h0000_00FF, {"FLUSH ", when});
  reg_expect(REG_GATE_CTRL, 32'h1, 32'h0000_0001, {"GATE_CTRL ", when});
  check_error_registers();
  check_discard_registers();
endtask

// rate request with every gate closed, timed in core cycles of stat_rate_pending
task automatic timed_rate_request(input int wear_class, input int rate, output int cycles);
  for (int l = 0; l < LANES; l++) begin
    wait_gate_closed(l, 2000.0);
  end
  rate_request(wear_class, rate, 1);
  wait_commit(2000.0);
  @(negedge clk_core);
  if (pending_last_gates != 8'h00) begin
    fail($sformatf("rate request of class %0d: stat_lane_active %h before the change, every gate must be closed",
                   wear_class, pending_last_gates));
  end
  cycles = pending_last_cycles;
  $display("INFO rate change of class %0d to rate %0d: stat_rate_pending high for %0d cycles", wear_class, rate,
           cycles);
endtask

task automatic run_regs();
  logic [31:0] value;
  logic [7:0] unmapped [7] = '{8'h1C, 8'h60, 8'h64, 8'h7C, 8'h80, 8'hC0, 8'hFC};
  int drained_cycles [3];
  int excused_cycles;
  bench_start();
  for (int l = 0; l < LANES; l++) begin
    wait_gate_closed(l, 2000.0);
  end
  check_all_registers(32'hE4, 32'h0, 32'h0, 32'h0, "after reset");
  reg_expect(REG_LANE_STATE, 32'h0000_00FF, 32'h00FF_FFFF, "LANE_STATE after reset");
  for (int i = 0; i < 7; i++) begin
    reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
  end

  // writes to read-only and unmapped addresses change nothing
  reg_write_value(REG_ID, 32'hFFFF_FFFF);
  reg_write_value(REG_RATE_TABLE, 32'h0000_0000);
  reg_write_value(REG_LANE_STATE, 32'hFFFF_FFFF);
  for (int i = 0; i < 7; i++) begin
    reg_write_value(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
  end
  reg_write_value(REG_FLUSH, 32'h0000_00FF);

  // an address that is not a multiple of 4 names no register
  for (int i = 0; i < 3; i++) begin
    reg_expect(8'h01 + 8'(i), 32'h0, 32'hFFFF_FFFF, "misaligned address");
  end
  reg_expect(8'h05, 32'h0, 32'hFFFF_FFFF, "misaligned address");
  reg_write_value(8'h09, 32'h0000_0001);
  reg_write_value(8'h15, 32'h0000_0000);
  repeat (20) @(negedge clk_core);
  if (stat_rate_pending) fail("a write to the misaligned address 0x09 requested a rate change");
  check_all_registers(32'hE4, 32'h0, 32'h0, 32'h0, "after writes to read-only, unmapped and misaligned addresses");

  // GATE_CTRL read and write
  reg_write_value(REG_GATE_CTRL, 32'h0);
  reg_expect(REG_GATE_CTRL, 32'h0, 32'h1, "GATE_CTRL after writing 0");
  gate_forced_open = 1;
  gate_forced_cycle = core_cycle;
  #(100.0);
  reg_expect(REG_LANE_STATE, 32'h0000_FFFF, 32'h00FF_FFFF, "LANE_STATE with GATE_CTRL 0");
  gate_forced_open = 0;
  reg_write_value(REG_GATE_CTRL, 32'hFFFF_FFFF);
  reg_expect(REG_GATE_CTRL, 32'h1, 32'h1, "GATE_CTRL after writing 1");

  // rate requests without traffic commit at once, a request of the current rate too
  timed_rate_request(2, 1, drained_cycles[0]);
  reg_expect(REG_RATE_TABLE, 32'hD4, 32'hFFFF_FFFF, "RATE_TABLE after class 2 to rate 1");
  reg_expect(REG_RATE_REQ, 32'h0000_0102, 32'hFFFF_FFFF, "RATE_REQ after class 2 to rate 1");
  timed_rate_request(2, 2, drained_cycles[1]);
  timed_rate_request(3, 3, drained_cycles[2]);
  reg_expect(REG_RATE_TABLE, 32'hE4, 32'hFFFF_FFFF, "RATE_TABLE after two more requests");
  reg_expect(REG_RATE_REQ, 32'h0000_0303, 32'hFFFF_FFFF, "RATE_REQ after class 3 to rate 3");

  // traffic that sets the counters; lane 3 is reset and discards
  desc_limit[3] = 1;
  sector_limit[3] = 1;
  host_enable = 1;
  wait_until_checked(3, 1, 5000.0);
  wait_gate_closed(3, 2000.0);
  hold_desc[3] = 1;
  hold_beats[3] = 1;
  channel_reset_assert(3, 0.3);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(3);
  reg_expect(REG_LANE_STATE, 32'h0008_0800, 32'h00FF_0800, "LANE_STATE in the reset of lane 3");
  #(40.0);
  channel_reset_release(3);
  advance_epoch(3, 1, 0);
  desc_limit[3] = MAX_ENTRIES;
  sector_limit[3] = MAX_ENTRIES;
  hold_desc[3] = 0;
  hold_beats[3] = 0;
  while (next_desc_entry(3) >= 0 || next_sector_entry(3) >= 0) @(negedge clk_core);
  repeat (30) @(negedge clk_core);
  reg_write_value(REG_FLUSH, 32'h0);
  reg_expect(REG_FLUSH, 32'h8, 32'hFF, "FLUSH after writing 0");
  flush_lane(3, 2);
  wait_drained(10000.0);
  if (expected_desc_errors[1] != 1 || expected_frame_errors[2] != 1) begin
    fail("regs run: the traffic must hold one descriptor error on lane 1 and one framing error on lane 2");
  end
  check_all_registers(32'hE4, 32'h0303, 32'h6, 32'h0, "after traffic");
  if (!stat_error) fail("stat_error low with STATUS bits 1 and 2 set");

  // counters clear on write, STATUS bits are write-one-to-clear
  reg_write_value(REG_LANE_ERRORS + 8'h04, 32'h0);
  reg_write_value(REG_LANE_ERRORS + 8'h08, 32'hFFFF_FFFF);
  reg_write_value(REG_LANE_DISCARDS + 8'h0C, 32'h1);
  expected_desc_errors[1] = 0;
  expected_frame_errors[2] = 0;
  expected_desc_discards[3] = 0;
  expected_sector_discards[3] = 0;
  reg_write_value(REG_STATUS, 32'h2);
  check_all_registers(32'hE4, 32'h0303, 32'h4, 32'h0, "after clearing counters and STATUS bit 1");
  if (!stat_error) fail("stat_error low with STATUS bit 2 set");
  reg_write_value(REG_STATUS, 32'h4);
  reg_expect(REG_STATUS, 32'h0, 32'h107, "STATUS after clearing bit 2");
  repeat (4) @(negedge clk_core);
  if (stat_error) fail("stat_error high with STATUS clear");

  // a change held by open stripes of class 0 on lanes 0 and 4, a refused request,
  // then resets of those lanes let it commit
  rate_request(0, 2, 1);
  #(500.0);
  if (!stat_rate_pending) fail("rate change of class 0 committed with class 0 stripes open on lanes 0 and 4");
  reg_expect(REG_RATE_REQ, 32'h8000_0200, 32'hFFFF_FFFF, "RATE_REQ while pending");
  reg_expect(REG_STATUS, 32'h100, 32'h107, "STATUS while pending");
  rate_request(1, 0, 0);
  reg_expect(REG_STATUS, 32'h101, 32'h107, "STATUS after a refused request");
  reg_expect(REG_RATE_REQ, 32'h8000_0200, 32'hFFFF_FFFF, "RATE_REQ after a refused request");
  reg_write_value(REG_STATUS, 32'h1);
  reg_expect(REG_STATUS, 32'h100, 32'h107, "STATUS after clearing bit 0");
  // both lanes enter reset, and report done, in the same cycle
  channel_reset_assert(0, 0.2);
  channel_reset_mark(4);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(0);
  channel_reset_clean(4);
  #(40.0);
  reg_expect(REG_LANE_STATE, 32'h0011_1100, 32'h00FF_1100, "LANE_STATE in the reset of lanes 0 and 4");
  channel_reset_release(0);
  channel_reset_release(4);
  wait_commit(3000.0);
  advance_epoch(0, 1, 0);
  advance_epoch(4, 1, 0);
  wait_epoch_sent(0);
  wait_epoch_sent(4);
  reg_expect(REG_RATE_TABLE, 32'hE6, 32'hFFFF_FFFF, "RATE_TABLE after class 0 to rate 2");
  reg_expect(REG_FLUSH, 32'h11, 32'hFF, "FLUSH after the resets of lanes 0 and 4");
  reg_write_value(REG_FLUSH, 32'h11);
  out_of_service[0] = 0;
  out_of_service[4] = 0;
  if (expected_desc_discards[0] != 2 || expected_sector_discards[4] != 1) begin
    fail("regs run: lanes 0 and 4 must each discard two descriptors and one sector");
  end
  check_all_registers(32'hE6, 32'h0200, 32'h0, 32'h0, "at the end");

  // A change on drained lanes without open stripes must take exactly as long
  // as one from which every lane is excused, because such a lane reports done
  // throughout.
  for (int l = 0; l < LANES; l++) begin
    channel_reset_assert(l, 0.1);
  end
  repeat (10) @(negedge clk_core);
  for (int l = 0; l < LANES; l++) begin
    channel_reset_clean(l);
  end
  #(40.0);
  for (int l = 0; l < LANES; l++) begin
    channel_reset_release(l);
  end
  timed_rate_request(1, 2, excused_cycles);
  reg_expect(REG_RATE_TABLE, 32'hEA, 32'hFFFF_FFFF, "RATE_TABLE after class 1 to rate 2 with every lane out of service");
  for (int i = 0; i < 3; i++) begin
    if (drained_cycles[i] != excused_cycles) begin
      fail($sformatf("rate change %0d on drained lanes: stat_rate_pending high for %0d cycles, %0d with every lane out of service",
                     i, drained_cycles[i], excused_cycles));
    end
  end
  reg_expect(REG_FLUSH, 32'hFF, 32'hFF, "FLUSH after the resets of every lane");
  reg_write_value(REG_FLUSH, 32'hFF);
  for (int l = 0; l < LANES; l++) begin
    out_of_service[l] = 0;
  end
  reg_expect(REG_FLUSH, 32'h0, 32'hFF, "FLUSH after returning every lane");
  report_counts();
endtask

// errors: framing errors, class mismatches, counters and STATUS
task automatic run_errors();
  int early;
  int late;
  int mismatches;
  bench_start();
  host_enable = 1;
  wait_drained(20000.0);
  report_counts();
  early = 0;
  late = 0;
  for (int l = 0; l < LANES; l++) begin
    for (int n = 0; n < entry_count[l]; n++) begin
      int beats;
      beats = entry_beats(entry[l][n]);
      if (beats < stream_beats(desc_large(entry_desc(entry[l][n])))) early++;
      if (beats > stream_beats(desc_large(entry_desc(entry[l][n])))) late++;
    end
  end
  mismatches = 0;
  for (int l = 0; l < LANES; l++) begin
    mismatches += expected_desc_errors[l];
    require_traffic(l, 6);
  end
  $display("INFO %0d early and %0d late tlast, %0d class mismatches", early, late, mismatches);
  if (early < 3 || late < 3 || mismatches < 4) fail("errors run lacks early or late tlast or class mismatches");
  check_error_registers();
  reg_expect(REG_STATUS, 32'h6, 32'h107, "STATUS after errors");
  if (!stat_error) fail("stat_error low after errors");
  for (int l = 0; l < LANES; l++) begin
    reg_write_value(REG_LANE_ERRORS + 8'(4 * l), 32'h0);
    expected_desc_errors[l] = 0;
    expected_frame_errors[l] = 0;
  end
  check_error_registers();
  reg_write_value(REG_STATUS, 32'h6);
  reg_expect(REG_STATUS, 32'h0, 32'h107, "STATUS after clearing");
  repeat (4) @(negedge clk_core);
  if (stat_error) fail("stat_error high after clearing STATUS");
endtask

// sector at the ring's fill point: the ring holds 512 words beyond those already sent
function automatic void report_ring_boundary(input int l);
  int offset;
  int n;
  int length;
  offset = 512 + rx_count[l];
  for (int q = expect_head[l]; q < expect_tail[l]; q++) begin
    n = expect_entry[l][q % MAX_ENTRIES];
    length = burst_words(desc_large(entry_desc(entry[l][n])));
    if (offset < length) begin
      $display("INFO lane %0d: ring full near word %0d of entry %0d, which starts at unit %0d (rotated %0d)", l,
               offset, n, entry[l][n][142:128], entry[l][n][128]);
      return;
    end
    offset -= length;
  end
  $display("INFO lane %0d: ring not full, %0d words beyond the queue", l, offset);
endfunction

// backpressure: channels 0 to 3 stop at different ring positions until their rings fill
bit backpressure_on = 0;

for (genvar g = 0; g < 4; g++) begin : stop_channel
  initial begin
    int beats_before;
    wait (backpressure_on);
    while (words_seen[g] < 37 * g + 5) @(negedge ch_clk[g]);
    ready_mode[g] = 1;
    #(1500.0);
    report_ring_boundary(g);
    beats_before = accepted_beats[g];
    #(1000.0);
    if (accepted_beats[g] != beats_before || stat_lane_ready[g]) begin
      fail($sformatf("lane %0d: the host could still send beats with the channel stopped for 2.5 us", g));
    end
    ready_mode[g] = 2;
    ready_percent[g] = 50;
    #(1000.0);
    ready_mode[g] = 0;
  end
end

task automatic run_backpressure();
  bench_start();
  for (int l = 4; l < LANES; l++) begin
    ready_mode[l] = 2;
    ready_percent[l] = 25 + 15 * (l - 3);
  end
  host_enable = 1;
  backpressure_on = 1;
  #(100.0);
  wait_drained(40000.0);
  report_counts();
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 20);
  end
  check_error_registers();
endtask

// ratereset: lane resets while a rate change is pending
task automatic run_ratereset();
  bench_start();
  host_enable = 1;
  wait_until_checked(0, 3, 5000.0);
  wait_until_checked(1, 3, 5000.0);
  rate_request(2, 0, 1);
  notes_keep_sure();
  if (!(note_valid[0][1] && note_valid[1][1])) fail("lanes 0 and 1 must hold noted stripes of class 2 on die 1");
  #(1000.0);
  if (!stat_rate_pending) fail("rate change committed while lanes 0 and 1 hold noted stripes");

  // lane 0 reset: it counts as done, lane 1 still holds the change
  hold_desc[0] = 1;
  hold_beats[0] = 1;
  channel_reset_assert(0, 0.4);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(0);
  #(40.0);
  channel_reset_release(0);
  #(300.0);
  if (!stat_rate_pending) fail("rate change committed at the reset of lane 0 with lane 1 still noted");
  reg_expect(REG_FLUSH, 32'h1, 32'hFF, "FLUSH after the reset of lane 0");
  advance_epoch(0, 1, 0);
  hold_desc[0] = 0;
  hold_beats[0] = 0;
  wait_epoch_sent(0);

  // lane 0 back in service during the change opens class-2 stripes that are not noted
  flush_lane(0, 2);
  wait_until_checked(0, 5, 10000.0);
  #(300.0);
  if (!stat_rate_pending) fail("rate change committed before lane 1 was done");

  // lane 1 reset: every lane is done and the change commits
  hold_desc[1] = 1;
  hold_beats[1] = 1;
  channel_reset_assert(1, 0.2);
  repeat (10) @(negedge clk_core);
  channel_reset_clean(1);
  #(40.0);
  channel_reset_release(1);
  wait_commit(3000.0);
  reg_expect(REG_RATE_TABLE, 32'hC4, 32'hFFFF_FFFF, "RATE_TABLE after class 2 to rate 0");
  advance_epoch(1, 1, 0);
  hold_desc[1] = 0;
  hold_beats[1] = 0;
  wait_epoch_sent(1);
  flush_lane(1, 2);
  wait_drained(20000.0);
  report_counts();
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 5);
  end
  if (rate_seen[0] == 0 || rate_seen[2] == 0) fail("class 2 stripes of the old and the new rate must both be checked");

  // lanes 2 to 7 hold class 3 stripes on die 2; they leave one at a time and the
  // change commits only when the last one does
  rate_request(3, 1, 1);
  notes_keep_sure();
  for (int l = 2; l < LANES; l++) begin
    if (!note_valid[l][2]) fail($sformatf("lane %0d must hold a noted class 3 stripe on die 2", l));
  end
  begin
    int order [6] = '{2, 3, 4, 5, 7, 6};
    foreach (order[i]) begin
      #(300.0);
      if (!stat_rate_pending) fail($sformatf("class 3 change committed before lane %0d left", order[i]));
      channel_reset_assert(order[i], 0.05 * i);
      repeat (10) @(negedge clk_core);
      channel_reset_clean(order[i]);
      #(40.0);
      channel_reset_release(order[i]);
    end
  end
  wait_commit(3000.0);
  reg_expect(REG_RATE_TABLE, 32'h44, 32'hFFFF_FFFF, "RATE_TABLE after class 3 to rate 1");
  reg_expect(REG_FLUSH, 32'hFC, 32'hFF, "FLUSH after the resets of lanes 2 to 7");
  reg_write_value(REG_FLUSH, 32'hFC);
  reg_expect(REG_FLUSH, 32'h0, 32'hFF, "FLUSH after returning lanes 2 to 7");
  check_discard_registers();
  check_error_registers();
endtask

// stall: channel 3 stopped for a long time, the other seven keep running
task automatic run_stall();
  real lowest;
  real share;
  bench_start();
  host_enable = 1;
  while (words_seen[3] < 300) @(negedge clk_core);
  ready_mode[3] = 1;
  #(1000.0);
  for (int l = 0; l < LANES; l++) begin
    window_lane_on[l] = (l != 3);
  end
  #(4000.0);
  for (int l = 0; l < LANES; l++) begin
    window_lane_on[l] = 0;
  end
  ready_mode[3] = 0;
  wait_drained(30000.0);
  report_counts();
  lowest = 100.0;
  for (int l = 0; l < LANES; l++) begin
    if (l == 3) continue;
    share = (window_cycles[l] == 0) ? 0.0 : 100.0 * window_beats[l] / window_cycles[l];
    $display("INFO lane %0d: %0.2f%% of ch_clk cycles carried a beat while channel 3 was stalled", l, share);
    if (share < lowest) lowest = share;
  end
  $display("FIGURE stall_utilization_pct %0.2f", lowest);
  if (lowest < 99.0) fail($sformatf("lowest utilization of the running channels during the stall %0.2f%%", lowest));
  for (int l = 0; l < LANES; l++) begin
    require_traffic(l, 20);
  end
  check_error_registers();
endtask

initial begin
  void'($value$plusargs("test=%s", test_name));
  $display("INFO run %s", test_name);
  for (int l = 0; l < LANES; l++) begin
    expected_desc_errors[l] = 0;
    expected_frame_errors[l] = 0;
  end
  case (test_name)
    "workload": run_workload();
    "straddle": run_straddle();
    "ratechange": run_ratechange();
    "rst_core": run_rst_core();
    "rst_ch": run_rst_ch();
    "rst_cfg": run_rst_cfg();
    "gating": run_gating();
    "regs": run_regs();
    "errors": run_errors();
    "backpressure": run_backpressure();
    "ratereset", "rate_reset": run_ratereset();
    "stall": run_stall();
    default: fail($sformatf("unknown run %s", test_name));
  endcase
  finish_run();
end
