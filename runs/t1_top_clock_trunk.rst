T1: the top's planned clock trunk, through global route
=======================================================

The top was taken from placement through scan stitching, its planned clock
trunk, timing repair and global route, with the scripts of commit 9828327 on six
threads, in a build folder of its own. The lane's views came from the lane's
clock-tree database (run R1's stage 5_2_cts, written with
``flow/6_views.tcl`` and propagated clocks): internal clk_core latency 214 to
291 ps, ch_clk 155 to 193 ps. Figures are estimates from placement and global
route, at SS and FF. The top is not detail-routed.

Structure
---------

A root buffer at the clk_core pin, two repeaters, two first-level and four
second-level branch points on a line 22 um above the SRAM band, each driving
the two taps below it. At each tap sit the lane's regional gate (resized from
ICGx1 to ICGx3), its enable flop, a driver for the lane's clk_core pin, the
padded branch to the four SRAM write clocks, and the root of that column's
ungated register tree. ``clock_balance.tcl`` sets the padding chains from
measured SS arrivals in three rounds; 587 trunk, branch and padding buffers in
all. Each ch_clk[i] drives the lane's pin and, from the SRAM gap, the four read
clocks. The non-default rule is double spacing at default width, because the
kit's width tables allow no wider wire on M4 to M7.

Insertion
---------

.. list-table::
   :header-rows: 1

   * - Sink group
     - SS (ps)
     - FF (ps)
   * - trunk root, repeater, first and second branch levels
     - 29, 111, 166, 220
     - 16, 79, 117, 155
   * - regional gate outputs
     - 273 to 288
     - 188 to 202
   * - top registers (14,653)
     - 528.9 to 566.9
     - 336.2 to 361.8
   * - lane clk_core pins
     - 315.7 to 331.7 (spread 16.0)
     - 215.4 to 230.3
   * - SRAM write clocks
     - 524.8 to 545.6
     - 328.6 to 348.2
   * - SRAM read clocks
     - 209.4 to 218.5
     - 141.6 to 150.6
   * - lane ch_clk pins
     - 36.6 to 36.9
     - 22.2 to 22.5

Regional gate enables: setup slack 389 to 420 ps at SS, hold 334 to 368 ps at
SS and 181 to 205 ps at FF (the review's hand estimate was about 360 and 190).

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - after the tree, before repair
     - -303 / -856
     - -107
     - -95
   * - after the tree and repair
     - +2.4 / 0
     - -44.1 (TNS -174)
     - -37.7 / -370
   * - global route and repair
     - -64.1 / -105
     - -25.9 (TNS -42)
     - -85.2 / -14,347

The first global route overflowed 2,380 times (M4 1,711, M6 629): the pin
placer's minimum distance had packed all 256 ``s_axis_tdata`` pins into 7 um.
With a distance of 0.5 um they spread over 303 to 403 um, and with lower
routing adjustments on M4 to M7 the second global route had no overflow and
757 mm of wire. The hold misses after the tree are input ports (``desc_data``
into the skid, where repair stopped with RSZ-0064); at global route the worst
setup path is ``rate_commit`` into lane 7, and FF hold fails at the SRAM read
inputs, whose clocks were matched at SS only. Detailed routing was not started.

Open
----

* The lane pins arrive at 316 to 332 ps; with the lane's 214 to 291 ps the
  latest lane flops land near 620 ps, past the 595 ps window. Either the lane's
  tree comes down to about 200 ps or the trunk to the lane pins gets faster.
* The lane-pin spread of 16 ps is close to the 20 ps limit (legalization moved
  three tap cells).
* Synthesis merged each regional gate's enable flop with its copy
  (``rtl/ple_lane_gate.sv``); the trunk script clones it back at the gate, and
  the clone is not on a scan chain.
* Port registers arrive between 529 and 567 ps, wider than sign-off's 30 ps
  about the mean at ports.
