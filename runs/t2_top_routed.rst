T2: the top through routing and GDS, with all eight lanes and 32 SRAMs
======================================================================

The top was built from its synthesized netlist through scan, the planned
clock trunk, global and detailed routing, the ECO stage (report only) and the
final stage, with the scripts of commits f24a4a7 to 41101ab on eight threads.
It was closed on views of the lane's global route (run R2, stage 5_3_grt) and
signed off on the final lane views of R2, so its figures at the lane boundary
moved between the two.

Clock trunk
-----------

The regional gate now drives each lane's clock pin itself, and each channel
clock reaches its four SRAM read clocks up the channel west of its lane
through three repeaters. After the tree, at SS:

.. list-table::
   :header-rows: 1

   * - Sink group
     - T1 (ps)
     - T2 (ps)
   * - lane clk_core pins
     - 315.7 to 331.7
     - 301.2 to 310.9
   * - top registers
     - 528.9 to 566.9
     - 519.9 to 556.3
   * - SRAM write clocks
     - 524.8 to 545.6
     - 525.3 to 539.7
   * - SRAM read clocks
     - 209.4 to 218.5
     - 221.4 to 230.6

The read clocks now come out 28 ps later than their target (197.7 ps, the
lane's ch_clk latency) with no padding left, because of the repeaters.
Regional gate enables keep at least +395 ps of setup at SS and +184 ps of
hold at FF. The lane's final tree (212.9 to 291.2 ps) on pins at 301 to 311 ps
puts lane flops at about 514 to 602 ps, so the 595 ps limit is likely missed by
a few ps; flat timing, which would show it, has not been run.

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
     - -4.1
     - +15.3 / +8.3
     -
     - 1,022 s
   * - global route, before / after repair
     - -96.0 / -4.8
     - +22.9 / +7.5 after
     - overflow 0; 21 slew misses
     - 1,408 s
   * - detailed route
     -
     -
     - 1 router marker; 642,502 um of wire, 519,369 vias
     - 2,595 s
   * - final, extracted
     - -11.8
     - -1.3 / -8.8
     - 38,295 cells, 202 SLVT (0.5%)
     - 99 s

The first ECO attempt repaired the routed top (202 hold buffers, 6 slew
buffers), but its detailed routing found 1.2 million violations in the first
iteration and was stopped; the ECO stage now only reports. Its first
extraction also showed that the trunk's nets, named after their buffers, were
read from the SPEF as pins of those buffers and left unannotated; they are
renamed now.

Sign-off
--------

The whole ``signoff run signoff/ple_top.toml --record`` (patience 6, 1 h 44
min) gave SIGNOFF FAIL with 24 checks passing, among them drc, lvs, routing,
macros, parasitics, power (224 mW, an estimate) and ir (1.87% against 2%, an
estimate). Structure (22 unread register data bits), crossings (5,457 unlisted
crossings, the reset inputs among them), electrical (the scan enable at lane
0's gate, 534 ps), slack (setup -25.4 ps at SS into ``u_lane7/sec_data``, hold
-11.5 ps at FF on scan inputs) and levels (the lane fails its own run) failed,
each with its row in ``signoff/pending``.

.. image:: ple_top_routed.png
   :alt: ple_top routed, layers M2 to M7
