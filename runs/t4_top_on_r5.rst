T4: the top rebuilt on the final views of lane R5
==================================================

Run T4 rebuilt the top from synthesis at commit e5bb823 (stage scripts of
9aa0530 and e5bb823), on twelve threads, on the final views of lane run R5,
so that every stage from placement on reads the same lane views (T3 mixed
R3's and R4's).

What changed from T3
--------------------

* Each regional gate's enable flop is kept apart from the lane's running
  flop in synthesis (a ``keep`` on both), so it is scanned like the others;
  the trunk script moves it and its inverter to the tap instead of cloning
  it.
* The placement's setup repair stopped on a regional gate's output in a
  trial on the placed lane's views (``RSZ-2008 buffering pin
  g_lane[7].u_lane_gate.u_gate.u_icg/GCLK: wire step options empty``); timing
  repair at the top now leaves clock gate outputs alone.
* The lane pins get a fine trim: the last buffer of each lane's delay chain
  takes the size that brings the pin nearest its target.
* The ECO's hold swaps leave the trunk, the branches, the delay chains and
  the regional gates alone.
* Setup is repaired at global route with 20 ps to spare (5 in T3), and the
  slew repair there keeps 20% of the limit free.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree (estimates at SS)
     - lane pins 342.7 to 367.5 ps, each within 2 ps of its target after
       the trim (before it, up to 9.5 ps off); top registers 569.9 to 614.4
       ps; SRAM write clocks 594.7 to 615.3 ps; SRAM read clocks 220.3 to
       229.0 ps; after repair setup -16.6 ps at SS, hold +7.5 ps at FF;
       2,101 s
   * - global route
     - no overflow; before repair setup -84.6 ps at SS, hold -22.0 ps at SS
       and -8.6 ps at FF; after setup repair -19.7 ps; at the end of the
       stage setup -48.4 ps at SS, hold +7.8 ps at FF, 23 pins over the
       slew limit; 3,155 s
   * - detailed route
     - 2,707 s on twelve threads, 0 violations at the end
   * - ECO, extracted, scan enable free
     - before: setup -13.6 ps at SS, hold -9.5 ps at SS and -14.3 ps at FF;
       5 slew, 3 clock-edge and 241 hold swaps to SLVT; 8 slew pins and 8
       clock pins over 60 ps (at SS) left; hold -8.5 ps at FF
   * - final, extracted (``6_report``)
     - setup -13.6 ps at SS (2 endpoints, gearbox ``read_word`` into
       ``u_lane7/sec_data``); hold +18.7 ps at SS and -8.5 ps at FF (4
       endpoints, ``scan_in`` ports into the lanes' ch_clk scan inputs);
       39,854 cells, 566 SLVT (1.4%)
   * - own scripts
     - SLVT 1.4%, gating share 95.8%, utilization 52.5%, seven channels of
       10.368 um, scan shift 81 of 81 chains

Global route
------------

The global route stage ended worse than its own setup repair: -19.7 ps
after the repair, -48.4 ps once the hold repair's cells were placed and the
changed nets routed again, with 23 pins over the slew limit. The worst path
ran from ``place5874`` (BUFx16f) over an unbuffered wire of 62 fF to
``u_lane7/sec_data[29]``::

     1   62.2   25.4   45.3  992.0 v place5874/Y (BUFx16f_ASAP7_75t_SL)
               1080.2  357.9 1350.0 v u_lane7/sec_data[29] (ple_lane)

The setup repair removed 21 buffers, and no slew repair follows the timing
repair and the last incremental route, so long wires that the repair made
reach the detailed router as they are. Extraction read the same path far
better (-13.6 ps), but the slew misses stayed (wire5374/A 429 ps on the
channel reset path, the descriptor buffer inputs of lane 2 at 354 ps).
Skipping buffer removal in the repair and a second slew and setup pass
after the incremental route are the fix; a trial of it on T4's clock tree
database was stopped unfinished to leave the cores to CI. The stage's
script is shared with the lane, whose clock tree is to be built again for
its clock-edge miss, so both levels take the change together.

Clock report and flat timing (``scripts/flat_timing``, T4 with lane R5)
------------------------------------------------------------------------

::

   RESULT flat_timing SS/func -79.6/15.1 FAIL
   RESULT flat_timing SS/shift 415.0/15.1 PASS
   RESULT flat_timing FF/func 151.9/-8.5 FAIL
   RESULT flat_timing FF/shift 586.6/-8.5 FAIL
   RESULT clock_report ple_top clk_core 478.1-551.6 skew 73.5 at SS, lane pins 15.4, ch_clk max 203.6 skew 35.9, gate enable setup 301.6 hold 210.9 FAIL
   lane clock pins 286.2 289.2 294.6 286.6 294.9 301.6 297.3 293.5 (spread 15.4)

The trim brought the lane pins within the 20 ps window (T3: 22.7 ps). The
insertion window misses its floor by 1.9 ps at the earliest flops of lanes 0
and 3: R5's lane tree starts earlier than R4's (191.4 ps against the 256 ps
mean that the balance assumes), so the balance's lane latency wants
updating. Flat setup reads -79.6 ps on the gearbox beats into the lanes'
beat skid (``g_lane[6].u_gearbox.read_word[4]`` to
``u_lane6/u_beat_skid.out_data[41]``), while the top reads the same inputs
at -13.6 ps against the lane's timing view: the view is optimistic on them
by tens of picoseconds, which makes it the first suspect for the next run.

.. image:: ple_top_clock_trunk_t4.png
   :alt: ple_top clock trunk of run T4: clk_core in red, the channel clocks in blue

.. image:: ple_top_routed_t4.png
   :alt: ple_top routed in run T4: lanes in blue, SRAMs in orange, top cells in green

The clock trunk and the routed top of T4 (``scripts/layout_picture.py`` on
``6_final.odb``).
