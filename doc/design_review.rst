Erigeron-PLE design review
==========================

The architecture plan of Erigeron-PLE was reviewed before design work by readers
who had only the requirements and the plan. Each reader looked for one kind of
fault (ordinary operation, limits and mode changes, or budgets), worked concrete
cases through the plan step by step and reported only faults that could be shown
with a failing case. Each finding was checked against the plan, and its fix is
now part of the *Erigeron-PLE specification*. The last column names the
testbench run, as planned in the specification's section "Verification plan",
or the flow run that covers the finding.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A sector that starts at byte 4 of ring word 7 must write word 7 (bank 3,
       row 1) and word 8 (bank 0, row 2) in one beat. With one write address and
       byte mask shared by the banks, bank 0 is written at row 1, which is word 4
       and may still be unread, and the mask overwrites half of word 7.
     - high
     - Each bank gets its own write enable, 7-bit row and 8-bit byte mask at the
       lane port. Only the rotated data word is shared.
     - ``straddle`` (rotated sectors at each ring word position mod 4 and across
       the wrap from word 511 to 0, checked byte for byte), ``workload``
   * - 2
     - ``rst_ch_n[5]`` pulses while lane 5 is gated and idle. The drain clears its
       read pointer, but the core side gets no clock edge to reset on, so its
       write pointer stays at 412 and the drain sends 412 stale words. A core
       reset or a scan shift on a gated lane does the same.
     - high
     - The regional gate is open while either reset of the lane is asserted and
       for at least four cycles after the release, and its enable flop resets to
       on.
     - ``rst_ch``, ``rst_core`` (each on a gated idle lane and on a busy one,
       with an access in the first cycle after the release)
   * - 3
     - At a commit, die d's open stripe S1 has rate 0 and its next stripe S2 will
       have rate 3. A 4 KiB footprint at S1 offset 66,444 bytes puts 500 words
       into S2, but a record and tags with one rate place all 500 in codeword 0,
       which holds 496 words at rate 3. A commit between the take of that sector
       and its first byte in S2 also gives S2 two rates.
     - high
     - A straddling footprint is carried as two segments, each with its own
       stripe's rate. A stripe's rate is fixed when the aligner takes the first
       descriptor whose footprint reaches into it.
     - ``ratechange`` (4 KiB straddles at stripe ends of each die before, during
       and after the commit), ``straddle``
   * - 4
     - ``rst_ch_n[2]`` asserts while lane 2 holds 6 of the 16 beats of sector X.
       Discarding during the reset means accepting transfers in reset, and after
       it the rest of X is paired with the next descriptor, which shifts all
       later sectors without any error.
     - high
     - Both domains of the lane reset together, and transfers for the lane are
       back-pressured during the reset. Afterwards the lane is out of service,
       discarding and counting what is sent to it, until firmware clears its
       ``FLUSH`` bit, which gives a clean restart at a descriptor and sector
       boundary.
     - ``rst_ch`` (reset in mid-sector, no port accepting in reset, restart
       through ``FLUSH``, exact data afterwards)
   * - 5
     - The drain has stopped at read pointer 100 and the write pointer is at 611.
       A full test on complete words finds room, and a split beat then writes
       bytes 0 to 3 of word 612, which is the unread word 100.
     - medium
     - A partly written word counts as occupied in the full test, so the writer
       stops one word earlier.
     - ``backpressure``
   * - 6
     - Lane 3 is gated with ``desc_ready`` frozen at 1. A descriptor reaches its
       port two cycles after acceptance, before the clock is back, and is lost.
       Sector beats that arrive ahead of their descriptor are lost the same way.
     - medium
     - The top presents a transfer to a lane only once its gate has been open
       for a full cycle, and keeps the lane running while it holds a descriptor
       or beat for it.
     - ``gating`` (transfers in each cycle of a wake-up, assertion on the
       four-cycle wake rule)
   * - 7
     - On ``rst_core_n`` alone the Gray write pointer falls from 412 to 0 at one
       edge while the drain learns of the reset through a separate synchronizer,
       so it can read 619 words or a pointer that never existed. A register
       read's acknowledge and data can also be cleared under a ``cfg_clk`` edge,
       in about 9% of reads.
     - medium
     - The drain's reset asserts together with the core's. The register port's
       acknowledge and read-data registers are cleared by the handshake, not by
       ``rst_core_n`` in mid-transfer.
     - ``rst_core`` (in mid-traffic and during a register read, at several phase
       offsets of the clocks)
   * - 8
     - 24,000 cells with about 4,700 scan flops need about 3,260 um2 at the scan
       netlist. That is already 58% of a 70 x 80 um lane, and repair, the clock
       tree and hold buffers then add 8 to 24%.
     - medium
     - The lane is planned at about 76 x 84 um, the lane pitch at about 86 um and
       the top at about 730 x 180 um, all to be set again from the first
       synthesis.
     - run P1, the first synthesis and placement of both levels, in which the
       lane came out at 87.7 x 96.1 um (52.7% placed), the pitch at 97.9 um
       and the top at 823.8 x 199.8 um
   * - 9
     - A tag carries die, codeword, word, rate and keep edges but no length, so
       the drain can't tell a 67-word sector from a 515-word one and tags the
       next sector wrongly.
     - low
     - Each tag carries the sector's length in words.
     - ``workload`` (mixed sizes, tags of each beat checked)
   * - 10
     - Die 0's stripe is open at class 1 when a descriptor for die 0 names
       class 2. Changing the stripe's rate breaks the rate of the words already
       laid, and opening a new stripe breaks the packing.
     - low
     - A die's class changes only at a stripe boundary. A mismatching descriptor
       is laid out at the open stripe's rate and flagged as a descriptor error.
     - ``errors`` (flag and layout checked)

The budget reader also worked the following figures by hand. They are estimates
until the named runs confirm them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Budget
     - Hand estimate
     - Confirmed by
   * - Regional gate enable, setup slack at SS (derived in the specification,
       section "Clock plan")
     - about 360 ps
     - 301.6 to 367.0 ps, flat and extracted (top run T4 with lane run R5),
       and at least +300.5 ps in the final top (T9 with R6)
   * - Regional gate enable, hold slack at FF
     - about 190 ps
     - 210.9 to 247.0 ps, flat and extracted (T4 with R5), and at least
       +202.2 ps in the final top (T9 with R6)
   * - SRAM write path, hold repair
     - about one hold buffer per SRAM input
     - placement, clock tree and hold repair of the top
   * - Running-offset loop of the layout unit at SS
     - about 490 ps
     - run P1, in which the loop is the lane's worst path after placement
       (22 gates and 751 ps of arrival, with +28.3 ps of slack)
   * - 64-bit CRC update of the aligner at SS
     - about 450 ps
     - first synthesis of the lane
   * - ``clk_core`` insertion window of 480 to 595 ps
     - met only at SS, where the plan places it
     - 478.1 to 551.6 ps at SS, 1.9 ps under the floor at lanes 0 and 3, and
       311.2 to 361.7 ps at FF, flat and extracted (T4 with R5). The final top
       reads 499.5 to 585.2 ps at SS (T9 with R6, see L3).

Second review
-------------

A second review of the specification, done the same way, found four cases that
the plan had left open. Each is now a rule of the *Erigeron-PLE specification*.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - A 4 KiB descriptor of class 2 straddles the end of die 1's class-1 stripe.
       The plan does not say whether the next stripe takes class 1 or class 2, so
       both its rate and whether the next class-2 descriptor is flagged depend on
       an unwritten choice.
     - medium
     - A straddling descriptor's class sets the class of the stripe it enters,
       without an error. Every other descriptor, and the straddler in its first
       stripe, is checked against the stripe in which it starts.
     - ``straddle`` (straddler of a new class), ``errors``
   * - b
     - ``rst_ch_n[3]`` asserts 100 ps before a ``clk_core`` edge. A reset
       synchronizer whose output drives synchronous-reset logic directly makes
       ``sec_ready`` fall in mid-cycle, so the gearbox can count a beat that the
       lane never took. If the core side also clears its Gray write pointer
       before the drain is in reset, the drain sees the pointer jump.
     - high
     - Two plain flops follow each asynchronous reset synchronizer, so assertion
       is synchronous too. Transfers stop first, and the Gray pointers are
       cleared only once both domains' reset state has crossed.
     - ``rst_ch``, ``rst_core`` (at several phase offsets), clock-domain crossing
       check of the sign-off run
   * - c
     - ``stat_desc_ready[4]`` falls only when the top has no room left for
       lane 4. A host that sees the fall late still has up to four descriptors in
       flight, the extra ones meet ``desc_ready`` low, and the shared descriptor
       stream stops for all lanes.
     - medium
     - ``stat_desc_ready[i]`` falls while the top can still take the four
       descriptors that a host can have in flight, and ``stat_lane_ready[i]``
       does the same for beats.
     - ``stall``
   * - d
     - A change for class 1 is pending when ``rst_ch_n[6]`` asserts while lane 6
       has a noted stripe. The reset discards the rest of that stripe and the
       lane stays out of service afterwards, so a controller that waits for
       lane 6 to complete the stripe keeps the change pending for good.
     - medium
     - The rate-change controller treats a lane in reset or out of service as
       drained, and the lane drops its notes.
     - ``ratereset``

Layout findings
---------------

A read of the first full pass (lane run R5, top run T4) found four places
where the layout, rather than the plan's logic, set the result (L1 to L4).
The runs that followed found three more (L5 to L7). Each fix changes how the
design is laid out, and the last column names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Finding
     - Severity
     - Fix
     - Shown by
   * - L1
     - The drain's registers spread from the SRAM read data at the lane's
       north edge to the channel pins at its south edge, and one leaf buffer
       of the ch_clk tree drove eight of them over 46 um. Its edge was
       62.2 ps at TT against 60 ps.
     - medium
     - The ch_clk domain, found by tracing the ch_clk pin through its clock
       gates, is placed in a region beside the pin at the middle of the
       south edge. Leaf clusters of the lane's trees are at most 20 um
       across. The read data has most of the 2,222 ps cycle to cross the
       lane.
     - lane run R6 (worst TT clock edge at global route 24.9 ps on ch_clk)
   * - L2
     - Left to the placer, the eight gearboxes sat at the top's centre, and
       the beats into lanes 0 and 7 crossed about 400 um inside the lane's
       budget of 250 ps.
     - high
     - Each lane's output stage, the cells that drive only that lane's beat
       and descriptor inputs, is placed in a region right above its SRAMs.
       The long wire moves ahead of the gearbox registers, where the shared
       per-side stage fans out to the lanes.
     - top run T5
   * - L3
     - The trunk balance assumed 256 ps of lane latency, while R5's tree
       started at 191 ps, so the earliest lane flops fell 1.9 ps under the
       480 ps floor and about 70 ps earlier than the top registers that
       launch into them.
     - medium
     - The balance reads the lane's insertion range from its timing view.
       The top's registers aim low in the window (510 ps, 518 ps from run
       T8, see L7), and each lane pin is set so that the lane's earliest
       flop follows its launching registers while its latest stays under
       590 ps.
     - top run T5
   * - L4
     - The lane's timing view read the beats into the lane 66 ps more
       optimistic than flat timing. Its checks were scalars at an ideal
       input slew and carried no derates, and the top drove one lane pin
       with a 611 ps slew over an unbuffered wire.
     - high
     - The view is tabled over data and clock slew with the derates in the
       checks (run V1), and the output stages of L2 keep the wires to the
       lane pins short.
     - run V1, top run T5
   * - L5
     - The balance set the lane clock pins on placement estimates, which
       missed the extracted pins by 50 to 72 ps lane by lane, differently
       in each run, so the pins landed 28.4 ps apart in T5. The ECO's hold
       swaps then turned register-tree buffers to SLVT and took the top's
       registers under the 480 ps floor.
     - high
     - The lanes share one balance target, and the ECO sets the lane pins
       last, on the extracted database, by SLVT swaps in their delay
       chains. The ECO leaves every clock cell to hold repair, which is met
       with more margin before routing.
     - top run T6 (lane pins 4.5 ps apart, skew 97.2 ps)
   * - L6
     - The top's ungated registers hung on four-leaf trees with no sink
       clustering, and one leaf reached 46 um to the status registers
       beside lane 6: 88.651 ps of clock slew at TT against 60 ps (run T6's
       sign-off).
     - medium
     - Any register more than 25 um from its leaf buffer moves to a twin
       buffer at its group's centre before the balance.
     - top run T7 (worst register clock pin 52.2 ps at TT, extracted)
   * - L7
     - The trunk's root drove both repeaters over 35 um down and 98 um to
       each side (89 ps at their inputs at TT), and each fourth-level point
       drove two taps' gates and column chains 98 um apart (60.7 ps at lane
       5's gate). With T7's new leaves the top's earliest register came to
       480.5 ps, 101.8 ps before the lanes' latest.
     - medium
     - The root drives one buffer on the trunk's line below it, and every
       tap has a driver of its own above it, so that no trunk net spans more
       than two loads about 100 um apart. The two new stages come out of
       the delay chains. The top's registers aim at 518 ps.
     - top run T8

Review of release 1.1
---------------------

Release 1.1 changes how the ingress treats a transfer for a lane in reset.
The change was reviewed before its RTL patch by one reader who had only the
requirements, the specification with the change written in, the RTL patch and
the modules that the changed signal reaches. The reader worked the edges of
the change cycle by cycle and reported six faults. The first version of the
change had only the new discard condition. The high finding added the term
that sets ``FLUSH``, and the others corrected the specification's text.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``rst_ch_n[2]`` is still asserted when the core reset ends, so lane 2
       is in reset with ``FLUSH`` bit 2 at 0. A host that follows only
       ``s_axis_tready`` and ``desc_ready`` sends descriptor D0 and beats 0
       to 9 of its sector, which are discarded. When the channel reset ends,
       beats 10 to 15 reach lane 2 as a short sector, and every later sector
       of lane 2 is laid out under the wrong descriptor. Release 1.0 held and
       then delivered these transfers.
     - high
     - A transfer for lane i that waits in either ingress skid while the top
       sees lane i in reset also sets ``FLUSH`` bit i, so lane i comes back
       out of service and the host restarts it at a boundary.
     - ``stall`` (``rst_core_n`` during ``rst_ch_n[6]``: ``FLUSH`` set by the
       waiting transfers, the rest of the sector discarded, restart through
       ``FLUSH``)
   * - C2
     - A sector's ``tlast`` beat leaves the skid with a credit at the edge at
       which lane 1's reset bit rises, and the reset drops it in the gearbox.
       The specification said that such a sector counts once, with its
       ``tlast`` beat, but nothing counts it.
     - medium
     - The specification now says that a sector counts only if its ``tlast``
       beat is discarded at the head of the skid, and that one whose ``tlast``
       beat had already left is dropped by the reset without a count.
     - ``stall`` (the cut sector's ``tlast`` at the head as the reset bit
       rises, which must go uncounted)
   * - C3
     - ``rst_ch_n[i]`` falls just before a ``clk_core`` edge, too late for the
       first flop after the synchronizer, so ``LANE_STATE`` bit 16+i rises at
       the fourth edge and a head entry for lane i leaves at the fifth. The
       specification gave the third edge and four cycles.
     - medium
     - The specification gives the third or fourth edge and a bound of five
       cycles.
     - ``stall`` accepts the third or fourth edge and the five-cycle bound.
       The fourth edge needs gate delays and is not produced in RTL
       simulation.
   * - C4
     - Lane 3 is out of service (``FLUSH`` bit 3 set) when a new reset of
       lane 3 begins. A head entry at the edge at which the reset bit rises
       is discarded and counted, not dispatched with its credit as the
       specification's row said.
     - low
     - The row now starts with the case of ``FLUSH`` bit i already set.
     - ``stall`` (a new reset while lane 6 is out of service)
   * - C5
     - The specification said that ``s_axis_tready`` and ``desc_ready`` are
       low only during a core reset. They are also low in the first cycle
       after it and while both entries of a skid are full.
     - low
     - Wording corrected.
     - text only
   * - C6
     - ``stat_lane_ready[i]`` and ``stat_desc_ready[i]`` are registered from
       the reset bit, so they fall one cycle after it rises and rise one
       cycle after it falls. The specification said "low while lane i is in
       reset".
     - low
     - Wording corrected in the interface and the specification.
     - text only
