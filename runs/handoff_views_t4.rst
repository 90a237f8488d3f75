Hand-off views of the top (T4)
==============================

The top's abstract and timing views were written from run T4's final
database and SPEF (with lane R5's views) by ``flow/ple_top/views.tcl``, one
corner a session on one thread, into a folder outside ``build/``. The model's
constraints are the functional SDC without its driving cells, and the reset
ports lose their max delay and hold false path, as in the lane's views.

===================  ==========  =============================
View                 Bytes       Session
===================  ==========  =============================
``ple_top.lef``      217,980     SS, 451 s with the SS model
``ple_top_SS.lib``   1,252,585   SS, 451 s
``ple_top_FF.lib``   1,248,902   FF, 489 s
``ple_top_TT.lib``   1,250,493   TT, 400 s
===================  ==========  =============================

Each session peaked at 3.2 GB or less, most of it the final database. The
abstract is 823.824 x 199.8 um with 1,364 signal pins on the die edges and
VDD and VSS as 39 M9 straps each. Every layer from M1 to M9 is obstructed
apart from the pins. Each model has 461 setup and hold pairs on the inputs,
886 clock-to-output arcs and the latency of each of the ten clocks. The
unused inputs ``reg_wdata[31:10]`` and ``scan_en`` have no arc.

Boundary paths against flat timing
----------------------------------

We timed every data port with the model in a wrapper netlist and in the flat
design, loaded as ``scripts/flat_timing.tcl`` loads it (both netlists and
SPEFs, the lane's exceptions). Both sessions read the top's functional SDC
with one change: the port budgets count from the clock edge at the port,
because the model has no registers from which to measure a mean arrival.
Every slack is therefore larger by about the mean register arrival (about
520 ps at SS) on inputs and smaller by it on outputs than at sign-off. The
same offset applies to both sessions, so their difference measures the
model. Driving cells, loads and the 5% OCV are the SDC's own.

The worst ports, setup at SS (ps):

======================  ===============================  ======  ======  ============
Port                    Other end (flat)                 Flat    Model   Model - flat
======================  ===============================  ======  ======  ============
``chan_ready[0]``       ``u_lane0/u_drain.cw[2]``        403.8   456.1   +52.3
``desc_valid``          ``u_desc_router`` lane 6 credit  589.4   628.0   +38.6
``stat_rate_pending``   ``u_rate_ctrl.pending``          -490.5  -493.7  -3.2
``stat_lane_ready[4]``  ``u_ingress`` lane 4 credit      -453.8  -458.7  -4.9
======================  ===============================  ======  ======  ============

The worst ports, hold at FF (ps):

=================  ==================================  ======  ======  ============
Port               Other end (flat)                    Flat    Model   Model - flat
=================  ==================================  ======  ======  ============
``scan_in[79]``    ``g_lane[1].u_gearbox`` scan input  -298.9  -278.3  +20.6
``desc_valid``     ``u_desc_router`` skid write slot   -289.4  -267.2  +22.2
``scan_out[80]``   ``u_reg_cfg.reg_rdata[5]``          152.8   163.4   +10.6
``chan_data[54]``  ``u_lane0/u_drain`` slot 1 data     182.6   423.1   +240.5
=================  ==================================  ======  ======  ============

Model less flat by interface, over every port of each (ps):

========================  ==============  ================
Ports                     Setup at SS     Hold at FF
========================  ==============  ================
``s_axis_*`` inputs       +32.3 to +42.8  +20.8 to +22.6
``desc_*`` inputs         +34.6 to +39.4  +21.6 to +23.2
``reg_*`` inputs          +1.1 to +14.8   +13.1 to +23.1
``chan_ready``            +51.0 to +52.3  +15.4 to +16.2
``scan_in``               +10.2 to +91.1  -15.8 to +28.4
outputs of top registers  -4.9 to -2.6    +10.7 to +20.8
``chan_valid``            -12.9 to -11.1  +17.1 to +18.0
other ``chan_*`` outputs  -12.8 to -8.9   +129.9 to +260.5
``scan_out``              -23.8 to -7.7   +10.6 to +29.6
========================  ==============  ================

A positive difference means that the model is optimistic. Two causes
account for the figures.

* The model's setup and hold constraints carry no OCV. With the derates
  removed from the model's session, its input slacks moved by less than 0.5
  ps and its output slacks by 22 to 43 ps at SS. The clock-to-output arcs
  take the integrator's cell derate, so setup on the outputs lands within 5
  ps of flat timing for the top's own registers and within 13 ps for the
  channel outputs. The inputs miss the 5% on the capture clock and the data
  path, 32 to 43 ps on the ingress and descriptor ports at SS and 21 to 23
  ps at FF. Inputs that end in a lane (``chan_ready``, most of ``scan_in``)
  differ more, because the lane's own view adds its error there.
* Each output has a single clock-to-output arc, taken from the latest path,
  and hold reads the same arc. Where one register drives the port
  (``chan_valid``, the status outputs) that costs only the OCV. For the
  other channel outputs the latest path runs through the drain's read
  multiplexer (``u_drain.slot_read`` to ``chan_data[54]``, about 470 ps at
  FF) and the earliest straight from a slot register, so the model is up to
  260 ps optimistic on their hold. The lane's views have the same single
  arcs (``sram_wdata[10]`` at FF, for example), so the top's own hold checks
  on lane outputs read the lane's latest paths too.

The models are therefore fit for setup at the top's boundary with about 45
ps of margin on the inputs, and not for hold: hold across the top's
boundary must be checked flat. The models' clock latencies cannot be used
either. They give ``clk_core`` 273.6 to 555.8 ps at SS and, at FF, a
minimum of 301.1 ps above a maximum of 195.5 ps, and their ``ch_clk``
minima (14 to 24 ps) are the lane pins, not the registers behind them. The
latencies are in the clock report (``runs/clock_report_t4.txt``).

Not checked
-----------

The TT model was read back but not compared, and shift mode has no model.
The abstract was read into OpenROAD (1,366 terminals, 13 obstructions) but
not placed in a chip. The hand-off SDCs source the sign-off command's port
budget helper, which an integrator must have.
