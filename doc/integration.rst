Erigeron-PLE integration notes
==============================

``ple_top`` is one hard macro of 823.824 x 199.800 um in ASAP7. It takes host
sectors and descriptors on ``clk_core`` at its north edge, lays them out in
eight copies of the hardened lane ``ple_lane`` along its south edge, and drives
eight flash channels, each on a separate ``ch_clk[i]``, from pins below its
lane. The register port on ``cfg_clk`` enters at the west edge. What the ports
and registers do is given in the *Erigeron-PLE interface*.

The figures below are from the final database of top run T9 (the top on the
final views of lane run R6) and its flat timing with R6 (T9+R6). The outline,
pins and grid have not changed since run T4, and the positions below were read
back from T9's database.

Outline and floorplan
---------------------

The die is 823.824 x 199.800 um with a 1.08 um core margin on each side.
The width follows from the lane row and the height from 52% utilization,
as the *Erigeron-PLE specification* derives in its section "Floorplan".
From south to north the macro holds four bands.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - Port buffers
     - 1.08 to 5.40
     - buffers of the channel pins
   * - Lane row
     - 5.40 to 101.52
     - ``u_lane0`` to ``u_lane7``, all R0, at a pitch of 98.064 um
   * - Macro band
     - 103.68 to 137.28
     - four ``fakeregfile_128x64`` above each lane, in two pairs whose pin
       edges face an 8 um channel
   * - Top logic
     - 139.44 to 198.72
     - ingress and descriptor router at the centre, gearbox i above lane i,
       register port at the west end

.. list-table::
   :header-rows: 1

   * - Lane
     - x (um)
     - Channel pins, x (um)
     - ``ch_clk[i]``, ``rst_ch_n[i]``, x (um)
   * - 0
     - 25.056 to 112.752
     - 55.4 to 81.8
     - 68.0, 69.1
   * - 1
     - 123.120 to 210.816
     - 154.6 to 180.9
     - 166.3, 167.3
   * - 2
     - 221.184 to 308.880
     - 251.8 to 278.2
     - 264.1, 265.5
   * - 3
     - 319.248 to 406.944
     - 350.3 to 376.9
     - 362.4, 363.4
   * - 4
     - 417.312 to 505.008
     - 447.6 to 474.1
     - 460.2, 460.7
   * - 5
     - 515.376 to 603.072
     - 546.9 to 573.9
     - 558.4, 558.9
   * - 6
     - 613.440 to 701.136
     - 644.1 to 671.0
     - 656.7, 657.2
   * - 7
     - 711.504 to 799.200
     - 741.2 to 768.1
     - 754.5, 755.0

The channels between lanes are 10.368 um wide (T9).

Pins
----

Signal pins sit on three edges, at least 0.5 um apart and at least 2 um from
the corners. The east edge has no pins. North and south pins are on M3 and
M5, west pins on M4. The positions below are pin centres in the final
database of T9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Position (um)
   * - north
     - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 35 and 72
       to 80
     - M3, M5
     - x 98.8 to 247.0
   * - north
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``s_axis_tdest``
     - M3, M5
     - x 302.9 to 403.3
   * - north
     - ``clk_core``, ``rst_core_n``
     - M3
     - x 411.8, 415.8
   * - north
     - ``desc_data``, ``desc_valid``, ``desc_ready``
     - M3
     - x 420.3 to 453.1
   * - north
     - ``stat_lane_ready``, ``stat_desc_ready``, ``stat_lane_active``,
       ``stat_rate_pending``, ``stat_error``
     - M5
     - x 478.3 to 491.5
   * - north
     - ``scan_in`` and ``scan_out`` of chains 36 to 71
     - M3, M5
     - x 577.0 to 790.8
   * - west
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``, ``cfg_clk``, ``rst_cfg_n``
     - M4
     - y 139.8 to 197.4 (``cfg_clk`` at 168.3)
   * - south
     - channel i (``chan_*`` bits ``[i*W +: W]``), ``ch_clk[i]``,
       ``rst_ch_n[i]``
     - M3, M5
     - below lane i, see the table above

Power grid
----------

The macro has one supply pair, VDD and VSS. Its supply pins are the M9
straps, 38 of each net, 1.6 um wide, running north to south over the whole
core (y 1.07 to 198.73 um). VSS straps start at x = 4.28 um and VDD straps at
x = 7.48 um, both at a pitch of 21.6 um. The chip connects its grid or bumps
to these straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails, 0.018 um, on the 0.54 um row pitch
     - standard-cell area
   * - M5
     - 0.12 um, pitch 5.4 um
     - outside the lanes, meeting the SRAMs' M4 supply pins
   * - M6
     - 0.288 um, pitch 5.4 um
     - outside the lanes
   * - M7
     - 0.544 um, pitch 10.8 um
     - everywhere, landing on the lanes' M6 supply pins
   * - M8
     - 1.6 um, pitch 21.6 um
     - everywhere
   * - M9
     - 1.6 um, pitch 21.6 um, the supply pins
     - everywhere

The static drop limit of 3% is shared between the levels, 1% in the lane and 2%
at the top. The drop on record is 0.19% in the lane (R6) and 1.88% at the top
(T9, 1.85% on VSS), both estimates because they rest on the SRAM's typical-only
model. The top's figure feeds each net along the whole length of its M9 straps,
and the drop of the chip up to the straps therefore comes on top of it. The
specification plans one bump pair for each lane column in each of two rows.
That spread has not been analysed.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the macro
     - Left to the chip
   * - M1 to M6
     - the lanes (all of M1 to M6 over each lane), the top's signals and
       clock nets from M2, the grid
     - nothing
   * - M7
     - the top's signals over the whole die, the grid
     - nothing
   * - M8, M9
     - the grid only
     - the space between the straps (16.8 um of each 21.6 um)

The table below gives the top's routed wire of T9 by layer, outside the lanes,
read from its final database. Clock nets are the nets of the clock trees. None
is on M8 or M9, and the lane (R6) routes on M2 to M6. Global routing is asked
to keep the clock nets on M4 to M7, and the routed clock nets have almost no
wire on M7 (0.2 um). The clock wire on M2 and M3 is on the leaf nets. The
global router applies the clock layers only to clock nets that drive no
register, so the 1,180 leaf nets of T9's global route took the signal layers.
84% of the clock nets' M2 and M3 wire lies in pieces of at most 3 um. The
longest pieces are the eight ``ch_clk`` port nets, about 47 um of M2 each
along the south edge, and leaf nets up to 17.5 um. The clock slew at TT is 53.365 ps
against the limit of 60 ps with this wire in place (T9's sign-off run).

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal nets (um)
     - Clock nets (um)
   * - M2
     - 104,464
     - 11,031
   * - M3
     - 182,222
     - 13,991
   * - M4
     - 189,459
     - 15,144
   * - M5
     - 74,927
     - 6,752
   * - M6
     - 155,110
     - 1,979
   * - M7
     - 10,069
     - 0

Over-the-macro routing on M8 and M9 has not been checked against the macro's
grid by any run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Uncertainty, setup / hold
     - Insertion inside the macro
   * - ``clk_core``
     - 1.125 GHz (888 ps), from the controller PLL
     - 25 / 8 ps
     - 480 to 595 ps at SS at every flop and macro pin, 100 ps skew
   * - ``ch_clk[i]``
     - 450 MHz (2,222 ps), one per channel, asynchronous to all others
     - 65 / 8 ps
     - at most 450 ps, 80 ps skew
   * - ``cfg_clk``
     - 100 MHz (10 ns), asynchronous
     - 300 / 8 ps
     - not specified

The ``clk_core`` window is where the chip's write buffer and channel
encoders are matched. The chip must balance its ``clk_core`` sinks that
exchange data with the macro to the pin arrival plus 480 to 595 ps at SS.
The macro's trunk reaches the regional gate above each lane at 204 to 217 ps
at SS (T9+R6) and pads the rest so that each register lands in the window.
In scan shift all clocks run at 100 MHz, and ``scan_en`` opens all regional
gates.

.. list-table::
   :header-rows: 1

   * - Measured insertion (ps)
     - SS
     - FF
     - Run
   * - ``clk_core``, every flop and macro pin
     - 499.5 to 585.2 (skew 85.7)
     - 305.3 to 386.2 (skew 80.9)
     - T9+R6
   * - ``clk_core``, the eight lane clock pins
     - 318.4 to 327.0 (8.6 apart)
     - 206.5 to 218.8 (12.3 apart)
     - T9+R6
   * - ``ch_clk[i]``, lane flops and SRAM read clocks
     - 158.9 to 198.4 (skew at most 37.9)
     - 99.2 to 132.3 (skew at most 32.1)
     - T9+R6
   * - ``cfg_clk``, register port flops
     - 54.0 to 67.5
     - 32.5 to 40.4
     - T9

The lane pins are set last, on the extracted routed database, by threshold
swaps in their delay chains and, where a chain has no swap left, in the
cells above the lane's regional gate (run T9). The figures of T9+R6 come
from the clock report of ``scripts/flat_timing``
(``runs/clock_report_t9.txt``), those of ``cfg_clk`` from the flow's final
report of T9 with the top's own parasitics.

Port budgets
------------

Each budget counts from the mean arrival of the port's clock at the macro's
registers on that clock, at each corner. An input budget is the time that the
chip's path may take, from its clock edge to the pin, and an output budget is
the time that the chip's path may take from the pin to its register,
including setup. Minimum delays are 0 ps. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs see 5 fF. Channel i's ports are the bits
``[i*W +: W]`` of each vector, and they are timed on ``ch_clk[i]``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Budget, in and out
   * - Sector ingress
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tdest``
     - ``s_axis_tready``
     - ``clk_core``
     - 355 ps
   * - Descriptors
     - ``desc_data``, ``desc_valid``
     - ``desc_ready``
     - ``clk_core``
     - 490 ps
   * - Status
     -
     - ``stat_*``
     - ``clk_core``
     - 445 ps
   * - Channel i
     - ``chan_ready[i]``
     - ``chan_valid``, ``chan_data``, ``chan_keep``, ``chan_die``,
       ``chan_cw``, ``chan_word``, ``chan_rate``, ``chan_first``,
       ``chan_last``
     - ``ch_clk[i]``
     - 1,000 ps
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 5,000 ps
   * - Scan chain c
     - ``scan_in[c]``
     - ``scan_out[c]``
     - the chain's clock (see "Scan")
     - 250 ps
   * - Resets
     - ``rst_core_n``, ``rst_ch_n[7:0]``
     -
     - none
     - none at the pin (inside, at most 888 ps to the synchronizers and no
       hold check)
   * - Register port reset
     - ``rst_cfg_n``
     -
     - none
     - none at the pin (inside, at most 10 ns to the synchronizer and no hold
       check)

``scan_en`` is a constant in each mode (0 in function, 1 in shift), and the
macro therefore does not time its transitions. All port budgets are met at SS
and FF in the top's whole sign-off run on T9, whose slack check passes.

Resets
------

Each reset is active low, asserted asynchronously and released through a
synchronizer in every domain that it resets. It must be held low for at
least 8 cycles of the slowest clock that it resets, with those clocks
running. That is 17.8 ns (8 ``ch_clk`` cycles) for ``rst_core_n`` and
``rst_ch_n[i]``, and 80 ns for ``rst_cfg_n``. ``ch_clk[i]`` may stop after
those 8 cycles of a channel reset (*Erigeron-PLE interface*, section
"Concurrent events"). A gated lane gets its clock back by itself in either
reset, at the edges that the interface's section "Status" gives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Afterwards
   * - ``rst_core_n``
     - the top's ``clk_core`` domain and all lanes on both clocks, with the
       rate table back at 0xE4, ``GATE_CTRL`` at 1, ``FLUSH`` and the counters
       at 0
     - All lanes are in service. A register access in progress completes.
   * - ``rst_ch_n[i]``
     - lane i on both clocks and what the top holds for lane i
     - Lane i is out of service until firmware writes 1 to bit i of
       ``FLUSH``. The other lanes run on.
   * - ``rst_cfg_n``
     - the ``cfg_clk`` side of the register port
     - An access in progress takes effect once or not at all.

At power-up the clocks run, all resets are asserted together and released in
any order. A channel reset that is still asserted when the core reset ends
leaves its lane in service, and no ``FLUSH`` write is needed after power-up.
A channel reset asserted later takes its lane out of service. Firmware then
holds lane i's traffic, writes 1 to bit i of ``FLUSH`` and resumes after
``reg_ack``. For a host that follows ``stat_lane_ready`` and
``stat_desc_ready`` of every lane, this gives a restart at a descriptor and
sector boundary. The *Erigeron-PLE interface*, section "Clocks and resets",
gives the outcome at each port.

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``,
with an 8-bit byte address and 32-bit data. The host drives ``reg_addr``,
``reg_write`` and ``reg_wdata`` no later than the edge at which it raises
``reg_req``, holds all four until it sees ``reg_ack``, then lowers
``reg_req`` and waits for ``reg_ack`` to fall. The request crosses to
``clk_core`` through a synchronizer beside a held bus, and the acknowledge
comes back the same way, as in the reference document *Multi-Clock Domains*,
section "Handshaking Protocols". An access made during a core reset waits
for the reset to end. The register map is in the *Erigeron-PLE interface*,
section "Register port".

Scan
----

The macro has 81 chains behind ``scan_in[80:0]`` and ``scan_out[80:0]``,
stitched by clock domain, and ``scan_en`` for all of them. Lane i's nine
chains pass straight through ports 9i to 9i+8. All scan flops are
``SDFHx1``, which has only an inverted output. A chain of odd length therefore
shifts out the inverse of what went in. The reset synchronizers are not scan
flops. The shift simulation on the final netlists passed for all 81 chains
(T9) and for the lane's 9 (R6).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
     - Run
   * - 9i to 9i+7, except 9i+4
     - ``clk_core``
     - 733
     - inverted
     - R6
   * - 9i+4
     - ``clk_core``
     - 732
     - true
     - R6
   * - 9i+8
     - ``ch_clk[i]``
     - 539
     - inverted
     - R6
   * - 72, 74, 76, 77, 79
     - ``clk_core``
     - 1,829
     - inverted
     - T9
   * - 73, 75, 78
     - ``clk_core``
     - 1,830
     - true
     - T9
   * - 80
     - ``cfg_clk``
     - 58
     - true
     - T9

The longest chain takes 1,830 shift cycles, 18.3 us at 100 MHz.

SRAM model
----------

The 32 ring SRAMs are ``fakeregfile_128x64`` from the kit, which has a
typical Liberty view only. The macro's timing therefore derates the SRAM by
10% early and late instead of 5%, and all figures that rest on the SRAM are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of the macro with its eight lanes
     - 226.7 mW (an estimate)
     - T9 (sign-off run in ``make signoff`` at 0a726df)
   * - Static IR drop
     - 1.88% at the top, 0.19% in the lane (estimates)
     - T9, R6
   * - Hold at the SRAM write inputs at FF
     - +14.3 ps at lane 4's write address (an estimate)
     - T9+R6

Results
-------

Top figures are from run T9 and its whole sign-off run (in ``make
signoff`` at 0a726df), the lane's from R6 and its sign-off run, and timing
across the hierarchy from flat timing of T9 with R6's netlist and parasitics
(T9+R6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
     - Run
   * - Outline
     - a rectangle about four times as wide as tall
     - 823.824 x 199.800 um (4.1 to 1), lane 87.696 x 96.120 um
     - T9, R6
   * - Utilization
     - 52% at the top, 58% in the lane
     - 52.7%, 57.5%
     - T9, R6
   * - Cells
     - about 15,000 at the top, 24,000 a lane
     - top 29,376 at synthesis and 43,082 routed, lane 24,720 and 26,909
     - P1 and T9, R6
   * - ``clk_core`` setup at SS
     - met
     - +10.2 ps at the top, +31.7 ps in the lane, +10.2 ps flat
     - T9, R6, T9+R6
   * - Hold at SS and FF
     - met
     - +1.2 ps at FF at the top, +3.0 ps in the lane, +1.2 ps at FF flat
     - T9, R6, T9+R6
   * - Regional gate enable slack
     - met at SS and FF
     - setup at least +300.5 ps, hold at least +202.2 ps
     - T9+R6
   * - SLVT share
     - at most 35%
     - 0.4% at the top, 0.7% in the lane
     - T9, R6
   * - Core flops behind a clock gate
     - at least 85%
     - 95.8% at the top, 96.0% in the lane
     - synthesis, unchanged since T4 and R5
   * - Routing
     - clean
     - The router reports 0 violations at both levels, and sign-off's
       routing, drc and lvs checks pass at both levels.
     - T9, R6
   * - Sign-off
     - SIGNOFF PASS at every level
     - lane SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks)
     - R6, T9

Open misses
-----------

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Run
     - What it means for the chip
   * - Reset bound in the top's Liberty views
     - 50.7 to 172.3 ps optimistic at SS against flat timing under the
       SDC's maximum delay (3.2 to 34.6 ps when timed as recovery)
     - T9
     - The resets' maximum delay across the boundary must be taken flat.

Release 1.1
-----------

Release 1.1 changes the top's function by an ECO on release 1.0's final
database, and leaves the lane as it is. A transfer for a lane in reset is
discarded at the head of its ingress skid, where release 1.0 held it until the
reset ended, and a transfer that waits for a lane in reset sets that lane's
``FLUSH`` bit (*Erigeron-PLE interface*, "Clocks and resets").

The frozen RTL, bench and flow scripts are unchanged, so ``make`` still builds
release 1.0's databases with the same stage stamps. The RTL change is the patch
``eco/ple_top_rtl.patch`` and the bench change ``eco/ple_top_bench.patch``.
``make eco`` applies both to copies under ``build/ple_top_eco/src``,
synthesizes the patched RTL for the equivalence check, and runs the ECO stage
(``flow/ple_top/eco_function.tcl``) on release 1.0's ``6_final.odb``. The
final, report, GDS, view and clock report stages then run on the ECO's
database as they do for release 1.0, into ``build/ple_top_eco``. The ECO's
sign-off configuration is ``signoff/ple_top_eco.toml``. It includes the top's
locked limits, compares its layout with release 1.0's database under
``[frozen]``, and bounds the cells and nets that the ECO may change.

The ECO finds its gates by the status block's register and net names. In each
lane it replaces the NOR2 that computes ``flush AND NOT lane_reset`` by a NAND2
of the same width and threshold flavour on the same site, with an inverter
beside it on its ``lane_reset`` input. For ``FLUSH`` it adds an OA21 at the
skids (either skid's held bit and ``lane_reset``) and an OR2 into the next
state ahead of the AND2 that gates the register with the core reset. The new cells are legalized with every other cell locked,
and only the nets whose pins changed are routed again.

In run F1 the ECO added 32 cells, removed the 8 NOR2s, and routed 74 nets
again, two of them release 1.0 nets whose pins the router could not reach
on their old wires (``flow/ple_top/eco_function_strip.txt``). The router's
report is empty, and the extracted database reads setup +23.0 ps at SS and
hold +1.4 ps at FF in the flow's report, and flat timing with the lane
reads setup +11.8 ps at SS and hold +1.4 ps at FF with the clock report
passing. The equivalence check against the patched RTL's synthesis passes. Release 1.1 is not signed off yet, so the
figures in "Results" and the hand-off remain release 1.0's.

A metal-only change was not possible. The layout holds no spare cells, and the
``FLUSH`` term needs two new gates in each lane. For the discard term alone the
layout already computes ``flush OR lane_reset`` as ``lane_excused``, but that
NAND2x1 sits beside the ``FLUSH`` registers about 190 um west of the skids.
Moving the discard loads onto it would have left the NOR2 and its input buffer
as dead gates and hung a 190 um wire on a x1 gate in the skid's head path. The
swap on the NOR2's own site keeps the discard term's wires short.

Hand-off
--------

``make handoff`` collects, for each level, the GDS, the final netlist, the
extracted SPEF (one set of extraction rules serves SS and FF, and the file is
copied once for each), the SDC of both modes (``func`` and ``shift``), and the
level's LEF abstract and Liberty models at SS, FF and TT, each model written in
a run of the timing tool with one corner loaded, from the functional SDC
without driving cells.
The top's GDS holds the layout of the lanes. The ``fakeregfile_128x64`` of the
kit has no layout. The 32 SRAMs are therefore empty cells in the GDS, and the
chip supplies their layout. The top's netlist instantiates ``ple_lane``, whose
netlist comes with the lane's hand-off.

The lane's models are tabled over data and clock slew with the derates in their
checks (within 5 ps of flat timing in run V1). The top's models come from
``write_timing_model`` and take the channel outputs' arcs from the lane's
views. ``scripts/view_check`` compares them with flat timing of the same
database at every port (run record *Hand-off views of the top against flat
timing (T9)*). On the data ports they read setup at SS at most 42.0 ps
optimistic (the ingress and descriptor inputs, whose model checks carry no
OCV) and hold at FF at most 27.6 ps optimistic. The other two checks read
the wrong end of the channel outputs' paths. There hold at SS is up to
240.9 ps optimistic and setup at FF up to 140.6 ps. Under the SDC's maximum
delay of 888 ps on ``rst_core_n`` and ``rst_ch_n`` (10 ns on ``rst_cfg_n``),
the reset inputs read 50.7 to 172.3 ps optimistic at SS, because the model's
reset arcs have the macro's clock insertion taken out while the bound ignores
clock latency. Timed as recovery at the clock edge against the clock of their
own synchronizers, in both sessions, the same arcs are 3.2 to 34.6 ps
optimistic at SS and 3.0 to 20.1 ps at FF. The chip can time the macro from
its models at SS for setup and at FF for hold on the data ports, and for the
resets' recovery against their clocks, with margins of 45 and 30 ps. It
should take hold at SS, setup at FF and the resets' maximum delay across the
boundary from the netlists and SPEFs, as ``scripts/flat_timing`` does.
