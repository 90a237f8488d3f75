T1: the top's planned clock trunk at the clock stage
====================================================

The top's clk_core trunk was built by ``flow/ple_top/clock_trunk.tcl`` and
padded by ``flow/ple_top/clock_balance.tcl`` on the placed top, with ideal
wires (estimated from placement), in a trial run of the clock stage outside the
project's build folder. The scripts were revised after this run and committed
in 9828327; the stage has not yet been rerun from the committed scripts, so the
figures below are those of the trial and are to be confirmed. The lane's
internal clock latency is not included: its views were those of the placed
lane, with ideal clocks.

The trunk: a root buffer at the north centre, repeaters, two levels of
branching to four taps and then eight, one above each lane column; at each tap
the lane's regional gate (``g_lane[i].u_lane_gate``) with its enable flop
beside it. Each gate drives its lane's ``clk_core`` pin and, through a padded
branch, the write clocks of its four SRAMs. The top's own registers hang on
ungated branches of the same trunk.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - SS min to max (ps)
     - FF min to max (ps)
   * - top registers
     - 14,653
     - 522.3 to 565.1
     - 334.6 to 361.7
   * - lane clk_core pins
     - 8
     - 315.6 to 324.4
     - 215.2 to 222.9
   * - SRAM write clocks
     - 32
     - 525.4 to 538.3
     - 328.7 to 340.8
   * - SRAM read clocks (ch_clk)
     - 32
     - 209.2 to 217.9
     - 142.1 to 149.7
   * - lane ch_clk pins
     - 8
     - 36.7
     - 22.2

The eight lane pins lie within 8.8 ps of each other at SS (target 20 ps), and
the top's registers and the SRAM write clocks within the 480 to 595 ps window.
The trunk reaches the taps at about 220 ps and the gate outputs at 273 to
281 ps at SS, close to the plan's budget of 200 ps to the taps and 40 ps
through the gate.

Regional gate enables, slack in ps:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - 0
     - 396.4
     - 600.1
     - 362.0
     - 200.1
   * - 1
     - 403.9
     - 603.1
     - 354.2
     - 196.5
   * - 2
     - 383.3
     - 593.9
     - 373.9
     - 206.9
   * - 3
     - 389.6
     - 597.7
     - 369.8
     - 205.0
   * - 4
     - 413.6
     - 610.2
     - 347.9
     - 193.2
   * - 5
     - 405.0
     - 607.4
     - 356.8
     - 195.8
   * - 6
     - 404.0
     - 600.7
     - 352.1
     - 196.4
   * - 7
     - 403.3
     - 609.6
     - 359.1
     - 194.2

The review's hand estimate was about 360 ps of setup slack at SS and 190 ps of
hold at FF for these enables.

Open: the lane's clock pins at about 320 ps plus the routed lane's own tree
(209 to 317 ps in run R1) give 530 to 640 ps inside the lane, above the
595 ps window at its late end, so the lane's tree must come down or the trunk
to the lane pins must be shortened. The top is not yet routed.
