"""Reference model of the Erigeron-PLE page layout, as seen at the ports.

One LaneModel holds the four die contexts of a lane and turns each descriptor
taken by the aligner into its footprint (data, metadata record, CRC-32) and
the burst of channel words that carries it. The rate of a newly opened stripe
comes from the rate table, or from a callback where the bench must follow a
rate change whose commit instant depends on the design.
"""

import struct
import zlib

LANES = 8
DIES = 4
CLASSES = 4
CODEWORDS = 16
RING_WORDS = 512
RESET_RATE_TABLE = 0xE4
ID_VALUE = 0x504C4501


def payload_bytes(rate):
    return 4160 - 64 * rate


def codeword_units(rate):
    return payload_bytes(rate) // 4


def codeword_words(rate):
    return payload_bytes(rate) // 8


def stripe_units(rate):
    return CODEWORDS * codeword_units(rate)


def stripe_words(rate):
    return stripe_units(rate) // 2


def data_bytes(large):
    return 4096 if large else 512


def footprint_bytes(large):
    return data_bytes(large) + 20


def footprint_units(large):
    return footprint_bytes(large) // 4


def burst_words(large):
    return (footprint_bytes(large) + 4 + 7) // 8


def stream_beats(large):
    """Beats of 256 bits that carry the sector data at the ingress."""
    return data_bytes(large) // 32


def rate_of_class(table, wear_class):
    return (table >> (2 * wear_class)) & 3


def set_rate(table, wear_class, rate):
    table &= ~(3 << (2 * wear_class))
    return table | (rate << (2 * wear_class))


# descriptor

def make_desc(tag, lane, die, wear_class, large, reserved=0):
    return ((tag & 0xFFFFFFFF)
            | (lane & 7) << 32
            | (die & 3) << 35
            | (wear_class & 3) << 37
            | (1 if large else 0) << 39
            | (reserved & 0xFFFFFF) << 40)


def desc_fields(desc):
    return {
        "tag": desc & 0xFFFFFFFF,
        "lane": (desc >> 32) & 7,
        "die": (desc >> 35) & 3,
        "wear_class": (desc >> 37) & 3,
        "large": (desc >> 39) & 1,
        "reserved": (desc >> 40) & 0xFFFFFF,
    }


# sector data, computed the same way by the testbench

def data_word32(lane, sector, beat, index):
    """32-bit word `index` (0 to 7) of 256-bit beat `beat` of sector `sector` of a lane."""
    x = (lane << 27) | ((sector & 0xFFFF) << 11) | ((beat & 0xFF) << 3) | index
    x = (x * 0x9E3779B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 13
    return x


def beat_bytes(lane, sector, beat):
    return b"".join(struct.pack("<I", data_word32(lane, sector, beat, j)) for j in range(8))


def sector_data(lane, sector, large, beats_sent):
    """Data the lane lays out when `beats_sent` beats arrive with tlast on the last.

    Returns (data, framing_error). An early tlast fills the sector with zeros and
    beats after the expected count are discarded.
    """
    expected = stream_beats(large)
    used = min(beats_sent, expected)
    data = b"".join(beat_bytes(lane, sector, b) for b in range(used))
    data += bytes(data_bytes(large) - len(data))
    return data, beats_sent != expected


# layout

class DieContext:
    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.wear_class = 0
        self.rate = 0
        self.offset = 0
        self.seq = 0
        self.opened_any = False

    def open_stripe(self, wear_class, rate):
        self.seq = (self.seq + 1) & 0xFFFF if self.opened_any else 0
        self.opened_any = True
        self.open = True
        self.wear_class = wear_class
        self.rate = rate
        self.offset = 0


class Sector:
    """Layout and channel words of one footprint."""

    def __init__(self, desc, die, start, seq, rate0, rate1, straddle, desc_err, frame_err,
                 data, large):
        self.desc = desc
        self.die = die
        self.start = start
        self.seq = seq
        self.rate0 = rate0
        self.rate1 = rate1
        self.straddle = straddle
        self.desc_err = desc_err
        self.frame_err = frame_err
        self.large = large
        self.rot = 4 if start & 1 else 0
        self.word1 = (start
                      | seq << 16
                      | rate0 << 32
                      | rate1 << 34
                      | int(straddle) << 36
                      | int(desc_err) << 37
                      | int(frame_err) << 38)
        self.record = struct.pack("<QQ", desc, self.word1)
        self.crc = zlib.crc32(data + self.record) & 0xFFFFFFFF
        self.footprint = data + self.record + struct.pack("<I", self.crc)
        self.first_stripe_word = start // 2
        self.seg0_words = min(burst_words(large), stripe_words(rate0) - self.first_stripe_word)
        self.cw0, self.word0 = divmod(self.first_stripe_word, codeword_words(rate0))

    def words(self):
        """Channel words: (data, keep, die, cw, word, rate, first, last)."""
        count = burst_words(self.large)
        out = []
        for k in range(count):
            data = 0
            keep = 0
            for j in range(8):
                b = 8 * k - self.rot + j
                if 0 <= b < len(self.footprint):
                    data |= self.footprint[b] << (8 * j)
                    keep |= 1 << j
            position = self.first_stripe_word + k
            if k < self.seg0_words:
                rate = self.rate0
            else:
                position -= stripe_words(self.rate0)
                rate = self.rate1
            cw, word = divmod(position, codeword_words(rate))
            out.append((data, keep, self.die, cw, word, rate, k == 0, k == count - 1))
        return out


class LaneModel:
    def __init__(self, lane, rate_table=RESET_RATE_TABLE):
        self.lane = lane
        self.rate_table = rate_table
        self.dies = [DieContext() for _ in range(DIES)]
        self.ring_pointer = 0

    def reset(self):
        for die in self.dies:
            die.reset()
        self.ring_pointer = 0

    def take(self, desc, data, frame_err=False, choose_rate=None):
        """Lay out one descriptor taken by the aligner.

        choose_rate(wear_class, die) gives the rate of a stripe that this footprint
        opens; by default the rate table's entry for the class.
        """
        f = desc_fields(desc)
        large = f["large"]
        wear_class = f["wear_class"]
        ctx = self.dies[f["die"]]
        pick = choose_rate or (lambda c, d: rate_of_class(self.rate_table, c))

        desc_err = False
        if ctx.open:
            desc_err = wear_class != ctx.wear_class
        else:
            ctx.open_stripe(wear_class, pick(wear_class, f["die"]))

        start = ctx.offset
        seq = ctx.seq
        rate0 = ctx.rate
        rate1 = rate0
        straddle = False
        end = start + footprint_units(large)
        size = stripe_units(rate0)
        if end > size:
            straddle = True
            ctx.open_stripe(wear_class, pick(wear_class, f["die"]))
            ctx.offset = end - size
            rate1 = ctx.rate
        elif end == size:
            ctx.open = False
            ctx.offset = 0
        else:
            ctx.offset = end

        sector = Sector(desc, f["die"], start, seq, rate0, rate1, straddle, desc_err,
                        frame_err, data, large)
        sector.ring_start = self.ring_pointer
        self.ring_pointer = (self.ring_pointer + burst_words(large)) % RING_WORDS
        return sector
