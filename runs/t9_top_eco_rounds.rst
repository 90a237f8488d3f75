T9: the top's ECO with trim swaps above the lane gates and a buffer round
=========================================================================

Run T9 reran the top's ECO and later stages at commit 3bce417 on the
routed database of run T8 (``5_4_route.odb``, unchanged) and the lane of
run R6, on twelve threads. The changes are in ``flow/ple_top/eco.tcl``,
``flow/5_5_eco.tcl`` and ``flow/eco_route.tcl``. The lane's ECO stage
reran, as its scripts changed, and wrote the same bytes as before, so no
later lane stage ran.

T8's misses
-----------

* Lanes 2 and 3's clock pins stayed at 338.5 and 338.4 ps at SS after the
  trim, 14 ps over its limit of 324.3 ps, with every delay buffer of their
  chains SLVT. Their registers reached 596.2 and 596.0 ps in the flat
  clock report, against 595. The routed trunk's west half is slower: at
  TT, taps 2 and 3's drivers have their input at 171 ps against 155 to 163
  ps at the other taps.
* Hold at FF was -1.1 ps on one scan path, from
  ``u_desc_router.u_skid.g_lane[3].u_credit.status`` (column 4) to the
  scan input of ``g_lane[1]``'s twin (column 3). Its capture clock runs
  through the west half and is 51 ps later than the launch clock at FF.
  The ECO's hold swaps leave every clock cell alone, so they had nothing
  to swap.
* 20 loads of ``net10074`` were over the 320 ps slew limit (at most
  364.7 ps at FF). The net's driver, a BUFx10 near the east end, reads
  34 ps at its output; the slew comes from the wire. Its 35 loads span
  about 50 x 18 um, with 28.5 fF of wire. Its global-route estimate had
  been under the limit. Swapping the driver to SLVT did not mend it.
* T8's sign-off run of the clocks, slack and electrical checks alone
  (``--only``, build folder reused) found clock slew at TT of at most
  53.365 ps on 14,713 pins (``g_lane[6].u_lane_gate.running``), so the
  ``clocks`` check passes. The slack check failed on that hold path
  (-1.064 ps) and the electrical check on ``net10074``. The sign-off
  command's own extraction read the same slews as the flow (364.7 ps).

Fixes
-----

* Clock trim (``flow/ple_top/eco.tcl``). Once a lane's delay chain is
  all SLVT, the trim goes on up the lane's clock path: the lane's
  regional gate, the tap's driver, and the tap's branch point
  (``clk_trunk_l2_*``, shared by two lanes and their columns). The trunk
  above the branch points stays as built.
* The trim's floors are now set once, at its start. Worst setup may fall
  to 10 ps (``trim_setup_floor``). Worst hold may fall by 0.5 ps
  (``trim_hold_give``) from the lesser of its start value and the hold
  margin. In a first try, the floors were each swap's own slack before,
  and lane 3's gate and tap 2's driver were refused. The refusals'
  figures were not printed then. Both cells' input pins load the net that
  also clocks column 3, where the worst hold path is captured. In a query
  of the swapped database, tap 2's swap moved no worst slack by 0.1 ps or
  more, and with the floors set at the start both swaps were kept. So the
  refusals most likely came from changes of less than 0.1 ps, which the
  comment in ``flow/ple_top/eco.tcl`` calls hundredths of a ps. That
  first try kept 32 swaps: T8's 29 and the gates of lanes 1, 2 and 4.
* Buffer round after the swaps (``flow/5_5_eco.tcl``,
  ``eco_buffer_after_swaps``). When misses are left after the threshold
  swaps, the ECO runs buffer rounds on the swapped routed database. Each
  round runs in a session of its own, and only the changed nets are
  routed again (run E1). For these rounds the top repairs hold to 5 ps,
  and setup only where it fails (``eco_hold_margin``,
  ``eco_setup_margin``).
* Load split (``flow/eco_route.tcl``). A net with two or more loads over
  the slew limit on the extracted wires gets a buffer (BUFx6f) at the
  centre of those loads, which then hang on it alone. This runs before
  ``repair_design``. In a first try without it, ``repair_design``
  rebuffered ``net10074`` on estimated wires. Once routed again, the far
  loads read 390.9 ps.
* The round's session ended with a ``return`` outside a procedure, which
  failed the stage after its first round; it now ends with ``exit``.

Figures
-------

Extracted figures are from the final SPEF; the flow's figures have the
scan enable free. T8's ECO took 964 s, T9's 3,560 s (the threshold swaps
and their own extraction, then one buffer round: repair 195 s, detailed
route 1,521 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - T8
     - T9
   * - ECO trim, lane pins at SS
     - 29 swaps; 332.2 to 355.0 ps trimmed to 322.8 to 338.5 ps, lanes 2
       and 3 over the limit of 324.3 ps
     - 35 swaps; trimmed to 319.0 to 327.6 ps. Lane 2 took its gate, tap
       2's driver and ``clk_trunk_l2_1``; lane 3 its gate; lanes 1 and 4
       their gates. Tap 3's driver was refused (worst setup 6.41 ps
       against the floor of 10 ps)
   * - after the swaps
     - setup +15.7 ps SS, hold -1.0 ps FF, 20 pins over the slew limit
     - setup +10.3 ps SS, hold +0.8 ps FF (the swap of
       ``clk_trunk_l2_1`` moved column 3's capture clock earlier), 20
       pins over the slew limit
   * - buffer round
     - none
     - 20 loads of ``net10074`` to one BUFx6f at (149.1, 146.9) um; 2
       buffers on long wires; 37 hold buffers on 47 endpoints under 5
       ps; 50 cells new, resized or moved, 100 nets routed again, 69
       other nets rewritten by the router; router report empty; 0 misses
       left
   * - final, extracted (``6_report``)
     - setup +15.7 ps SS, hold +6.4 ps SS and -1.1 ps FF; 20 slew pins
     - setup +10.2 ps SS, hold +14.1 ps SS and +1.2 ps FF; no slew or
       capacitance miss; 43,082 cells, 184 SLVT (0.4%)
   * - flow clock report (``6_clock_report``), SS
     - top registers 499.5 to 561.8 ps, lane pins 322.8 to 338.5 ps,
       SRAM write clocks 507.9 to 536.9 ps
     - top registers 499.5 to 559.5 ps, lane pins 319.0 to 327.6 ps,
       SRAM write clocks 507.9 to 521.1 ps
   * - flat timing with R6 (``scripts/flat_timing``)
     - func: setup +9.5 ps SS, hold +6.4 ps SS and -1.1 ps FF (fail);
       shift: hold -1.1 ps FF (fail)
     - func: setup +10.2 ps SS and +140.8 ps FF, hold +12.9 ps SS and
       +1.2 ps FF; shift: setup +525.9 ps SS and +659.6 ps FF, hold
       +12.9 ps SS and +1.2 ps FF; all pass
   * - flat clock report, SS
     - clk_core 499.5 to 596.2 ps (lanes 2 and 3 over 595, fail), skew
       96.7 ps, lane pins 15.6 ps apart
     - clk_core 499.5 to 585.2 ps, skew 85.7 ps, lane pins 318.4 to 327.0
       ps (8.6 ps apart; 12.3 ps at FF), regional gate enables at least
       +300.5 ps setup and +202.2 ps hold, ch_clk at most 198.4 ps with
       skew at most 37.9 ps; pass (``runs/clock_report_t9.txt``)
   * - sign-off checks alone (``--only``)
     - clocks pass (clock slew 53.365 ps at TT, 0 of 14,713 pins over);
       slack fails (hold -1.064 ps at FF); electrical fails (14 to 20
       slew pins on ``net10074``)
     - a run of the slack, clocks, electrical, routing, parasitics,
       corners, placement, structure and equiv checks alone (``--only``,
       six cores) was stopped unfinished at the landing. Equiv, structure
       and placement passed. Its timing reports that had been written (func
       at SS, TT and FF, shift at SS and FF) were read: no setup, hold or
       slew violation; clk_core hold +1.2 ps at FF (func); worst slew
       305.6 ps at SS (``place7492/A``, func) and 279.5 ps at FF. Slack
       (42 of 43 items), electrical (13 of 14), parasitics and corners
       had ended: their only failed items say that nothing fails under
       the pending rows of T8's misses, which the run read at its start
       and which are now removed. Clocks and routing had not ended

.. image:: ple_top_clock_trunk_t9.png
   :alt: ple_top clock trunk of run T9: clk_core in red, the channel clocks in blue

.. image:: ple_top_routed_t9.png
   :alt: ple_top routed in run T9: lanes in blue, SRAMs in orange, top cells in green

The clock trunk (clk_core in red as lines from each driver to its loads,
the channel clocks in blue) and the routed top of T9
(``scripts/layout_picture.py`` on ``6_final.odb``): lanes in blue, SRAMs
in orange, registers in dark green, logic in light green, clock cells in
red.

What T9 gained and what is left
-------------------------------

* Flat timing passes at SS and FF in both modes, and the clock report
  passes: T8's three misses (lanes 2 and 3's late registers, hold at FF,
  slew on ``net10074``) are mended by the ECO alone, on T8's routed
  database.
* Scan shift passes through all 81 of the top's chains on T9's final
  netlist (``scripts/scan_shift``), and the SLVT share is 0.4%
  (``scripts/slvt_share``).
* The margins are thin: setup +10.2 ps at SS is the trim's floor at
  work, and hold +1.2 ps at FF is what the round's 5 ps on estimated
  wires became once routed and extracted.
* The cause of the trunk's slower west half is not mended; the trim
  absorbs it with SLVT swaps on the trunk (``clk_trunk_l2_1``,
  ``clk_trunk_tap_2``).
* The round's log counts one marker in the database's DRC category,
  while the router's report of the round is empty. Sign-off's routing
  check finds no rule violation on T9 (below).
* The whole ``signoff run`` of the top on T9 in ``make signoff`` at
  0a726df gives SIGNOFF PASS (below).

Whole sign-off run
------------------

``make signoff`` ran from a clean checkout of commit 0a726df (build folder
reused, every stage up to date), with the lane's and the top's ``signoff
run --record`` on 11 cores and the project's scripts beside them. The lane
gave SIGNOFF PASS (27 checks, the lock compared), and every project script
passed::

   RESULT scan_shift ple_top 81/81 PASS
   RESULT flat_timing SS/func 10.2/12.9 PASS
   RESULT flat_timing FF/func 140.8/1.2 PASS
   RESULT floorplan_figures ple_top utilization 52.7 % (target 52 +/- 3), 7 channels 10.368 to 10.368 um (limit 12) PASS

The top's run ended after 14,072 s (3 h 55 min) with SIGNOFF PASS: 29
checks passed, and frozen, antenna, rebuilt, faults and record (written,
not compared) had nothing to judge::

   PASS  drc          3 of 3 items passed, 5041 s
   PASS  slack        42 of 42 items passed, 9558 s
   PASS  clocks       16 of 16 items passed, 12296 s
   PASS  ir           2 of 2 items passed, 13498 s
   PASS  routing      5 of 5 items passed, 14072 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ple_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv`` (setup +10.2 ps, hold +1.2 ps,
power 226.7 mW, an estimate, 765,148 um of signal wire). An earlier version
of this record said that the top's run had been stopped in its routing
check; that was wrong, and the run's log shows that it had ended. The
work on the routing marks below is kept as it was done, with what it was
worth.

The routing check reads the routed nets back from DEF and runs the
detailed router's ``check_drc`` over the die in strips, on gcell grids of
two sizes (17 and 21 tracks) in turn. Its raw reports held 29 marks on the
first grid and 25 on the second. The check's own description says that a
bare ``check_drc`` reports false markers at its tiles' edges and that it
leaves those out; it left out all of them and judged 0 rule violations,
0 opens and 0 shorts. A first-grid mark, for instance::

   violation type: Metal Spacing  srcs: net:_24213_  bbox = (205.9560, 107.5550) - (205.9740, 107.5630) on Layer M3

While the run was still going, the first grid's marks were taken for
real ones, and the same ``check_drc`` ran on five boxes round them, on the gcell grid of the first tiling, on T8's final
database and on T9's:

======  ==================  ===========  ===========
Box     Where (um)          T8 marks     T9 marks
======  ==================  ===========  ===========
a       200-212, 100-135    14           14
b       355-362, 115-122    3            3
c       508-515, 150-157    4            4
d       644-651, 110-118    5            5
e       661-668, 143-150    1            1
======  ==================  ===========  ===========

As a trial, the wires of six of the marked nets on a copy of T9's final
database were destroyed and routed again (incremental global route, then
the detailed router on 8 threads, 1,790 s, which ended with no marker of
its own). ``check_drc`` then found box e clean and box a down from 14 to 9
marks; those of ``_24213_``, ``_25670_`` and ``net9245`` came back at the
same coordinates. Both boxes were drawn on one grid only, so they show
the same tile-edge marks that the sign-off check leaves out, and the
trial's reading of them (marks at fixed geometry) is withdrawn. The
trial's database was not used further; T9's final database is unchanged.
