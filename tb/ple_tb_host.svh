// Host side: sector and descriptor streams on clk_core, driven at the falling edge

int  desc_next [LANES];
int  sector_next [LANES];
int  sector_beat [LANES];
int  lane_epoch [LANES];
bit  hold_desc [LANES];
bit  hold_beats [LANES];
bit  ignore_status [LANES];
bit  finish_sector [LANES];
int  desc_limit [LANES];          // entries below this index may be sent
int  sector_limit [LANES];
int  order_mode [LANES];          // 0 free, 1 beats before descriptor, 2 descriptor before beats
bit  out_of_service [LANES];
bit  lane_in_reset [LANES];
bit  host_enable = 0;
bit  core_in_reset = 0;
bit  present_in_core_reset = 0;
int  core_release_cycle = 0;
int  lane_release_cycle [LANES];
int  lane_assert_cycle [LANES];
int  core_assert_cycle = 0;
int  rate_requests_accepted = 0;
int  rate_commits_seen = 0;
int  desc_turn = 0;
int  beat_turn = 0;

// transfer being presented
bit  desc_busy = 0;
int  desc_lane_now;
int  desc_entry_now;
bit  desc_by_status;
bit  beat_busy = 0;
int  beat_lane_now;
int  beat_entry_now;
int  beat_index_now;
bit  beat_by_status;

// bookkeeping
int  accepted_desc [LANES];
int  accepted_sectors [LANES];
int  accepted_beats [LANES];
int  service_desc [LANES];
int  service_sectors [LANES];
int  expected_desc_discards [LANES];
int  expected_desc_errors [LANES];
int  expected_frame_errors [LANES];
int  expected_sector_discards [LANES];
int  last_accept_cycle [LANES];
realtime desc_accept_time [LANES][MAX_ENTRIES];
realtime data_done_time [LANES][MAX_ENTRIES];   // last beat that the aligner consumes

// expected sectors of each lane in descriptor order
int  expect_entry [LANES][MAX_ENTRIES];
int  expect_head [LANES];
int  expect_tail [LANES];

// wake rule: edges at which stat_lane_active must be high
int  wake_due [LANES][64];
int  wake_head [LANES];
int  wake_tail [LANES];
int  pending_since [LANES];
bit  pending_work [LANES];

task automatic host_reset_state();
  for (int l = 0; l < LANES; l++) begin
    desc_next[l] = 0;
    sector_next[l] = 0;
    sector_beat[l] = 0;
    lane_epoch[l] = 0;
    hold_desc[l] = 0;
    hold_beats[l] = 0;
    ignore_status[l] = 0;
    finish_sector[l] = 0;
    order_mode[l] = 0;
    desc_limit[l] = MAX_ENTRIES;
    sector_limit[l] = MAX_ENTRIES;
    out_of_service[l] = 0;
    lane_in_reset[l] = 0;
    accepted_desc[l] = 0;
    accepted_sectors[l] = 0;
    accepted_beats[l] = 0;
    service_desc[l] = 0;
    service_sectors[l] = 0;
    expected_desc_discards[l] = 0;
    expected_sector_discards[l] = 0;
    last_accept_cycle[l] = -100;
    expect_head[l] = 0;
    expect_tail[l] = 0;
    wake_head[l] = 0;
    wake_tail[l] = 0;
    pending_since[l] = 0;
    pending_work[l] = 0;
    lane_release_cycle[l] = -100;
    lane_assert_cycle[l] = -100;
  end
endtask

// next entry that carries a descriptor, or -1
function automatic int next_desc_entry(input int l);
  logic [255:0] e;
  while (desc_next[l] < entry_count[l]) begin
    e = entry[l][desc_next[l]];
    if (entry_sector_only(e) || entry_epoch(e) < lane_epoch[l]) begin
      desc_next[l]++;
    end else begin
      break;
    end
  end
  if (desc_next[l] >= entry_count[l]) begin
    return -1;
  end
  e = entry[l][desc_next[l]];
  if (entry_epoch(e) != lane_epoch[l]) begin
    return -1;
  end
  return desc_next[l];
endfunction

function automatic int next_sector_entry(input int l);
  logic [255:0] e;
  if (finish_sector[l] || sector_beat[l] > 0) begin
    return sector_next[l];
  end
  while (sector_next[l] < entry_count[l]) begin
    e = entry[l][sector_next[l]];
    if (entry_desc_only(e) || entry_epoch(e) < lane_epoch[l]) begin
      sector_next[l]++;
    end else begin
      break;
    end
  end
  if (sector_next[l] >= entry_count[l]) begin
    return -1;
  end
  e = entry[l][sector_next[l]];
  if (entry_epoch(e) != lane_epoch[l]) begin
    return -1;
  end
  return sector_next[l];
endfunction

function automatic bit desc_eligible(input int l);
  int n;
  logic [255:0] e;
  if (hold_desc[l]) begin
    return 0;
  end
  n = next_desc_entry(l);
  if (n < 0) begin
    return 0;
  end
  e = entry[l][n];
  if (n >= desc_limit[l]) begin
    return 0;
  end
  if (entry_hold_request(e) && rate_requests_accepted <= entry_hold_index(e)) begin
    return 0;
  end
  if (entry_hold_commit(e) && rate_commits_seen <= entry_hold_index(e)) begin
    return 0;
  end
  // beats first: the descriptor follows the first beat of its sector
  if (order_mode[l] == 1 && !entry_desc_only(e) && sector_next[l] <= n
      && !(sector_next[l] == n && sector_beat[l] >= 1)) begin
    return 0;
  end
  return 1;
endfunction

function automatic bit beat_eligible(input int l);
  int n;
  if (hold_beats[l]) begin
    return 0;
  end
  n = next_sector_entry(l);
  if (n < 0) begin
    return 0;
  end
  if (n >= sector_limit[l] && sector_beat[l] == 0 && !finish_sector[l]) begin
    return 0;
  end
  if (!finish_sector[l] && order_mode[l] == 2 && sector_beat[l] == 0 && desc_next[l] <= n
      && !entry_sector_only(entry[l][n])) begin
    return 0;
  end
  return 1;
endfunction

function automatic void push_wake(input int l, input int edge_cycle);
  wake_due[l][wake_tail[l] % 64] = edge_cycle + 4;
  wake_tail[l]++;
  last_accept_cycle[l] = edge_cycle;
endfunction

function automatic void update_pending(input int l, input int edge_cycle);
  bit now;
  now = (service_desc[l] != service_sectors[l]) || (sector_beat[l] > 0 && !out_of_service[l] && !finish_sector[l]);
  if (now && !pending_work[l]) begin
    pending_since[l] = edge_cycle;
  end
  pending_work[l] = now;
endfunction

function automatic void desc_accepted(input int l, input int n, input int edge_cycle);
  logic [255:0] e;
  e = entry[l][n];
  accepted_desc[l]++;
  desc_accept_time[l][n] = $realtime;
  desc_next[l] = n + 1;
  if (out_of_service[l] || lane_in_reset[l]) begin
    expected_desc_discards[l]++;
    if (!entry_discard(e)) begin
      fail($sformatf("bench sequence: lane %0d entry %0d sent while out of service", l, n));
    end
  end else begin
    if (entry_discard(e)) begin
      fail($sformatf("bench sequence: lane %0d discard entry %0d sent in service", l, n));
    end
    if (!entry_desc_only(e)) begin
      expect_entry[l][expect_tail[l] % MAX_ENTRIES] = n;
      expect_tail[l]++;
      service_desc[l]++;
    end
  end
  push_wake(l, edge_cycle);
  update_pending(l, edge_cycle);
endfunction

function automatic void beat_accepted(input int l, input int n, input int b, input bit last, input int edge_cycle);
  int expected;
  accepted_beats[l]++;
  sector_beat[l] = b + 1;
  expected = stream_beats(desc_large(entry_desc(entry[l][n])));
  if (b == expected - 1 || (last && b < expected)) begin
    data_done_time[l][n] = $realtime;
  end
  if (last) begin
    accepted_sectors[l]++;
    sector_beat[l] = 0;
    sector_next[l] = n + 1;
    if (out_of_service[l] || lane_in_reset[l] || finish_sector[l]) begin
      expected_sector_discards[l]++;
    end else begin
      service_sectors[l]++;
    end
    finish_sector[l] = 0;
  end
  push_wake(l, edge_cycle);
  update_pending(l, edge_cycle);
endfunction

// A transfer held for a lane in reset blocks the shared stream, so the ready
// rule is not checked while the bench presents one.
function automatic bit ready_check_exempt();
  for (int l = 0; l < LANES; l++) begin
    if (ignore_status[l]) return 1;
  end
  return core_in_reset || (core_cycle < core_release_cycle + 6);
endfunction

// the host acts at the falling edge: what it presents is taken at the next rising edge
always @(negedge clk_core) begin
  int l;
  int edge_cycle;
  edge_cycle = core_cycle + 1;

  // descriptor stream
  if (!desc_busy && host_enable && (!core_in_reset || present_in_core_reset)) begin
    for (int k = 1; k <= LANES; k++) begin
      l = (desc_turn + k) % LANES;
      if (desc_eligible(l) && (stat_desc_ready[l] || ignore_status[l])) begin
        desc_busy = 1;
        desc_lane_now = l;
        desc_entry_now = desc_next[l];
        desc_by_status = stat_desc_ready[l];
        desc_turn = l;
        break;
      end
    end
  end
  if (desc_busy) begin
    desc_valid = 1;
    desc_data = entry_desc(entry[desc_lane_now][desc_entry_now]);
    if (desc_ready) begin
      desc_accepted(desc_lane_now, desc_entry_now, edge_cycle);
      desc_busy = 0;
    end else if (desc_by_status && !ready_check_exempt() && !ignore_status[desc_lane_now]) begin
      fail($sformatf("desc_ready low for a descriptor to lane %0d presented with stat_desc_ready high",
                     desc_lane_now));
      desc_by_status = 0;
    end
  end else begin
    desc_valid = 0;
  end

  // sector stream
  if (!beat_busy && host_enable && (!core_in_reset || present_in_core_reset)) begin
    for (int k = 1; k <= LANES; k++) begin
      l = (beat_turn + k) % LANES;
      if (beat_eligible(l) && (stat_lane_ready[l] || ignore_status[l])) begin
        beat_busy = 1;
        beat_lane_now = l;
        beat_entry_now = next_sector_entry(l);
        beat_index_now = sector_beat[l];
        beat_by_status = stat_lane_ready[l];
        beat_turn = l;
        break;
      end
    end
  end
  if (beat_busy) begin
    s_axis_tvalid = 1;
    s_axis_tdest = 3'(beat_lane_now);
    s_axis_tdata = beat_data(beat_lane_now, beat_entry_now, beat_index_now);
    s_axis_tlast = (beat_index_now == entry_beats(entry[beat_lane_now][beat_entry_now]) - 1);
    if (s_axis_tready) begin
      beat_accepted(beat_lane_now, beat_entry_now, beat_index_now, s_axis_tlast, edge_cycle);
      beat_busy = 0;
    end else if (beat_by_status && !ready_check_exempt() && !ignore_status[beat_lane_now]) begin
      fail($sformatf("s_axis_tready low for a beat to lane %0d presented with stat_lane_ready high",
                     beat_lane_now));
      beat_by_status = 0;
    end
  end else begin
    s_axis_tvalid = 0;
  end
end

// drop what is presented, at a core reset
task automatic host_drop();
  desc_busy = 0;
  beat_busy = 0;
  desc_valid = 0;
  s_axis_tvalid = 0;
endtask

// move a lane to a new epoch; a partly sent sector is completed or abandoned
task automatic advance_epoch(input int l, input int epoch, input bit complete_partial);
  lane_epoch[l] = epoch;
  if (sector_beat[l] > 0) begin
    if (complete_partial) begin
      finish_sector[l] = 1;
    end else begin
      sector_beat[l] = 0;
      sector_next[l]++;
    end
  end
endtask

function automatic bit host_done(input int l);
  return next_desc_entry(l) < 0 && next_sector_entry(l) < 0 && !(desc_busy && desc_lane_now == l)
         && !(beat_busy && beat_lane_now == l);
endfunction

function automatic bit all_host_done();
  for (int l = 0; l < LANES; l++) begin
    if (!host_done(l)) begin
      return 0;
    end
  end
  return 1;
endfunction
