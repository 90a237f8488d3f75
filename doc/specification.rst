Erigeron-PLE specification
==========================

Erigeron-PLE is the page layout engine of an eight-channel SSD controller. It
takes host sectors and their descriptors, packs each sector with its metadata
record and CRC into the codeword payloads of a four-plane flash stripe at the
code rate of its die's wear class, and hands the laid-out words to eight flash
channels. It is built in ASAP7 for a 1.125 GHz core clock as eight copies of one
hardened lane (``ple_lane``, instances ``u_lane0`` to ``u_lane7``) under a top
level (``ple_top``). Once routed it has 258,354 cells and 32 SRAMs in all
(runs R6 and T9, with 26,909 cells in each lane and 43,082 at the top), against
about 207,000 cells planned. What is seen at the ports and registers is given in
the *Erigeron-PLE interface*, and what the chip needs to place and connect it in
the *Erigeron-PLE integration notes*.

Design and data flow
--------------------

The host sends 256-bit AXI4-Stream sector beats and 64-bit descriptors on
``clk_core`` at the north edge. The top takes each stream into a registered skid
stage, routes each descriptor by its lane field and each beat by ``tdest``, and
sends both through a credit-controlled pipeline to a gearbox above each lane.
The gearbox cuts a 256-bit beat into four 64-bit beats for the lane.

Inside a lane, the descriptor queue holds up to 32 descriptors. The layout unit
works out where each footprint lands in its die's stripe and writes a layout
record beside the queue entry. The aligner takes the head descriptor with its
sector beats, appends the metadata record and the CRC, rotates the data to the
footprint's start and writes it into a ring of four SRAMs that sit in the macro
band above the lane. The drain reads the ring on the lane's ``ch_clk`` and sends
each word with its tags to the channel output at the south edge.

::

   north edge   s_axis_ (256 b)   desc_ (64 b)   stat_   clk_core
                      |               |
                ingress skids, descriptor router       rate table, rate-change
                      |  credit pipeline               controller, clock
                gearbox i, descriptor buffer i         controller, register
                      |  sec_ (64 b), desc_            port (west end)
            +--------------------- lane i --------------------+
            | descriptor queue > layout unit > aligner > ring |==> SRAM writes
            | write side          (clk_core)                  |      (macro band)
            | drain (ch_clk) <================================|<== SRAM reads
            +-------------------------------------------------+
                      |
   south edge   chan_ (64 b and tags)   ch_clk[i]   rst_ch_n[i]

A lane can write one 64-bit ring word each core cycle, but its channel takes one
word each ``ch_clk`` cycle. Under load the ring stays full and the channel sets
the pace. The figures below size the host side.

==========================================================  ======================
Quantity                                                    Value
==========================================================  ======================
Ring write rate of a lane (64 bits at 1.125 GHz)            9.0 GB/s
Channel rate (64 bits at 450 MHz)                           3.6 GB/s
Channel words of a 512-byte sector                          67 (536 bytes)
Sector data that keeps eight channels busy (512 bytes)      8 x 3.6 x 512/536 =
                                                            27.5 GB/s
Ingress capacity (256 bits at 1.125 GHz)                    36 GB/s (27.5 is 76%)
==========================================================  ======================

Levels, clocks and modes
------------------------

=================================  ============  ========  ===============  =======
SDC clock                          Level         Period    Uncertainty      Shift
                                                           setup / hold     period
=================================  ============  ========  ===============  =======
``clk_core``                       top, lane     0.888 ns  25 / 8 ps        10 ns
``ch_clk0`` to ``ch_clk7``         top           2.222 ns  65 / 8 ps        10 ns
``ch_clk``                         lane          2.222 ns  65 / 8 ps        10 ns
``cfg_clk``                        top           10 ns     300 / 8 ps       10 ns
=================================  ============  ========  ===============  =======

The three clocks are asynchronous to each other. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV early and late. The SRAM
(``fakeregfile_128x64``, two clocks, bit write mask) has a typical view only. It
therefore carries a 10% derate, and figures that rest on it are estimates. The
function mode (``func``) runs the clocks above. The shift mode (``shift``) holds
``scan_en`` at 1 and runs all clocks at 100 MHz.

Data format
-----------

Offsets are kept in 4-byte units, the step of all footprints and codeword
boundaries, and 15 bits cover a stripe. For rate index r a codeword
carries C(r) = 1,040 - 16r units (520 - 8r words of 8 bytes) and a stripe of 16
codewords S(r) = 16,640 - 256r units. The table of payloads is in the
*Erigeron-PLE interface*, section "Data format", with the record and descriptor
fields. A footprint is 133 units (512-byte sector) or 1,029 units (4 KiB
sector). Because both are odd, a footprint that starts on an even unit ends on an
odd one and the next footprint of that die is rotated by 4 bytes. Half of all
sectors are rotated, and a sector fills 67 or 515 ring words for either
rotation.

The following rules decide where a footprint goes and which rate it gets.

1. Footprints of one die pack in descriptor order with no padding, across
   codeword boundaries and page seams, and continue from the end of a stripe into
   the die's next stripe. A footprint that crosses a stripe end (a straddle) is
   carried as two segments, each at its own stripe's rate.
2. A descriptor that opens a stripe sets the stripe's class, without an error.
   It opens the stripe either by starting at offset 0 of a new stripe or by
   straddling into it. In particular, a straddling descriptor's class sets the
   class of the stripe it enters.
3. Any other descriptor, and a straddling one in the stripe where it starts, is
   checked against the class of the stripe in which it starts. On a mismatch it
   is laid out in that stripe at the stripe's rate all the same and flagged as a
   descriptor error.
4. A stripe's rate is the rate table entry of its class at the moment the
   aligner takes the first descriptor whose footprint reaches into it. It does
   not change after that.
5. After a reset of the lane no die has an open stripe, and the first stripe
   that a die opens has sequence number 0.

Worked example
~~~~~~~~~~~~~~

Die 0 has no open stripe, and its descriptors are of class 0 at rate 0 (C is
1,040 units or 520 words, S is 16,640 units or 8,320 words). Its first
descriptor (A) is a 512-byte sector and its second (B) a 4 KiB sector. The
8-byte stripe word of a footprint's first ring word is ``start_units / 2``. Its
codeword is the number of codeword boundaries at or below that word, and the
word in the codeword is the remainder.

======  =====  ========  =====  ==================  ==================  ======
Sector  Start  Rotation  Ring   First word          Last word           Offset
        units            words  (codeword, word,    (codeword, word,    after
                                keep)               keep)
======  =====  ========  =====  ==================  ==================  ======
A       0      0         67     0, 0, 0xFF          0, 66, 0x0F         133
B       133    4         515    0, 66, 0xF0         1, 60, 0xFF         1,162
======  =====  ========  =====  ==================  ==================  ======

Sector B begins with bytes 4 to 7 of stripe word 66, whose bytes 0 to 3 carry the
end of A's CRC. In the ring the two halves are separate words, because a sector
always starts in a fresh ring word. B's ring words 0 to 453 lie in codeword 0
(words 66 to 519) and words 454 to 514 in codeword 1 (words 0 to 60).

Now the straddle. Some stripes later die 0 has its stripe S1 open at rate 0 and
offset 66,444 bytes (16,611 units), and a rate change has since moved class 0 to
rate 3. The next descriptor is a 4 KiB sector of class 0. S1 has 116 bytes (29
units) left, so the footprint straddles into S2, which opens at rate 3.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Start word in S1               8,305 (16,611 / 2) in codeword 15 (15 x 520 =
                               7,800), word 505, rotation 4
First segment                  ring words 0 to 14 in S1 codeword 15 (words 505 to
                               519), ``seg0_words`` = 8,320 - 8,305 = 15, first
                               keep 0xF0
Second segment                 4,116 - 116 = 4,000 bytes, ring words 15 to 514
                               (500 words)
S2 at rate 3 (496 words)       ring words 15 to 510 in codeword 0 (words 0 to
                               495), 511 to 514 in codeword 1 (words 0 to 3),
                               last keep 0xFF
Record word 1                  start 16,611, sequence of S1, rates 0 and 3,
                               straddle 1, no error
Die context after the take     S2 open at rate 3, class 0, offset 1,000 units,
                               sequence of S1 plus 1
=============================  ==================================================

The drain tags ring words 0 to 14 with rate 0 and words 15 to 514 with rate 3.
Had the sector been of class 2, it would have been flagged against S1 (class 0)
and would have opened S2 with class 2 at the rate of class 2, without a second
error.

Lane
----

A lane has four units on ``clk_core`` and a drain on ``ch_clk``. The planned
floorplan was derived from the cell estimate below. The synthesis of run R5
counts the units by module before the netlist is flattened, and the flattened
lane has 24,720 cells. The queue came out larger than planned and the aligner
smaller, and the floorplan now follows the synthesis (see "Floorplan").

==================================  ==============================  ========  ==========
Unit                                Module                          Estimate  Synthesis
                                                                              (R5)
==================================  ==============================  ========  ==========
Descriptor queue and die contexts   ``ple_desc_queue``              6,000     8,847
Layout unit, window 8               ``ple_layout`` and its eight    10,000    9,665
                                    ``ple_layout_slot``
Aligner and CRC                     ``ple_aligner``, ``ple_crc64``  4,000     1,843
Ring write side, tags, drain        ``ple_ring_wr``, ``ple_drain``  3,000     4,744
Reset, gating, port registers       ``ple_lane``                    1,000     971
Lane                                                                24,000    26,070
==================================  ==============================  ========  ==========

Descriptor queue
~~~~~~~~~~~~~~~~

The queue is a circular buffer of 32 entries with three pointers. The tail
pointer accepts descriptors from the lane's ``desc_`` port, the layout pointer
names the next entry for the layout unit, and the head pointer names the next
entry for the aligner. An entry holds the descriptor as accepted (64 bits), its
layout record without the sequence number (``ple_pkg::entry_record_t``, 45 bits)
and a laid bit. ``desc_ready`` is registered and is low while the queue is full
or the lane is in reset. The registers of an entry sit behind a clock gate
enabled by that entry's write.

Each of the four dies has a committed context (room left in the open stripe,
rate, class and sequence number) that advances when the aligner takes a
descriptor, and a speculative copy without the sequence number that the layout
unit advances as it lays entries out. A room of 0 means that no stripe is open
or that the open one is full. The committed context after a take follows from
the taken entry's record and descriptor, and an entry carries no copy of it.
The sequence number is not laid out either. The queue takes it from the
committed context when the entry reaches the head, one higher if the committed
room is 0. After reset the room is 0 and the sequence number 0xFFFF, so the
first descriptor of the die opens stripe 0 at offset 0 through the ordinary
crossing path below.

``head_valid`` is high while the head entry is laid (since the latest re-lay)
and not yet taken. ``head_take`` advances the head and updates the committed
context of that descriptor's die, which is where a stripe's rate becomes fixed.

Layout unit
~~~~~~~~~~~

Each cycle the layout unit takes up to W = ``LAYOUT_WINDOW`` accepted entries
from the layout pointer. W is 8 and must elaborate and work from 4 to 12. The
unit has five registered stages.

=====  =========================================================================
Stage  Work
=====  =========================================================================
L1     Read up to W accepted entries (size, die and class of each).
L2     Segmented prefix sums. For each descriptor, the units of its die's
       footprints in the window up to and including it (e_i) and before it,
       each die's share of the window, and the rate that the descriptor's class
       has in the table. These are registered in front of the loop.
L3     Running-offset loop, one copy per die. The window's view of each die's
       stripe before and after the step is registered beside the window data.
L4     Placement of each descriptor: start, current or next stripe, straddle
       split, class check, codeword and word, first-segment words.
L5     Record written into the entry and its laid bit set.
=====  =========================================================================

The loop keeps, for each die, the room left in its open stripe (the running
offset, counted down from the stripe end) with the stripe's rate and class. The
die crosses into its next stripe when its share is larger than its room. The
first descriptor j of the die that reaches past the end (``e_j`` larger than the
room, with the units before it not larger) names the class and rate of the next
stripe. This includes a descriptor that starts right at the end. The new room is
then ``room - share + S``, with S the length of the next stripe, and otherwise
``room - share``. A room of 0 after the step means the stripe is full, and the
next descriptor opens a new stripe at offset 0.

The loop is a 15-bit subtract, W compares of ``e_i`` against the room that run
beside it, a priority select of the first crossing descriptor's rate and class,
and a multiplexer. Because stripe lengths are multiples of 256 units, the four
possible new rooms differ only in bits 14 to 8 and are formed while the rate is
still being selected. The loop is estimated at about 490 ps at SS against the
888 ps period. A stripe holds at least 15,872 units and a window at most
12 x 1,029 = 12,348, so a die crosses at most one stripe end per window.

This is the only loop of the layout datapath. Everything a descriptor needs
follows from its die's state before the window and from the window's data, so
it can be computed in stages before and after the loop. The state after one
window is needed for the next, though, and the running offset must advance by
one window total each cycle. This step therefore can't be spread over two
cycles or skip a cycle, and it holds no more than the list above.

In L4 a descriptor whose units before it (``b_i = e_i - len_i``) are less than
the room starts in the open stripe at offset ``S_open - room + b_i``, and it
straddles if ``e_i`` is larger than the room, with ``room - b_i`` units in the
open stripe. Otherwise it starts in the next stripe at offset ``b_i - room``.
The class check follows the rules in "Data format", and a descriptor that
starts in the next stripe after the opener j is checked against j's class.

The codeword position is worked out in 8-byte words. With
``w = start_units / 2`` and the codeword length C in words of the first stripe's
rate, ``cw0`` is the number of boundaries ``k x C`` (k = 1 to 15) at or below
``w``, and ``word0 = w - cw0 x C``. The fifteen boundaries of each rate are
constants, and the compare is fifteen 14-bit comparisons against a four-way
table. ``seg0_words`` is ``S_open / 2 - w`` for a straddle and the sector's word
count (67 or 515) otherwise.

Throughput is not the point of the layout unit, since the aligner takes at most
one descriptor in 67 cycles. W sets how fast the queue is laid out again after a
rate commit. At the commit the speculative contexts are reset to the committed
ones, the pipeline is flushed, the layout pointer returns to the head and the
untaken entries are laid out again with the new table. A take in the cycle of
the commit counts as before it. ``head_valid`` stays low until the head entry is
redone, about six cycles after the commit, and a full queue is redone in about
ten cycles at W = 8.

Aligner
~~~~~~~

The aligner takes the head descriptor when it is ready to start a sector, then
consumes that sector's beats from the lane's ``sec_`` port (64 or 512 beats of
64 bits). After the data it inserts record word 0 (the descriptor) and record
word 1 (built from the layout record and the framing result), then the four CRC
bytes, least significant byte first. The CRC-32 is the IEEE 802.3 one as zlib's
``crc32`` computes it (reflected, initial value and final XOR 0xFFFFFFFF), over
the data and the two record words, at 64 bits a cycle. The record follows the
data because the framing bit is known only at the end of the sector.

The framing rules are in the *Erigeron-PLE interface*, section "Sector ingress".
An early ``sec_last`` makes the aligner fill the rest of the sector with zero
bytes, and a missing one makes it discard the following beats up to and
including the next ``sec_last``. ``lane_desc_err`` and ``lane_frame_err`` pulse
once for each taken descriptor that carries the flag.

The aligner issues one word a cycle, and only while the ring has room. Once
issued, a word passes the word stage and the output stage without a stall, and
the ring write side turns it into bank writes. The CRC register runs beside the
output stage, so the CRC word follows record word 1 directly. It is the
aligner's only long loop, and at about 450 ps at SS the 64-bit update fits one
cycle.

For a footprint that starts on an odd unit (``start_units[0]`` = 1) the data
word is rotated to ``{in[31:0], in[63:32]}``. The beat then writes bytes 4 to 7
of ring word j and bytes 0 to 3 of ring word j+1, which lie in banks j mod 4 and
(j+1) mod 4. Both banks get the one shared data word, each with a separate
enable, 7-bit row and byte mask. Ring word w lies in bank w mod 4 at row w / 4.

Ring write side
~~~~~~~~~~~~~~~

The ring holds 512 words. Its write pointer has 10 bits, the ring address and a
wrap bit, and is published to ``ch_clk`` in Gray code only once a word is
complete. A rotated sector leaves a partly written word behind each beat. That
word counts as occupied in the full test, so a beat may write only if its
highest word, less the synchronized read pointer, is below 512. The drain does
not see a partly written word, because the published pointer counts complete
words only.

A 16-entry tag queue carries each sector's ``ple_pkg::chan_tag_t`` (length in
words, die, rotation, first codeword and word, first rate, first-segment words,
second rate) to the drain. Its pointers are Gray coded with a wrap bit like the
ring's. The entries are held registers that the drain reads directly once the
synchronized tag pointer covers them. A tag is written when the aligner takes
its descriptor. At most nine sectors can have words in the ring (the tail of
one, seven whole sectors of 67 words and the head of another) and one more can
have been taken. With one more whose release is still crossing, at most eleven
tags are in use, which leaves the queue room to spare. An assertion checks
that it does not overflow.

Drain
~~~~~

The drain runs on ``ch_clk``. It reads one word a cycle from bank rp mod 4 at
row rp / 4 while the synchronized write pointer is ahead of its read pointer rp.
SRAM data arrives one ``ch_clk`` cycle after the read enable and is registered
once more, and a read takes two cycles. The drain keeps a four-word output buffer
and issues a read only against a free place in it, counting the reads in flight.
This sustains one beat a cycle while words are waiting and ``chan_ready`` is
high, and absorbs ``chan_ready`` falling. The next sector's tag is loaded as the
last word of a sector is read, and sectors follow each other without a gap.

Each word gets its tags from the sector's tag entry. ``chan_cw`` and
``chan_word`` start at the tag's first codeword and word and advance one word at
a time. The word wraps to 0 at the codeword length of the current rate, and
after ``seg0_words`` words the drain continues at codeword 0, word 0 of the
die's next stripe at the second rate. ``chan_keep`` is 0xF0 on the first word of
a rotated sector, 0x0F on the last word of an unrotated one, and 0xFF otherwise.
The read pointer returns to ``clk_core`` in Gray code, for the full test and for
the drained test of a rate change.

Rate-change answer, idle and gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a ``rate_req`` the queue notes the dies whose committed context has an
open stripe (opened and not full) of the requested class. The lane drops
``lane_rate_done`` if it noted any stripe or if a sector that it has taken has
not yet left the ring. Once a descriptor that reaches the end of each noted
stripe has been taken (at once if it noted none), the lane latches the ring
position just past the last word of all sectors taken so far. ``lane_rate_done``
rises when the synchronized read pointer reaches the latched position. It
reflects the request from the third edge after ``rate_req`` is sampled at the
lane port, and ``rate_commit`` returns it to the idle state, which is high.

``lane_idle`` is high while the queue is empty, the aligner is idle, the input
skids are empty and no rate obligation is open. The drain may still be sending,
because ``ch_clk`` is not gated. ``lane_in_reset`` is the lane's core-side reset
state.

At least 85% of the lane's ``clk_core`` flops sit behind ``ple_clock_gate``
instances, grouped by load enable (queue entries, layout stages, aligner data
registers, ring write registers). The queue entries alone hold 32 x 110 = 3,520
bits, and the lane has 6,402 scan flops in all (R5), against about 4,700 in the
first estimate.

Top level
---------

Ingress and descriptor router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream enters a two-entry registered skid at the north centre, which makes
``s_axis_tready`` and ``desc_ready`` registered outputs. A beat or descriptor
leaves its skid only with a credit for its lane, which it takes with it into the
distribution pipeline. When the head of a skid has no credit the skid fills and
its ready output falls, which holds the shared stream. A transfer for a lane
that is out of service leaves the skid without a credit, is dropped and is
counted in ``LANE_DISCARDS`` (sectors are counted at ``tlast``). A transfer for
a lane in reset is dropped and counted in the same way, so a lane whose reset
lasts, for instance with its channel clock stopped, never holds the shared
stream. The skid's discard condition for lane i is therefore the OR of its
``FLUSH`` bit and the top's ``lane_reset`` bit, both registers, the latter the
same bit that ``LANE_STATE`` shows. Because the ready outputs are registered, a
skid can still take transfers for a lane after the top has seen its reset, and
the host learns of the discards from ``LANE_DISCARDS``. An entry for lane i in
either skid while ``lane_reset`` is set also sets ``FLUSH`` bit i. A channel
reset sets that bit anyway, but a lane that is still in reset after a core
reset does not have it, and without it the lane would come back in service
behind a lost descriptor or in the middle of a sector.

Release 1.0 (commit c9427db) had the discard condition ``FLUSH`` AND NOT
``lane_reset``, so a transfer for a lane in reset waited at the head of the
skid until the reset ended. Release 1.1 changes that gate, and adds the term
that sets ``FLUSH``, for each lane by an ECO on release 1.0's routed top (see
the integration notes).

Credit-based distribution and gearboxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline carries one beat and one descriptor a cycle, each with its lane
number, from the ingress skid through one register stage (one for the west
half, one for the east) into each gearbox whatever its distance, and all
lanes therefore see the same latency. Because an entry in the pipeline already
holds a credit, the pipeline does not stall and no ready signal crosses the die.
Credits return through a register at each gearbox into the credit counters at
the ingress.

Gearbox i unloads one 256-bit entry at a time as four 64-bit beats on the
lane's ``sec_`` port, bytes 0 to 7 first, with ``sec_last`` on the fourth beat
of a ``tlast`` beat. Beside it, a four-entry buffer feeds the lane's ``desc_``
port. An entry's credit returns when its last beat is accepted by the lane.

The gearbox depth follows from the status margin in "Ready status" below. A
host that follows ``stat_lane_ready[i]`` can have four beats in flight when it
sees the status fall, so the status falls while four entries are still free.
One more entry lets the host send a burst of four while the previous beat is
still being unloaded, so the gearbox holds 4 + 1 = 5 entries. At worst a lane
then gets a burst of four beats (16 words) each time its status returns, about
26 cycles apart (16 to unload and about 10 for the credits to return and the
host to respond). That is 0.6 words a cycle against the 0.4 words a cycle that
its channel drains, and the ring absorbs the gaps. The descriptor buffer holds
just the margin of four, because a lane uses at most one descriptor in 67
cycles.

The buffers hold 8 x 5 x 257 = 10,280 bits of beats and 8 x 4 x 61 = 1,952
bits of descriptors, whose lane field is not kept. These 12,232 flops alone
are close to the plan's estimate of 15,000 cells for the whole top, and each
gearbox also reads its 20 words through a 64-bit AND-OR multiplexer. The top
therefore came out at 29,376 cells at synthesis (P1) against that estimate,
within the limit of 30,000, and at 43,082 cells once routed with the clock
trunk, its taps, the buffers of nets over 150 um and the hold buffers (T9).
The parts below are counted by module in the synthesis of T4, before
flattening.

================================================  ===========================
Part                                              Cells (T4 synthesis)
================================================  ===========================
Gearboxes (each 1,312 flops and 991 other cells)  8 x 2,303 = 18,424
Descriptor buffers                                8 x 456 or 457 = 3,654
Status, register map and counters                 2,887
Ingress skid                                      1,538
Descriptor skid                                   729
Pipeline stages, rate and clock controllers,      about 2,200
register port, regional gates, synchronizers
================================================  ===========================

Ready status
~~~~~~~~~~~~

``stat_lane_ready[i]`` is high in a cycle only if the top can take four more
beats for lane i after all beats accepted up to the start of that cycle. It
therefore falls while the lane can still absorb the four beats that a host
following the status can have in flight when it sees the fall.
``stat_desc_ready[i]`` does the same for descriptors. Both are low from the
cycle after the top's ``lane_reset`` bit of lane i rises until the cycle after
it falls, and high while the lane is out of service, since its transfers are
then dropped.

A host that ignores the status can block both streams, for instance when the
head beat waits for lane 1, which needs its next descriptor, and that descriptor
is queued behind one for lane 2, which waits for beats that are behind the head
beat. The design does not guard against this.

Rate table and rate-change controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rate table holds a 2-bit rate index for each class and resets to class c at
rate c (0xE4). The lanes get it on ``rate_table`` and register it once. The
controller handles a request as set out in "Rate change" below. It sends the
``rate_req`` pulse with the class to the lanes once their gates have been open
for a full cycle. It counts the pipeline delay both ways and reads the lanes'
done bits only from the third edge after the last lane has sampled the request.
At the commit it changes the table and sends ``rate_commit`` with the new table
in the same cycle.

Clock controller and regional gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one regional clock gate, an ICG through ``ple_clock_gate`` at the
trunk tap above the lane. Its output drives the lane's ``clk_core`` pin and the
write clocks of the lane's four SRAMs. Its enable comes from a flop in the clock
controller, placed beside the gate, which resets to on. The gate is open while
any of these holds:

* the lane is busy (``lane_idle`` low)
* the top holds a descriptor or beat for the lane, in a skid, the pipeline, the
  gearbox or the descriptor buffer
* a rate change is pending
* ``rst_core_n`` is asserted (the enable flops reset to on), or the top takes
  lane i as in reset (its ``lane_reset`` bit, which ``LANE_STATE`` shows; the
  run request and then the enable are registered, so the gate opens from the
  second edge after the bit rises), and for at least four cycles after the
  release
* ``GATE_CTRL`` bit 0 is 0

``scan_en`` opens all gates through their test enables. A run request holds for
seven cycles after its cause has ended. This covers the four cycles after a
reset release and the delay between a transfer and its effect on ``lane_idle``.
A transfer accepted in the cycle that a gate closes opens it again.

A gated lane's registered ready outputs are stale. The top therefore presents a
transfer to lane i only in a cycle that began with an edge passed by the gate,
and keeps the gate open while it holds the transfer, so that the edge that ends
the cycle is passed too. A wake-up runs as follows, where t is the edge at which
the top's port accepts a transfer for lane i.

=====  =========================================================================
Edge   Event
=====  =========================================================================
t      Transfer accepted into the skid, held flag of lane i set.
t+1    Wake request registered near the controller.
t+2    Enable flop set. ``stat_lane_active[i]``, loaded from the same request
       beside it, is high from here (the interface's limit is t+4).
t+3    First edge passed by the gate.
t+4    Earliest transfer into the lane.
=====  =========================================================================

Register port and its crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cfg side registers ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` on ``cfg_clk`` and holds them as a bus toward the core. It forwards
a request to the core only while its synchronized copy of the core's
acknowledge is low. The core side synchronizes the request through ``ple_sync``,
performs the access once, and raises its acknowledge with the read data held
beside it. The cfg side synchronizes the acknowledge, captures the held read
data into ``reg_rdata`` and raises ``reg_ack``. When the host lowers ``reg_req``
the forwarded request falls, the core lowers its acknowledge, and the cfg side
lowers ``reg_ack``. This is the four-phase handshake of the reference document
*Multi-Clock Domains*, section "Handshaking Protocols", with both buses held.

The core side's request synchronizer, acknowledge and read-data registers have
no core reset. The acknowledge and read data are cleared when the synchronized
request falls. A core reset therefore can't clear them in mid-handshake, and an
access in progress completes. A request that arrives during a core reset waits
for the reset to end.

Status, counters and reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ``stat_`` outputs are registered. The top counts each lane's descriptor and
framing errors from the lane's pulses and its discards at the ingress, and keeps
the sticky bits of ``STATUS``. It synchronizes ``rst_core_n`` and each
``rst_ch_n[i]`` into ``clk_core`` and ``rst_cfg_n`` into ``cfg_clk``. It passes
the raw ``rst_core_n`` and ``rst_ch_n[i]`` to lane i, which synchronizes them
itself. The top takes lane i as in reset while its copy of ``rst_ch_n[i]`` or of
``rst_core_n`` is asserted or ``lane_in_reset`` is high.

Rate change
-----------

A change moves one class to a new rate without stopping traffic. These rules
decide when it takes effect.

1. A ``RATE_REQ`` write while no change is pending is accepted and sets the
   pending state. One while a change is pending is refused, changes nothing and
   sets ``STATUS`` bit 0. A request for a class's current rate is handled like
   any other.
2. At the request each lane notes the dies whose committed context has an open
   stripe of the requested class. The rate of such a stripe is fixed.
3. Until the commit, new stripes of that class still open at the old rate, so no
   lane stalls on a pending change.
4. The request commits once all lanes report that each noted stripe is complete
   (a descriptor that reaches its end has been taken) and that every sector
   taken by then has left the ring.
5. A lane that is in reset or out of service counts as done and drops its notes.
   This holds from the cycle it enters reset, and a lane returned to service
   during a pending change has no notes.
6. At the commit the table changes and the lanes lay out again, at the new rate,
   the descriptors that their aligners have not yet taken. A stripe whose rate
   was fixed before the commit keeps it.

A noted stripe is completed only by traffic for its die. A die that gets no more
descriptors keeps the change pending, and the host must complete the stripe.

Resets
------

Each domain has a separate active-low reset, which is asserted asynchronously
and released through a synchronizer in that domain. Because scan flops in ASAP7
have no asynchronous reset, all flops except the reset synchronizers
(``ple_sync`` with ``ASYNC_RESET``, built of ``DFFASRHQNx1``) use a synchronous
reset or none. These rules hold throughout the design.

1. Two plain flops follow each asynchronous reset synchronizer, so reset
   assertion, too, reaches the synchronous-reset flops on a clock edge of their
   domain. This follows the reference document *Multi-Clock Domains*, section
   "Reset Domain Crossing".
2. Transfers stop first. At the first edge of a domain's reset its ready and
   valid outputs fall (``sec_ready``, ``desc_ready``, ``chan_valid``) and no
   further write or read starts.
3. Both domains of a lane reset together. The lane's core side and its drain
   each reset on ``rst_core_n`` or ``rst_ch_n``, combined before the
   synchronizers.
4. Each side keeps its published Gray pointers until it has seen the other side
   in reset through a ``ple_sync``, and only then clears them. The pointers are
   therefore cleared only once both domains' reset state has crossed, and no
   pointer jumps under a live receiver.
5. A reset must be held low for at least 8 cycles of the slowest clock that it
   resets, with the clocks running. This leaves time for both reset states to
   cross before either side is released.

What each reset does alone, in the design's terms, is listed below. The outcome
at the ports is in the *Erigeron-PLE interface*, section "Clocks and resets".

``rst_core_n``
   Resets the top's core domain (skids, pipeline, gearboxes, rate table,
   rate-change controller, clock controller, status and counters) and all lanes
   on both of their clocks. The enable flops of the clock controller reset to
   on, which keeps the lanes clocked throughout. ``FLUSH`` is cleared and the
   lanes come back in service. The register port's core side completes an
   access in progress as described above.

``rst_ch_n[i]``
   Resets lane i on both clocks. The top drops what it holds for lane i in the
   pipeline, gearbox i and descriptor buffer i, sets lane i's credits back to
   the buffer depths (five beats and four descriptors) and ignores credits that
   return during the reset. It discards and counts transfers for lane i that
   reach the head of a skid, sets ``FLUSH`` bit i if any waits in a skid, keeps
   ``stat_lane_ready[i]`` and ``stat_desc_ready[i]`` low, holds ``FLUSH`` bit i
   set, and takes lane i as done for a pending rate change. After the release
   lane i is out of service until firmware writes bit i of ``FLUSH``, which
   gives a host that follows ``stat_lane_ready`` and ``stat_desc_ready`` of
   every lane a clean restart at a descriptor and sector boundary. A transfer
   for lane i that still waits in a skid behind another lane's when the write
   takes effect goes to lane i (see the *Erigeron-PLE interface*, section
   "Concurrent events"). The other lanes and the top carry on, and the counters
   keep their values. A channel reset that is still asserted when the core
   reset ends counts as part of it, and leaves the lane in service.

``rst_cfg_n``
   Resets the cfg side of the register port. The core side sees the request
   fall, lowers its acknowledge and returns to idle. A new request is forwarded
   only once the synchronized acknowledge is low. A stale acknowledge is
   therefore not taken for a new one.

Clock-domain crossings
----------------------

The crossings follow the reference document *Multi-Clock Domains*. Each data
crossing is bounded by a datapath-only maximum delay of one source period, as
its section "Constraints and Physical Implementation" recommends, and none is
cut by a false path. The ring words do not pass a synchronizer, because a word
is read only after the Gray pointer that covers it has crossed.

==========================  ===========  ======================  =========  ===========================
Crossing                    Direction    Scheme                  Bound      Section
==========================  ===========  ======================  =========  ===========================
Ring and tag write pointer  core to ch   Gray with wrap bit,     0.888 ns   "Gray Code Synchronization"
                                         two-flop synchronizer
Ring and tag read pointer   ch to core   Gray with wrap bit,     2.222 ns   "Gray Code Synchronization"
                                         two-flop synchronizer
Tag entries                 core to ch   held registers, read    0.888 ns   "Handshaking Protocols"
                                         under the tag pointer
Register request and bus    cfg to core  four-phase handshake,   10 ns      "Handshaking Protocols"
                                         held bus
Acknowledge and read data   core to cfg  synchronized            0.888 ns   "Handshaking Protocols"
                                         acknowledge, held bus
Lane reset state            both ways    two-flop synchronizer   source     "Reset Domain Crossing"
                                                                 period
Raw resets                  pin to each  reset synchronizer      from its   "Reset Domain Crossing"
                            domain       and two plain flops     output
==========================  ===========  ======================  =========  ===========================

Clock plan
----------

The ``clk_core`` insertion delay must lie between 480 and 595 ps at all flops and
macro pins, with 100 ps of skew, and the eight lane clock pins must match within
20 ps. The window is met at SS, where the neighbouring blocks are matched, and is
reported at FF too. ``clk_core`` enters at the north centre. A balanced trunk (an
H-tree on M4 to M7 with double spacing) reaches eight taps, one above each
lane column. At each tap sits the lane's regional gate. The gate output drives
the lane's ``clk_core`` pin and, through a delay-matched branch, the write
clocks of its four SRAMs. The registers of the top hang on ungated branches of
the same trunk. The tree is padded below the taps so that flops and macro pins
land near 535 ps, the middle of the window, while the gates keep the early
arrival of the taps.

=======================================  ==============================  ==============================
Point (SS)                               Plan                            Measured
=======================================  ==============================  ==============================
Trunk taps and regional gate clock pins  about 200 ps                    204.3 to 217.3 ps (T9+R6)
Through the gate                         about 40 ps                     20.5 to 25.1 ps (T9+R6)
Gate to lane pin, with padding           about 95 ps, lane pin near      lane pins 318.4 to 327.0 ps
                                         335 ps                          (T9+R6)
Inside the lane                          about 200 ps, flops near        flops 511.2 to 585.2 ps
                                         535 ps                          (T9+R6)
SRAM write clocks                        padded to about 535 ps          507.9 to 521.1 ps (T9+R6)
Top flops                                padded to about 535 ps          499.5 to 559.5 ps (T9+R6)
=======================================  ==============================  ==============================

The tree inside the lane came out deeper than planned, and the lane pins
therefore sit earlier. T9+R6 is the flat timing of top run T9 with the netlist
and parasitics of lane run R6 (``runs/clock_report_t9.txt``). The skew over all
``clk_core`` flops and macro pins is 85.7 ps.

The gate enable is the tightest clock-to-clock path of the top. Its flop is
clocked at about 535 ps and the gate at about 200 ps. An enable launched at one
edge must therefore reach the gate before the next edge of the gate, which comes
one period less the 335 ps difference later (888 - 335 = 553 ps). That budget
covers the flop's clock-to-output, the short wire, the gate's setup, the
uncertainty and the derates.

=========================================================  ==========
Gate enable at SS (hand estimate)                          ps
=========================================================  ==========
Period plus gate clock less flop clock (888 + 200 - 535)   553
Setup uncertainty                                          -25
5% OCV on the two clock paths (535 late, 200 early)        -37
Flop clock-to-output, wire and gate setup                  -130
Setup slack                                                about 360
=========================================================  ==========

At FF the same path has about 190 ps of hold slack, because the launching clock
is the later one. The clock report gives each gate enable's slack at both
corners and the latency at each lane clock pin. In the final top (T9+R6)
every enable has at least +300.5 ps of setup slack at SS and +202.2 ps of
hold slack at FF.

The SRAM write path starts at a lane flop near 535 ps and ends at a macro clock
near 535 ps over a short wire. Hold therefore governs it. About one hold
buffer per SRAM write input is expected, and the macro band leaves room for
them. In the final top the worst hold across a lane boundary is +14.3 ps at
FF, at lane 4's SRAM write address (T9+R6, an estimate).

Each ``ch_clk[i]`` enters at the south edge beside lane i. It feeds the lane's
``ch_clk`` pin and, up the channel west of the lane through three repeaters, the
read clocks of the lane's four SRAMs, delay-matched to the lane's internal tree.
A branch over the lane on M7 was planned first, but global routing took it
round the lane on M2 and M3 (run T1). Its insertion delay is at most 450 ps with
80 ps of skew. The channel outputs come from registers in the lane, and the top
therefore has no ``ch_clk`` flops. ``cfg_clk`` stays in a small region at the
west end.

At each level at least 85% of the ``clk_core`` flops sit behind that level's
``ple_clock_gate`` instances, and the regional gates come on top of that. At the
top the gearbox entries, the descriptor buffers and the pipeline stages are
gated by their load enables.

=======================================  ==================================
Timing target                            Value
=======================================  ==================================
Sector ingress, input and output delay   355 ps
Descriptors                              490 ps
Status                                   445 ps
Channel outputs, on ``ch_clk[i]``        1,000 ps
Register port, on ``cfg_clk``            5 ns
Crossings                                datapath-only maximum delay of one
                                         source period
SLVT cells                               at most 35%
Signal routing                           M1 to M6 in the lane, up to M7 at
                                         the top
=======================================  ==================================

Floorplan
---------

Both outlines are computed by the flow from the cell area of the scan netlist,
so they follow the design as it is synthesized. The plan's first estimate, a
76 x 84 um lane and a 730 x 180 um top from 24,000 cells and about 4,700 scan
flops a lane, was replaced at the first synthesis (run P1). The derivation
below uses the scan netlists of lane run R5 and top run T4, and the outlines it
gives have not changed since.

The lane has 24,720 cells and 6,402 scan flops, 4,217 um2 at the scan netlist
(R5). We take that area 13% larger for repair, the clock tree and the hold
buffers (the plan expected 8 to 24%) and size the core for 58% after routing,
4,217 x 1.13 / 0.58 = 8,216 um2. The core keeps the plan's 84 to 76
proportion, which gives 86.2 um of width. A 0.54 um margin and a snap to the
0.432 um site and M5 track grid make the die 87.696 um wide, and the height
that the area then needs, snapped to two rows, is 96.120 um. The routed lane
fills 57.5% of its core (R6).

The lanes stand in a row with 10 um asked between them. Snapped to the 0.432 um
grid, so that the lanes' pins meet the top's tracks, the pitch is 98.064 um and
every channel is 10.368 um against the limit of 12 um (T9). The die width is
taken from the row with 10 um channels (771.568 um), a 25 um margin at each
end for the edge channels and the register port, and the 1.08 um core margin.
Snapped up to the grid, that gives 823.824 um. The snapped pitch makes the row
774.144 um wide, which leaves 23.976 um at the west end of the core and
23.544 um at the east end.

The height comes from the 52% target. The 8 lanes (8 x 8,429 um2) and 32 SRAMs
(32 x 281 um2) take 76,423 um2, and the top's cells take 7,044 um2 at the scan
netlist (T4), counted 13% larger. The core then needs (76,423 + 7,960) / 0.52
= 162,275 um2, which is 197.5 um over the 821.664 um core width, and the die is
199.800 um tall, 4.1 to 1. The routed top fills 52.7% of its core with cells,
taps and macros (T9).

From south to north the die holds the bands below, with a 1.08 um core margin
at each edge.

================  ========================================================  ========  =================
Band              Contents                                                  Height    y (um, T9)
================  ========================================================  ========  =================
Port buffers      the channel pins' buffers                                 4.32 um   1.08 to 5.40
Lane row          eight lanes in channel order, all R0, at a 98.064 um      96.12 um  5.40 to 101.52
                  pitch
Macro band        four SRAMs (8.36 x 33.6 um) above each lane in two        33.60 um  103.68 to 137.28
                  mirrored pairs, each pair's pin edges facing a shared
                  8 um routing channel with room for hold buffers
Top logic         ingress and descriptor router at the centre, gearbox i    59.28 um  139.44 to 198.72
                  above lane i, rate table and controllers near the trunk
                  root, register port at the west end
================  ========================================================  ========  =================

The lane row, the macro band and the top logic are 2.16 um apart. The
top-logic band is as tall as the utilization target asks, and at least 30 um.

Data flows from north to south. Beats and descriptors leave each gearbox through
the routing channel of the macro band, enter the lane's north edge, go out again
as SRAM writes into the band, come back as SRAM reads, and leave the lane's south
edge as channel outputs.

======  =====================================  ===========================  =================
Level   North                                  South                        West
======  =====================================  ===========================  =================
Lane    ``clk_core``, ``rst_core_n``, scan,    ``ch_clk``, ``rst_ch_n``,    none
        ``sec_``, ``desc_``, ``rate_``,        ``chan_`` (96 pins, R5)
        ``lane_``, ``sram_`` (587 pins on
        87.7 um, R5)
Top     ``s_axis_``, ``desc_``, ``stat_``,     ``chan_`` of lane i,         ``reg_``,
        ``clk_core``, ``rst_core_n``, scan     ``ch_clk[i]`` and            ``cfg_clk``,
                                               ``rst_ch_n[i]`` beside       ``rst_cfg_n``
                                               lane i
======  =====================================  ===========================  =================

Pins, macros, the trunk and the regional gates are placed by scripts that find
objects by query.

Power plan
----------

The static drop limit of 3% of the supply is shared between the levels, because
a lane cell sees the drop of the top at the lane pins plus the drop inside the
lane. The lane gets 1% and the top 2%, which is 7 mV and 14 mV at 0.7 V.

The lane's grid has rails on M1 and M2 and straps on M5 and M6, and its supply
pins are its M6 straps. The top's grid runs to M9. M7 straps over each lane land
on the lane's M6 pins, M5 straps over the macro band reach the SRAMs' M4 supply
pins, and M8 and M9 carry the current along the die. The feed points are bumps
over the die on M9, one pair for each lane column in each of two rows, rather
than the whole of the top straps.

Each SRAM counts 2.5 mW, which is about 3.6 mA at 0.7 V, 14 mA for each lane
column and 114 mA for all 32. These currents rest on a typical-only SRAM model
and are estimates. The drop itself is measured with the workload's activity.
The top's drop on record is 1.88% on VDD and 1.85% on VSS in the sign-off run
of T9 (estimates). Its analysis feeds each supply net along the whole of its M9
straps, and the spread from the bump points to the straps is therefore not in
it.

Scan
----

Chains are stitched by clock domain, and no chain mixes domains. A lane has
eight ``clk_core`` chains (chains 0 to 7, 732 or 733 flops each in run R6) and
one ``ch_clk`` chain (chain 8, 539 flops). The top adds eight ``clk_core``
chains (1,829 or 1,830 flops each in run T9) and one ``cfg_clk`` chain (58
flops). At the top the chains of lane i are chains 9i to 9i+8, and the chains of
the top follow them. The reset synchronizers are not scan flops and are on no
chain. No chain ends on a synchronizer's first stage, because a scan output
driven from that stage could carry a metastable value in function mode.

Because the scan flop ``SDFHx1`` has only an inverted output, each flop inverts
the chain. The shift simulation predicts the output of each chain from the
parity of its length.

Verification plan
-----------------

The specification and a bit-exact reference model of the layout and the channel
beats come before the RTL. The self-checking top-level testbench is written from
this specification by someone other than the RTL's author, and it tests the lane
where it stands. Each run compares all channel beats (data, keep and tags) with
the reference model, checks that no port accepts a transfer while the logic
behind it is in reset, and ends with ``BENCH PASS``. The runs together must stay
under 40 seconds.

================  ==============================================================
Run               What it drives and checks
================  ==============================================================
``workload``      Sustained mixed 512-byte and 4 KiB traffic over all lanes and
                  dies with ``chan_ready`` high. Prints ``FIGURE
                  channel_utilization_pct``, the lowest share of ``ch_clk``
                  cycles that carry a beat over the eight channels in steady
                  state, which must be at least 99. Its activity gives the power
                  figure.
``straddle``      4 KiB sectors across stripe ends of each die, the worked
                  example, rotated sectors at each ring word position mod 4 and
                  across the wrap from word 511 to 0, a straddler of a new class.
``ratechange``    Rate changes under continuous traffic with straddles before,
                  during and after the commit, a refused second request, re-lay
                  of a full queue.
``rst_core``      ``rst_core_n`` alone in mid-traffic, on a gated idle lane and
                  during a register read at several phase offsets of the clocks,
                  with an access in the first cycle after the release.
``rst_ch``        ``rst_ch_n[i]`` alone in mid-sector, on a gated idle lane and a
                  busy one, then the restart through ``FLUSH``, with an access in
                  the first cycle after the release and exact data afterwards.
                  In release 1.1 every transfer for the lane sent during its
                  reset must be discarded and counted before the release.
``rst_cfg``       ``rst_cfg_n`` alone during a register access, with an access in
                  the first cycle after the release.
``gating``        Descriptors and beats arriving in each cycle of a wake-up, a
                  transfer in the cycle a gate closes, ``GATE_CTRL`` off. An
                  assertion checks the four-cycle wake rule.
``regs``          All registers and fields, unmapped addresses, counters written
                  in the cycle they count, sticky bits cleared in the cycle they
                  are set.
``errors``        Malformed input, which is class mismatches inside a stripe,
                  early and late ``tlast``, and reserved descriptor bits set.
``backpressure``  ``chan_ready`` held low until the ring fills, with split beats
                  at the boundary, then released, with all bytes checked.
``ratereset``     A lane reset or taken out of service while a rate change is
                  pending, and a lane returned to service before the commit.
``stall``         One channel stalled while the others run, and a host that
                  follows the ready status, which must not see
                  ``s_axis_tready`` or ``desc_ready`` low. In release 1.1 also
                  a lane with no room whose transfers fill both skids, then
                  lane 6 reset with its ``ch_clk`` stopped in mid-sector while
                  the host keeps sending it transfers and the other lanes
                  carry the sustained workload, which must keep at least 99%
                  of their channel cycles. The discard counts, a ``FLUSH``
                  write during the reset, a rate change that only lane 6
                  holds, a new reset while lane 6 is out of service, and
                  ``rst_core_n`` during ``rst_ch_n[6]`` are checked.
================  ==============================================================

Each finding of the design review is covered by one of these runs or by a flow
run, as the *Erigeron-PLE design review* lists. Beyond the testbench, the
project runs a scan shift simulation through all chains, a short four-state
simulation (Icarus) in which no control output is unknown after reset, and flat
timing across the hierarchy.

The runs must catch 26 of 30 mutants drawn over all modules and 14 of 20 drawn
in control logic (state machines, counters, enables, resets and one-bit
outputs), and reach 90% of the RTL's lines and branches. A surviving mutant is
answered with a better test.

RTL freeze
----------

The RTL is frozen from the commit that carries this section. The first full
pass of both levels (runs R2 and T2) asked for no RTL change, because its
misses are in the clock tree, the placement and the routing, and are closed in
the flow.
After the freeze an RTL change needs a reason from a report, a review finding or
a failing test, and the commit that makes it names that reason. Coverage is part
of continuous integration from the freeze on.
