T5: the top with its lane output stages over their lanes
=========================================================

Run T5 rebuilt the top from scan insertion at commits 3e305ac to 7658973
(stages up to routing) on twelve threads, on the views of lane run R6's
globally routed database (``LANE_VIEW_STAGE=5_3_grt``), written by the view
script of commit 5604e78, before the tabled views of run V1. Its ECO and
later stages read the final lane's views (``views_final``, from R6's final
database with V1's script). Four changes went in:

* Each lane's output stage, the 2,617 cells that drive only that lane's
  beat and descriptor inputs (found by tracing back from the lane pins up
  to and including the registers), is placed in a region of 87.7 x 16.2 um
  right above its SRAMs (``flow/ple_top/regions.tcl``). In T4 the eight
  gearboxes sat at the die centre.
* The clock balance reads the lane's insertion range from its SS view
  (207.9 to 276.3 ps on R6's global route), aims the top's registers at
  510 ps, and sets each lane pin so that the lane's earliest flop follows
  the latest register of its output stage, as far as its latest flop stays
  under 590 ps. In T5 the ceiling bound every lane pin.
* Hold repair keeps 25 ps more on the scan inputs that run straight into
  the lanes, by lowering their minimum input delay for the repair only.
* The global route stage of R6 (buffers kept in setup repair, slew repair
  after the last incremental route, more tracks free on M2 and M3).

The CTS stage took 4,670 s, of which about ten minutes went to 72 calls of
``at_mean_arrival`` when the scan inputs' delays were set back after the
hold repair; the stages after it find each clock's reference once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - T4
     - T5
   * - placement, ideal clocks
     - clk_core -12.8 ps (3 endpoints)
     - clk_core -2.7 ps (1 endpoint, a status output port)
   * - clock tree, estimates at SS
     - setup -16.6 ps after repair
     - top registers 548.8 to 593.1 ps, lane pins 356.6 to 388.3 ps
       (targets 364.2 to 384.8), SRAM write clocks 575.6 to 588.0 ps;
       setup +3.8 ps, hold -3.2 ps SS and -17.3 ps FF after repair
   * - global route, before repair
     - not recorded
     - setup -23.6 ps SS, hold -21.2 ps FF, no overflow
   * - global route, after repair
     - setup -48.4 ps SS, 23 slew pins
     - setup +8.9 ps SS, hold +22.8 ps SS and +1.1 ps FF, 0 slew,
       capacitance and fanout violations at the end of the stage
   * - ECO, extracted, on R6's final views
     - setup -13.6 ps SS, hold -8.5 ps FF after 5 slew, 3 clock-edge and
       241 hold swaps; 8 slew pins left
     - before: setup +29.5 ps SS, hold -6.3 ps SS and -0.4 ps FF; 2 slew
       and 202 hold swaps; 1 slew pin and 2 clock pins over 60 ps at TT
       left; scan enable free: setup +22.2 ps, hold +5.0 ps
   * - final, extracted (``6_report``)
     - setup -13.6 ps SS, hold +18.7 ps SS and -8.5 ps FF
     - setup +28.9 ps SS, hold +12.1 ps SS and +5.0 ps FF; one slew pin,
       ``place8048/A`` at 353 ps against 320 ps

The slew pin sits on a beat bit from the west side's shared beat stage to
the gearboxes: ``place8049`` (BUFx2, made SLVT by the ECO) drives
``place8048`` over a long wire. With the output stages over their lanes,
the stage's 256 bits fan out over about 400 um to four gearboxes, and the
threshold swap of the ECO cannot size the driver up.
