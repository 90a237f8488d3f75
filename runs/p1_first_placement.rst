P1: first synthesis and placement of both levels
================================================

Both levels were synthesized and placed at full size on the planned floorplan,
with ``make all`` at commit 87b94fa (8 threads, about 9 minutes). The lane is
the RTL with ``LAYOUT_WINDOW`` at 8. Clocks are ideal, parasitics are estimated
from placement, and timing is at SS with 5% OCV on cells and nets, 10% on the
SRAM and the specified uncertainty.

Cell counts
-----------

The layout window sets the lane's size. The queue and layout unit alone were
mapped at three window sizes before the flow existed (LVT, SS, ``abc -D 888``),
and the flow then counted the whole lane at 8.

.. list-table::
   :header-rows: 1

   * - ``LAYOUT_WINDOW``
     - Queue and layout cells
     - Lane cells
   * - 4
     - 13,234
     - about 20,600 (estimate: lane at 8 less the difference)
   * - 8
     - 17,454
     - 24,787 (synthesis), 24,932 (placed)
   * - 12
     - 22,512
     - about 29,800 (estimate)

A window of 8 comes nearest to the planned 24,000 cells a lane, so it stays.
The lane by module at synthesis: queue 8,848, layout 5,785 plus eight slots of
493, drain 2,692, ring write side 2,054, aligner 851 and CRC 992, lane glue 971.

The top has 29,376 cells at synthesis against the planned 15,000 (the limit
is 30,000). The eight gearboxes are 18,400 of them: each holds five 257-bit
beat slots, sized so that a host that obeys ``stat_lane_ready`` with its margin
of four beats can still feed one lane at its full rate.

Floorplan
---------

The lane's cells took more area than the plan assumed (4,218 um2 at the scan
netlist against about 3,260), so the lane came out at 87.70 x 96.12 um, sized
for 58% after routing. With it the top is 823.8 x 199.8 um (4.1 to 1), the
lanes at a pitch of 97.9 um with channels of 10.2 um, and 52.0% utilization.

Timing
------

::

   ple_lane  clock WNS_ps TNS_ps endpoints_failing
             ch_clk 0.0 0.0 0
             clk_core 0.0 0.0 0
             worst slack max 28.3   worst slack min 20.1
   ple_top   clk_core 28.8   ch_clk0..7 about 574   cfg_clk 4562.1   path_delay 411.2
             worst slack max 28.8   worst slack min 21.1

The lane's worst path is the running-offset loop (``sum_die_hot`` to
``state``), 22 gates and 751 ps. The top's worst path enters at
``desc_data[34]`` with its 490 ps budget and reaches a credit status flop
through 8 gates. No timing repair was needed, and every cell is LVT.

Checks
------

``signoff run --early`` passed on both placed databases (lock, placement
taps, sdc, constrained, exceptions). The floorplan checker passed on both, and
failed as it should on a lane database with ``chan_valid`` moved to the west
edge ("FAIL pin chan_valid is on 'west', planned south", exit 1).

Not checked in this run: clock trees, routing, hold at FF, shift-mode timing,
IR drop and scan chains (not stitched yet).
