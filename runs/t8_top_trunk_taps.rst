T8: the top's trunk with a centre buffer and a driver for each tap
==================================================================

Run T8 rebuilt the top from its clock stage at commit fd81575 on twelve
threads, with the stages up to scan stitching and the lane (run R6) as in
run T7. The changes are in ``flow/ple_top/clock_trunk.tcl`` and the
balance's register aim in ``flow/ple_top/clock_balance.tcl``.

Cause
-----

T7's final SPEF, read at TT with a query of the trunk's cells (not
committed), showed where the trunk's slew came from:

.. list-table::
   :header-rows: 1

   * - Net (T7)
     - Driver, loads
     - Extracted
     - Slew at its loads, TT
   * - ``clk_trunk_root``
     - root at the clk_core pin; both repeaters, 35 um down and 98 um to
       each side
     - 4.4 kOhm, 22.5 fF
     - 89.4 and 89.6 ps (repeater inputs)
   * - ``clk_trunk_l2_2``
     - fourth-level point; lanes 4 and 5's regional gates and column
       chains, 98 um apart
     - 3.8 kOhm, 20.0 fF
     - 60.7 ps at lane 5's gate, 58.9 ps at lane 4's

The trunk's wires read about 19 ohm/um extracted, M4 and M5's figure;
the global router has no per-net layer range, so the trunk cannot be held
to M6 and M7 alone. The repeater inputs are not clock sinks, so sign-off's
clock slew item does not judge them, but the gates are.

T7's flat clock report put the top's earliest register at 480.5 ps and
the lanes' latest at 582.3 ps at SS, a skew of 101.8 ps against 100.
The lane pins' target is capped by the lanes' latest flop (590 ps in the
balance), so only the top's registers can move.

Fix
---

* The root drives one buffer (``clk_trunk_centre``) on the trunk's line
  below it, which drives the two repeaters.
* Each fourth-level point drives a buffer (``clk_trunk_tap_N``,
  BUFx12f) on the trunk's line above each of its two taps, and that
  buffer drives the tap's regional gate and column chain alone.
* The two new stages come out of the delay chains: the balance measures
  the arrivals, and the lane pins' chains fell from five buffers to four.
* The top's registers aim at 518 ps (was 510), in the balance's
  extracted terms.

Figures
-------

Estimates are from placement or global routes, extracted figures from
the final SPEF. Clock slew is the worst pin at TT.

.. list-table::
   :header-rows: 1

   * - Stage
     - T7
     - T8
   * - clock tree (1,927 s)
     - setup +8.2 ps SS, hold +7.0 ps FF, 5,361 hold buffers; top
       registers 541.4 to 597.5 ps (estimates)
     - 106 pins to 50 new leaf buffers; setup +8.5 ps SS, hold +11.2 ps
       FF, 5,074 hold buffers; top registers 552.2 to 606.8 ps, lane pins
       396.2 to 398.6 ps (estimates)
   * - global route (1,974 s)
     - setup +12.2 ps SS, hold +3.5 ps FF; regional gates' clock pins up
       to 81.3 ps, worst register 61.8 ps at TT
     - setup +7.8 ps SS, hold +14.6 ps FF, 0 overflow, 0 slew,
       capacitance and fanout violations; regional gates' clock pins 13.9
       to 20.3 ps, worst register 61.9 ps at TT (the same leaf as T7's,
       ``clknet_2_1__leaf_clk_column_6_regs``), trunk buffer inputs up to
       78.1 ps
   * - detailed route (2,408 s)
     - 0 violations
     - 0 violations
   * - ECO (964 s), extracted
     - 20 trim swaps, lane pins 331.4 to 337.8 ps trimmed to 322.0 to
       323.9 ps; 0 pins over the slew limit
     - 29 trim swaps, lane pins 332.2 to 355.0 ps trimmed to 322.8 to
       338.5 ps (lanes 2 and 3 with every delay buffer SLVT); 1 slew swap;
       20 pins over the slew limit left (see below); no hold swap
   * - final, extracted (``6_report``, scan enable free)
     - setup +1.5 ps SS, hold +10.9 ps SS and +3.8 ps FF
     - setup +15.7 ps SS, hold +6.4 ps SS and -1.1 ps FF
   * - clock slew at TT, extracted
     - 60.7 ps at lane 5's regional gate; registers at most 52.2 ps;
       trunk buffer inputs up to 89.6 ps
     - regional gates' clock pins 12.0 to 16.6 ps; registers at most
       53.4 ps (``g_lane[6].u_lane_gate.running``, the leaf above);
       trunk buffer inputs at most 53.5 ps
   * - clock report of the flow (``6_clock_report``), SS
     - top registers 480.5 to 541.1 ps, lane pins 322.0 to 323.9 ps
     - top registers 499.5 to 561.8 ps, lane pins 322.8 to 338.5 ps,
       SRAM write clocks 507.9 to 536.9 ps

.. image:: ple_top_clock_trunk_t8.png
   :alt: ple_top clock trunk of run T8: clk_core in red, the channel clocks in blue

.. image:: ple_top_routed_t8.png
   :alt: ple_top routed in run T8: lanes in blue, SRAMs in orange, top cells in green

The clock trunk (clk_core in red as lines from each driver to its loads,
the channel clocks in blue) and the routed top of T8
(``scripts/layout_picture.py`` on ``6_final.odb``).

What T8 gained and what it broke
--------------------------------

* The trunk's slew is fixed at its cause: at TT on the final SPEF no
  trunk pin reads more than 53.5 ps, and the regional gates read at most
  16.6 ps (T7: 60.7 ps). The worst clock sink is a register at 53.4 ps.
  These are the project's own readings; no ``signoff run`` was made on T8.
* The extracted trunk is not symmetric. ``clk_trunk_l1_0`` arrives 8 ps
  after ``clk_trunk_l1_1`` at SS, and ``clk_trunk_tap_2`` and ``_3`` 11 to
  20 ps after the other taps, while the balance, on placement estimates,
  saw them equal. ``clk_trunk_repeat_0`` and ``clk_trunk_l2_1`` are both
  placed at x = 314 um on the trunk's line, so the west half's nets run
  over each other. The ECO's trim, which can only speed a chain up, ran
  out of swaps on lanes 2 and 3, and the lane pins end 15.7 ps apart
  (limit 20), lanes 2 and 3 late.
* The top's registers came 19 ps later than T7's (499.5 ps at the
  earliest), more than the 8 ps by which the aim rose.
* New misses of the flow's own checks after the ECO: 20 data pins over
  the 320 ps slew limit (worst 364.7 ps at ``_29640_/A1``), all on net
  ``net10074``, which a BUFx10 (``place10074``) drives to 35 loads over
  53 x 18 um; and hold at FF -1.1 ps on a scan shift path from column 4's
  ``u_desc_router.u_skid.g_lane[3].u_credit.status`` into column 3's
  ``g_lane[1]`` twin, whose clock arrives 51 ps later at FF. The ECO's
  threshold swaps mended neither.

Flat timing
-----------

Flat timing with R6 (``scripts/flat_timing``, four sessions at once on
one thread each, about 40 minutes a session):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Result
   * - SS func
     - +9.5 ps (T7: -0.5)
     - +6.4 ps
     - PASS
   * - SS shift
     - +525.9 ps
     - +6.4 ps
     - PASS
   * - FF func
     - +139.5 ps
     - -1.1 ps (the scan path above)
     - FAIL
   * - FF shift
     - +659.6 ps
     - -1.1 ps (the same path)
     - FAIL

The clock report (``runs/clock_report_t8.txt``) fails on one item: at SS
lanes 2 and 3's registers reach 596.2 and 596.0 ps against 595, since
their pins are 15 ps late. ``clk_core`` runs from 499.5 to 596.2 ps at
SS, a skew of 96.7 ps (T7: 101.8 ps, a miss); the lane pins are 16.0 ps
apart; ``ch_clk`` reaches at most 198.5 ps with skew at most 38.0 ps; the
regional gate enables keep at least +300.5 ps of setup and +203.9 ps of
hold. At FF the skew is 84.7 ps.

Next
----

* Put the trunk's levels on rows of their own, so that no two trunk
  buffers share a spot and the west half routes like the east, and
  judge the taps' arrivals at global route rather than only at
  placement.
* Let the ECO's trim slow the early lane pins as well as speed the late
  ones.
* Mend the FF hold path and the slew net by ECO on the routed database
  (a delay cell, and a buffer splitting ``net10074``'s load), or before
  routing.
* Then a whole ``signoff run`` of the top.
