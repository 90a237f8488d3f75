T7: the top with its far register leaves split
==============================================

Run T7 rebuilt both levels from an empty build folder at commit 71ebf1a:
the lane on ten threads, the top on twelve, every stage from synthesis.
The lane came out as run R6 again (the ECO made the same 171 hold swaps
and read setup +31.7 ps and hold +4.7 ps), and its whole ``signoff run``
without ``--record`` gave::

   SIGNOFF PASS ple_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Cause
-----

T6's whole sign-off failed on clock slew at TT: 88.651 ps at
``u_status.desc_err_q[6]``, 15 of 14,713 clock pins over 60 ps. A
placement of the top (lane views of the placed lane, four threads, not
kept) with the clock stage's tree step alone showed the cause. The builder
splits each column's net into the clock gates and the ungated registers
(42 to 116 of them a column), and it builds the second part as a small
tree of four leaves without sink clustering. One leaf of column 6 drove
20 pins over a box of 23 x 48 um, down to the status registers beside
lane 6::

   69.4 u_status.desc_err_q[7]$_SDFF_PN0_/CLK  net clknet_2_0__leaf_clk_column_6_regs
        drv clkbuf_2_0__f_clk_column_6_regs/Y BUFx12f (629.5,155.0) terms 20 bbox 23.2x47.8 at (609.7,109.1)

A smaller clustering diameter (20 and 30 um, against 40) changed
nothing, since these trees are not clustered.

Fix
---

After the tree, every register more than 25 um from its leaf buffer
moves to a new twin of that buffer placed at the centre of its group
(groups at most 20 um across), driven from the leaf's input net
(``split_far_leaves`` in ``flow/ple_top/closing.tcl``). The balance
runs afterwards, so the delay chains take the new leaves into account.

Figures
-------

Clock slew is the worst clock pin at TT. Estimates are from placement or
global routes, extracted figures from the final SPEF, read with the
diagnosis script of this run (not committed).

.. list-table::
   :header-rows: 1

   * - Stage
     - T6
     - T7
   * - tree step alone, placement estimates, worst register pin
     - 69.4 ps (the diagnosis placement)
     - 36.1 ps (same placement; 96 pins to 44 new buffers)
   * - clock tree (2,105 s)
     - setup +4.1 ps SS, hold +10.1 ps FF; top registers 551.0 to 592.7
       ps (estimates)
     - 106 pins to 50 new leaf buffers; setup +8.2 ps SS, hold +7.0 ps
       FF; top registers 541.4 to 597.5 ps (estimates); 5,361 hold buffers
   * - global route (2,201 s)
     - setup -9.1 ps SS, hold +14.0 ps FF
     - setup +12.2 ps SS, hold +3.5 ps FF; 0 slew, capacitance and
       fanout violations; worst register clock pin 61.8 ps at TT
       (``u_status.lane_reset[6]``, a leaf of 14 pins within 21 um),
       regional gates' clock pins up to 81.3 ps
   * - detailed route (2,313 s)
     - 0 violations
     - 0 violations
   * - ECO, extracted
     - 17 clock pins over 60 ps at SS left
     - 20 trim swaps, lane pins 331.4 to 337.8 ps trimmed to 322.0 to
       323.9 ps; 2 clock pins over 60 ps at SS left; no hold swap
   * - final, extracted (``6_report``)
     - setup +1.5 ps SS, hold +0.9 ps FF
     - setup +1.5 ps SS, hold +10.9 ps SS and +3.8 ps FF
   * - clock slew at TT, extracted
     - 88.651 ps, 15 pins (sign-off)
     - 60.7 ps at ``g_lane[5].u_lane_gate.u_gate.u_icg/CLK`` and 58.9 ps
       at lane 4's gate, both on the trunk net ``clk_trunk_l2_2``;
       registers at most 52.2 ps (``g_lane[6].u_lane_gate.running``)
   * - clock report of the flow (``6_clock_report``), SS
     - top registers 486.1 to 547.6 ps
     - top registers 480.5 to 541.1 ps, lane pins 322.0 to 323.9 ps

What is open
------------

* The regional gates of lanes 4 and 5 hang on one trunk buffer
  (``clk_trunk_l2_2``, BUFx16f) with 118 um of wire to its four loads,
  and lane 5's gate reads 60.7 ps at TT against 60. T6 had the same
  trunk, so some of its 15 pins may have been gates. The next fix is a
  driver of its own for each tap, judged at global route.
* The top's registers start at 480.5 ps at SS in the flow's report, 0.5
  ps above the floor of the specification's window.
* Flat timing with R6 (``scripts/flat_timing``, four sessions at once on
  one thread each) fails in two places where T6 passed. Setup at SS in
  function mode reads -0.5 ps (T6: +1.5 ps), and the clock report reads
  ``clk_core`` 480.5 to 582.3 ps at SS, a skew of 101.8 ps against 100
  (T6: 97.2 ps). The other sessions pass: SS shift +525.5/+10.9 ps, FF
  function +136.3/+3.8 ps and FF shift +645.7/+3.8 ps. The lane pins are
  2.3 ps apart, ``ch_clk`` reaches at most 199.4 ps with skew 38.9 ps,
  and the gate enables keep +296.6 ps setup and +202.1 ps hold. The new
  leaves put column 3's earliest registers at 480.5 ps, so the balance's
  register aim has to rise a few ps with them.
* No whole ``signoff run`` of the top was made on T7.
