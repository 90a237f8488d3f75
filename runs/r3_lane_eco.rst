R3 and R4: ECO on the routed lane by threshold swaps
=====================================================

Runs R3 and R4 start from the routed lane of run R2 (``5_4_route.odb``,
unchanged) and rerun only the ECO stage and the stages after it (final, GDS,
report, views), on six threads. The ECO stage of R2 repaired nothing, so R2's
whole sign-off run left 31 slew pins and a -1.4 ps hold miss at FF on
``scan_in[8]``.

Buffer repair with an incremental global route (trial, commit dbc79a7)
------------------------------------------------------------------------

R2's record named the full global route ahead of the repair as the first
suspect for the routing blow-up. The stage was rewritten to keep every
guide, route only the changed nets by ``global_route -start_incremental`` and
``-end_incremental``, and lock every unchanged cell during legalisation. The
repair inserted 47 hold buffers and one slew buffer; 48 cells were new or
moved and 96 nets lost their wires. The detailed router still read all
286,813 guides and assigned tracks to the whole lane::

   [INFO DRT-0184] Done with 126345 vertical wires in 4 frboxes and 93898 horizontal wires in 4 frboxes.
   ...
   Error: checkConnectivity break, net sec_data[55]
   5_5_eco: FAILED with exit 139 after 1671 s

So the router's first iteration routes the whole block again whatever the
global route did: the cause lies in the detailed router, not in the guides.
A buffer ECO on this lane costs a full detailed route (2 h 09 min in R2). The
buffer repair stays in the stage as ``ECO_REPAIR=1``, and the default is now
``ECO_REPAIR=vt``.

Threshold swaps (R3, R4)
------------------------

An LVT cell and its SLVT twin share layout and pins, so a swap keeps the
routed wires and their extraction. ``flow/eco_vt.tcl`` swaps the driver of
each net with a load over its slew limit, and for hold it walks a failing
endpoint's capture clock path from the flop up (buffers and clock gates) and
swaps a cell where that brings the endpoint's hold up without lowering the
worst hold or taking setup below its margin. The swaps are written to a list
and applied in a second session to the routed database, since extraction
drops the router's patches from the database in memory (run R2's record).

.. list-table::
   :header-rows: 1

   * - Run
     - Swaps kept
     - Flow, scan enable free: setup SS / hold FF (ps)
     - Whole ``signoff run``
   * - R3 (swap kept only if the worst hold rose)
     - 1 slew, 6 hold (``scan_in[8]`` capture path, ch_clk root)
     - +28.1 / -1.7
     - FAIL, 24 pass; hold -0.7 ps at FF on
       ``u_queue.g_entry[0].desc[18]`` SI (2 endpoints); electrical 20 pins
       at SS; record (a stale pending row)
   * - R4 (swap kept if its endpoint gains)
     - 1 slew, 208 hold
     - +30.4 / -1.7 (final report, scan enable held: +30.4 / +3.1)
     - FAIL, 24 pass; hold met (+3.1 ps at FF); electrical 20 pins at SS
       and 24 at FF; record (power 3.05 mW against the recorded 2.90 mW,
       the SLVT clock cells' leakage) and a stale pending row. After the
       row's removal, ``signoff run signoff/ple_lane.toml --record``:
       SIGNOFF OPEN, 25 checks pass, electrical open (its pending row),
       figures recorded in ``runs/signoff.csv`` (power 3.05 mW, an
       estimate)

The flow reads the scan-input path 7 ps worse than sign-off does (-8.5 ps
against -1.4 ps in R2), since its port budget counts from the tree's mean
arrival; sign-off's hold on it passes from R3 on.

The one slew net left is driven by a placement buffer (``place698``, BUFx5,
72 loads, SLVT since R3): 336 ps at SS and 343 ps at FF against 320 ps. Its
slew read under the limit on the global routes, so repair at that stage left
it; only a larger driver or a split of its loads, that is a new route of the
lane, mends it.

The hold swaps reach up the clk_core tree (``delaybuf_2_clk_core``,
``clkbuf_leaf_3_clk_core`` among them): the lane view's clk_core latency at
SS went from 200.3 to 251.6 ps (R3, as the top's tree stage read it) to
176.4 to 247.8 ps (R4). The top's run
T3 was placed, clocked and globally routed on R3's views.
