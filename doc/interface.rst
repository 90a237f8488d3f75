Erigeron-PLE interface
======================

Erigeron-PLE takes host sectors and their descriptors on one core clock,
lays every sector out into the codeword payloads of a four-plane flash stripe
at the code rate of its die's wear class, and hands the laid-out words to eight
flash channels, each on a separate clock. The table lists the ports of the top
level ``ple_top``. The ports of the hardened lane ``ple_lane`` are given in
"Lane ports".

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Section
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     -
     - Clocks and resets
   * - ``ch_clk``, ``rst_ch_n``
     - in
     - 8, 8
     -
     - Clocks and resets
   * - ``cfg_clk``, ``rst_cfg_n``
     - in
     - 1, 1
     -
     - Clocks and resets
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tdest``
     - in
     - 256, 1, 1, 3
     - ``clk_core``
     - Sector ingress
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - Sector ingress
   * - ``desc_data``, ``desc_valid``
     - in
     - 64, 1
     - ``clk_core``
     - Descriptors
   * - ``desc_ready``
     - out
     - 1
     - ``clk_core``
     - Descriptors
   * - ``stat_lane_ready``, ``stat_desc_ready``, ``stat_lane_active``,
       ``stat_rate_pending``, ``stat_error``
     - out
     - 8, 8, 8, 1, 1
     - ``clk_core``
     - Status
   * - ``chan_valid``, ``chan_data``, ``chan_keep``, ``chan_die``,
       ``chan_cw``, ``chan_word``, ``chan_rate``, ``chan_first``,
       ``chan_last``
     - out
     - 8, 512, 64, 16, 32, 80, 16, 8, 8
     - ``ch_clk[i]``
     - Channel outputs
   * - ``chan_ready``
     - in
     - 8
     - ``ch_clk[i]``
     - Channel outputs
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``cfg_clk``
     - Register port
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - Register port
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 81
     - shift mode
     - Scan
   * - ``scan_out``
     - out
     - 81
     - shift mode
     - Scan

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 1.125 GHz (0.888 ns).
   * - ``ch_clk[7:0]``
     - Channel clock of lane i, 450 MHz (2.222 ns), asynchronous to all
       other clocks.
   * - ``cfg_clk``
     - Register port clock, 100 MHz (10 ns), asynchronous.
   * - ``rst_core_n``
     - Core reset, active low, asynchronous assertion.
   * - ``rst_ch_n[7:0]``
     - Channel reset of lane i, active low, asynchronous assertion.
   * - ``rst_cfg_n``
     - Register port reset, active low, asynchronous assertion.

Each reset is synchronized into each domain that it resets. Assertion and
release both take effect on clock edges of that domain, two to four cycles after
the port changes. A reset must be held low for at least 8 cycles of the
slowest clock that it resets, and a domain therefore needs a running clock for
the first 8 cycles of its reset (see "Concurrent events" for ``ch_clk[i]``
stopped during a channel reset).

What each reset does alone:

* ``rst_core_n`` resets the whole core domain and all lanes, including the
  drain of each lane on ``ch_clk``. In the core domain it resets the ingress,
  the router, the gearboxes, the rate table (back to class c at rate c), the
  rate-change controller, the status, the counters, ``FLUSH`` (to 0) and
  ``GATE_CTRL`` (to 1). All lanes come back in service. The core side of the
  register port keeps an acknowledge and read data that it has already given,
  and a register access that is in progress therefore completes. An access that
  reaches the core during the reset is made once the reset has ended.
* ``rst_ch_n[i]`` resets lane i on both of its clocks and empties what the top
  holds for lane i beyond its ingress stage. ``FLUSH`` bit i is set from the
  start of the reset. While lane i is in reset, and after the release while it
  is out of service, the top discards each descriptor and sector beat addressed
  to lane i that leaves the head of its ingress stage, until firmware writes 1
  to bit i of ``FLUSH``. It counts each discarded descriptor, and each sector
  whose ``tlast`` beat it discards. The other lanes and the top keep running,
  and the counters keep their values.
* ``rst_cfg_n`` resets the cfg side of the register port only. ``reg_ack`` and
  ``reg_rdata`` are 0 during the reset. An access in progress takes effect in
  the core once or not at all, and the order is free.

No port accepts a transfer while the logic behind it is in reset. Behind
``s_axis_`` and ``desc_`` is the top's two-entry ingress stage of each stream,
which is in the core domain. ``s_axis_tready`` and ``desc_ready`` are low
during a core reset and in the first cycle after it, and otherwise only while
both entries of the stage are full (see "Sector stream"). A lane's reset does
not lower them. Lane i's own input ports are inside the partition, and they
take nothing while lane i is in reset, so nothing reaches lane i's logic during
its reset. ``stat_lane_ready[i]`` and ``stat_desc_ready[i]`` are low from the
edge after ``LANE_STATE`` bit 16+i rises until the edge after it falls.

Because the ready outputs are registered and can't depend on the address of the
next transfer, the ingress stage of each stream can still take transfers for
lane i during its reset. A transfer for lane i that is at the head of an
ingress stage while ``LANE_STATE`` bit 16+i is 1 leaves at the next
``clk_core`` edge. It is discarded, and counted in ``LANE_DISCARDS[i]`` as for
a lane out of service. ``LANE_STATE`` bit 16+i rises at the third or fourth
``clk_core`` edge after ``rst_ch_n[i]`` falls, so a transfer for lane i holds
a stream for at most five cycles after the reset begins. Transfers for the
other lanes are never held by lane i's reset.

A transfer for lane i that waits in an ingress stage while ``LANE_STATE`` bit
16+i is 1 also sets ``FLUSH`` bit i. Lane i is then out of service after its
reset, and the host restarts it at a descriptor and sector boundary, as after
any channel reset. This matters only where ``FLUSH`` bit i would otherwise be
0, which is while lane i is still in reset after a core reset (see "Concurrent
events").

Release 1.0 (commit c9427db) kept the transfer for lane i at the head of the
ingress stage until lane i's reset ended. With ``ch_clk[i]`` stopped the reset
can last without bound, and both streams then stopped for every lane. Release
1.1 discards the transfer as described above.

A channel reset that is still asserted when the core reset ends is taken as
part of the core reset. ``FLUSH`` bit i stays 0 and lane i is in service
after the release. The resets can therefore be released in any order at
power-up.

Data format
-----------

Sizes are in bytes unless stated otherwise. All offsets are counted in 4-byte
units.

.. list-table::
   :header-rows: 1

   * - Rate index r
     - Codeword payload P
     - P in 4-byte units
     - P in 8-byte words
     - Stripe payload 16P in units
   * - 0
     - 4,160
     - 1,040
     - 520
     - 16,640
   * - 1
     - 4,096
     - 1,024
     - 512
     - 16,384
   * - 2
     - 4,032
     - 1,008
     - 504
     - 16,128
   * - 3
     - 3,968
     - 992
     - 496
     - 15,872

A sector's footprint is its data, then its 16-byte metadata record, then the
CRC-32 (IEEE 802.3, as computed by zlib's ``crc32``) over data and record,
appended least significant byte first. A 512-byte sector has a footprint of 532
bytes (133 units), a 4 KiB one 4,116 bytes (1,029 units).

Each die has one open stripe at a time. Footprints of a die pack with no
padding, in descriptor order, across codeword boundaries and page seams, and
continue from the end of one stripe into the next. The rate of a stripe is fixed
when the aligner takes the first footprint that reaches into it, from the rate
table entry of the class that opens the stripe. The class is checked and set as
follows:

* A descriptor that starts inside an open stripe is checked against that
  stripe's class. If it differs, the descriptor is laid out at the stripe's rate
  all the same and flagged as a descriptor error.
* A descriptor that starts at offset 0 of a new stripe (the first of the die,
  or one following a footprint that ended at the stripe end) opens that stripe
  with its class, without an error.
* A descriptor whose footprint straddles a stripe end is laid out as two
  segments. The first is checked against the class of the open stripe as above.
  The second opens the next stripe with the class of the descriptor, without an
  error.

After ``rst_core_n`` or ``rst_ch_n[i]`` no die of the lane has an open stripe,
and the stripe sequence number of each die restarts at 0 for the first stripe
opened.

The metadata record consists of two little-endian 64-bit words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:0
     - The descriptor as accepted, all 64 bits.
   * - 1
     - 14:0
     - Start offset of the footprint in its stripe, in 4-byte units.
   * - 1
     - 15
     - 0.
   * - 1
     - 31:16
     - Stripe sequence number of the first segment, per die.
   * - 1
     - 33:32
     - Rate index of the first segment.
   * - 1
     - 35:34
     - Rate index of the second segment (equal to the first without a straddle).
   * - 1
     - 36
     - Straddle: the footprint continues into the next stripe.
   * - 1
     - 37
     - Descriptor error: class differs from the open stripe's.
   * - 1
     - 38
     - Framing error: the sector's ``tlast`` came early or late.
   * - 1
     - 63:39
     - 0.

The descriptor has 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Host tag.
   * - 34:32
     - Lane.
   * - 36:35
     - Die within the lane.
   * - 38:37
     - Wear class.
   * - 39
     - Size: 0 for 512 bytes, 1 for 4 KiB.
   * - 63:40
     - Reserved. Carried into the record, otherwise ignored.

Sector ingress (``s_axis_``)
----------------------------

The sector stream is a 256-bit AXI4-Stream on ``clk_core``. Byte k of the
stream is ``tdata[8k+7:8k]``, and ``tdest`` names the lane. A sector is 16 beats
(512 bytes) or 128 beats (4 KiB), with ``tlast`` on its last beat. Beats of
sectors for different lanes may interleave beat by beat, and the beats for one
lane form its sectors one after the other. The n-th sector sent to lane i
belongs to the n-th descriptor accepted for lane i. Because the two streams are
independent, a sector may arrive before its descriptor or after it, and both may
be accepted at the same edge.

``s_axis_tready`` is registered. It is low during core reset, and when both
entries of the ingress stage are full. That happens only while the beat at the
head waits for a lane that has no room.

``stat_lane_ready[i]`` is high while the top can take at least four more beats
for lane i, and while lane i is out of service. A host that presents a beat for
lane i only at clock edges where it samples ``stat_lane_ready[i]`` high never
sees ``s_axis_tready`` low, except during a core reset (see "Clocks and
resets").

The lane expects 16 or 128 beats, as the descriptor's size says. If
``tlast`` comes early, the rest of the sector is filled with zero bytes. If it
does not come on the last beat, the following beats up to and including the next
``tlast`` are discarded. In both cases the record's framing bit is set and the
lane's framing error counter counts one.

Descriptors (``desc_``)
-----------------------

Descriptors arrive on a 64-bit valid/ready interface on ``clk_core``, and
``desc_ready`` is registered. The queue of each lane holds 32 descriptors.
``stat_desc_ready[i]`` is high while the top can take at least four more
descriptors for lane i, and while lane i is out of service. A host that presents
a descriptor for lane i only at clock edges where it samples
``stat_desc_ready[i]`` high never sees ``desc_ready`` low, except during a core
reset.

Status (``stat_``)
------------------

All status outputs are registered on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``stat_lane_ready[7:0]``
     - Lane i can take four more sector beats (see above).
   * - ``stat_desc_ready[7:0]``
     - Lane i can take four more descriptors.
   * - ``stat_lane_active[7:0]``
     - The regional clock gate of lane i passes the edge that ends this cycle.
       High during core reset.
   * - ``stat_rate_pending``
     - A rate change is pending.
   * - ``stat_error``
     - Any sticky bit of ``STATUS`` is set.

The top stops lane i's clock while lane i is idle and nothing is held for it. If
a descriptor or beat for lane i is accepted at the top's ports at rising edge t,
``stat_lane_active[i]`` is high from edge t+4 at the latest (the value that it
takes at that edge). It stays high until the lane is idle with nothing held for
it, and for at least seven cycles more. The gate is also open during a core
reset, and from the second ``clk_core`` edge after ``LANE_STATE`` bit 16+i rises
in a channel reset, in both cases until at least four cycles after the release,
while a rate change is pending, and while ``GATE_CTRL`` bit 0 is 0. ``scan_en``
opens every gate.

Channel outputs (``chan_``)
---------------------------

The engine drives eight 64-bit valid/ready channels. Channel i is on
``ch_clk[i]`` and uses bits ``[i*W +: W]`` of each vector of width 8W. A beat
transfers when ``chan_valid[i]`` and ``chan_ready[i]`` are both high at a
rising edge of ``ch_clk[i]``. ``chan_valid`` stays high, with all fields
unchanged, until the beat transfers or a reset of the lane begins. A reset
withdraws the beat and cuts the sector short.

Each sector leaves its lane as one burst of ring words, 67 for 512 bytes and
515 for 4 KiB, in descriptor order. Word k of the burst carries bytes
``8k - rot`` to ``8k - rot + 7`` of the footprint, where ``rot`` is 4 when the
footprint starts at an odd 4-byte unit and 0 otherwise.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``chan_data``
     - 64
     - Footprint bytes, byte j in bits ``[8j+7:8j]``.
   * - ``chan_keep``
     - 8
     - Valid bytes, 0xF0 on a first word with ``rot`` of 4, 0x0F on the last
       word of a footprint with ``rot`` of 0, and 0xFF otherwise.
   * - ``chan_die``
     - 2
     - Die of the sector.
   * - ``chan_cw``
     - 4
     - Codeword of the stripe (0 to 15) that holds this word.
   * - ``chan_word``
     - 10
     - 8-byte word within that codeword (0 to P/8 - 1).
   * - ``chan_rate``
     - 2
     - Rate index of the stripe that holds this word.
   * - ``chan_first``
     - 1
     - First word of the sector, 0 while ``chan_valid`` is low.
   * - ``chan_last``
     - 1
     - Last word of the sector, 0 while ``chan_valid`` is low.

The word positions follow from the layout. The first word is 8-byte word
``start_units / 2`` of the stripe, and each following word is the next 8-byte
word. After word P/8 - 1 of a codeword comes word 0 of the next, and after
codeword 15 comes codeword 0 of the die's next stripe, at that stripe's rate.

Register port (``reg_``)
------------------------

The register port is a four-phase request and acknowledge on ``cfg_clk``. The
host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` no later than the edge
at which it raises ``reg_req``, and holds all four until it sees ``reg_ack``
high. The host then lowers ``reg_req``, and ``reg_ack`` falls two ``cfg_clk``
edges after the edge that samples ``reg_req`` low. A new request may start once
``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high and keeps
its value until the next access or ``rst_cfg_n``.

An access takes effect in the core domain once, in one core cycle between the
rise of ``reg_req`` and the rise of ``reg_ack``. One that arrives during a core
reset waits for the reset to end. A read returns the register as it stands in
that cycle, and an update in the same cycle shows in the next read. A write
also returns in ``reg_rdata`` the register's value from before the write. For
example, a write to ``LANE_ERRORS[i]`` returns both counts and clears them.

Addresses are byte addresses of 32-bit registers. An address that is not a
multiple of 4 is unmapped. Unmapped addresses read 0 and ignore writes, and so
do the read-only registers. Write data bits above a register's fields are
ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x504C_4501.
   * - 0x04
     - ``RATE_TABLE``
     - RO
     - Bits 2c+1:2c hold the rate index of class c. Reset 0xE4.
   * - 0x08
     - ``RATE_REQ``
     - RW
     - Write: bits 1:0 class, bits 9:8 new rate index, which requests the change.
       Read: bit 31 pending, bits 9:8 and 1:0 of the last accepted request
       (0 after reset).
   * - 0x0C
     - ``STATUS``
     - RW1C
     - Bit 0 request refused, bit 1 descriptor error seen, bit 2 framing error
       seen, all sticky and cleared by writing 1. Bit 8 rate change pending
       (RO).
   * - 0x10
     - ``FLUSH``
     - RW1C
     - Bit i: lane i is out of service after a channel reset, set from the
       start of the reset, and set as well when a transfer for lane i waits in
       an ingress stage while lane i is in reset. Writing 1 after the reset has
       ended returns the lane to service. A write during the reset has no
       effect.
   * - 0x14
     - ``GATE_CTRL``
     - RW
     - Bit 0: automatic lane clock gating (reset 1). With 0 every regional gate
       stays open.
   * - 0x18
     - ``LANE_STATE``
     - RO
     - Bits 7:0 lane idle, 15:8 gate open (as ``stat_lane_active``), 23:16
       lane in reset (its channel reset as the top sees it, or its core side
       still in reset).
   * - 0x20 + 4i
     - ``LANE_ERRORS[i]``
     - RO, a write of any value clears both fields
     - Bits 15:0 descriptor errors, 31:16 framing errors of lane i, saturating
       at 0xFFFF.
   * - 0x40 + 4i
     - ``LANE_DISCARDS[i]``
     - RO, a write of any value clears both fields
     - Bits 15:0 descriptors, 31:16 sectors discarded while lane i was in
       reset or out of service, saturating at 0xFFFF. A sector counts with its
       ``tlast`` beat.

Rate change
-----------

A write to ``RATE_REQ`` while no change is pending accepts the request, and
``stat_rate_pending`` rises. Each lane then notes which of its dies have an open
stripe of that class whose rate is fixed. A lane counts a noted stripe complete
once its aligner has taken the descriptor that fills the stripe or straddles out
of it. It reports done once all words of the sectors taken by then (by the
request, if it noted no stripe) have been read from the ring. The request
commits once all lanes have reported done, and at that edge ``RATE_TABLE``
changes and ``stat_rate_pending`` falls. Up to four words already read from the
ring can still wait at ``chan_``, because the commit does not wait for the
channel.

A lane that is in reset or out of service counts as done and drops its notes,
and a lane returned to service during a change has no notes. A noted stripe is
completed only by traffic for its die. A die that gets no more descriptors
therefore keeps the change pending until the host completes the stripe.

Until the commit, new stripes of that class still open at the old rate. At the
commit each lane lays out again, at the new rate, the queued descriptors that
its aligner has not yet taken, and a stripe whose rate was fixed before the
commit keeps it. Whether a descriptor that is queued in a lane at the commit is
taken before the commit or after it is not visible at the ports, and the order
is free. Record word 1 (bits 35:32) and ``chan_rate`` show which rate its
stripes got. A descriptor accepted at ``desc_`` from the commit edge on gets
the new rate for every stripe that it opens.

A write to ``RATE_REQ`` while a change is pending is refused. It changes
nothing and sets ``STATUS`` bit 0. A write of a class's current rate is handled
like any other request.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``RATE_REQ`` written close to a commit.
     - Refused if the access comes before the commit edge, else accepted. The
       order is free. The write returns ``RATE_REQ`` bit 31 in ``reg_rdata``
       as 1 if it was refused and 0 if it was accepted, and a refusal also sets
       ``STATUS`` bit 0. A later read of bit 31 does not tell, because an
       accepted change can commit before that read.
   * - A rate commit while descriptors are queued in a lane.
     - Those taken before the commit, or in the lane's cycle of the commit,
       keep their layout. The others are laid out again. Which is which is
       free (see "Rate change").
   * - Two lanes report done in the same cycle.
     - Both count, and the commit follows once all eight are done.
   * - A lane enters reset while a change is pending.
     - It counts as done from then on. The transfers for it that are
       discarded during the reset do not touch the change.
   * - A lane is returned to service while a change is pending.
     - It has no notes and counts as done.
   * - ``chan_ready[i]`` stays low, or lane i waits for the beats of a sector
       that it has taken, while a change is pending.
     - The change stays pending, because lane i reports done only once every
       sector that it had taken when its noted stripes completed (at the
       request, if it noted none) has left its ring. The other lanes run on.
   * - ``rst_core_n`` asserts while a change is pending.
     - The change is dropped. ``stat_rate_pending`` is low and ``RATE_TABLE``
       reads 0xE4 after the reset.
   * - A descriptor and a sector beat for one lane arrive at the same edge.
     - Each is accepted as its ready output says. Their paths are
       independent.
   * - A descriptor or sector beat for lane i is accepted in the cycle its
       gate closes.
     - The gate opens again, and the wake rule holds from that cycle.
   * - A slot of the top's buffer for lane i frees at the edge at which a
       transfer for lane i is accepted.
     - ``stat_lane_ready[i]`` (or ``stat_desc_ready[i]``) registered at that
       edge counts the transfer. The freed slot counts from the next edge, so
       the status can stay low one cycle longer than the room requires, but
       never rises early.
   * - Lane i is reset while the other lanes run.
     - The other lanes run on. A transfer for lane i in an ingress stage is
       discarded and counted once it reaches the head, and does not hold the
       stream.
   * - A transfer for lane i is at the head of an ingress stage at the edge at
       which ``LANE_STATE`` bit 16+i rises.
     - If ``FLUSH`` bit i is already set (a new reset of a lane out of
       service), it is discarded and counted at that edge. Otherwise, if lane
       i has a credit, it leaves at that edge into the distribution pipeline,
       and the reset empties it from the top's buffers for lane i without a
       count. Without a credit it stays, and is discarded and counted at the
       next edge.
   * - A transfer for lane i is at the head of an ingress stage at the edge at
       which ``LANE_STATE`` bit 16+i falls.
     - It is discarded and counted at that edge, because the bit was still 1
       in the cycle before. At the following edges a transfer for lane i is
       discarded if ``FLUSH`` bit i is set, and otherwise goes to the lane.
   * - The first beats of a sector reached lane i before its reset.
     - The reset removes them from the lane. The remaining beats are discarded
       as they reach the head, during the reset and after it while lane i is
       out of service. The sector counts once if its ``tlast`` beat is
       discarded at the head. If that beat had already left the ingress stage
       when the reset began, the reset drops it in the top's buffers for lane
       i, and the sector is not counted.
   * - ``rst_core_n`` asserts while ``rst_ch_n[i]`` is asserted.
     - If the channel reset still holds when the core reset ends, lane i is
       still in reset with ``FLUSH`` bit i at 0. If no transfer for lane i
       arrives before that channel reset ends, lane i comes back in service.
       A transfer for lane i that arrives meanwhile is discarded and counted,
       and sets ``FLUSH`` bit i, so lane i comes back out of service and no
       part of a sector or descriptor reaches it. A host that follows
       ``stat_lane_ready[i]`` and ``stat_desc_ready[i]``, which are low during
       the reset, sends no such transfer. If the channel reset ends first,
       lane i is in service too, because the core reset clears ``FLUSH``.
   * - ``rst_ch_n[i]`` asserts as the core reset ends.
     - A channel reset that asserts before the third ``clk_core`` edge after
       ``rst_core_n`` rises is taken as part of the core reset. One that
       asserts after the fourth edge sets ``FLUSH`` bit i as usual. Between
       the two edges the order is free, and ``FLUSH`` bit i shows the outcome.
   * - A transfer is presented in the first cycle in which ``s_axis_tready``
       or ``desc_ready`` is high after a core reset.
     - It is accepted. If its lane has already left reset it goes to the
       lane. If ``LANE_STATE`` still shows the lane in reset, it is discarded
       and counted, and sets the lane's ``FLUSH`` bit, so the lane is out of
       service after its reset. ``stat_lane_ready`` and ``stat_desc_ready``
       are low until the lane has left reset, so a host that follows them
       loses nothing and finds every lane in service.
   * - A register access is made in the first core cycle after a core reset.
     - It sees the reset values. ``LANE_STATE`` reads 0x00FF_FF00, because
       the top still sees every lane in reset and none idle.
   * - ``ch_clk[i]`` is stopped while a reset of lane i is asserted.
     - If ``ch_clk[i]`` stopped before the reset asserted, lane i stays in
       reset, with ``LANE_STATE`` bit 16+i at 1, until ``ch_clk[i]`` has run
       for a few cycles. If it stops after the reset has been held for 8
       running ``ch_clk[i]`` cycles, lane i leaves reset at the release as
       usual, and ``chan_valid[i]`` stays low, with the words that lane i
       takes held in its ring, until ``ch_clk[i]`` runs again. A reset whose
       clock stops within its first 8 cycles must stay asserted until
       ``ch_clk[i]`` has run 8 more. The top and the other lanes are not
       held. Transfers for lane i are discarded and counted for as long as the
       reset lasts.
   * - ``rst_core_n`` asserts during a register access.
     - An acknowledge already given stays, and the access completes. An access
       not yet made is made after the reset.
   * - ``rst_cfg_n`` asserts during a register access.
     - The access takes effect once or not at all, and the order is free.
       ``reg_ack`` stays low, and a new access after the release waits until
       the core has dropped its acknowledge.
   * - ``FLUSH`` bit i written while lane i is still in reset.
     - No effect. The bit stays set. The top counts lane i as in reset while
       ``LANE_STATE`` bit 16+i is 1, which lasts until the sixth or seventh
       ``clk_core`` edge after ``rst_ch_n[i]`` rises.
   * - ``FLUSH`` bit i written 1 as a new reset of lane i begins.
     - The bit ends set in either order, because the reset sets it, the set
       wins over a clear in the same cycle, and a write during the reset has
       no effect.
   * - ``FLUSH`` bit i written while transfers for lane i arrive.
     - Each is discarded or delivered, and the order is free. Firmware holds
       lane i's traffic from before the write until ``reg_ack``. A transfer
       for lane i accepted before the write is discarded if it leaves its
       ingress stage before the write takes effect, and goes to lane i if it
       still waits there behind another lane's transfer. A host that follows
       the ready status of every lane leaves no transfer waiting, so its
       restart is clean.
   * - ``GATE_CTRL`` bit 0 written 0.
     - ``stat_lane_active`` is all ones by the time ``reg_ack`` rises.
   * - A counter register is written in the cycle it counts.
     - The write wins and the count of that cycle is lost.
   * - A sticky ``STATUS`` bit is cleared in the cycle it is set again.
     - The bit stays set.
   * - A register is read in the cycle it changes.
     - The read returns the value from before the change.
   * - The ring of lane i runs empty in the middle of a sector, for instance
       while the host holds back the sector's beats.
     - ``chan_valid[i]`` falls between two words of the sector and rises again
       once the next word has been written. No word of another sector comes
       between them, and ``chan_first`` and ``chan_last`` still mark the ends.
   * - A ring word is written and read at once.
     - Cannot happen. The drain reads a word only after the write pointer that
       covers it has crossed, and the write side writes a word again only after
       the read pointer has crossed back.

Scan
----

``scan_en`` is 0 in function mode. With ``scan_en`` at 1 all regional gates
are open, and each scan flop shifts from ``scan_in[c]`` toward ``scan_out[c]``
at 100 MHz. The chains of lane i are 9i to 9i+7 on ``clk_core`` and 9i+8 on
``ch_clk[i]``. The chains of the top are 72 to 79 on ``clk_core`` and 80 on
``cfg_clk``. Because the flops have only an inverted output, a chain of odd
length shifts out the inverse of what went in. Chain lengths are in the
*Erigeron-PLE integration notes*, section "Scan".

Lane ports
----------

``ple_lane`` is instantiated eight times in the top, and its ports carry the
same formats.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Notes
   * - Clocks, resets
     - ``clk_core``, ``rst_core_n``, ``ch_clk``, ``rst_ch_n``
     - ``clk_core`` is the lane's gated clock. Both resets reset both domains.
   * - Scan
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - Chains 0 to 7 on ``clk_core``, chain 8 on ``ch_clk``.
   * - Sector beats
     - ``sec_valid``, ``sec_ready``, ``sec_data[63:0]``, ``sec_last``
     - Byte order as the stream, ``sec_last`` on the last beat of a sector.
   * - Descriptors
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - ``desc_ready`` registered.
   * - Rate
     - ``rate_table[7:0]``, ``rate_req``, ``rate_req_class[1:0]``,
       ``rate_commit``, ``lane_rate_done``
     - ``rate_req`` and ``rate_commit`` are one-cycle pulses, and the new
       table arrives in the cycle of ``rate_commit``. ``lane_rate_done``
       reflects a request from the third edge after ``rate_req`` is sampled,
       and is high after reset.
   * - Lane status
     - ``lane_idle``, ``lane_in_reset``, ``lane_desc_err``, ``lane_frame_err``
     - ``lane_desc_err`` and ``lane_frame_err`` pulse for one cycle for each
       sector whose record carries the flag, as record word 1 is written.
   * - Ring write
     - ``sram_wdata[63:0]``, ``sram_wen[3:0]``, ``sram_waddr[27:0]``,
       ``sram_wmask[31:0]``
     - One rotated data word shared by the banks. Bank b has a separate enable,
       7-bit row address ``[7b +: 7]`` and byte mask ``[8b +: 8]``.
   * - Ring read
     - ``sram_ren[3:0]``, ``sram_raddr[27:0]``, ``sram_rdata[255:0]``
     - On ``ch_clk``, data one cycle after the enable. The four row fields of
       ``sram_raddr`` are equal.
   * - Channel
     - ``chan_*``
     - As above, for one channel.

Ring word w lies in bank ``w mod 4`` at row ``w / 4``.
