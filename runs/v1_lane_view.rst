V1: the lane's timing view against flat timing
===============================================

The top times its boundary with the lanes against the lane's Liberty view,
which ``flow/6_views.tcl`` writes with OpenSTA's ``write_timing_model``, one
corner a session. On top run T4 with the views of lane run R5, the final
report reads the gearbox beats into ``u_lane7/sec_data`` at -13.6 ps setup at
SS, while flat timing (``scripts/flat_timing.tcl`` on the same T4 and R5
netlists and SPEF) reads the same beats into the lanes' ``u_beat_skid`` at -79.6 ps.
We put the worst boundary paths side by side: each flat path through a lane
pin against the path to or from the same pin in the top on the view, with
the launch clock, the wire into the pin, the clock at the lane's clock pin,
the check, CRPR and the slews.

Causes
------

The worst path shows most of it. In both analyses the beat leaves
``place5618`` at 1012.6 ps and reaches the lane at 1216.6 ps with a 611 ps
slew, because the top drives the pin over an unbuffered 67 fF wire, and the
capture clock reaches the lane at 1166.4 ps with the same 18.3 ps of CRPR.
Inside the lane the two analyses part::

   flat   612.6  204.5 1217.1 v u_lane6/hold3080/A (BUFx2_ASAP7_75t_L)
           31.2   91.7 1308.8 v u_lane6/hold3080/Y (BUFx2_ASAP7_75t_L)
          -20.7 1327.8   library setup time
                  -79.6   slack (VIOLATED)
   view   611.3  204.1 1216.6 v u_lane6/sec_data[41] (ple_lane)
           64.4 1224.1   library setup time
                    7.4   slack (MET)

Taken from the lane's clock pin, the flat path asks for the data 22.2 ps
before the clock edge, and the view's arc allows it 64.4 ps after the edge.
Measured on the lane alone at SS, the view differs from flat timing in four
ways:

* The setup and hold arcs are scalars, tabled at the ideal slew of a port
  without a driver. ``hold3080`` takes 18.8 ps at that slew and 91.6 ps at
  611 ps, which is 76 ps once derated.
* ``write_timing_model`` leaves the derates out of every arc. The top derates
  the view's delay arcs (``u_lane0/chan_data[56]``: 768.5 ps, which is 1.05
  times the view's 731.9 ps) but not its checks, so a check loses 5% of the
  lane's clock and data delay: -64.4 ps without the derates, -49.6 ps with
  them (14.8 ps).
* The view is tabled at 0 ps on the clock pin, and the top gives 41 to 76 ps
  there. The lane's first clock buffer then takes 12 ps longer
  (``clkbuf_0_clk_core``, 23.2 against 35.4 ps), which helps setup into the
  lane and hurts its outputs.
* On the output side the constraints' 8 fF port load is counted twice in
  every clock-to-output arc: ``lane_in_reset`` reads 463.8 ps in the view
  and 451.4 ps in the lane at that load. Without the load the view's arc
  meets the lane's arrival to 0.1 ps. In R5 this and the missing clock slew
  cancelled to a few ps.

On this path the first two items account for about 91 ps and the third
gives back about 11 ps. The model also keeps the latest path to an output
only. At FF the earliest path to ``sram_wdata[10]`` is 9.4 ps shorter
(188.8 against 198.1 ps). CRPR, the launch clock and the data's arrival at
the lane agree between the two analyses to 0.5 ps on the ten setup paths
below, and the clock reaches the lane's pin in the view within 1.5 ps (SS)
and 3.2 ps (FF) of the time at which it reaches the lane's first clock
buffer in flat timing.

Fix
---

``flow/6_views.tcl`` now writes the model once for each pair of data slews
(5, 40, 100, 200, 400 and 800 ps) and clock slews (5, 40 and 80 ps) at the
lane's ports, and once more with ideal clocks for each data slew. The checks
become tables over both slews, with the derates put back from the two
margins: with ideal clocks a setup margin is the data delay and the
register's setup, and the difference from the propagated margin is the
clock latency. The clock-to-output arcs become tables over the clock slew
and the load. The FF view takes the earliest paths to the outputs, by their
difference from the latest at each port, and the SS and TT views keep the
latest. The clock tree paths stay scalars, at 5 ps on the clock pin (1.2 to
1.5 ps above R5's), since the top's clock balance reads them from the SS
view. The view's session sets the output load to 0 after reading the
lane's constraints, as it leaves out the drivers. The lane's own timing
reads the load as before.

A view now takes about 5 minutes a corner on one thread (R5's took 36 s
in the make run). Against an exact computation port by port at SS, with
derates, on the 143 sector, descriptor and rate inputs, the tabled checks
agree within +1.1 to +2.1 ps for setup (pessimistic, since the register's
own setup is derated too) and -1.5 to +0.8 ps for hold. The exceptions are
``rate_req`` and ``rate_commit``, whose worst setup ends on a clock gate
enable and worst hold on a flop: up to 7.5 ps pessimistic for setup and
5.5 ps optimistic for hold.

Results
-------

The views were written from R5's final database and SPEF into a folder of
our own, and T4's final database and SPEF were timed against them as
``6_report`` reads them. View minus flat over every lane pin of the worst
400 paths a kind, before and after:

.. list-table::
   :header-rows: 1

   * - Check
     - Into the lanes (sec, desc, rate)
     - Out of the lanes
   * - setup at SS
     - +21.4 to +87.0, now +1.3 to +4.7 ps
     - -9.4 to +5.0, now -1.6 to +2.7 ps
   * - hold at FF
     - +6.0 to +10.6, now -2.3 to -1.5 ps
     - +9.5 to +14.1, now -2.8 to +2.9 ps
   * - hold at SS
     - +12.4 to +23.9, now -1.4 to -0.7 ps
     - +13.6 to +24.7, now +10.6 to +21.0 ps
   * - setup at FF
     - +12.9 to +68.2, now -0.6 to +3.1 ps
     - -4.6 to +2.3, now +6.1 to +14.2 ps

The ten worst setup paths at SS all run into the lanes, the ten worst hold
paths at FF all run out of lane 4 into its SRAMs (slack in ps):

.. list-table::
   :header-rows: 1

   * - Lane pin
     - Flat
     - R5 view
     - New view
   * - setup ``u_lane6/sec_data[41]``
     - -79.6
     - +7.4
     - -76.0
   * - setup ``u_lane7/sec_data[13]``
     - -62.1
     - +7.5
     - -58.5
   * - setup ``u_lane0/sec_data[16]``
     - -51.0
     - +21.3
     - -49.1
   * - setup ``u_lane7/sec_data[62]``
     - -41.9
     - -13.6
     - -38.0
   * - setup ``u_lane1/sec_data[45]``
     - -37.1
     - +2.0
     - -35.4
   * - setup ``u_lane2/sec_data[45]``
     - -36.6
     - +19.5
     - -34.9
   * - setup ``u_lane7/sec_data[7]``
     - -35.6
     - -1.1
     - -31.6
   * - setup ``u_lane0/sec_data[22]``
     - -29.8
     - +26.0
     - -27.7
   * - setup ``u_lane7/sec_last``
     - -26.0
     - +7.7
     - -22.2
   * - setup ``u_lane7/sec_data[43]``
     - -20.1
     - +13.0
     - -16.0
   * - hold ``u_lane4/sram_wdata[10]``
     - -3.8
     - +9.2
     - -2.0
   * - hold ``u_lane4/sram_waddr[22]``
     - -3.4
     - +9.3
     - -1.6
   * - hold ``u_lane4/sram_waddr[23]``
     - -3.4
     - +9.4
     - -1.5
   * - hold ``u_lane4/sram_wdata[21]``
     - -2.4
     - +10.8
     - -0.6
   * - hold ``u_lane4/sram_waddr[25]``
     - -2.2
     - +10.9
     - -0.8
   * - hold ``u_lane4/sram_wdata[8]``
     - -1.6
     - +11.5
     - -0.2
   * - hold ``u_lane4/sram_wdata[7]``
     - -1.1
     - +11.8
     - -0.2
   * - hold ``u_lane4/sram_wdata[42]``
     - -0.6
     - +12.6
     - +1.1
   * - hold ``u_lane4/sram_wdata[60]``
     - -0.4
     - +12.4
     - +0.9
   * - hold ``u_lane4/sram_waddr[24]``
     - +0.2
     - +12.8
     - +1.5

On the ten setup paths the view's arc, taken as above, now lies 2.7 to
3.7 ps above flat timing's, against 28.0 to 91.6 ps with R5's view. The
worst path now reads::

   611.3  204.1 1216.6 v u_lane6/sec_data[41] (ple_lane)
    72.9    2.3 1166.4 ^ u_lane6/clk_core (ple_lane)
   -19.0 1140.7   library setup time
          -76.0   slack (VIOLATED)

Timed on the new views, T4 reads setup -76.0 ps at SS (27 endpoints, TNS
-517.3 ps; -13.6 ps in its final report) and hold -12.8 ps at FF (11
endpoints; -8.5 ps), +18.9 ps at SS and +151.5 ps setup at FF.

What is open or was not checked
-------------------------------

The views remain up to 4.7 ps optimistic on setup into the lanes. The top
reaches the lane's clock pin at the time that flat timing reaches the
lane's first clock buffer, and the view adds the pin's own wire on top of
that.

Hold at SS and setup at FF out of the lanes stay 6 to 21 ps optimistic,
since each view has one arc for both. A trial that added the earliest arcs
beside the latest ones under the condition ``!scan_en`` made hold at SS
agree (-1.9 to +4.8 ps), but OpenSTA then timed setup on the earliest arcs
as well (+11.3 to +22.2 ps), so it was dropped.

The top's worst hold at FF is now on ``scan_in[44]`` into the ch_clk scan
input of lane 4 (-12.8 ps, -6.9 ps on R5's views), and ``scan_in[71]`` and
``scan_in[53]`` read -11.3 and -8.8 ps. Flat timing reads every lane input
pin at +23.9 ps or better. On the views these paths start at 0 ps of clock
latency, since ch_clk's budget reference is taken from the top's own
ch_clk sinks, while in flat timing 541 of each ch_clk's 545 sinks lie in
the lane. This is a matter of the port budgets rather than of the view, and
we did not take it further.

Not checked: the TT view against flat timing, shift mode, channel outputs
and scan paths beyond the ports counted above, and slews above 800 ps on a
lane pin, which the tables extrapolate. The view still has no slew limit on
its inputs, so the top's electrical check does not see the 611 ps on
``u_lane6/sec_data[41]`` (``hold3080/A`` has 320 ps). The top has not been
built again on the new views. The flat sessions took 35 minutes each, most
of it in the top's constraints.
