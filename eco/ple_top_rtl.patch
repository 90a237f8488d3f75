--- a/rtl/ple_route_skid.sv
+++ b/rtl/ple_route_skid.sv
@@ -1,8 +1,8 @@
 // Two-entry skid at the pins that routes every entry by its lane to the west
 // or the east pipeline stage. An entry leaves the head with a credit of its
-// lane's buffer, is dropped while its lane is out of service, and waits while
-// its lane is in reset. in_ready is registered and falls only when both
-// entries are full, which a host that follows lane_ready never causes.
+// lane's buffer, or is dropped while its lane is in reset or out of service.
+// in_ready is registered and falls only when both entries are full, which a
+// host that follows lane_ready never causes.
 module ple_route_skid
   import ple_pkg::*;
 #(
--- a/rtl/ple_status.sv
+++ b/rtl/ple_status.sv
@@ -3,7 +3,11 @@
 // them, since a gated lane holds its outputs. FLUSH bit i is set for as long
 // as lane i's channel reset is seen, and a write can clear it only once the
 // lane is out of reset. A channel reset that is already asserted when the core
-// reset ends leaves the lane in service, like the core reset itself.
+// reset ends leaves the lane in service, like the core reset itself. The skids
+// drop transfers for a lane that is in reset or out of service. A transfer
+// that waits for a lane in reset sets the lane's FLUSH bit too, so that a lane
+// whose reset outlasts the core reset comes back out of service rather than
+// in the middle of a sector or behind a lost descriptor.
 module ple_status
   import ple_pkg::*;
 (
@@ -21,6 +25,7 @@
   input  logic [LANES-1:0] en_request,
   input  logic [LANES-1:0] discarded_desc,
   input  logic [LANES-1:0] discarded_sector,
+  input  logic [LANES-1:0] lane_held,
 
   output logic [LANES-1:0] lane_reset,
   output logic [LANES-1:0] lane_discard,
@@ -113,7 +118,7 @@
   end
 
   assign flush_clear = {LANES{write_flush}} & access_wdata[LANES-1:0] & ~lane_reset;
-  assign lane_discard = flush & ~lane_reset;
+  assign lane_discard = flush | lane_reset;
   assign lane_excused = flush | lane_reset;
   assign lane_busy = ~idle_q;
   assign auto_gating = gate_ctrl;
@@ -133,7 +138,7 @@
     end else begin
       sticky <= sticky_next;
       stat_error <= |sticky_next;
-      flush <= (channel_in_reset & flush_armed) | (flush & ~flush_clear);
+      flush <= (channel_in_reset & flush_armed) | (lane_reset & lane_held) | (flush & ~flush_clear);
       flush_armed <= flush_armed | ~channel_in_reset;
       if (write_gate) begin
         gate_ctrl <= access_wdata[0];
--- a/rtl/ple_top.sv
+++ b/rtl/ple_top.sv
@@ -350,6 +350,7 @@
     .en_request(en_request),
     .discarded_desc(discarded_desc),
     .discarded_sector(discarded_sector),
+    .lane_held(beat_held | desc_held),
     .lane_reset(lane_reset),
     .lane_discard(lane_discard),
     .lane_excused(lane_excused),
