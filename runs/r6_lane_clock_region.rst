R6: the lane with its ch_clk domain in a region
================================================

Run R6 rebuilt the lane from placement at commits 38ae06f to 5604e78, on
ten threads, to mend the clock edge that kept R5's sign-off open. The
synthesis, scan, floorplan and grid of R5 stood. Three changes went in:

* The ch_clk domain, 548 cells found by tracing the ``ch_clk`` pin through
  its clock gates, is placed in a region of 38.0 x 9.7 um at the middle of
  the south edge, beside the pin and the channel outputs
  (``flow/ple_lane/regions.tcl``). In R5 the drain's registers spread over
  the whole height of the lane, and one leaf buffer drove eight of them
  over 46 um. The placer keeps other cells out of a region, so it is sized
  to its own cells at 55% fill.
* Leaf clusters of the trees are at most 20 um across and 16 sinks
  (``-sink_clustering_max_diameter 20 -sink_clustering_size 16``; the
  builder's default diameter is 50 um).
* The global route stage keeps buffers in its setup repair and repairs
  slew and capacitance again after the last incremental route, and M2 and
  M3 keep more tracks free (45% and 30%, from 25% and 20%).

The first global route of R6, with the old adjustments, used M2 to 53% and
M3 to 48% but M5 to 13% and M6 to 4%. With 50% and 35% kept on M2 and M3
and 10% above, 20 edges overflowed on M3 and M5 and the stage stopped
(``GRT-0116``). With 45%, 30% and 5% above it routed without overflow.

Figures
-------

Clock slew is the worst clock pin at TT from the stage's estimates
(``flow/clock_slew.tcl``), against the 60 ps limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - R5
     - R6
   * - placement, ideal clocks
     - clk_core +45.4 ps, ch_clk +177.0 ps
     - clk_core +42.7 ps, ch_clk +262.1 ps
   * - clock tree, TT clock slew
     - not measured
     - ch_clk 23.3 ps, clk_core 30.1 ps
   * - global route, before repair
     - setup +8.0 ps SS, hold -5.3 ps FF
     - setup -1.3 ps SS, hold -6.2 ps FF
   * - global route, after repair
     - setup +22.8 ps SS, hold +5.0 ps FF; slew not checked after the
       last incremental route
     - setup +25.1 ps SS, hold +5.0 ps FF; 0 slew, capacitance and fanout
       violations at the end of the stage
   * - global route, TT clock slew
     - ch_clk 58.3 ps, clk_core 38.5 ps
     - ch_clk 24.9 ps, clk_core 43.5 ps
   * - global route, layer use
     - M2 53%, M3 48%, M4 28%, M5 13%, M6 4%
     - M2 59%, M3 51%, M4 35%, M5 15%, M6 6% (of the tracks left free)
   * - detailed route
     - 6,263 s, 11 passes, 11,604 violations after the first
     - 8,022 s on a machine loaded to about 20 on 15 cores, 12 passes,
       10,212 after the first, 0 at the end
   * - ECO, extracted, scan enable free
     - 188 hold swaps, 1 clock-edge swap
     - 171 hold swaps, no slew pin, no clock pin over 60 ps; setup +31.7
       ps, hold +4.7 ps

The route's own summary counts one marker, while the router's last pass
reports 0 violations and the database's final DRC category holds none (the
category of pass 10 holds that pass's 5). Why the summary counts one was
not found.

Sign-off
--------

The whole ``signoff run --record`` of R6 (commit 7658973, output in the
build's own folder) gives::

   SIGNOFF PASS ple_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 sign-off
     - R6 sign-off
   * - setup, worst at SS
     - +26.5 ps
     - +31.7 ps
   * - hold, worst (FF)
     - +5.1 ps
     - +3.0 ps
   * - worst clock pin slew at TT
     - 62.2 ps (clocks open)
     - 43.3 ps (clocks pass)
   * - clk_core latency and skew at SS
     - 191.4 to 282.4 ps
     - mean 240.4 ps, skew 65.6 ps
   * - placed cells, utilization
     - 26,600, 57.2%
     - 26,909, 57.5%
   * - die area (goal at most 8,450 um2)
     - 8,429.3 um2
     - 8,429.3 um2 (met)
   * - power, IR drop (estimates, SRAM model typical only)
     - 3.02 mW, 0.22%
     - 3.01 mW, 0.19%
   * - DRC, LVS, mutants
     - pass
     - pass, 0 DRC violations, mutants 100%

Hold at FF keeps only 3.0 ps inside the lane. Flat timing at the top read
hold inside a lane 4 to 6 ps worse than the lane alone in earlier runs, so
the lane's hold margin of 5 ps may not be enough there; flat timing of T5
with R6 tells.
