Hand-off views of the top against flat timing (T9)
===================================================

The top's Liberty models and abstract in ``build/ple_top/views`` were
written by ``make ple_top-handoff`` from run T9's final database and SPEF,
with lane R6's final views inside. We compared them with flat timing of the
same databases (T9 with R6), now with a script of the repository,
``scripts/view_check``. The comparisons of T4 and T6 used scripts that were
not kept.

Method
------

The script times every data port of the top at SS and at FF in two
sessions. The model session instances the ``ple_top`` cell of the Liberty
view in a wrapper netlist. The flat session loads both netlists and SPEFs
and applies the lane's exceptions to each of the eight lanes, through
``scripts/flat_timing.tcl``, which stops after loading when
``FLAT_LOAD_ONLY`` is set. Both read a copy of the top's functional SDC in
which the port budgets count from the clock edge at the port, because the
model has no registers whose mean arrival could be measured. The offset
that this gives is the same in both sessions, so the difference measures
the model. For each input the worst path from the port is taken, and for
each output the worst path to it. The script also checks that the three
Liberty views and the LEF have the same 1,364 signal pins and the same
arcs (461 setup and hold pairs, 886 clock-to-output arcs).

Setup at SS and hold at FF are judged, since these are the checks that
sign-off and the chip use. The bar is at most 45 ps of model optimism on
setup at SS and 30 ps on hold at FF at every data port, because T6
measured at most +40.9 and +27.2 ps there and its record gave these
margins to whoever times the chip on the views. Hold at SS and setup at
FF are reported only. Each output of the model has one clock-to-output
arc, the latest at SS and the earliest at FF, so these two checks read
the wrong end on the channel outputs.

The flat sessions loaded what the flat timing step of ``make signoff``
loaded from the same databases. The design, parasitics and lane constraint
sections of their reports are identical at both corners. Their constraints
took 10 s instead of about 2,290 s, since the budgets no longer measure the
mean arrival. The reset inputs have no budget, so their slack does not
depend on it. ``rst_core_n`` reads +525.9 ps of setup at SS and +659.6 ps
at FF here, and the sign-off step reads the same for its worst path into a
lane in shift mode. The command was::

   scripts/view_check build/ple_top/views build/ple_top/6_final.v build/ple_top/6_final.spef \
       build/ple_lane/6_final.v build/ple_lane/6_final.spef build/view_check/t9

It took 39 min 54 s. The two flat sessions ran side by side on one thread
each and took 37 and 40 min, most of it in the port loop, with about 3.4 GB
each. The model sessions took about 10 s. With ``--flat-from`` the script
reuses an earlier run's flat sessions after checking that they read the
same netlists, SPEFs and SDCs, and then checks a rewritten model in about
15 s (about five minutes since the reset sessions below were added). The
figures below come from the committed script, run in this way on the flat
sessions above (``--flat-from build/view_check/t9``).

Results
-------

A positive difference means that the model is optimistic. Model less flat
by interface, over every port of each, T9 with R6 (ps):

================================  ===============  ==============  =================  ===============
Ports                             Setup at SS      Hold at FF      Hold at SS         Setup at FF
================================  ===============  ==============  =================  ===============
``s_axis_*`` inputs (261)         +31.6 to +42.0   +20.5 to +22.5  +34.6 to +37.4     +18.9 to +24.8
``desc_*`` inputs (65)            +34.2 to +38.1   +21.2 to +22.1  +35.0 to +37.2     +20.0 to +23.5
``reg_*`` inputs (20)             +5.9 to +6.5     +3.3 to +3.8    +8.2 to +9.0       +4.1 to +4.6
``chan_ready`` (8)                +9.9 to +10.2    +6.6 to +6.9    +11.4 to +11.7     +5.3 to +5.6
``scan_in`` (81)                  +8.5 to +41.2    +6.0 to +27.6   +9.1 to +42.7      +5.9 to +27.8
reset inputs (10)                 +50.7 to +172.3  no path         no path            +32.7 to +119.1
outputs of top registers (61)     -4.0 to -2.7     +6.8 to +18.7   +11.8 to +35.7     -2.7 to -1.8
``chan_valid`` (8)                -16.2 to -15.8   +8.5 to +9.0    +32.3 to +33.2     +1.3 to +1.9
other ``chan_*`` outputs (736)    -21.2 to -13.9   +8.2 to +12.2   +126.4 to +240.9   +60.7 to +140.6
``scan_out`` (81)                 -23.5 to +6.1    +3.5 to +22.8   +13.1 to +50.4     -5.4 to +8.9
================================  ===============  ==============  =================  ===============

``reg_wdata[31:10]`` and ``scan_en`` have no path in either session, and
the resets have none for hold, which the SDC sets false. Every data port
meets the bar, and the ten reset inputs miss it, so the script fails::

   miss: rst_ch_n[7]: model +172.3 ps optimistic on setup at SS, bar 45
   miss: rst_core_n: model +165.5 ps optimistic on setup at SS, bar 45
   RESULT view_check ple_top setup_SS +172.3 hold_FF +27.6 FAIL

Without the reset inputs the worst figures are +42.0 ps on setup at SS and
+27.6 ps on hold at FF.

The ports that decide, with T6's difference for the same port (ps):

===================  ===========  ======  ======  ======  =======
Port                 Check        Flat    Model   Diff    T6 diff
===================  ===========  ======  ======  ======  =======
``s_axis_tdest[0]``  setup at SS  646.7   688.8   +42.0   \-
``desc_valid``       setup at SS  605.1   643.3   +38.1   +37.5
``chan_ready[0]``    setup at SS  595.4   605.5   +10.2   +10.2
``scan_in[79]``      hold at FF   -140.7  -113.0  +27.6   +27.2
``desc_data[34]``    hold at FF   -284.0  -261.9  +22.1   +21.6
``chan_data[54]``    hold at FF   190.3   199.3   +9.1    +9.1
``reg_rdata[17]``    hold at FF   83.5    90.8    +7.3    +7.3
``rst_ch_n[7]``      setup at SS  783.7   956.0   +172.3  \-
===================  ===========  ======  ======  ======  =======

The hold slacks of the inputs and the setup slacks of the status outputs
are negative in both sessions, because the budgets count from the edge at
the port. With sign-off's budgets they are met (flat timing of T9 with R6,
setup +10.2 ps at SS and hold +1.2 ps at FF). No port's worst path starts
or ends at an SRAM, so no figure here rests on the SRAM's typical-only
model.

Against T6
----------

Both ends of every range lie within 2.6 ps of T6's. The lanes are R6 in
both runs, so ``chan_ready`` and the channel outputs agree to 0.1 ps. On
the ingress and descriptor inputs the model is 0.6 to 2.0 ps more
optimistic on setup at SS than in T6, and the worst port
(``s_axis_tdest[0]``, +42.0 ps) is now 3.0 ps inside the bar. On hold at FF
``scan_in[79]`` decides again, 2.4 ps inside. We did not take the causes
apart again. In T6 they were the model's checks, which carry no OCV and so
cost the ingress and descriptor inputs 5% of the capture clock and data
path, and the single clock-to-output arc of each output. Hold at SS on the
channel outputs is still up to 240.9 ps optimistic and setup at FF up to
140.6 ps, so those two checks across the top's boundary must be taken from
flat timing.

Reset inputs
------------

The script judges the reset inputs like the data ports and fails on all
ten, by 50.7 ps (``rst_cfg_n``) to 172.3 ps (``rst_ch_n[7]``). The SDC bounds each reset input by a max delay that ignores clock latency.
Each recovery arc of the model already has the clock insertion inside the
top subtracted, so under that bound the model gives the insertion back as
slack. The model's arcs of ``rst_ch_n[7]`` have setup values of -69.1 ps
to ``ch_clk[7]`` and -387.2 ps to ``clk_core``, and the model session reads
956.0 ps on the first. In flat timing the worst path ends at the
``clk_core`` synchronizer ``g_channel_reset[7].u_sync`` at 783.7 ps. T6 did
not time the resets. The two sessions therefore set different checks side by side on the
resets, a maximum delay flat and recovery arcs in the model.

The script now also times the reset inputs in a second pair of sessions
at each corner, like for like. Both read a copy of the SDC in which the
reset inputs' maximum delays (the top's and, in the flat session, the
lane's) give way to input delays of 0 at the edge of the clocks of their
synchronizers (``clk_core`` and each lane's ``ch_clk`` for ``rst_core_n``
and ``rst_ch_n``, ``cfg_clk`` for ``rst_cfg_n``), and every path between
two different clocks is cut. Only the reset inputs are timed there, so
these sessions take about five minutes and run even with
``--flat-from``. Model less flat at SS and FF, T9 with R6 (ps):

===================  ================  ================  ===================================================
Port                 Recovery at SS    Recovery at FF    Flat path's end at SS
===================  ================  ================  ===================================================
``rst_cfg_n``        +3.2              +3.0              ``u_cfg_reset.u_sync`` (cfg_clk)
``rst_ch_n[0:7]``    +22.5 to +30.6    +18.0 to +19.9    ``g_channel_reset[i].u_sync`` (clk_core), for lane
                                                         4 ``u_lane4/u_core_reset`` (clk_core)
``rst_core_n``       +34.6             +20.1             ``u_lane0/u_core_reset`` (clk_core)
===================  ================  ================  ===================================================

Timed as recovery, the reset arcs of the model meet the bar of 45 ps at SS,
as the data ports do. The script still fails, because the comparison under
the SDC's own bound stays judged::

   RESULT view_check ple_top setup_SS +172.3 hold_FF +27.6 resets_as_recovery_setup_SS +34.6 FAIL

This run of the committed script took 4 min 54 s with ``--flat-from
build/view_check/t9`` on four threads (the two reset flat sessions 268 and
284 s). The miss stays open. Until the model can carry the bound, the
resets' maximum delay across the top's boundary must be taken from flat
timing. Their recovery against their own clocks can be taken from the
model. A run of the script that left the reset inputs out of the bar
passed with identical figures for every port, and that variant was not
kept.

Bad cases
---------

Three bad inputs are kept in ``tests/cases``. The first two ran by hand
on T9's databases, reusing the flat sessions above (``--flat-from``), in
14 s each, before the reset sessions were added. The third ran with the
reset sessions, in 4 min 50 s. The project's CI runs none of the bad cases of its own scripts,
so they were not added to it.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``view_check_optimistic_setup.sed`` on the SS model, which sets the
       setup constraint of ``desc_valid`` to -1000 ps
     - ``miss: desc_valid: model +767.9 ps optimistic on setup at SS, bar
       45``, FAIL, exit 1
   * - ``view_check_lost_port.sed`` on the flat SS session's log, which
       drops the records of ``chan_ready[3]``
     - ``miss: port chan_ready[3] is missing from the flat SS session(s)``
       and ``1363 port records, but the design has 1364 ports``, FAIL,
       exit 1
   * - ``view_check_optimistic_recovery.sed`` on the SS model, which sets
       the constraint of ``rst_cfg_n`` against ``cfg_clk`` to -1000 ps
     - ``miss: rst_cfg_n as recovery: model +966.0 ps optimistic on setup
       at SS, bar 45`` besides ``miss: rst_cfg_n: model +1013.5 ps
       optimistic on setup at SS, bar 45``, FAIL, exit 1

A views folder without the TT model and a time-out of 3 s per session
were also tried. Both fail, on ``missing:`` and ``timed out after 3 s``.

Not checked
-----------

The TT model was read for its pins and arc counts but not timed, and the
LEF was read for its pin names only. Shift mode has no model and was not
run. The clock ports are not compared, nor the model's clock latencies.
Hold at SS and setup at FF are reported without a bar.
The abstract was not placed in a chip. The script is not part of ``make``
and was run by hand.
