"""Self-test of the reference model: python3 model/test_ple_model.py"""

import struct
import sys
import zlib

import ple_model as m

results = {"passed": 0, "failed": 0}


def check(name, seen, expected):
    if seen == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: expected {expected!r}, seen {seen!r}")


def small(lane, die, wear_class, tag=0):
    return m.make_desc(tag, lane, die, wear_class, 0)


def large(lane, die, wear_class, tag=0):
    return m.make_desc(tag, lane, die, wear_class, 1)


def zeros(desc):
    return bytes(m.data_bytes(m.desc_fields(desc)["large"]))


# stripe sizes and codeword math
check("stripe units", [m.stripe_units(r) for r in range(4)], [16640, 16384, 16128, 15872])
check("codeword words", [m.codeword_words(r) for r in range(4)], [520, 512, 504, 496])
check("footprint units", (m.footprint_units(0), m.footprint_units(1)), (133, 1029))
check("burst words", (m.burst_words(0), m.burst_words(1)), (67, 515))

# first sectors of a die: rotation, keep edges and word positions
lane = m.LaneModel(0)
s0 = lane.take(small(0, 0, 1), zeros(small(0, 0, 1)))
s1 = lane.take(small(0, 0, 1), zeros(small(0, 0, 1)))
w0 = s0.words()
w1 = s1.words()
check("first start", (s0.start, s0.seq, s0.rate0, s0.rot), (0, 0, 1, 0))
check("first keep", (w0[0][1], w0[-1][1]), (0xFF, 0x0F))
check("second start", (s1.start, s1.rot), (133, 4))
check("second keep", (w1[0][1], w1[-1][1]), (0xF0, 0xFF))
check("second position", (w1[0][3], w1[0][4]), (0, 66))
check("shared word", (w0[-1][3:5], w1[0][3:5]), ((0, 66), (0, 66)))

# a codeword boundary inside a burst: rate 1 has 512 words a codeword
lane = m.LaneModel(0)
for _ in range(8):
    s = lane.take(small(0, 0, 1), zeros(small(0, 0, 1)))
words = s.words()
positions = [(w[3], w[4]) for w in words]
check("codeword crossing", (0, 511) in positions and (1, 0) in positions, True)
check("codeword crossing order", positions.index((1, 0)) - positions.index((0, 511)), 1)

# a straddle: 4 KiB footprints at rate 0 fill 16 x 1029 = 16464 units, the 17th straddles
lane = m.LaneModel(2)
for _ in range(16):
    s = lane.take(large(2, 1, 0), zeros(large(2, 1, 0)))
s = lane.take(large(2, 1, 0), zeros(large(2, 1, 0)))
words = s.words()
check("straddle flags", (s.start, s.straddle, s.seq, s.rate0, s.rate1), (16464, True, 0, 0, 0))
check("straddle segment", s.seg0_words, 8320 - 8232)
check("straddle seam", (words[s.seg0_words - 1][3:5], words[s.seg0_words][3:5]),
      ((15, 519), (0, 0)))
nxt = lane.take(large(2, 1, 0), zeros(large(2, 1, 0)))
check("after straddle", (nxt.start, nxt.seq), (16464 + 1029 - 16640, 1))
check("record word 1", s.word1, 16464 | 0 << 16 | 1 << 36)

# a straddle into a stripe of another rate takes the next stripe's rate per word
lane = m.LaneModel(2)
for _ in range(16):
    lane.take(large(2, 1, 0), zeros(large(2, 1, 0)))
table_rates = iter([3])
s = lane.take(large(2, 1, 0), zeros(large(2, 1, 0)), choose_rate=lambda c, d: next(table_rates))
words = s.words()
check("two-rate straddle", (s.rate0, s.rate1, words[0][5], words[-1][5]), (0, 3, 0, 3))
check("two-rate cw", words[-1][3:5], divmod(515 - s.seg0_words - 1, 496))

# class change at a stripe boundary: a footprint that ends the stripe exactly,
# then a descriptor of another class opens the next stripe without an error.
# Footprints are multiples of 7 units, so an exact end needs two rate-2 stripes:
# 17 x 1029 + 111 x 133 = 2 x 16128.
lane = m.LaneModel(3)
order = [1] * 17 + [0] * 111
for i, big in enumerate(order):
    d = m.make_desc(i, 3, 0, 2, big)
    s = lane.take(d, zeros(d))
check("exact end", (s.start + 133, s.seq, s.straddle), (16128, 1, False))
s = lane.take(small(3, 0, 0), zeros(small(3, 0, 0)))
check("new class opens", (s.start, s.seq, s.rate0, s.desc_err), (0, 2, 0, False))

# a straddling descriptor of another class: its first segment is checked against the
# open stripe, its own class opens the next stripe, and the next descriptor is clean
lane = m.LaneModel(3)
for _ in range(16):
    lane.take(large(3, 0, 0), zeros(large(3, 0, 0)))
s = lane.take(large(3, 0, 3), zeros(large(3, 0, 3)))
check("class-change straddle", (s.straddle, s.desc_err, s.rate0, s.rate1), (True, True, 0, 3))
s = lane.take(small(3, 0, 3), zeros(small(3, 0, 3)))
check("after class-change straddle", (s.desc_err, s.rate0, s.seq), (False, 3, 1))

# class mismatch inside a stripe: laid out at the stripe's rate and flagged
lane = m.LaneModel(1)
lane.take(small(1, 2, 1), zeros(small(1, 2, 1)))
s = lane.take(small(1, 2, 3), zeros(small(1, 2, 3)))
check("mismatch", (s.desc_err, s.rate0, s.start), (True, 1, 133))
check("mismatch record bit", (s.word1 >> 37) & 1, 1)
s = lane.take(small(1, 2, 1), zeros(small(1, 2, 1)))
check("mismatch keeps class", (s.desc_err, s.start), (False, 266))

# dies are independent
lane = m.LaneModel(1)
lane.take(small(1, 0, 0), zeros(small(1, 0, 0)))
s = lane.take(small(1, 3, 2), zeros(small(1, 3, 2)))
check("other die", (s.start, s.rate0, s.desc_err), (0, 2, False))

# CRC of a known record, against a bitwise CRC-32 and the standard check values
def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


check("crc check value", crc32_bitwise(b"123456789"), 0xCBF43926)
desc = m.make_desc(0x12345678, 6, 2, 1, 0, 0xABCDEF)
lane = m.LaneModel(6)
data = bytes(range(256)) * 2
s = lane.take(desc, data)
check("record bytes", s.record.hex(),
      "7856341236efcdab" + "0000000005000000")
check("crc known record", s.crc, crc32_bitwise(data + s.record))
check("crc appended lsb first", s.footprint[-4:], struct.pack("<I", s.crc))
check("crc residue", zlib.crc32(s.footprint) ^ 0xFFFFFFFF, 0xDEBB20E3)

# framing: early tlast fills with zeros, late tlast is cut
data, err = m.sector_data(4, 9, 0, 10)
check("early tlast", (err, data[320:], len(data)), (True, bytes(192), 512))
data, err = m.sector_data(4, 9, 0, 20)
check("late tlast", (err, data, len(data)), (True, m.sector_data(4, 9, 0, 16)[0], 512))

# reset restarts the sequence numbers
lane = m.LaneModel(5)
for _ in range(17):
    lane.take(large(5, 0, 0), zeros(large(5, 0, 0)))
lane.reset()
s = lane.take(small(5, 0, 0), zeros(small(5, 0, 0)))
check("after reset", (s.start, s.seq), (0, 0))

# worked example of the specification, section "Worked example": A then B on die 0 at rate 0
lane = m.LaneModel(0)
a = lane.take(small(0, 0, 0), zeros(small(0, 0, 0)))
b = lane.take(large(0, 0, 0), zeros(large(0, 0, 0)))
wa = a.words()
wb = b.words()
check("example A", (a.start, a.rot, len(wa), wa[0][3:5], wa[0][1], wa[-1][3:5], wa[-1][1]),
      (0, 0, 67, (0, 0), 0xFF, (0, 66), 0x0F))
check("example B", (b.start, b.rot, len(wb), wb[0][3:5], wb[0][1], wb[-1][3:5], wb[-1][1]),
      (133, 4, 515, (0, 66), 0xF0, (1, 60), 0xFF))
check("example B codeword split", (wb[453][3:5], wb[454][3:5]), ((0, 519), (1, 0)))
check("example offset", lane.dies[0].offset, 1162)

# the straddle of the worked example: S1 at rate 0 and offset 16,611 units, S2 opens at rate 3
lane = m.LaneModel(0)
ctx = lane.dies[0]
ctx.open_stripe(0, 0)
ctx.offset = 16611
seq_s1 = ctx.seq
s = lane.take(large(0, 0, 0), zeros(large(0, 0, 0)), choose_rate=lambda c, d: 3)
w = s.words()
check("example straddle start", (s.first_stripe_word, s.cw0, s.word0, s.rot), (8305, 15, 505, 4))
check("example straddle segment", (s.seg0_words, w[0][1], w[14][3:6], w[15][3:6]),
      (15, 0xF0, (15, 519, 0), (0, 0, 3)))
check("example straddle end", (w[510][3:5], w[511][3:5], w[514][3:5], w[514][1]),
      ((0, 495), (1, 0), (1, 3), 0xFF))
check("example straddle record", s.word1, 16611 | seq_s1 << 16 | 0 << 32 | 3 << 34 | 1 << 36)
check("example straddle context", (ctx.offset, ctx.rate, ctx.wear_class, ctx.seq), (1000, 3, 0, seq_s1 + 1))

# entries of tests/cases as the bench decodes them
import random  # noqa: E402

import gen_cases  # noqa: E402

entries, sectors = gen_cases.lane_entries(
    5, [gen_cases.Item(1, 2, 1), gen_cases.Item(1, 2, 0, beats=9)], random.Random(1))
e = entries[1]
check("entry descriptor", m.desc_fields(e & (2**64 - 1))["lane"], 5)
check("entry beats and known", ((e >> 64) & 0xFFFF, (e >> 85) & 1), (9, 1))
check("entry record and crc", ((e >> 128) & (2**64 - 1), (e >> 192) & 0xFFFFFFFF),
      (sectors[1].word1, sectors[1].crc))
check("entry first word", ((e >> 224) & 0x3FF, (e >> 234) & 0xF, (e >> 238) & 3),
      (sectors[1].word0, sectors[1].cw0, sectors[1].rate0))
check("entry framing flag", (sectors[1].word1 >> 38) & 1, 1)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
