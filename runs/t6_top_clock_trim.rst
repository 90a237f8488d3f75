T6: the top with one lane pin target and a trim on the extracted clock
=======================================================================

Run T6 rebuilt the top from scan insertion on twelve threads: the stages up
to routing at commit d6e87db, the ECO and later stages at 44b9e8d (the
ECO's trim script as committed there). Every stage read lane run R6's final
views: the plan views (``build/ple_lane/views``) were written again from
R6's final database by the tabled view script of run V1 and came out
byte for byte equal to ``views_final``. T5's stages up to routing had read
R6's global-route views from the script before V1, and T5's clock stage
predated an edit of its inputs, so a fresh ``make`` would not have
repeated T5; T6's stamps hold for the committed files (``STAGE_CHECK=1
make handoff`` lists no stage to run for the lane).

T5's clock report missed three targets, and T5 kept one slew pin. The
causes and what T6 changed:

* **Lane pins 28.4 ps apart.** The balance gave each lane its own target,
  from the launching registers of its output stage, and its own
  estimate-to-extracted offset from run T4. The targets alone spread over
  20.6 ps, and T4's offsets were off by up to 17 ps in T5 (lane 2: 50.5 ps
  in T4, 67.8 ps in T5). The rounds took the nearest buffer count, and the
  trim could only speed the last buffer up, so lane 2 stayed 7.7 ps short.
  T6 gives every lane one target (the latest that the lanes' launching
  registers ask for, under the ceiling) and one offset, the average of
  T5's (68.4 ps); a lane more than 2 ps short gets one more buffer, and the
  last two buffers of each chain take the size nearest the target
  (``flow/ple_top/clock_balance.tcl``).
* **Lane pins on extracted parasitics.** The placement estimate still
  missed the extracted pins by 53 to 70 ps lane by lane, so the ECO now
  trims them first (``flow/ple_top/eco.tcl``): on the extracted routed
  database, the delay buffers of a late lane's chain become SLVT one at a
  time, from the lane pin back, until the pin is within 8 ps of the
  earliest lane and no later than 585 ps less the lane's latest internal
  latency in its view. A swap stays only if hold and setup keep their
  floors. SLVT and LVT share layout, so no wire changes.
* **Top registers under 480 ps.** T5's ECO repaired 202 hold endpoints by
  turning register-tree buffers and clock gates to SLVT, which moved whole
  groups up to 30 ps earlier. T6's ECO leaves every clock cell to the
  clock edges alone (``eco_fixed_cells``), and hold is met before routing
  with 15 ps of margin (10 in T5) and 25 ps more on every scan input,
  the top's own chains included (T5 read -6.3 ps at SS from
  ``scan_in[73]``).
* **Slew pin.** In T5 a BUFx2 drove one beat bit 170 um to three loads,
  read below 256 ps at global route and 380 ps at SS once extracted. Every
  ``repair_design`` of the top now buffers nets over 150 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - T5
     - T6
   * - placement, ideal clocks (430 s)
     - clk_core -2.7 ps
     - clk_core +8.5 ps, hold +20.1 ps
   * - clock tree (1,506 s), estimates at SS
     - lane pins 356.6 to 388.3 ps (targets 364.2 to 384.8); setup +3.8
       ps, hold -17.3 ps FF after repair
     - lane pins 397.3 to 400.4 ps (one target, 397.7 ps; five buffers
       each); top registers 551.0 to 592.7 ps; 5,268 hold buffers; setup
       +4.1 ps, hold +30.0 ps SS and +10.1 ps FF after repair
   * - global route (1,640 s)
     - setup +8.9 ps SS, hold +1.1 ps FF
     - before repair setup -24.6 ps SS; after: setup -9.1 ps SS (one
       endpoint, ``desc_valid`` into lane 6's credit in the descriptor
       router), hold +33.7 ps SS and +14.0 ps FF; 17 slew, capacitance
       and fanout violations after the first incremental route, 0 at the
       end of the stage; no overflow
   * - detailed route (1,879 s)
     - 0 violations
     - 0 violations, 0 antenna violations
   * - ECO (619 s), extracted
     - 2 slew and 202 hold swaps; 1 slew pin left
     - before: setup +1.5 ps SS, hold +9.5 ps SS and +0.9 ps FF; lane
       pins 327.6 to 344.2 ps trimmed to 320.3 to 324.8 ps by 26 swaps
       (lanes 1 to 3 with all five buffers SLVT); 2 clock-edge swaps, no
       slew pin, no hold swap
   * - final, extracted (``6_report``)
     - setup +28.9 ps SS, hold +12.1 ps SS and +5.0 ps FF
     - setup +1.5 ps SS (a beat bit from the east side's beat stage into
       lane 4's gearbox), hold +9.5 ps SS and +0.9 ps FF (a skid bit into
       the east side's beat stage); 0 slew, capacitance and fanout
       violations
   * - cells, SLVT, utilization
     - 38,709, 0.9%, 52.5%
     - 43,289, 0.5%, 52.7%; channels 10.368 um
   * - scan shift
     - 81 of 81
     - 81 of 81 (``scripts/scan_shift``, 267 s)

Flat timing with R6 (``scripts/flat_timing``, two sessions at once on one
thread each, about 31 minutes a session):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Across a lane boundary (worst)
   * - SS func
     - +1.5 ps
     - +9.5 ps
     - setup in +103.9, out +162.7; hold in +64.6, out +31.1
   * - SS shift
     - +530.2 ps
     - +9.5 ps
     - hold in +64.6, out +31.1
   * - FF func
     - +137.3 ps
     - +0.9 ps
     - hold in +15.4, out +9.0 (lane 2's SRAM write address, T5: -0.4)
   * - FF shift
     - +665.9 ps
     - +0.9 ps
     - hold in +15.4, out +9.0

The clock report (``runs/clock_report_t6.txt``) passes every item. At SS:
lane pins 319.2 to 323.7 ps, 4.5 apart (T5: 28.4); every clk_core flop and
macro 486.1 to 583.3 ps, skew 97.2 ps (T5: 469.8 to 581.3, 111.5); top
registers 486.1 to 547.6 ps, lane registers 513.2 to 583.3 ps, SRAM write
clocks 504.5 to 529.1 ps; ch_clk at most 198.6 ps with skew at most 38.3
ps; regional gate enables at least +304.8 ps setup and +391.6 ps hold. At
FF the lane pins are 7.3 ps apart and the skew is 79.7 ps.

What is thin
------------

* The top keeps +1.5 ps of setup at SS and +0.9 ps of hold at FF, both on
  its own paths between the skid buffers, the beat stages and the
  gearboxes; flat timing reads the same figures. The threshold-swap ECO
  repairs no setup, and it now leaves hold in the clock trees alone, so
  these margins are what the global route stage left after extraction.
* The skew of 97.2 ps leaves 2.8 ps. The earliest sinks are the top's
  registers of columns 5 and 6 (486.1 ps); the latest are lane 2's flops,
  whose chain is all SLVT after the trim, so no later swap can move it.
* The flow's own check counts 17 clock pins over 60 ps at SS after the
  ECO (the specification's limit is at TT, which sign-off judges).

Sign-off
--------

``make signoff`` from a clean checkout of commit 60d25bd (build folder
reused, every stage up to date by the content of its inputs), with
``--record``, gave SIGNOFF PASS for the lane (27 checks) and SIGNOFF FAIL
for the top: 28 checks pass and ``clocks`` fails on clock slew at TT,
88.651 ps against 60 ps on 15 of 14,713 clock pins (worst
``u_status.desc_err_q[6]$_SDFF_PN0_/CLK``). The run's figures are those of
``runs/signoff.csv`` as committed at 860b970. The cause, the ungated
registers' leaf buffers reaching up to 46 um, is taken up in run T7
(``t7_top_leaf_split.rst``).
