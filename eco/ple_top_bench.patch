--- a/tb/ple_tb.sv
+++ b/tb/ple_tb.sv
@@ -86,6 +86,7 @@
   real period_core = 0.888;
   int core_cycle = 0;
   int ch_cycle [LANES];
+  bit ch_clock_stopped [LANES] = '{default: 0};
 
   initial begin
     clk_core = 0;
@@ -95,12 +96,17 @@
   end
 
   // Lanes i and i+4 run in opposite phase, so the eight channel clocks share
-  // eight edge times a period, which keeps the simulation fast.
+  // eight edge times a period, which keeps the simulation fast. A stopped
+  // clock stays high, so the beat that the monitor took at the last falling
+  // edge has also transferred at the rising edge after it.
   for (genvar g = 0; g < LANES; g++) begin : channel_clock
     initial begin
       ch_clk[g] = 0;
       #(0.05 + 0.278 * (g % 4) + 1.111 * (g / 4));
-      forever #1.111 ch_clk[g] = ~ch_clk[g];
+      forever begin
+        #1.111;
+        if (!ch_clock_stopped[g] || !ch_clk[g]) ch_clk[g] = ~ch_clk[g];
+      end
     end
   end
 
--- a/tb/ple_tb_host.svh
+++ b/tb/ple_tb_host.svh
@@ -16,6 +16,7 @@
 bit  host_enable = 0;
 bit  core_in_reset = 0;
 bit  present_in_core_reset = 0;
+bit  ready_rule_off = 0;          // transfers sent against the status may still wait at an ingress head
 int  core_release_cycle = 0;
 int  lane_release_cycle [LANES];
 int  lane_assert_cycle [LANES];
@@ -250,11 +251,16 @@
   update_pending(l, edge_cycle);
 endfunction
 
-// A transfer held for a lane in reset blocks the shared stream, so the ready
-// rule is not checked while the bench presents one.
+// A transfer that the bench presents against the status can wait at the head
+// of an ingress stage while its lane is in service, and in the first five
+// cycles of a channel reset, before the top has seen it. The ready rule is not
+// checked then. A transfer for a lane in reset or out of service never waits.
 function automatic bit ready_check_exempt();
+  if (ready_rule_off) return 1;
   for (int l = 0; l < LANES; l++) begin
-    if (ignore_status[l]) return 1;
+    if (ignore_status[l] && (!(lane_in_reset[l] || out_of_service[l]) || core_cycle <= lane_assert_cycle[l] + 5)) begin
+      return 1;
+    end
   end
   return core_in_reset || (core_cycle < core_release_cycle + 6);
 endfunction
--- a/tb/ple_tb_regs.svh
+++ b/tb/ple_tb_regs.svh
@@ -196,7 +196,9 @@
     for (int l = 0; l < LANES; l++) begin
       if (last_accept_cycle[l] >= core_release_cycle && last_accept_cycle[l] < first) first = last_accept_cycle[l];
     end
-    $display("INFO first transfer after the core reset accepted %0d edges after the release", first - core_release_cycle);
+    if (first < (1 << 30)) begin
+      $display("INFO first transfer after the core reset accepted %0d edges after the release", first - core_release_cycle);
+    end
   end
 endtask
 
--- a/tb/ple_tb_runs.svh
+++ b/tb/ple_tb_runs.svh
@@ -39,7 +39,11 @@
   rst_core_n = 0;
   rst_ch_n = '0;
   rst_cfg_n = 0;
-  load_entries(test_name == "rate_reset" ? "ratereset" : test_name);
+  case (test_name)
+    "rate_reset": load_entries("ratereset");
+    "stall": load_entries("stall_reset");
+    default: load_entries(test_name);
+  endcase
   #100.0;
   rst_cfg_n = 1;
   rst_ch_n = '1;
@@ -460,26 +464,32 @@
   repeat (10) @(negedge clk_core);
   channel_reset_clean(2);
   // the rest of the sector and the next transfers are presented in reset, against the status
-  advance_epoch(2, 1, 1);
-  ignore_status[2] = 1;
-  hold_beats[2] = 0;
-  hold_desc[2] = 0;
-  reg_expect(REG_LANE_STATE, 32'h0004_0400, 32'h00FF_0400, "LANE_STATE during the reset of lane 2");
-  reg_write_value(REG_FLUSH, 32'h4);
-  reg_expect(REG_FLUSH, 32'h4, 32'hFF, "FLUSH during the reset of lane 2");
   begin
     int beats_taken;
     int desc_taken;
+    realtime limit;
     beats_taken = accepted_beats[2];
     desc_taken = accepted_desc[2];
-    repeat (20) @(negedge clk_core);
+    advance_epoch(2, 1, 1);
+    ignore_status[2] = 1;
+    hold_beats[2] = 0;
+    hold_desc[2] = 0;
+    reg_expect(REG_LANE_STATE, 32'h0004_0400, 32'h00FF_0400, "LANE_STATE during the reset of lane 2");
+    reg_write_value(REG_FLUSH, 32'h4);
+    reg_expect(REG_FLUSH, 32'h4, 32'hFF, "FLUSH during the reset of lane 2");
+
+    // all of them are taken and discarded while the reset lasts
+    limit = $realtime + 2000.0;
+    while (!host_done(2) && $realtime < limit) @(negedge clk_core);
     $display("INFO %0d beats and %0d descriptors for lane 2 taken by the ingress during its reset",
              accepted_beats[2] - beats_taken, accepted_desc[2] - desc_taken);
-    if (accepted_beats[2] - beats_taken > 2 || accepted_desc[2] - desc_taken > 2) begin
-      fail("more than two transfers for lane 2 taken during its reset");
+    if (!host_done(2)) begin
+      fail("lane 2: transfers presented during its reset are still not taken after 2 us");
     end
+    repeat (10) @(negedge clk_core);
+    reg_expect(REG_LANE_DISCARDS + 8'h08, (32'(expected_sector_discards[2]) << 16) | 32'(expected_desc_discards[2]),
+               32'hFFFF_FFFF, "LANE_DISCARDS[2] during its reset");
   end
-  // the transfers held in the ingress for lane 2 are dropped once its reset has ended
   channel_reset_release(2);
   repeat (12) @(negedge clk_core);
   ignore_status[2] = 0;
@@ -1086,12 +1096,354 @@
   check_error_registers();
 endtask
 
-// stall: channel 3 stopped for a long time, the other seven keep running
-task automatic run_stall();
+// lowest share of ch_clk cycles with a beat over the lanes in the window
+function automatic real lowest_share(input int skipped, input string when);
   real lowest;
   real share;
+  lowest = 100.0;
+  for (int l = 0; l < LANES; l++) begin
+    if (l == skipped) continue;
+    share = (window_cycles[l] == 0) ? 0.0 : 100.0 * window_beats[l] / window_cycles[l];
+    $display("INFO lane %0d: %0.2f%% of ch_clk cycles carried a beat %s", l, share, when);
+    if (share < lowest) lowest = share;
+  end
+  return lowest;
+endfunction
+
+task automatic hold_other_lanes(input int kept, input bit hold);
+  for (int l = 0; l < LANES; l++) begin
+    if (l != kept) begin
+      hold_desc[l] = hold;
+      hold_beats[l] = hold;
+    end
+  end
+endtask
+
+// Lane r is reset with its ch_clk stopped, in the middle of a sector, while a
+// change of class 1 waits for its open stripe. The host keeps sending it
+// transfers against the status, which the top must discard and count at the
+// ingress heads without holding either stream for the other lanes.
+task automatic stall_reset(input int r);
+  int die;
+  int descs [5];
+  int sectors [5];
+  int booked_descs;
+  int booked_sectors;
+  int rise_edges;
+  int status_rise;
+  realtime mark_time;
+  realtime window_end;
+  logic [31:0] value;
+  real lowest;
+
+  die = (5 - r % 4) % 4;
+  if (!stat_rate_pending) fail($sformatf("class 1 change committed while lane %0d still holds a noted stripe", r));
+
+  // Lane r alone at both ingress heads as its reset begins. The last beat
+  // before the reset is beat 14 of a 512-byte sector, taken with room to
+  // spare, so the tlast beat is at the head at the third edge after the fall.
+  while (!(sector_beat[r] >= 8 && sector_beat[r] <= 12 && entry_beats(entry[r][next_sector_entry(r)]) == 16)) begin
+    @(negedge clk_core);
+  end
+  hold_other_lanes(r, 1);
+  descs[0] = accepted_desc[r];
+  sectors[0] = accepted_sectors[r];
+  for (int k = 0; k < 200; k++) begin
+    @(negedge clk_core);
+    #(0.1);
+    if (sector_beat[r] == 15 && stat_lane_ready[r] && stat_desc_ready[r]) break;
+    descs[0] = accepted_desc[r];
+    sectors[0] = accepted_sectors[r];
+  end
+  if (sector_beat[r] != 15) fail($sformatf("bench sequence: lane %0d did not reach beat 15 of a sector", r));
+  ch_clock_stopped[r] = 1;
+  channel_reset_mark(r);
+  mark_time = $realtime;
+  advance_epoch(r, 1, 1);
+  ignore_status[r] = 1;
+  order_mode[r] = 0;
+
+  // descs[k] and sectors[k]: taken up to the k-th edge after the fall
+  descs[1] = accepted_desc[r];
+  sectors[1] = accepted_sectors[r];
+  for (int k = 2; k < 5; k++) begin
+    @(negedge clk_core);
+    #(0.1);
+    descs[k] = accepted_desc[r];
+    sectors[k] = accepted_sectors[r];
+  end
+  repeat (3) @(negedge clk_core);
+  hold_desc[r] = 1;
+  hold_beats[r] = 1;
+  hold_other_lanes(r, 0);
+  channel_reset_clean(r);
+  $display("INFO lane %0d: %0d, %0d and %0d descriptors and %0d, %0d and %0d tlast beats taken at the first three edges of its reset",
+           r, descs[1] - descs[0], descs[2] - descs[1], descs[3] - descs[2], sectors[1] - sectors[0],
+           sectors[2] - sectors[1], sectors[3] - sectors[2]);
+
+  // the other lanes keep their rate for 2 us of the reset
+  for (int l = 0; l < LANES; l++) begin
+    window_cycles[l] = 0;
+    window_beats[l] = 0;
+    window_lane_on[l] = (l != r);
+  end
+  window_end = $realtime + 2000.0;
+  fork
+    #(2000.0);
+    begin
+      // the change no longer waits for lane r
+      wait_commit(500.0);
+      $display("INFO class 1 change committed %0.1f ns after rst_ch_n[%0d] fell", rc_commit_time - mark_time, r);
+      if (rc_commit_time > mark_time + 100.0) begin
+        fail($sformatf("class 1 change committed %0.1f ns after lane %0d, the last that it waits for, entered reset",
+                       rc_commit_time - mark_time, r));
+      end
+    end
+    begin
+      // A transfer taken at edge k after the fall is discarded and counted
+      // only if LANE_STATE showed the reset from edge k on, which it does
+      // from the third or the fourth edge. Before that it leaves with its
+      // credit, and the reset drops it in the top's buffers. The bench booked
+      // those taken from the second edge on as discards.
+      reg_read(REG_LANE_DISCARDS + 8'(4 * r), value);
+      booked_descs = expected_desc_discards[r];
+      booked_sectors = expected_sector_discards[r];
+      rise_edges = 0;
+      for (int e = 3; e <= 4; e++) begin
+        if (int'(value[15:0]) == booked_descs - (descs[e - 1] - descs[1])
+            && int'(value[31:16]) == booked_sectors - (sectors[e - 1] - sectors[1])) begin
+          $display("INFO LANE_STATE bit %0d rose at edge %0d after rst_ch_n[%0d] fell", 16 + r, e, r);
+          rise_edges++;
+        end
+      end
+      if (rise_edges == 0) begin
+        fail($sformatf("LANE_DISCARDS[%0d] in its reset: %0d descriptors and %0d sectors, booked %0d and %0d, with %0d, %0d and %0d descriptors and %0d, %0d and %0d tlast beats at edges 1 to 3",
+                       r, value[15:0], value[31:16], booked_descs, booked_sectors, descs[1] - descs[0],
+                       descs[2] - descs[1], descs[3] - descs[2], sectors[1] - sectors[0], sectors[2] - sectors[1],
+                       sectors[3] - sectors[2]));
+      end
+      expected_desc_discards[r] = int'(value[15:0]);
+      expected_sector_discards[r] = int'(value[31:16]);
+      reg_expect(REG_LANE_STATE, 32'h1_0000 << r, 32'h1_0000 << r, $sformatf("LANE_STATE in the reset of lane %0d", r));
+
+      // FLUSH written during the reset has no effect
+      reg_write_value(REG_FLUSH, 32'(1) << r);
+      reg_expect(REG_FLUSH, 32'(1) << r, 32'hFF, $sformatf("FLUSH written in the reset of lane %0d", r));
+
+      // a descriptor now and then
+      while ($realtime < window_end - 200.0 && next_desc_entry(r) >= 0) begin
+        int taken;
+        repeat (100) @(negedge clk_core);
+        taken = accepted_desc[r];
+        hold_desc[r] = 0;
+        for (int k = 0; k < 20 && accepted_desc[r] == taken; k++) @(negedge clk_core);
+        hold_desc[r] = 1;
+      end
+    end
+  join
+  reg_expect(REG_RATE_TABLE, 32'hEC, 32'hFF, "RATE_TABLE after class 1 to rate 3");
+  for (int l = 0; l < LANES; l++) begin
+    window_lane_on[l] = 0;
+    if (l != r && host_done(l)) begin
+      fail($sformatf("bench sequence: lane %0d ran out of traffic before the end of the window", l));
+    end
+  end
+  lowest = lowest_share(r, $sformatf("while lane %0d was in reset with ch_clk stopped", r));
+  $display("FIGURE reset_stall_utilization_pct %0.2f", lowest);
+  if (lowest < 99.0) begin
+    fail($sformatf("lowest utilization of the running channels during the reset of lane %0d %0.2f%%", r, lowest));
+  end
+
+  // clock back, then the release with lane r alone at the heads
+  ch_clock_stopped[r] = 0;
+  #(50.0);
+  hold_other_lanes(r, 1);
+  hold_desc[r] = 0;
+  hold_beats[r] = 0;
+  repeat (2) @(negedge clk_core);
+  channel_reset_release(r);
+  status_rise = -1;
+  for (int k = 0; k < 200 && (status_rise < 0 || core_cycle < status_rise + 3); k++) begin
+    @(negedge clk_core);
+    if (status_rise < 0 && stat_desc_ready[r]) status_rise = core_cycle;
+  end
+  hold_other_lanes(r, 0);
+
+  // the status rises one edge after the reset bit falls
+  $display("INFO lane %0d: stat_desc_ready rose at edge %0d after the release", r, status_rise - lane_release_cycle[r]);
+  if (status_rise - lane_release_cycle[r] < 7 || status_rise - lane_release_cycle[r] > 8) begin
+    fail($sformatf("lane %0d: stat_desc_ready rose at edge %0d after the release, LANE_STATE falls at the sixth or seventh",
+                   r, status_rise - lane_release_cycle[r]));
+  end
+  stop_lane(r);
+
+  // A new reset while lane r is out of service. What is at the heads as the
+  // reset bit rises is discarded and counted, since FLUSH is already set.
+  hold_other_lanes(r, 1);
+  hold_desc[r] = 0;
+  hold_beats[r] = 0;
+  repeat (2) @(negedge clk_core);
+  channel_reset_assert(r, 0.1);
+  repeat (8) @(negedge clk_core);
+  hold_desc[r] = 1;
+  hold_beats[r] = 1;
+  hold_other_lanes(r, 0);
+  #(40.0);
+  channel_reset_release(r);
+  repeat (12) @(negedge clk_core);
+  hold_desc[r] = 0;
+  hold_beats[r] = 0;
+  stop_lane(r);
+  repeat (20) @(negedge clk_core);
+  reg_expect(REG_LANE_STATE, 32'h1 << r, 32'h1_0001 << r, $sformatf("LANE_STATE after the resets of lane %0d", r));
+  reg_expect(REG_FLUSH, 32'(1) << r, 32'hFF, $sformatf("FLUSH after the resets of lane %0d", r));
+  reg_expect(REG_LANE_DISCARDS + 8'(4 * r), (32'(expected_sector_discards[r]) << 16) | 32'(expected_desc_discards[r]),
+             32'hFFFF_FFFF, $sformatf("LANE_DISCARDS[%0d] after its resets", r));
+  if (expected_sector_discards[r] < 2) begin
+    fail($sformatf("bench sequence: lane %0d must discard at least two sectors", r));
+  end
+
+  // restart through FLUSH, with the class 1 stripes at the new rate
+  begin
+    int base;
+    base = sectors_checked[r];
+    flush_lane(r, 2);
+    ignore_status[r] = 0;
+    hold_desc[r] = 0;
+    hold_beats[r] = 0;
+    wait_until_checked(r, base + 6, 10000.0);
+  end
+  if (!(die_open[r][die] && die_rate[r][die] == 3)) begin
+    fail($sformatf("lane %0d: the class 1 stripe opened after the restart must have rate 3", r));
+  end
+endtask
+
+// rst_core_n while rst_ch_n[r] is held. Lane r stays in reset with FLUSH at 0
+// until a transfer for it arrives, which is discarded and sets FLUSH, so the
+// rest of its sector is discarded too and the lane restarts through FLUSH.
+task automatic core_reset_in_channel_reset(input int r);
+  realtime limit;
+  channel_reset_assert(r, 0.3);
+  repeat (10) @(negedge clk_core);
+  channel_reset_clean(r);
+  core_reset(60.0, 0);
+  reg_expect(REG_FLUSH, 32'h0, 32'hFF, $sformatf("FLUSH after a core reset in the reset of lane %0d", r));
+  reg_expect(REG_LANE_STATE, 32'h1_0000 << r, 32'h1_0000 << r,
+             $sformatf("LANE_STATE after a core reset in the reset of lane %0d", r));
+
+  // a descriptor and the first ten beats of its sector
+  out_of_service[r] = 1;
+  ignore_status[r] = 1;
+  hold_desc[r] = 0;
+  hold_beats[r] = 0;
+  limit = $realtime + 1000.0;
+  while (sector_beat[r] < 10 && $realtime < limit) @(negedge clk_core);
+  hold_desc[r] = 1;
+  hold_beats[r] = 1;
+  repeat (10) @(negedge clk_core);
+  reg_expect(REG_FLUSH, 32'(1) << r, 32'hFF, $sformatf("FLUSH after transfers for lane %0d in its reset", r));
+  check_discard_registers();
+
+  // the rest of the sector and the next transfers after the release
+  channel_reset_release(r);
+  repeat (12) @(negedge clk_core);
+  hold_desc[r] = 0;
+  hold_beats[r] = 0;
+  limit = $realtime + 2000.0;
+  while (!host_done(r) && $realtime < limit) @(negedge clk_core);
+  if (!host_done(r)) begin
+    fail($sformatf("lane %0d: transfers presented out of service are still not taken after 2 us", r));
+  end
+  repeat (10) @(negedge clk_core);
+  check_discard_registers();
+  ignore_status[r] = 0;
+  flush_lane(r, 4);
+  hold_desc[r] = 0;
+  hold_beats[r] = 0;
+  wait_drained(4000.0);
+  reg_expect(REG_FLUSH, 32'h0, 32'hFF, $sformatf("FLUSH after lane %0d is back in service", r));
+endtask
+
+// A beat for gated, idle lane y waits in the ingress stage behind one for lane
+// x, whose channel is stopped, so the top holds it while lane y has no work.
+// Lane y's gate must stay open meanwhile, and the beat must reach the lane once
+// lane x has room. Lane y's descriptor follows only then.
+task automatic gate_held_open(input int x, input int y);
+  realtime limit;
+  hold_desc[y] = 1;
+  hold_beats[y] = 1;
+  ready_mode[x] = 1;
+  advance_epoch(x, 1, 0);
+  advance_epoch(y, 1, 0);
+  limit = $realtime + 3000.0;
+  while ((stat_lane_ready[x] || stat_lane_active[y]) && $realtime < limit) @(negedge clk_core);
+  if (stat_lane_ready[x] || stat_lane_active[y]) begin
+    fail($sformatf("bench sequence: lane %0d must have no room and lane %0d must be gated", x, y));
+  end
+
+  // lane x's beat at the head, lane y's behind it
+  begin
+    int taken;
+    taken = accepted_beats[x];
+    ignore_status[x] = 1;
+    while (accepted_beats[x] == taken && $realtime < limit) @(negedge clk_core);
+    hold_beats[x] = 1;
+    taken = accepted_beats[y];
+    hold_beats[y] = 0;
+    while (accepted_beats[y] == taken && $realtime < limit) @(negedge clk_core);
+    hold_beats[y] = 1;
+  end
+  repeat (4) @(negedge clk_core);
+  repeat (100) begin
+    @(negedge clk_core);
+    if (!stat_lane_active[y]) begin
+      fail($sformatf("lane %0d: gate closed while the top holds a beat for it", y));
+      break;
+    end
+  end
+
+  // lane x has room again
+  ready_mode[x] = 0;
+  ignore_status[x] = 0;
+  ready_rule_off = 1;
+  while (!stat_lane_ready[x] && $realtime < limit + 3000.0) @(negedge clk_core);
+  ready_rule_off = 0;
+  hold_beats[x] = 0;
+  hold_desc[y] = 0;
+  hold_beats[y] = 0;
+  wait_drained(10000.0);
+endtask
+
+// every gated lane wakes for a beat that comes ahead of its descriptor
+task automatic wake_beats_first();
+  for (int l = 0; l < LANES; l++) begin
+    wait_gate_closed(l, 2000.0);
+  end
+  for (int l = 0; l < LANES; l++) begin
+    order_mode[l] = 1;
+    advance_epoch(l, lane_epoch[l] + 1, 0);
+  end
+  wait_drained(5000.0);
+endtask
+
+// stall: channel 3 stopped for a long time, the other seven keep running; then
+// lane 6 in reset with its channel clock stopped
+task automatic run_stall();
+  real lowest;
   bench_start();
+  // Lane 6 sends no descriptor ahead of its sector, so its descriptor buffer
+  // has room when its reset begins.
+  order_mode[6] = 1;
+
+  // A change of class 1 that waits for lane 6 alone, because its first
+  // sector opens a class 1 stripe and the other lanes have taken nothing yet.
+  // It stays pending until lane 6 is reset.
+  hold_other_lanes(6, 1);
   host_enable = 1;
+  wait_until_checked(6, 1, 2000.0);
+  rate_request(1, 3, 1);
+  if (!note_valid[6][3]) fail("bench sequence: lane 6 holds no noted stripe of class 1 on die 3");
+  hold_other_lanes(6, 0);
   while (words_seen[3] < 300) @(negedge clk_core);
   ready_mode[3] = 1;
   #(1000.0);
@@ -1102,22 +1454,52 @@
   for (int l = 0; l < LANES; l++) begin
     window_lane_on[l] = 0;
   end
-  ready_mode[3] = 0;
-  wait_drained(30000.0);
-  report_counts();
-  lowest = 100.0;
-  for (int l = 0; l < LANES; l++) begin
-    if (l == 3) continue;
-    share = (window_cycles[l] == 0) ? 0.0 : 100.0 * window_beats[l] / window_cycles[l];
-    $display("INFO lane %0d: %0.2f%% of ch_clk cycles carried a beat while channel 3 was stalled", l, share);
-    if (share < lowest) lowest = share;
-  end
+  lowest = lowest_share(3, "while channel 3 was stalled");
   $display("FIGURE stall_utilization_pct %0.2f", lowest);
   if (lowest < 99.0) fail($sformatf("lowest utilization of the running channels during the stall %0.2f%%", lowest));
+
+  // Transfers for lane 3 presented against the status fill both ingress
+  // stages behind the ones that wait for room, and the stages then take
+  // nothing more until the channel runs again.
+  begin
+    int beats_before;
+    int desc_before;
+    realtime limit;
+    if (stat_lane_ready[3] || stat_desc_ready[3]) begin
+      fail("bench sequence: lane 3 must have no room for beats or descriptors at the end of its stall");
+    end
+    beats_before = accepted_beats[3];
+    desc_before = accepted_desc[3];
+    ignore_status[3] = 1;
+    repeat (40) @(negedge clk_core);
+    ignore_status[3] = 0;
+    ready_rule_off = 1;
+    $display("INFO lane 3: %0d beats and %0d descriptors taken against the status, s_axis_tready %0d desc_ready %0d",
+             accepted_beats[3] - beats_before, accepted_desc[3] - desc_before, s_axis_tready, desc_ready);
+    if (accepted_beats[3] - beats_before > 5 || accepted_desc[3] - desc_before > 5 || s_axis_tready || desc_ready) begin
+      fail($sformatf("lane 3 without room: %0d beats and %0d descriptors taken against the status, s_axis_tready %0d desc_ready %0d",
+                     accepted_beats[3] - beats_before, accepted_desc[3] - desc_before, s_axis_tready, desc_ready));
+    end
+
+    // the ready rule holds again once lane 3 has room for what waits
+    ready_mode[3] = 0;
+    limit = $realtime + 3000.0;
+    while (!(stat_lane_ready[3] && stat_desc_ready[3]) && $realtime < limit) @(negedge clk_core);
+    if (!(stat_lane_ready[3] && stat_desc_ready[3])) fail("lane 3: no room 3 us after its channel ran again");
+    ready_rule_off = 0;
+  end
+
+  stall_reset(6);
+  wait_drained(30000.0);
+  gate_held_open(3, 5);
+  core_reset_in_channel_reset(6);
+  wake_beats_first();
+  report_counts();
   for (int l = 0; l < LANES; l++) begin
     require_traffic(l, 20);
   end
   check_error_registers();
+  check_discard_registers();
 endtask
 
 initial begin
