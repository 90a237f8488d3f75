// Channel side: ready policy, received words and the scoreboard against the layout rules

int  ready_mode [LANES];          // 0 high, 1 low, 2 random
int  ready_percent [LANES];

logic [63:0] rx_data  [LANES][LARGE_WORDS];
logic [7:0]  rx_keep  [LANES][LARGE_WORDS];
logic [1:0]  rx_die   [LANES][LARGE_WORDS];
logic [3:0]  rx_cw    [LANES][LARGE_WORDS];
logic [9:0]  rx_word  [LANES][LARGE_WORDS];
logic [1:0]  rx_rate  [LANES][LARGE_WORDS];
bit          rx_first [LANES][LARGE_WORDS];
bit          rx_last  [LANES][LARGE_WORDS];
realtime     rx_time  [LANES][LARGE_WORDS];
int  rx_count [LANES];
realtime previous_done_time [LANES];   // data of the lane's previous sector complete at the port
int  rx_entry [LANES];
int  words_seen [LANES];
int  sectors_checked [LANES];
int  straddles_checked [LANES];
int  rotated_checked [LANES];
int  rate_seen [4];
int  two_rate_straddles = 0;
int  free_rate_choices = 0;

// utilization window
bit  window_lane_on [LANES];
int  window_cycles [LANES];
int  window_beats [LANES];

// beat held by a low chan_ready
bit  held_valid [LANES];
logic [91:0] held_fields [LANES];
int  drain_reset_age [LANES];

// rate change as the bench follows it
logic [7:0] tb_table = RESET_RATE_TABLE;
bit  rc_any = 0;
bit  rc_pending = 0;
bit  rc_armed = 0;
bit  rc_seen_high = 0;
bit  rc_commit_seen = 0;
int  rc_class = 0;
int  rc_old = 0;
int  rc_new = 0;
int  rc_commits = 0;
realtime rc_request_time = 0;
realtime rc_ack_time = 0;
realtime rc_last_high = 0;
realtime rc_commit_time = 0;
bit  rc_new_seen [LANES];
// stripes that were surely noted at the request: lane, die and sequence number
bit  note_valid [LANES][DIES];
int  note_seq [LANES][DIES];
realtime note_end_time [LANES][DIES];   // last word of the sector that completes it
int  noted_checked = 0;
// what else the commit may wait for: the sectors accepted before the request
bit  rc_bound_check = 0;
bit  rc_maybe_noted [LANES][DIES];
int  rc_pre_tail [LANES];
realtime rc_pre_end [LANES];

// length of the latest change, in core cycles with stat_rate_pending high
int  pending_cycles = 0;
int  pending_last_cycles = 0;
logic [7:0] pending_gates_before = '0;
logic [7:0] pending_last_gates = '0;
logic [7:0] active_previous = '0;

// footprint of the sector being checked
logic [7:0] footprint [4120];

function automatic logic [91:0] chan_fields(input int l);
  return {chan_data[64*l +: 64], chan_keep[8*l +: 8], chan_die[2*l +: 2], chan_cw[4*l +: 4],
          chan_word[10*l +: 10], chan_rate[2*l +: 2], chan_first[l], chan_last[l]};
endfunction

function automatic bit choose_ready(input int l);
  case (ready_mode[l])
    0: return 1;
    1: return 0;
    default: return ($urandom_range(99) < ready_percent[l]);
  endcase
endfunction

function automatic void rx_flush(input int l);
  rx_count[l] = 0;
  previous_done_time[l] = 0;
  expect_head[l] = expect_tail[l];
  held_valid[l] = 0;
endfunction

// rate of a stripe that a footprint opens, by the rules of a pending or committed change
function automatic int pick_rate(input int l, input int wear_class, input int observed, input int n);
  realtime t_first;
  bit allow_old;
  bit allow_new;
  int r;
  if (!rc_any || wear_class != rc_class) begin
    return rate_of_class(tb_table, wear_class);
  end
  t_first = rx_time[l][0];
  allow_old = 1;
  allow_new = 1;
  // The aligner takes a descriptor only after the lane's previous sector, so a take
  // whose predecessor's data came after the commit is after the commit too.
  if (!rc_commit_seen || t_first < rc_last_high) begin
    allow_new = 0;
  end else if (desc_accept_time[l][n] > rc_commit_time || rc_new_seen[l]
               || previous_done_time[l] > rc_commit_time) begin
    allow_old = 0;
  end
  if (allow_old && allow_new) begin
    free_rate_choices++;
    r = (observed == rc_new) ? rc_new : rc_old;
  end else if (allow_new) begin
    r = rc_new;
  end else begin
    r = rc_old;
  end
  if (r == rc_new && rc_new != rc_old && allow_new) begin
    rc_new_seen[l] = 1;
  end
  return r;
endfunction

function automatic void check_sector(input int l);
  int n;
  logic [255:0] e;
  logic [63:0] d;
  bit is_large;
  int die;
  int wear_class;
  int beats;
  int count;
  bit desc_err;
  bit frame_err;
  int start;
  int seq;
  int rate0;
  int rate1;
  bit straddle;
  int end_units;
  int size;
  int seg0;
  int first_word;
  int rot;
  int length;
  int used;
  logic [63:0] word1;
  logic [31:0] crc;
  logic [255:0] beat_value;
  int position;
  int rate;
  int cw;
  int word;
  logic [63:0] exp_data;
  logic [7:0] exp_keep;
  int b;
  bit bad;
  string what;

  n = rx_entry[l];
  e = entry[l][n];
  d = entry_desc(e);
  is_large = desc_large(d);
  die = desc_die(d);
  wear_class = desc_class(d);
  beats = entry_beats(e);
  count = burst_words(is_large);
  if (rx_count[l] != count) begin
    fail($sformatf("lane %0d entry %0d: burst of %0d words ends with chan_last, expected %0d",
                   l, n, rx_count[l], count));
    return;
  end

  // layout, as LaneModel.take
  desc_err = 0;
  if (die_open[l][die]) begin
    desc_err = (wear_class != die_class[l][die]);
  end else begin
    die_open_stripe(l, die, wear_class, pick_rate(l, wear_class, int'(rx_rate[l][0]), n));
  end
  start = die_offset[l][die];
  seq = die_seq[l][die];
  rate0 = die_rate[l][die];
  rate1 = rate0;
  straddle = 0;
  end_units = start + footprint_units(is_large);
  size = stripe_units(rate0);
  first_word = start / 2;
  seg0 = count;
  if (end_units > size) begin
    straddle = 1;
    seg0 = stripe_words(rate0) - first_word;
    if (note_valid[l][die] && note_seq[l][die] == seq) begin
      note_end_time[l][die] = rx_time[l][count - 1];
    end
    die_open_stripe(l, die, wear_class, pick_rate(l, wear_class, int'(rx_rate[l][seg0]), n));
    die_offset[l][die] = end_units - size;
    rate1 = die_rate[l][die];
  end else if (end_units == size) begin
    if (note_valid[l][die] && note_seq[l][die] == seq) begin
      note_end_time[l][die] = rx_time[l][count - 1];
    end
    die_open[l][die] = 0;
    die_offset[l][die] = 0;
  end else begin
    die_offset[l][die] = end_units;
  end
  rot = start[0] ? 4 : 0;

  // footprint: data, record, CRC
  used = (beats < stream_beats(is_large)) ? beats : stream_beats(is_large);
  frame_err = (beats != stream_beats(is_large));
  length = data_bytes(is_large) + 20;
  for (int i = 0; i < data_bytes(is_large); i++) begin
    footprint[i] = 8'h00;
  end
  for (int k = 0; k < used; k++) begin
    beat_value = beat_data(l, n, k);
    for (int j = 0; j < 32; j++) begin
      footprint[32 * k + j] = beat_value[8 * j +: 8];
    end
  end
  word1 = 64'(start) | (64'(seq) << 16) | (64'(rate0) << 32) | (64'(rate1) << 34)
        | (64'(straddle) << 36) | (64'(desc_err) << 37) | (64'(frame_err) << 38);
  for (int j = 0; j < 8; j++) begin
    footprint[data_bytes(is_large) + j] = d[8 * j +: 8];
    footprint[data_bytes(is_large) + 8 + j] = word1[8 * j +: 8];
  end
  crc = 32'hFFFF_FFFF;
  for (int i = 0; i < length - 4; i++) begin
    crc = crc_table[(crc ^ 32'(footprint[i])) & 32'hFF] ^ (crc >> 8);
  end
  crc = crc ^ 32'hFFFF_FFFF;
  for (int j = 0; j < 4; j++) begin
    footprint[length - 4 + j] = crc[8 * j +: 8];
  end

  // the Python model's figures for this entry, where the run's rates are fixed
  if (entry_known(e)) begin
    if (word1 != e[191:128] || crc != e[223:192] || first_word % codeword_words(rate0) != int'(e[233:224])
        || first_word / codeword_words(rate0) != int'(e[237:234]) || rate0 != int'(e[239:238])) begin
      fail($sformatf("bench model differs from model/ple_model.py: lane %0d entry %0d word1 %h/%h crc %h/%h",
                     l, n, word1, e[191:128], crc, e[223:192]));
    end
  end

  // every word of the burst
  bad = 0;
  for (int k = 0; k < count && !bad; k++) begin
    exp_data = '0;
    exp_keep = '0;
    for (int j = 0; j < 8; j++) begin
      b = 8 * k - rot + j;
      if (b >= 0 && b < length) begin
        exp_data[8 * j +: 8] = footprint[b];
        exp_keep[j] = 1'b1;
      end
    end
    position = first_word + k;
    if (k < seg0) begin
      rate = rate0;
    end else begin
      position = position - stripe_words(rate0);
      rate = rate1;
    end
    cw = position / codeword_words(rate);
    word = position % codeword_words(rate);
    what = "";
    if (rx_keep[l][k] != exp_keep) what = {what, $sformatf(" keep %h/%h", exp_keep, rx_keep[l][k])};
    if ((rx_data[l][k] & mask_of(exp_keep)) != (exp_data & mask_of(exp_keep)))
      what = {what, $sformatf(" data %h/%h", exp_data, rx_data[l][k])};
    if (int'(rx_die[l][k]) != die) what = {what, $sformatf(" die %0d/%0d", die, rx_die[l][k])};
    if (int'(rx_cw[l][k]) != cw) what = {what, $sformatf(" cw %0d/%0d", cw, rx_cw[l][k])};
    if (int'(rx_word[l][k]) != word) what = {what, $sformatf(" word %0d/%0d", word, rx_word[l][k])};
    if (int'(rx_rate[l][k]) != rate) what = {what, $sformatf(" rate %0d/%0d", rate, rx_rate[l][k])};
    if (rx_first[l][k] != (k == 0)) what = {what, $sformatf(" first %0d/%0d", k == 0, rx_first[l][k])};
    if (rx_last[l][k] != (k == count - 1)) what = {what, $sformatf(" last %0d/%0d", k == count - 1, rx_last[l][k])};
    if (what != "") begin
      fail($sformatf("lane %0d entry %0d (die %0d start %0d rot %0d straddle %0d rates %0d/%0d) word %0d at %0.3f ns, expected/seen:%s",
                     l, n, die, start, rot, straddle, rate0, rate1, k, rx_time[l][k], what));
      bad = 1;
    end
  end
  sectors_checked[l]++;
  previous_done_time[l] = data_done_time[l][n];
  if (desc_err) expected_desc_errors[l]++;
  if (frame_err) expected_frame_errors[l]++;
  if (straddle) straddles_checked[l]++;
  if (straddle && rate0 != rate1) two_rate_straddles++;
  if (straddle && rc_any) begin
    $display("INFO lane %0d entry %0d: straddle from rate %0d into rate %0d, first word at %0.1f ns", l, n, rate0,
             rate1, rx_time[l][0]);
  end
  if (rot != 0) rotated_checked[l]++;
  rate_seen[rate0]++;
  rate_seen[rate1]++;
endfunction

function automatic logic [63:0] mask_of(input logic [7:0] keep);
  logic [63:0] m;
  for (int j = 0; j < 8; j++) begin
    m[8 * j +: 8] = {8{keep[j]}};
  end
  return m;
endfunction

function automatic void receive_word(input int l);
  int k;
  logic [63:0] d;
  if (rx_count[l] == 0) begin
    if (expect_head[l] == expect_tail[l]) begin
      fail($sformatf("lane %0d: channel word with no sector outstanding (first %0d die %0d cw %0d word %0d)",
                     l, chan_first[l], chan_die[2*l +: 2], chan_cw[4*l +: 4], chan_word[10*l +: 10]));
      return;
    end
    rx_entry[l] = expect_entry[l][expect_head[l] % MAX_ENTRIES];
  end
  k = rx_count[l];
  rx_data[l][k] = chan_data[64*l +: 64];
  rx_keep[l][k] = chan_keep[8*l +: 8];
  rx_die[l][k] = chan_die[2*l +: 2];
  rx_cw[l][k] = chan_cw[4*l +: 4];
  rx_word[l][k] = chan_word[10*l +: 10];
  rx_rate[l][k] = chan_rate[2*l +: 2];
  rx_first[l][k] = chan_first[l];
  rx_last[l][k] = chan_last[l];
  rx_time[l][k] = $realtime;
  rx_count[l]++;
  words_seen[l]++;
  d = entry_desc(entry[l][rx_entry[l]]);
  if (chan_last[l] || rx_count[l] == burst_words(desc_large(d))) begin
    check_sector(l);
    if (expect_head[l] + 1 == rc_pre_tail[l]) begin
      rc_pre_end[l] = $realtime;
    end
    rx_count[l] = 0;
    expect_head[l]++;
  end
endfunction

for (genvar g = 0; g < LANES; g++) begin : channel_monitor
  always @(negedge ch_clk[g]) begin
    bit ready_next;
    bit transfer;
    ch_cycle[g] = ch_cycle[g] + 1;
    if (!rst_ch_n[g] || !rst_core_n) begin
      drain_reset_age[g] = drain_reset_age[g] + 1;
    end else begin
      drain_reset_age[g] = 0;
    end

    // a beat that has not transferred holds with every field unchanged
    if (held_valid[g] && drain_reset_age[g] == 0) begin
      if (!chan_valid[g]) begin
        fail($sformatf("lane %0d: chan_valid fell before the beat transferred", g));
      end else if (chan_fields(g) != held_fields[g]) begin
        fail($sformatf("lane %0d: channel fields changed while chan_valid waited for chan_ready", g));
      end
    end

    // no beat while the drain is in reset
    if (drain_reset_age[g] >= 5 && chan_valid[g]) begin
      fail($sformatf("lane %0d: chan_valid high while the lane is in reset", g));
    end

    // words that leave while the lane's reset is asserted belong to flushed sectors
    ready_next = choose_ready(g);
    chan_ready[g] = ready_next;
    transfer = chan_valid[g] && ready_next;
    if (transfer && drain_reset_age[g] == 0) begin
      receive_word(g);
      held_valid[g] = 0;
    end else begin
      held_valid[g] = chan_valid[g];
      held_fields[g] = chan_fields(g);
    end
    if (window_lane_on[g]) begin
      window_cycles[g]++;
      if (transfer) window_beats[g]++;
    end
  end
end

// core-side rules: the wake rule, gates in reset and during a rate change, no transfer in reset
int  pending_history = 0;
bit  gate_forced_open = 0;
int  gate_forced_cycle = 0;
int  gate_fall_cycle [LANES] = '{default: 0};
bit  active_before [LANES] = '{default: 0};

always @(negedge clk_core) begin
  int c;
  c = core_cycle;
  for (int l = 0; l < LANES; l++) begin
    if (active_before[l] && !stat_lane_active[l]) gate_fall_cycle[l] = c;
    active_before[l] = stat_lane_active[l];
    while (wake_head[l] != wake_tail[l] && wake_due[l][wake_head[l] % 64] <= c) begin
      if (wake_due[l][wake_head[l] % 64] == c && !stat_lane_active[l]) begin
        fail($sformatf("wake rule: lane %0d transfer accepted at edge %0d, stat_lane_active low at edge %0d",
                       l, c - 4, c));
      end
      wake_head[l]++;
    end
    if (pending_work[l] && c >= pending_since[l] + 4 && !stat_lane_active[l]) begin
      fail($sformatf("lane %0d: stat_lane_active low while the lane holds a descriptor or beats (since edge %0d)",
                     l, pending_since[l]));
    end
    if (lane_in_reset[l] && c >= lane_assert_cycle[l] + 6) begin
      if (stat_lane_ready[l] || stat_desc_ready[l]) begin
        fail($sformatf("lane %0d in channel reset: stat_lane_ready %0d stat_desc_ready %0d", l,
                       stat_lane_ready[l], stat_desc_ready[l]));
      end
    end
    if ((lane_in_reset[l] && c >= lane_assert_cycle[l] + 6) || (!lane_in_reset[l] && c <= lane_release_cycle[l] + 5
        && c >= lane_release_cycle[l])) begin
      if (!stat_lane_active[l]) begin
        fail($sformatf("lane %0d: gate not open during or just after its channel reset", l));
      end
    end
  end
  if (core_in_reset && c >= core_assert_cycle + 6) begin
    if (s_axis_tready || desc_ready || stat_lane_ready != 8'h00 || stat_desc_ready != 8'h00) begin
      fail($sformatf("core reset: s_axis_tready %0d desc_ready %0d stat_lane_ready %h stat_desc_ready %h",
                     s_axis_tready, desc_ready, stat_lane_ready, stat_desc_ready));
    end
  end
  if ((core_in_reset && c >= core_assert_cycle + 6) || (!core_in_reset && c >= core_release_cycle
      && c <= core_release_cycle + 5 && core_release_cycle > 0)) begin
    if (stat_lane_active != 8'hFF) begin
      fail($sformatf("core reset: stat_lane_active %h, every gate must be open", stat_lane_active));
    end
  end
  pending_history = ((pending_history << 1) | int'(stat_rate_pending)) & 15;
  if (stat_rate_pending) begin
    if (pending_cycles == 0) pending_gates_before = active_previous;
    pending_cycles++;
  end else if (pending_cycles != 0) begin
    pending_last_cycles = pending_cycles;
    pending_last_gates = pending_gates_before;
    pending_cycles = 0;
  end
  active_previous = stat_lane_active;
  if (pending_history == 15 && stat_lane_active != 8'hFF && !core_in_reset) begin
    fail($sformatf("rate change pending: stat_lane_active %h, every gate must be open", stat_lane_active));
  end
  if (gate_forced_open && c >= gate_forced_cycle + 6 && stat_lane_active != 8'hFF && !core_in_reset) begin
    fail($sformatf("GATE_CTRL 0: stat_lane_active %h", stat_lane_active));
  end

  // rate change as seen on stat_rate_pending
  if (rc_armed && stat_rate_pending) begin
    rc_seen_high = 1;
    rc_last_high = $realtime;
  end
  if (rc_armed && rc_seen_high && !stat_rate_pending && !core_in_reset) begin
    rc_armed = 0;
    rc_pending = 0;
    rc_commit_seen = 1;
    rc_commit_time = $realtime;
    rc_commits++;
    rate_commits_seen++;
    tb_table = 8'((tb_table & ~(8'd3 << (2 * rc_class))) | (8'(rc_new) << (2 * rc_class)));
    $display("INFO rate change committed at %0.3f ns: class %0d rate %0d -> %0d, table %h", $realtime,
             rc_class, rc_old, rc_new, tb_table);
    for (int l = 0; l < LANES; l++) begin
      for (int dd = 0; dd < DIES; dd++) begin
        if (note_valid[l][dd] && note_end_time[l][dd] > 0) begin
          noted_checked++;
        end
      end
    end
  end
end

// Sectors that the commit may wait for, noted when the request is acknowledged.
// A lane drains every sector taken at the request, all of which were accepted
// before it, and a stripe of the class is noted only if it is open or one of
// those sectors may open it.
function automatic void note_drain_bounds();
  int m;
  for (int l = 0; l < LANES; l++) begin
    rc_pre_tail[l] = expect_tail[l];
    rc_pre_end[l] = (expect_head[l] == expect_tail[l]) ? $realtime : 0;
    for (int d = 0; d < DIES; d++) begin
      rc_maybe_noted[l][d] = die_open[l][d] && die_class[l][d] == rc_class;
    end
    for (int q = expect_head[l]; q < expect_tail[l]; q++) begin
      m = expect_entry[l][q % MAX_ENTRIES];
      if (desc_class(entry_desc(entry[l][m])) == rc_class) begin
        rc_maybe_noted[l][desc_die(entry_desc(entry[l][m]))] = 1;
      end
    end
  end
endfunction

// The commit comes once every noted stripe is complete and the sector that
// completed it has left the ring, since the lane latches its write pointer
// after that sector. Where the bench knows everything that the lanes wait
// for, the commit must also follow the last of it within 300 ns.
function automatic void check_notes_at_end();
  realtime bound;
  bit known;
  bound = rc_ack_time;
  known = rc_bound_check && rc_commit_seen;
  for (int l = 0; l < LANES; l++) begin
    if (out_of_service[l] || lane_in_reset[l]) begin
      continue;
    end
    if (rc_pre_end[l] == 0) begin
      known = 0;
    end else if (rc_pre_end[l] > bound) begin
      bound = rc_pre_end[l];
    end
    for (int dd = 0; dd < DIES; dd++) begin
      if (rc_maybe_noted[l][dd] && !note_valid[l][dd]) begin
        known = 0;
      end
      if (note_valid[l][dd] && rc_commit_seen) begin
        if (note_end_time[l][dd] == 0) begin
          fail($sformatf("rate change committed before noted stripe %0d of lane %0d die %0d was complete",
                         note_seq[l][dd], l, dd));
        end else if (rc_commit_time + 20.0 < note_end_time[l][dd]) begin
          fail($sformatf("rate change committed at %0.3f ns, the sector completing the noted stripe of lane %0d die %0d left the channel at %0.3f ns",
                         rc_commit_time, l, dd, note_end_time[l][dd]));
        end else if (note_end_time[l][dd] > bound) begin
          bound = note_end_time[l][dd];
        end
      end
    end
  end
  if (known) begin
    $display("INFO rate change committed %0.1f ns after the last word that it waits for", rc_commit_time - bound);
    if (rc_commit_time > bound + 300.0) begin
      fail($sformatf("rate change committed at %0.3f ns, the last word that it waits for left the channel at %0.3f ns",
                     rc_commit_time, bound));
    end
  end
endfunction
