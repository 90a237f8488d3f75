R2: the lane from the current RTL through routing, GDS and views
================================================================

The lane was rebuilt from the RTL of run B1 with the stage scripts of commit
a2ee5c0 up to detailed routing, and finished with the ECO, final, GDS and view
stages of commit 81259db, on six threads. Two trial runs (X1 and X2) from the
same stitched database tested the clock tree and the routing adjustments at
global route first.

Clock tree
----------

The tree builder pads the lane's ungated registers with a chain of four delay
buffers to meet the gated branches. Two trials took the padding out, since
the lane's flops land close to the 595 ps limit once the top adds about 300 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree options
     - clk_core latency at SS after the tree (ps)
   * - R2
     - stock (insertion delay on)
     - 216.5 to 293.1, skew 76.6
   * - X1
     - ``-no_insertion_delay``
     - 124.8 to 295.0, skew 170.1
   * - X2
     - ``-no_insertion_delay -balance_levels``
     - 124.8 to 295.0, skew 170.1

Without the padding the ungated registers arrive 100 ps early, while the
deepest gated branch (through ``u_queue.u_head_gate``, seven stages of about
35 ps each) stays where it was, so the stock tree stands. Its latest sinks are
limited by the depth of the gated branches, not by the padding.

Routing adjustments
-------------------

X1 also took more tracks off M2 and M3 (0.45 and 0.35 against 0.25 and 0.20)
to push wires upward and shorten detailed routing. Global routing then
overflowed by 17 edges, 16 of them on M5 at the north edge where the pins
stand, so the adjustments of R1 stay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other figures
     - Run time
   * - clock tree and repair
     - +29.2
     - +9.8 / +3.1
     - clk_core 216.5 to 293.1 ps
     - 97 s
   * - global route and repair
     - +23.0
     - +11.8 / +5.0
     - overflow 0
     - 441 s
   * - detailed route
     -
     -
     - 1 router marker; 200,743 um of wire, 319,320 vias
     - 7,759 s
   * - extracted, scan enable free (ECO stage)
     - +28.1
     - -6.7 / -8.5
     - 31 slew misses up to 348 ps against 320 ps
     - 56 s
   * - final, extracted, functional mode
     - +28.1
     - +1.6 / -1.8
     - clk_core 212.9 to 291.2 ps (skew 78.3), ch_clk 154.7 to 205.6 ps;
       26,588 cells, 49 SLVT (0.2%), 4,709 um2
     - 19 s

Setup came out 5 ps better after extraction than at global route, against 21 ps
worse in R1. The hold misses with the scan enable free are on the shift path
from ``scan_in[8]`` to the first flop of the ``ch_clk`` chain::

   Startpoint: scan_in[8] (input port clocked by ch_clk)
   Endpoint: u_drain.g_slot[0].data_q[8]$_DFF_P_
            -8.5   slack (VIOLATED)     (FF)

ECO
---

The ECO stage repaired the lane on its extracted parasitics (47 hold buffers,
one slew buffer, 136 nets to route again), but detailed routing then reported
420,000 violations at 30% of its first iteration, after it had routed the
whole lane again from the start (the same happened at the top, run T2). The
run was stopped, and the stage now leaves the routed database unchanged and
reports the misses. The cause is not found yet; a full global route of the
routed database ahead of the repair is the first suspect, since the guides it
writes no longer match the routed wires.

Sign-off
--------

The whole ``signoff run signoff/ple_lane.toml --record`` on the final lane
gave SIGNOFF FAIL with 21 checks passing, among them routing, drc, lvs, power
(2.90 mW, an estimate) and ir (0.22%, an estimate). Electrical (31 slew misses
at SS), slack (hold -1.4 ps at FF on ``scan_in[8]``) and record failed. A first
whole run on a database written after extraction in the ECO stage had failed
routing, drc and lvs on the router's lost patches; that stage was fixed and
the lane finalized again before the run above.

.. image:: ple_lane_routed.png
   :alt: ple_lane routed, layers M2 to M6
