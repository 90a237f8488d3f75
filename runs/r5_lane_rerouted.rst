R5: the lane rebuilt with a slew margin at global route
========================================================

Run R5 rebuilt the lane from synthesis on a new machine with an empty build
folder, at commit f074c4d, on ten threads (six before). The one change to the
lane's flow from R4: the slew and capacitance repair on the global routes
keeps 20% of the limits free (``repair_design -slew_margin 20 -cap_margin
20``), since R4's one slew miss (``place698``, BUFx5 with 72 loads, 336 ps
at SS against 320 ps) had read under the limit on the global routes. The ECO
stage ran again at commit e5bb823 with a step for clock edges (below); the
stages before it did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global route
     - no overflow; before repair setup +8.0 ps at SS, hold -2.7 ps at SS and
       -5.3 ps at FF; the slew repair found 2 nets over the margin and
       buffered them; after repair setup +22.8 ps at SS, hold +9.9 ps at SS
       and +5.0 ps at FF; 571 s
   * - detailed route
     - 6,263 s on ten threads (2 h 09 min on six in R2), 0 violations, 0
       antenna violations
   * - ECO, extracted, scan enable free
     - before: setup +26.5 ps at SS, hold -7.0 ps at SS and -8.8 ps at FF,
       no slew miss; 188 hold swaps and 1 clock-edge swap to SLVT
   * - final, extracted (``6_report``)
     - setup +26.5 ps at SS, hold +15.1 ps at SS and +4.6 ps at FF; 26,600
       cells, 238 SLVT (0.9%); clk_core 191.4 to 282.4 ps (skew 91.0 ps),
       ch_clk 141.2 to 192.3 ps at SS
   * - own scripts
     - SLVT 0.9%, gating share 96.0%, utilization 57.2%

The slew margin mended the slew miss: sign-off's electrical check finds no
slew, capacitance or fanout miss (R4: 20 pins at SS and 24 at FF).

Clock edges
-----------

The first whole ``signoff run`` of R5 failed clocks: 4 of 6,406 register
clock pins had edges over 60 ps at TT (63.3 ps at ``u_drain.slot_read[1]``),
and electrical failed only on the stale pending row of R4's slew miss. All
eight ch_clk flops over 55 ps hang on one tree buffer,
``clkbuf_3_0_0_ch_clk_regs`` (BUFx12), at the end of a long wire. The ECO
stage now swaps the driver of every clock pin whose edge is over 60 ps at
the session's slowest corner to SLVT. For this buffer that took the worst
edge from 63.3 to 62.2 ps at TT: the wire, not the driver, sets the edge, so
the miss stays open in ``signoff/pending`` until the lane's clock tree is
built again (a new route of the lane).

The flow's ECO session reads the scan-input hold path at -2.1 ps at FF while
a fresh timing session on the final database reads +4.6 ps; sign-off's slack
check agrees with the latter (+4.4 ps, below).

Sign-off
--------

Whole ``signoff run signoff/ple_lane.toml --record`` on the final lane after
the clock-edge ECO (at commit 380f64c)::

   SIGNOFF OPEN ple_lane (not signed off): 25 passed; open: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... power_mw=3.0239 period_ns=0.888 setup_slack_ns=0.026547 hold_slack_ns=0.0051 timed_endpoints=26104 ...

Setup +26.5 ps and hold +5.1 ps pass in both modes and every corner; drc,
lvs, routing, electrical, power (3.02 mW, an estimate) and ir pass. The one
open check is clocks, on the ch_clk edge above, under its pending row. The
first whole run, before the clock-edge ECO and the removal of R4's stale
row, gave SIGNOFF FAIL with 24 passing (clocks, electrical).

.. image:: ple_lane_routed_r5.png
   :alt: ple_lane routed in run R5: flops dark green, logic light green, clock tree cells red

The routed lane of R5 (``scripts/layout_picture.py`` on ``6_final.odb``).
