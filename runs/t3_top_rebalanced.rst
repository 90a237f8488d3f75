T3: the top with its clock balance aimed at extracted insertion
===============================================================

Run T3 rebuilt the top from placement with the stage scripts of commit
dbc79a7 (ECO stage of 4e8a982), on eight threads. It was placed, clocked and
globally routed on the views of lane run R3; detailed routing, the ECO and the
final stage read R4's views, which differ from R3's by the hold swaps inside
the lane (the lane view's clk_core latency at SS moved from 200.3-251.6 ps to
176.4-247.8 ps). A later ``make`` therefore rebuilds the top on R4's views.

What changed from T2
--------------------

* The clock balance aims at 537 ps of extracted clk_core insertion at every
  flop and SRAM (the middle of 480 to 595 ps). It still works on placement
  estimates, with the offsets that T2's flat clock report showed against its
  tree stage: 46 ps at the top's registers, 65 ps at the SRAM write clocks,
  62 to 85 ps at the lane pins. Each lane pin now has its own delay chain.
* Every ``repair_design`` of the top runs with the scan enable free (T2: 534
  ps of slew at lane 0's gate).
* The ECO stage swapped threshold flavours (``ECO_REPAIR=vt``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree (estimates at SS)
     - top registers 570.6 to 608.5 ps, SRAM write clocks 594.4 to 605.5 ps,
       lane pins 350.5 to 370.3 ps (chains of 2 BUFx2 for lanes 0 to 3 and 3
       for lanes 4 to 7, from 0 in T2), SRAM read clocks 219.8 to 229.3 ps
   * - global route
     - setup -122.4 ps at SS before repair (gearbox ``read_word`` into
       ``u_lane7``), +0.3 ps after; hold +9.3 ps at FF; no overflow
   * - detailed route
     - 2,122 s, 0 violations at the end
   * - ECO, extracted, scan enable free
     - before: setup -38.1 ps at SS, hold -33.1 ps at SS and -17.8 ps at FF;
       17 slew drivers and 525 cells on capture clock paths swapped to SLVT
       (83 of them in the delay chains below the top's clock gates); 5 slew
       pins left; setup -15.8 ps
   * - final, extracted
     - setup -15.8 ps at SS; hold -33.1 ps at SS and -17.8 ps at FF, both on
       ``scan_in[35]`` into ``u_lane3`` (ch_clk3); 38,891 cells, 718 SLVT
       (1.8%)

The hold miss on the scan inputs is a top port into a lane pin: no swap on a
capture clock path reaches it, and the flow's hold repair at global route
left it at +9.3 ps on R3's views. The setup miss is the gearbox beat path of
T2 again. The ECO's hold swaps in the gate delay chains work against the
balance that those chains set; the stage should leave the clock trunk's
chains alone.

No whole ``signoff run`` of T3 was made in this session; T2's stands as the
top's sign-off record. Flat timing and the clock report on T3 follow below.

Flat timing (``scripts/flat_timing``, T3 with lane R4)
-------------------------------------------------------

::

   RESULT flat_timing SS/func -53.7/7.1 FAIL
   RESULT flat_timing FF/func 151.1/-2.4 FAIL
   RESULT clock_report ple_top clk_core 480.2-562.5 skew 82.3 at SS, lane pins 22.7, ch_clk max 208.3 skew 40.8, gate enable setup 348.2 hold 209.5 FAIL
   lane clock pins 283.6 284.7 297.4 298.2 302.8 306.3 295.8 293.4 (spread 22.7)

The insertion window is met (T2: 449.2 to 520.7 ps). The lane pins came out
22.7 ps apart: lanes 0 and 1, with two delay buffers, are 10 to 20 ps early
against the others, so T2's lane-by-lane offsets did not carry over to the
new routes; one BUFx2 step (about 20 ps) is also too coarse for a 20 ps
window.
