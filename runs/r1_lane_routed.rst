R1: the lane through clock tree, routing and GDS
================================================

The lane was taken from its placed database through scan stitching, clock
trees with setup and hold repair, global and detailed routing, the final
database with its SPEF, and a GDS, with the stage scripts of commit 9828327 on
six threads. It is the first full pass of the lane; it is not signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other figures
     - Run time
   * - clock tree and repair
     - +7.7
     - +13.5 / +3.5
     - clk_core 208.8 to 316.6 ps, skew 107.8 ps; ch_clk 163 to 212 ps
     - 55 s
   * - global route and repair
     - +5.7
     - +6.0 / +5.0
     - overflow 0; M2 51%, M3 49%; 58% utilization
     - 286 s
   * - detailed route
     - 
     - 
     - 2 M3 spacing violations left by the router; 0 antenna violations; 200,485 um of wire
     - 8,519 s
   * - final, extracted (SPEF)
     - -14.9 (TNS -28.4)
     - -36.7 / -30.3
     - 26,897 cells, 26 SLVT (0.1%), 4,803 um2
     - 22 s

What the reports showed
------------

The final setup misses are four clk_core paths into the queue's head
register (``u_queue.head_entry``, ``head_desc``), which loads from a 32-way
selection of the entries. The hold misses are six paths from ``scan_in[8]``
(and the other scan inputs) to the first flop of each chain: the input has a
zero minimum delay against a clock that arrives 212 ps late at the lane's
drain flops, and the flow's hold repair after routing did not reach them.

::

   Startpoint: scan_in[8] (input port clocked by ch_clk)
   Endpoint: u_drain.g_slot[0].data_q[7]$_DFF_P_
           -36.7   slack (VIOLATED)     (SS)
           -30.3   slack (VIOLATED)     (FF)

The clk_core tree came out at 209 to 317 ps with 108 ps of skew at SS, against
the plan's 200 ps inside the lane and the 100 ps skew budget of the whole
insertion. Detailed routing took 2 h 22 min, most of it on a few hundred
violations in the north-east corner where the 256 ``sram_rdata`` pins enter.

Next
----

* A scripted ECO stage on the routed database: hold buffers on the scan
  inputs and a resize on the head-register paths, then the whole
  ``signoff run`` of the lane.
* A tighter clk_core tree (skew under 100 ps), and a pin plan for
  ``sram_rdata`` that spreads the pins along the north edge, to shorten
  detailed routing.

Sign-off checks run so far
--------------------------

Partial ``signoff run --only`` runs of the lane, with a configuration that
points ``files.odb`` at the globally routed database (stage 5_3_grt) of this
pass; the RTL and netlists are those of R1. Each passed:

.. list-table::
   :header-rows: 1

   * - Checks
     - Items
   * - lock, design, bench (lane tested where it stands), coverage, mutants
     - 2, 14, 16, 3, 2
   * - equiv, rtl
     - 5, 6
   * - gatesim
     - 24
   * - placement, size, structure, grid, crossings
     - 4, 2, 6, 7, 8 (macros N/A: the lane holds none)

Timing, electrical, routing, antenna, power, IR drop, DRC and LVS have not been
run by sign-off on the lane yet, and no whole run exists.

Whole sign-off run
------------------

A whole ``signoff run signoff/ple_lane.toml`` on this pass (about 11 minutes)
gave SIGNOFF FAIL. Its netlist was synthesized before the ``ple_sync``
rewrite of run B1. 22 checks passed, among them crossings, clocks, electrical,
sdc, constrained, exceptions, routing, drc and lvs. These failed, each with its
row in ``signoff/pending``: parasitics (18 of 27,311 nets unannotated, because
the scan input buffers were named after their port, ``scan_in[8]_buffered``,
which the SPEF reader takes for a bus bit), power and ir (stopped on the same
names), slack (hold -37.0 ps at SS on 7 scan-input endpoints, setup -14.9 ps at
SS on 4 head-register endpoints) and record (no row yet). The stitching stage
now names the buffers ``scan_in_8_*``; the route stage takes the tree's
double-spacing rule off the clock port nets, which had left one router marker;
setup is repaired with a 25 ps margin (+23.0 ps at global route in a rebuild
that was still routing when this was written). None of these fixes has been
through sign-off yet.
