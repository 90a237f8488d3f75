#!/usr/bin/env python3
# Writes tests/cases/stall_reset.hex, the entries of the stall run
import os
import random
import sys
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases as g
import ple_model as m

COUNTS = {0: 66, 1: 60, 2: 66, 3: 54, 4: 43, 5: 65, 6: 48, 7: 60}
COUNTS.update({int(k): int(v) for k, v in (a.split("=") for a in sys.argv[1:])})
RESET_LANE = 6
RATE_CLASS = 1
rng = random.Random(1012)
entries = []
for lane in range(8):
    c = g.die_classes(lane)
    if lane == RESET_LANE:
        die_of = {c[d]: d for d in range(4)}
        items = [g.Item(die_of[RATE_CLASS], RATE_CLASS, 0)]
        items += g.mixed_items(lane, rng, COUNTS.get(lane, 56), large_every=16)
        items += [g.Item(n % 4, c[n % 4], 0, epoch=1, discard=True, desc_only=True) for n in range(56)]
        items += [g.Item(n % 4, c[n % 4], 0, epoch=1, discard=True, sector_only=True) for n in range(5)]
        items += [g.Item(die_of[RATE_CLASS], RATE_CLASS, 0, epoch=2), g.Item(0, c[0], 0, epoch=2),
                  g.Item(die_of[RATE_CLASS], RATE_CLASS, 0, epoch=2), g.Item(2, c[2], 1, epoch=2),
                  g.Item(1, c[1], 0, epoch=2), g.Item(die_of[RATE_CLASS], RATE_CLASS, 0, epoch=2)]
        items += [g.Item(0, c[0], 0, epoch=3, discard=True), g.Item(1, c[1], 0, epoch=3, discard=True, desc_only=True),
                  g.Item(2, c[2], 0, epoch=3, discard=True)]
        items += [g.Item(0, c[0], 0, epoch=4), g.Item(die_of[RATE_CLASS], RATE_CLASS, 0, epoch=4),
                  g.Item(1, c[1], 0, epoch=4)]
        items += [g.Item(2, c[2], 0, epoch=5)]
        e, _ = g.lane_entries(lane, items, rng, known=False)
    else:
        dies = tuple(d for d in range(4) if c[d] != RATE_CLASS)
        items = g.mixed_items(lane, rng, COUNTS.get(lane, 52), large_every=0 if lane == 3 else 16, dies=dies)
        if lane == 3:
            items += [g.Item(dies[n % 3], c[dies[n % 3]], 0, epoch=1) for n in range(10)]
        if lane == 5:
            items += [g.Item(dies[0], c[dies[0]], 0, epoch=1)]
        last = 3 if lane in (3, 5) else 2
        items += [g.Item(dies[1], c[dies[1]], 0, epoch=last)]
        e, _ = g.lane_entries(lane, items, rng)
        # no reset comes before epoch 1 of lanes 3 and 5, so the model's figures don't apply
        e = [x & ~(1 << 85) if (x >> 80) & 0xF == 1 else x for x in e]
    words = sum(515 if it.large else 67 for it in items if it.epoch == 0)
    print(f"lane {lane}: {len(items)} entries, epoch 0 {words} channel words ({words * 2.222 / 1000:.1f} us)", file=sys.stderr)
    entries += e

path = os.path.join(ROOT, "tests", "cases", "stall_reset.hex")
with open(path, "w") as f:
    f.write("// Written by model/gen_stall_reset.py. Stall run: sustained traffic beside a\n")
    f.write("// stalled channel, then lane 6 in a channel\n")
    f.write("// reset with its ch_clk stopped. Entries from mixed_items and lane_entries of\n")
    f.write("// model/gen_cases.py with random.Random(1012), large_every=16 (0 on lane 3), and\n")
    f.write("// 66, 60, 66, 54, 43, 65, 48 and 60 sectors on lanes 0 to 7. The other lanes leave\n")
    f.write("// out the die of class 1, so a change of class 1 waits only for lane 6, which\n")
    f.write("// opens a class 1 stripe first. Lane 6 then has discards in epochs 1 (56\n")
    f.write("// descriptors, 5 sectors) and 3, and restarts in epoch 2 after FLUSH and in\n")
    f.write("// epoch 4 after a core reset. Epoch 1 of lanes 3 and 5 (10 sectors and 1, no\n")
    f.write("// reset before them, so without the model's figures) puts a beat for lane 5\n")
    f.write("// behind one for lane 3 with no room. The last epoch of each lane holds one\n")
    f.write("// sector, which wakes the gated lane with its beats ahead of its descriptor.\n")
    f.write("// Do not edit.\n")
    for x in entries:
        f.write(f"{x:064x}\n")
print(path, len(entries), file=sys.stderr)
