Hand-off views of the top against flat timing (T6)
===================================================

We repeated the comparison of run record *Hand-off views of the top (T4)* on
the views that ``make handoff`` wrote from run T6's final database and SPEF,
with lane R6's final views inside (``build/ple_top/views``, one corner a
session, constraints without driving cells). The method is the same. Every
data port is timed with the model in a wrapper netlist and in the flat design
(both netlists and SPEFs, loaded by ``scripts/flat_timing.tcl``), and both
sessions read the top's functional SDC with the port budgets counted from the
clock edge at the port. The offset that this gives cancels in the difference,
so the difference measures the model. The flat sessions ran on one thread and
took 36 min (SS) and 38 min (FF), 3.5 GB each. The model sessions took
seconds.

A positive difference means that the model is optimistic.

Model less flat by interface, over every port of each (ps):

========================  ==============  ==============  =================  ===============
Ports                     Setup at SS     Hold at FF      Hold at SS         Setup at FF
========================  ==============  ==============  =================  ===============
``s_axis_*`` inputs       +29.6 to +40.9  +20.6 to +22.8  +34.6 to +37.7     +18.3 to +24.4
``desc_*`` inputs         +32.6 to +37.5  +20.6 to +22.5  +34.6 to +36.5     +19.4 to +23.2
``reg_*`` inputs          +5.9 to +6.5    +3.3 to +3.8    +8.2 to +9.0       +4.1 to +4.6
``chan_ready``            +9.8 to +10.2   +6.5 to +6.9    +11.4 to +11.7     +5.3 to +5.6
``scan_in``               +8.7 to +40.4   +5.4 to +27.2   +7.6 to +41.8      +5.7 to +27.4
outputs of top registers  -4.0 to -2.7    +6.8 to +19.8   +11.8 to +37.4     -2.8 to -1.8
``chan_valid``            -16.2 to -15.8  +8.5 to +9.0    +32.2 to +33.1     +1.3 to +2.0
other ``chan_*`` outputs  -21.3 to -13.9  +8.2 to +12.2   +126.3 to +240.8   +60.7 to +140.6
``scan_out``              -23.1 to +5.8   +3.6 to +23.7   +13.2 to +52.2     -5.4 to +11.5
========================  ==============  ==============  =================  ===============

The ports that decide, with T4's figures for the same port (ps):

=================  =============  ======  ======  =====  ==================
Port               Check          Flat    Model   Diff   T4 diff
=================  =============  ======  ======  =====  ==================
``desc_valid``     setup at SS    585.4   622.9   +37.5  +38.6
``chan_ready[0]``  setup at SS    595.3   605.5   +10.2  +52.3
``desc_data[34]``  hold at FF     -293.7  -272.1  +21.6  \-
``scan_in[79]``    hold at FF     -129.6  -102.4  +27.2  +20.6
``chan_data[54]``  hold at FF     190.3   199.4   +9.1   +240.5
``reg_rdata[17]``  hold at FF     83.5    90.8    +7.3   \-
=================  =============  ======  ======  =====  ==================

The hold slacks of the inputs are negative in both sessions because the
budgets count from the edge at the port. With the mean register arrival of
sign-off's budgets they are met (flat timing of T6, hold +0.9 ps at FF).

What changed from T4
--------------------

The channel outputs are lane outputs behind port buffers, so the top's model
takes their arcs from the lane's views. Since run V1 the lane's FF view
carries the earliest clock-to-output of each output and its SS view the
latest. Hold at FF on the channel outputs is therefore within 12 ps of flat
timing now (T4: up to 260 ps optimistic), and setup at SS stays pessimistic by
14 to 21 ps. The price is the other two checks, which read the wrong end:
hold at SS on the channel outputs is up to 241 ps optimistic and setup at FF
up to 141 ps. Sign-off and the chip judge hold at FF and setup at SS, where
the model is close. In this comparison flat timing gives those ports at
least 321.8 ps of hold at SS and 772.2 ps of setup at FF, more than the
model's error.

The inputs keep T4's pattern. The model's setup and hold constraints carry no
OCV. With the derates removed from the model's session its input slacks moved
by 0.2 to 0.5 ps, and its output slacks by 9.4 to 47.4 ps. The missing 5% on
the capture clock and the data path makes the ingress and descriptor inputs
30 to 41 ps optimistic at SS and 21 to 23 ps at FF. ``chan_ready`` improved
from +52 ps to +10 ps, because it ends in the lane, whose views agree with
flat timing since V1.

The top's models therefore serve setup at SS with about 45 ps of margin on
the inputs, and hold at FF with about 30 ps. Hold at SS and setup at FF
across the top's boundary must be taken from flat timing.

Not checked
-----------

The TT model was read back but not compared, and shift mode has no model. The
abstract was not placed in a chip. The comparison sessions are not part of
``make``, and their scripts (a wrapper netlist, the port loops and the
table) are not in the repository. They ran on the build folders of T6 and R6
with the scripts of the T4 comparison.
