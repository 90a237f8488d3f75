E1: buffer ECO on the routed lane, changed nets routed alone
==============================================================

Run E1 looked for the reason why the buffer ECO of runs R2, T2 and R3 made
the detailed router route the whole block again, and moved the buffer repair
into rounds of their own (``ECO_REPAIR=buffer``, ``flow/eco_route.tcl``).
Every trial ran on a copy of the lane's routed database of run R5
(``5_4_route.odb``, 0 router markers), on four threads at most, on a machine that
was busy with other layout runs (load 17 to 20 on 15 cores). Wall times are
therefore long, and they serve only to compare one trial with another.

What the router does with a routed database
-------------------------------------------

The installed detailed router (OpenROAD 26Q2) reads the wires of every
routed net when it loads the database. If any net has wires, it sets its
first three passes to incremental rip-up, which routes only the nets
without wires and those at markers and leaves every other wire as it was.
Its source is not installed, so this was read from its machine code
(``FlexDR::main`` and ``io::Parser::updateNetRouting``), and the window
trials below agree with it.

Track assignment still runs on every guide, so its line looks the same as
in the first route and is no sign of a full reroute::

   [INFO DRT-0157] Number of guides:     286674
   [INFO DRT-0184] Done with 126278 vertical wires in 4 frboxes and 93875 horizontal wires in 4 frboxes.

To count the nets that the router rewrote, we cut windows from the routed
lane, keeping only the cells and nets inside each. We wrote a DEF before
and after ``detailed_route`` and compared the routing of every net. In the
12 um window (451 cells, 286 nets), with ten nets stripped of their wires,
the router routed those ten and the five nets at the markers it found on
reading, and left the other 271 unchanged.

Each pass, however, goes over every tile, and it costs about as much as a
pass of a first route, whatever the count of nets to route. In the 36 um
window (4,115 cells, 3,368 nets):

.. list-table::
   :header-rows: 1

   * - Trial (36 um window)
     - Nets without wires
     - Pass 0 (wall / CPU)
     - Markers after pass 0
     - Nets rewritten
   * - unchanged database
     - 0
     - 6 min 17 s / 23 min 18 s
     - 236 (M1, M2 spacing)
     - 77 of 3,368
   * - every wire stripped
     - 3,368
     - 5 min 58 s / 21 min 54 s
     - 1,091
     - 2,583 of 3,368

So a buffer ECO on the lane costs at least one pass over the whole lane,
about 20 minutes on ten threads (R5's pass 0), even when 74 nets change.
Passes 1 and 2 are incremental too and cost as much again when markers are
left. The window trials skipped pin access (``-no_pin_access``) and read
the access points stored in the database; the 236 markers on an unchanged
window may come from that and were not looked into.

Why R2, T2 and R3 went wrong
----------------------------

The old ECO stage extracted the parasitics and then routed in the same
session, in all three runs. Extraction rewrites the routed wires in memory and drops the
router's patches (R2's record: 7,690 M2 minimum-area misses at sign-off
on a database written after extraction). The router then reads these
rewritten wires as its starting point. We repeated this on the unchanged
12 um window, with only ``extract_parasitics`` ahead of ``detailed_route``:

.. list-table::
   :header-rows: 1

   * - 12 um window, unchanged
     - Markers after pass 0
     - Result
   * - routed in a fresh session
     - 7
     - 281 of 286 nets unchanged
   * - extracted first, same session
     - 3,177
     - 9 nets broken, router stopped

The second trial ended with broken nets, as R3 did (``Error:
checkConnectivity break, net sec_data[55]``, then exit 139 after
1,671 s)::

   Error: _09854_ 2 pin not visited #guides = 6
   Error: checkConnectivity break, net _09854_
   [ERROR DRT-0206] checkConnectivity error.

R2 and T2, with 420,000 and 1.2 million markers in their first pass, most
likely saw the same effect at block scale, although their logs were not
kept. The global route was not the cause, since R3's incremental global
route kept every guide and still crashed.

The fix
-------

``ECO_REPAIR=buffer`` runs each round in a session of its own, started by
the ECO stage. The round reads the routed database (``5_4_route.odb``, then
the previous round's output) and the SPEF extracted from it. It repairs
slew, capacitance, setup and hold with buffers and sizing, with the scan
enable free, inside ``global_route -start_incremental`` and
``-end_incremental``. It locks every unchanged cell around
``detailed_placement`` and strips the wires of every net whose pins changed
or moved. It then runs ``detailed_route`` without having extracted. Only
after ``write_db`` does it extract, for the timing report and the next
round. A round counts the untouched nets whose wires the router rewrote.
The stage stops after three rounds (``ECO_ROUNDS``), when no misses are
left or when a round changes nothing. Cells matching a level's
``eco_fixed_cells`` and the nets they drive are marked dont-touch in the
database during the repair. The
threshold-swap ECO (``ECO_REPAIR=vt``, the default) is unchanged.

Lane trial of the new stage
---------------------------

The stage ran once on the copy of R5's routed lane, with ``ECO_REPAIR=buffer
ECO_ROUNDS=1`` and ``LEVEL_DIR`` on the copy. It was stopped during the
router's pass 0, when the round's session reached 11.6 GB:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - before, extracted, scan enable free
     - setup +26.5 ps at SS; hold -7.0 ps at SS and -8.8 ps at FF
   * - repair
     - 38 hold endpoints, 37 hold buffers, no setup or slew repair (the
       same repair in a separate session read hold +10.7 ps at SS and
       +5.0 ps at FF on the estimates)
   * - nets routed again
     - 74 (guides 286,674 before, 286,815 after)
   * - pin access / track assignment
     - 6 min 39 s / 28 s (all 232 unique cells, all guides)
   * - router pass 0, at 60%
     - 27 min 59 s, 613 markers, 11.1 GB (R5's first route: 7 min 31 s on
       ten threads)

Pass 0 went at the pace of a first route: 60% in 28 minutes on four
busy threads, against R5's 7.5 minutes on ten. On ten threads a buffer
round of the lane therefore needs about 20 minutes for each pass that
leaves markers, and up to three such passes, plus about 8 GB to 12 GB of
memory.

Not checked
-----------

The lane trial did not finish its route, so the count of untouched nets
that the router rewrote on the whole lane (the round reports it), the
markers left, the timing after the round and the stages after the ECO were
not seen. The 613 markers at 60% of pass 0 may be of the same kind as the
236 on the unchanged window, or come from the new buffers. Neither was
looked into, nor was whether the window's markers come from
``-no_pin_access``. The stage has not run on the top, so its hold on
``eco_fixed_cells`` is written but not exercised. The router's options
``-save_guide_updates`` and ``-clean_patches`` were not tried. Clearing
the guides of the untouched nets cut track assignment on the lane to the
guides of the nets to route (614 in place of 286,674) but did not speed
up pass 0, and on the 12 um window it left seven markers after five passes
where keeping them left none, so the stage keeps every guide. The Makefile
does not yet list ``flow/eco_route.tcl`` or ``ECO_REPAIR`` in the ECO
stage's stamp.
