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

Flat timing and clock report
----------------------------

``scripts/flat_timing`` on T5 and R6's final netlists and SPEF (four
sessions on one thread each; the machine also ran sign-off's DRC):

.. list-table::
   :header-rows: 1

   * - Figure
     - T4 with R5
     - T5 with R6
   * - setup, func, SS
     - -79.6 ps, 44 endpoints (gearbox beats into the lanes' beat skid)
     - +4.6 ps (``desc_data`` ports into the descriptor skid's credit
       status); boundary into the lanes +73.4 ps
   * - hold, func, SS and FF
     - +15.1 ps, -8.5 ps
     - +12.9 ps, -0.4 ps (2 endpoints, ``u_lane2`` SRAM write address into
       ``g_lane[2].g_bank[2]``, estimate)
   * - shift
     - met
     - SS: setup +452.7 ps, hold +12.9 ps; FF: the session was stopped at
       1,473 s by a memory guard that protected the layout runs, and a
       second one had not ended at the landing
   * - clk_core at SS
     - 478.1 to 551.6 ps, skew 73.5 ps
     - 469.8 to 581.3 ps, skew 111.5 ps (top registers 469.8 to 542.7,
       lanes 487.0 to 581.3)
   * - lane clock pins at SS
     - 286.2 to 301.6 ps, 15.4 ps apart
     - 288.7 to 317.1 ps, 28.4 ps apart
   * - gate enables
     - setup at least +301.6 ps, hold at least +210.9 ps
     - setup at least +288.4 ps, hold at least +213.2 ps
   * - ch_clk
     - at most 203.6 ps, skew at most 35.9 ps
     - at most 197.9 ps, skew at most 37.8 ps

The output stages did what they were for: the beats into the lanes went
from -79.6 to +73.4 ps flat. The clock targets went backwards. Lane 2's
pin kept one delay buffer fewer than the others (chain 2 against 3 at the
balance's last round), and the trim of its last buffer to BUFx2 could not
make up a 20 ps step. The top's registers were aimed at 510 ps, and the
ECO's hold swaps then turned register-tree clock buffers to SLVT (for
example ``clkbuf_4_13__f_clk_column_3_regs``), which moved their registers
earlier, down to 469.8 ps. Next: the register-tree buffers join the ECO's
fixed cells, the register aim goes back up to the window's middle less the
top's own spread, and the lane chain's step gets a finer last buffer.

Sign-off
--------

Two ``--only`` runs were started on T5 at commit 47b9602's inputs, one of
the layout, logic and timing checks and one of DRC alone. By the landing
lock, size, structure, equiv, crossings, placement, lvs and drc (3,240 s)
had passed; the timing checks, grid and routing had not ended. The top's whole run
has not been made on T5.

The sign-off run's own func-mode timing reports, read before its slack
check ended, give setup +28.3 ps at SS and hold +11.5 ps at SS and +5.0 ps
at FF, and the one slew miss at SS (``place8048/A``, 353 ps against 320 ps).
