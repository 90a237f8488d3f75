Erigeron-PLE interface
======================

Erigeron-PLE takes host sectors and their descriptors on one core clock,
lays every sector out into the codeword payloads of a four-plane flash stripe
at the code rate of its die's wear class, and hands the laid-out words to eight
flash channels, each on its own clock. This document gives what is seen at the
ports and registers of the top level ``ple_top`` and of the hardened lane
``ple_lane``, with every number that a testbench needs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 1.125 GHz (0.888 ns).
   * - ``ch_clk[7:0]``
     - Channel clock of lane i, 450 MHz (2.222 ns), asynchronous to every other clock.
   * - ``cfg_clk``
     - Register port clock, 100 MHz (10 ns), asynchronous.
   * - ``rst_core_n``
     - Core reset, active low, asynchronous assertion.
   * - ``rst_ch_n[7:0]``
     - Channel reset of lane i, active low, asynchronous assertion.
   * - ``rst_cfg_n``
     - Register port reset, active low, asynchronous assertion.

Each reset is synchronized into every domain that it resets. Assertion and
release both take effect on clock edges of that domain, two to four cycles after
the port changes, so every domain needs a running clock while its reset is
asserted. A reset must be held low for at least 8 cycles of the slowest clock
that it resets.

What each reset does alone:

* ``rst_core_n`` resets the whole core domain: ingress, router, gearboxes, rate
  table (back to class c at rate c), rate-change controller, status and counters,
  and every lane, including each lane's drain on ``ch_clk``. Lanes come back in
  service. The core side of the register port keeps an acknowledge and read data
  that it has already given, so a register access that is in progress completes.
* ``rst_ch_n[i]`` resets lane i on both of its clocks and flushes everything the
  top holds for lane i. After its release lane i is out of service: the top
  accepts and discards every descriptor and sector beat addressed to it, and
  counts them, until firmware writes 1 to bit i of ``FLUSH``. The other seven
  lanes and the top carry on undisturbed.
* ``rst_cfg_n`` resets the cfg side of the register port only.

No port accepts a transfer while the logic behind it is in reset. While lane i is
in reset, ``stat_lane_ready[i]`` and ``stat_desc_ready[i]`` are low. A
descriptor or beat addressed to lane i can still enter the registered ingress
stage, since its ready output cannot depend on the address of the transfer that
follows; it then waits there, holding the shared stream, and moves on once the
reset has ended. ``s_axis_tready`` and ``desc_ready`` are low while
the core domain is in reset.

Data format
-----------

Sizes are in bytes unless stated. A 4-byte unit is the step of every offset.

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
continue from the end of one stripe into the next. A stripe's rate is fixed when
the first footprint that reaches into it is taken by the aligner, from the rate
table entry of the class that opens the stripe:

* A descriptor that starts inside an open stripe is checked against that
  stripe's class. If it differs, the descriptor is laid out at the stripe's rate
  all the same and flagged as a descriptor error.
* A descriptor that starts at offset 0 of a new stripe (the die's first, or one
  following a footprint that ended exactly at the stripe end) opens that stripe
  with its own class, without an error.
* A descriptor whose footprint straddles a stripe end is laid out as two
  segments. The first is checked against the open stripe's class as above. The
  second opens the next stripe with the descriptor's own class, without an error.

After ``rst_core_n`` or ``rst_ch_n[i]`` every die of the lane has no open stripe,
and its stripe sequence number restarts at 0 for the first stripe opened.

Metadata record, two 64-bit words, little-endian:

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

Descriptor, 64 bits:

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

AXI4-Stream, 256 bits, on ``clk_core``. Byte k of the stream is
``tdata[8k+7:8k]``. ``tdest`` names the lane. A sector is 16 beats (512 bytes)
or 128 beats (4 KiB), with ``tlast`` on its last beat. Beats of sectors for
different lanes may interleave beat by beat; the beats for one lane form its
sectors one after the other. The n-th sector sent to lane i belongs to the n-th
descriptor accepted for lane i, and may arrive before or after it.

``s_axis_tready`` is registered. It is low only during core reset, or when the
beat at the head of the ingress is addressed to a lane that has no room.

``stat_lane_ready[i]`` is high while the top can take at least four more beats
for lane i. A host that presents a beat for lane i only at clock edges where it
samples ``stat_lane_ready[i]`` high never sees ``s_axis_tready`` low outside
reset.

Framing: the lane expects 16 or 128 beats as the descriptor's size says. If
``tlast`` comes early, the rest of the sector is filled with zero bytes. If it
does not come on the last beat, the following beats up to and including the next
``tlast`` are discarded. In both cases the record's framing bit is set and the
lane's framing error counter counts one.

Descriptors (``desc_``)
-----------------------

64-bit valid/ready on ``clk_core``; ``desc_ready`` is registered.
``stat_desc_ready[i]`` is high while the top can take at least four more
descriptors for lane i. A host that presents a descriptor for lane i only at
clock edges where it samples ``stat_desc_ready[i]`` high never sees
``desc_ready`` low outside reset. Each lane's queue holds 32 descriptors.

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
     - Lane i's regional clock gate is open in this cycle.
   * - ``stat_rate_pending``
     - A rate change is pending.
   * - ``stat_error``
     - Any sticky bit of ``STATUS`` is set.

Clock gating: the top stops lane i's clock while lane i is idle and nothing is
held for it. If a descriptor or beat for lane i is accepted at the top's ports at
rising edge t, ``stat_lane_active[i]`` is high from edge t+4 at the latest (the
value that it takes at that edge) and
stays high until the lane is idle again. The gate is open while either of the
lane's resets is asserted and for at least four cycles after its release, and
while a rate change is pending. ``scan_en`` opens every gate.

Channel outputs (``chan_``)
---------------------------

Eight 64-bit valid/ready channels; channel i is on ``ch_clk[i]`` and uses bits
``[i*W +: W]`` of each vector of width 8W. A beat transfers when
``chan_valid[i]`` and ``chan_ready[i]`` are both high at a rising edge of
``ch_clk[i]``. ``chan_valid`` stays high, with every field unchanged, until the
beat transfers.

Every sector leaves its lane as one burst of ring words, 67 for 512 bytes and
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
     - Valid bytes: 0xF0 on a first word with ``rot`` of 4, 0x0F on the last
       word of a footprint with ``rot`` of 0, else 0xFF.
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
     - First word of the sector.
   * - ``chan_last``
     - 1
     - Last word of the sector.

The word positions follow from the layout: the first word is 8-byte word
``start_units / 2`` of the stripe. Each following word is the next 8-byte word;
after word P/8 - 1 of a codeword comes word 0 of the next, and after codeword 15
comes codeword 0 of the die's next stripe, at that stripe's rate.

Register port (``reg_``)
------------------------

A four-phase request/acknowledge on ``cfg_clk``. The host drives ``reg_addr``,
``reg_write`` and ``reg_wdata``, then raises ``reg_req`` and holds all four
until it sees ``reg_ack`` high. ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then lowers ``reg_req``, and ``reg_ack`` falls some cycles later. A new
request may start once ``reg_ack`` is low. An access takes effect in the core
domain once, between the rise of ``reg_req`` and the rise of ``reg_ack``; one
that arrives during core reset waits for the reset to end. Addresses are byte
addresses of 32-bit registers. An address that is not a multiple of 4 is
unmapped. Unmapped addresses read 0 and ignore writes.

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
       Read: bit 31 pending, bits 9:8 and 1:0 of the last accepted request.
   * - 0x0C
     - ``STATUS``
     - RW1C
     - Bit 0 request refused, bit 1 descriptor error seen, bit 2 framing error
       seen (all sticky, write 1 to clear); bit 8 rate change pending (RO).
   * - 0x10
     - ``FLUSH``
     - RW1C
     - Bit i: lane i is out of service after a channel reset. Write 1 to return it
       to service.
   * - 0x14
     - ``GATE_CTRL``
     - RW
     - Bit 0: automatic lane clock gating (reset 1). With 0 every regional gate
       stays open.
   * - 0x18
     - ``LANE_STATE``
     - RO
     - Bits 7:0 lane idle, 15:8 gate open, 23:16 lane in reset.
   * - 0x20 + 4i
     - ``LANE_ERRORS[i]``
     - RO, write clears
     - Bits 15:0 descriptor errors, 31:16 framing errors of lane i, saturating.
   * - 0x40 + 4i
     - ``LANE_DISCARDS[i]``
     - RO, write clears
     - Bits 15:0 descriptors, 31:16 sectors discarded while lane i was out of
       service, saturating.

Rate change
-----------

A write to ``RATE_REQ`` while no change is pending accepts the request. Every
lane then notes which of its dies have an open stripe of that class whose rate is
fixed. The request commits once every lane reports that each noted stripe is
complete and its last word has left the ring. A lane counts a stripe complete
when the sector that fills it, or straddles out of it, has been written to the
ring whole, so the commit follows the last word of that sector. A lane that is in reset or out of
service counts as done and drops its notes. Until the commit, new stripes of
that class still open at the old rate. At the commit ``RATE_TABLE`` changes and
every lane lays out again, at the new rate, the queued descriptors that the
aligner has not yet taken. A stripe whose rate was fixed before the commit keeps
it.

A write to ``RATE_REQ`` while a change is pending is refused: it changes nothing
and sets ``STATUS`` bit 0. A write of a class's current rate is handled like any
other request.

Events that meet
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``RATE_REQ`` written while a change is pending, for any class.
     - Refused, ``STATUS`` bit 0 set.
   * - Two lanes report done in the same cycle.
     - Both count; the commit follows once all eight are done.
   * - A lane enters reset while a change is pending.
     - It counts as done from then on.
   * - A descriptor for lane i is accepted in the cycle its gate closes.
     - The gate opens again; the wake rule holds from that cycle.
   * - ``FLUSH`` bit i written while lane i is still in reset.
     - No effect; the bit is set again at the release.
   * - A counter register is written in the cycle it counts.
     - The write wins and the count of that cycle is lost.
   * - A sticky ``STATUS`` bit is cleared in the cycle it is set again.
     - The bit stays set.

Lane ports
----------

``ple_lane`` sits below the top eight times. Its ports carry the same formats.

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
     - Byte order as the stream; ``sec_last`` on the last beat of a sector.
   * - Descriptors
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - ``desc_ready`` registered.
   * - Rate
     - ``rate_table[7:0]``, ``rate_req``, ``rate_req_class[1:0]``,
       ``rate_commit``, ``lane_rate_done``
     - ``rate_req`` and ``rate_commit`` are one-cycle pulses; the new table
       arrives in the cycle of ``rate_commit``. ``lane_rate_done`` reflects a
       request from the third edge after ``rate_req`` is sampled, and is high
       after reset.
   * - Lane status
     - ``lane_idle``, ``lane_in_reset``, ``lane_desc_err``, ``lane_frame_err``
     - The last two pulse once per descriptor taken by the aligner.
   * - Ring write
     - ``sram_wdata[63:0]``, ``sram_wen[3:0]``, ``sram_waddr[27:0]``,
       ``sram_wmask[31:0]``
     - One rotated data word shared by the banks; bank b has its own enable,
       7-bit row address ``[7b +: 7]`` and byte mask ``[8b +: 8]``.
   * - Ring read
     - ``sram_ren[3:0]``, ``sram_raddr[27:0]``, ``sram_rdata[255:0]``
     - On ``ch_clk``; data one cycle after the enable.
   * - Channel
     - ``chan_*``
     - As above, for one channel.

Ring word w lies in bank ``w mod 4`` at row ``w / 4``.
