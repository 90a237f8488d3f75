F1: release 1.1's functional ECO on release 1.0's top
=====================================================

Run F1 applied release 1.1's change to the final database of release 1.0's
top (run T9, ``build/ple_top/6_final.odb`` with its SPEF) by the stage
``make eco-route`` (``flow/ple_top/eco_function.tcl``), then ran the final,
report, GDS, view and clock report stages on the result into
``build/ple_top_eco``. The lane is release 1.0's (run R6). Release 1.0's
stages kept their stamps (``STAGE_CHECK=1 make -k handoff`` lists all of them
up to date).

The change
----------

In each lane the ingress skids' discard term becomes ``flush OR
lane_reset``, and ``FLUSH`` is also set while the lane is in reset and a
transfer for it waits in either skid (``eco/ple_top_rtl.patch``). The
patched RTL was synthesized (``build/ple_top_eco/1_synth.v``) for the
equivalence check.

In the layout the discard term of each lane is one NOR2 of the inverted
``flush`` and ``lane_reset``. The stage finds it from the net
``lane_discard[i]`` and checks, through buffers and inverters, that its
inputs come from the registers ``u_status.flush[i]`` and
``u_status.lane_reset[i]``. Repair had swapped the two pins on lane 6, so
the stage takes each pin by its source. The NOR2 becomes a NAND2 of the same
width and flavour on the same site, fed by the inverted ``flush`` and by the
inverted ``lane_reset`` that the lane's ``lane_excused`` NAND2 already
reads. For ``FLUSH`` the stage adds an OA21 (both skids' held bits and
``lane_reset``) and an OR2 into the next state ahead of the AND2 that gates
it with the core reset. The held bits of three lane and skid pairs have no
net of their name in the layout, because the flow removed a buffer that
synthesis had put on them. The stage takes the net that drove that buffer
in release 1.0's scan netlist, which keeps its name in the layout.

First tries
-----------

The first version of the ``FLUSH`` term was an OA211 that also read the
synchronized core reset, ORed in after the AND2. That reconnected two
buffered reset nets of 14 and 33 loads across the status block, and so routed
them again. Its edit alone, written as a netlist without routing, passed the
sign-off command's equivalence check against the patched RTL's synthesis in
44 s, and release 1.0's netlist failed the same check on 272 registers, the
skids' and the status block's.

The routed tries stopped in the router's third pass on a pin of a net that
the ECO had not touched::

   [INFO DRT-0199]   Number of violations = 1549.
   [INFO DRT-0199]   Number of violations = 53.
   [ERROR DRT-1231] Pin g_lane\[3\].u_gearbox.g_slot\[0\].data_q\[83\]$_DFF_P_/SI does not have access point

The router keeps the wires of every net it did not strip and computes no
access points for their pins. When it rips such a net up near a marker, it
stops. A second route in the same session started from a damaged state
(18,929 markers after its first pass) and was stopped. Stripping that net as
well moved the stop to another scan input (``g_lane[2]``'s gearbox). The
stage now strips the nets listed in ``flow/ple_top/eco_function_strip.txt``
with the edited ones, and a new stop fails the stage with the net to add.
The ``FLUSH`` term was rebuilt to leave the core reset's nets alone.

Result
------

The stage's log, at commit 1ce892b on twelve threads::

   ECO: desc_held[3] is _22771_, the input of its removed BUFx2_ASAP7_75t_L
   ECO lane 6: NOR2x2_ASAP7_75t_SL _39680_ replaced by NAND2x2_ASAP7_75t_SL eco_lane_discard_6 at (409.590, 154.980); B net9496, A eco_lane_reset_n_6_net, Y lane_discard\[6\]
   [INFO DRT-0199]   Number of violations = 644.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 32 cells added (...), 8 cells removed (...), 74 nets routed again, 1 other nets rewritten by the router, 0 violations in the router's report, 1 markers in the database, detailed route 1114 s

The one net that the router rewrote beyond those it was given is
``ch_clk_sram_read_5_net``. The database's marker category holds one marker
while the router's report is empty, as in run T9's buffer round. The stage
took 1,929 s, of which about 11 minutes went to reading the database with
its constraints and SPEF and 19 minutes to detailed routing.

Timing of the routed, extracted database in the stage's own session (flow
report, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - SS
     - +10.2 ps
     - +23.0 ps
     - +14.1 ps
     - +14.1 ps
   * - FF
     - +165.3 ps
     - +166.2 ps
     - +1.2 ps
     - +1.4 ps

Release 1.0's worst setup path ran from ``u_status.lane_reset[7]`` through
the discard NOR2 into lane 7's credit status at the ingress. The NAND2 with
its inverter is faster there than the NOR2's rising output, and the worst
path is now a descriptor skid's lane field into a discard counter's clock
gate (+23.0 ps). The first routed try, whose NAND2 read the inverted
``lane_reset`` from the lane's column, read -174.3 ps at SS on the same
kind of path, and was replaced before any later stage ran.

The final stage's report on the ECO's final database reads the same
(setup +23.0 ps at SS, hold +1.4 ps at FF, setup +163.5 ps at FF). Its
clock report is release 1.0's within 1.2 ps: top registers at 499.5 to
558.9 ps at SS (release 1.0: 499.5 to 559.5 ps), the lanes' clk_core pins
at 319.1 to 327.7 ps, and regional gate enable slack of at least +300.5 ps
for setup at SS and +202.2 ps for hold at FF.

Checks on the ECO's final database (``build/ple_top_eco/6_final``), run by
hand on the ECO configuration with ``--only`` and a folder of its own
(``build/signoff_eco_partial``):

* lock, design, structure: pass.
* equiv against the patched RTL's synthesis: pass, 14,721 of 14,721
  registers' next states, 805 outputs and 8,000 macro inputs proved.
* frozen against release 1.0's ``6_final.odb``: pass, with ports, pins,
  pin order, outline, clock tree and placement unchanged but for the eight
  NOR2s that ``frozen.except`` names (543 s).
* goals: cells_added 32 (at most 32), cells_removed 8 (at most 8),
  cells_resized 0, cells_moved 0, nets_rerouted 74 (at most 74). The
  locked goals on channel utilization and die area had no figure in a run
  without the bench and the layout checks, so the check ended in an error
  for those two items.

The project's scripts on the ECO's database: ``scripts/slvt_share`` 0.4%
(187 of 43,106 cells SLVT), ``scripts/gating_share`` on the patched RTL's
synthesis 95.8%, ``scripts/floorplan_figures`` 52.7% and seven channels of
10.368 um, ``scripts/reset_xcheck`` on the patched RTL 0 control outputs
unknown after each of 11 resets. ``scripts/scan_shift`` on the ECO's netlist with release 1.0's chain list
shifts through 81 of 81 chains. ``scripts/flat_timing`` on the ECO's netlist
and SPEF with the lane's (run by hand into ``build/signoff/flat_timing_eco``)
passes in every session::

   RESULT flat_timing SS/func 11.8/12.9 PASS
   RESULT flat_timing SS/shift 525.9/12.9 PASS
   RESULT flat_timing FF/func 141.8/1.4 PASS
   RESULT flat_timing FF/shift 659.6/1.4 PASS
   RESULT clock_report ple_top clk_core 499.5-585.4 skew 85.9 at SS, lane pins 12.3, ch_clk max 198.4 skew 37.9, gate enable setup 300.5 hold 202.2 PASS

Release 1.0 read +10.2 ps setup at SS and +1.2 ps hold at FF flat, with
clk_core at 499.5 to 585.2 ps and skew 85.7 ps.

The bench of the patched RTL (``stall``, 24 of 24 items) gives 100.00% of
channel cycles on the seven running lanes while lane 6 is in reset with its
``ch_clk`` stopped. With release 1.0's ingress and status in place of the
patched files, the same run reads 53.84% and fails, as does ``rst_ch``.
Mutants (28 of 30 over all modules, 20 of 20 in control logic) and coverage
pass on the patched RTL.

Not run
-------

The ECO configuration's whole ``signoff run`` (its routing, drc, lvs,
timing, clocks, power and IR checks among them), its ``--release`` run, the
hand-off views of the ECO database and ``scripts/view_check`` on them, and
``make signoff`` from an empty build folder were not run. CI on a clean
clone of 1ce892b with an empty build folder passed every step in 1,767 s,
the ECO's bench, mutants and coverage among them, while flat timing ran
beside it. A whole sign-off
run of the top takes about four hours on eleven cores.
