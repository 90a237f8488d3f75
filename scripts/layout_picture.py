# Layout picture of a database for runs/, run with openroad -python
import re
import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
trunk = len(sys.argv) > 4 and sys.argv[4] == "trunk"
eco = len(sys.argv) > 4 and sys.argv[4] == "eco"

die = block.getDieArea()
scale = width_pixels / die.dx()
height_pixels = max(1, int(die.dy() * scale))
picture = numpy.full((height_pixels, width_pixels, 3), 255, dtype=numpy.uint8)

# colours by kind of instance
colours = {
    "block": (120, 150, 210),
    "sram": (230, 150, 60),
    "clock": (200, 30, 30),
    "sequential": (60, 140, 60),
    "logic": (150, 200, 150),
    "physical": (225, 225, 225),
}


def kind_of(instance):
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock():
        return "sram" if name.startswith("fakeregfile") else "block"
    if name.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
        return "physical"
    if name.startswith("ICG") or "clkbuf" in instance.getName() or instance.getName().startswith("clkbuf"):
        return "clock"
    if master.isSequential():
        return "sequential"
    return "logic"


def paint(box, colour, frame=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    if frame:
        picture[y0:y1, x0:x0 + 1] = colour
        picture[y0:y1, x1 - 1:x1] = colour
        picture[y0:y0 + 1, x0:x1] = colour
        picture[y1 - 1:y1, x0:x1] = colour
    else:
        picture[y0:y1, x0:x1] = colour


# physical cells first, macros last so that their frames stay visible
order = ["physical", "logic", "sequential", "clock", "sram", "block"]
instances = {kind: [] for kind in order}
for instance in block.getInsts():
    if instance.isPlaced():
        instances[kind_of(instance)].append(instance)
for kind in order:
    for instance in instances[kind]:
        paint(instance.getBBox(), colours[kind])
        if kind in ("sram", "block"):
            paint(instance.getBBox(), (40, 40, 40), frame=True)

# Clock trunk over a faded placement
TRUNK_CELL = re.compile(r"^(clk_trunk_|clk_sram_write_|clk_lane_delay_|ch_clk_port_|ch_clk_repeat_|ch_clk_sram_read_)|u_lane_gate\.u_gate\.u_icg$")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def line(start, end, colour):
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * scale) + 2
    for x, y in zip(numpy.linspace(start[0], end[0], steps), numpy.linspace(start[1], end[1], steps)):
        column = min(width_pixels - 2, max(0, int((x - die.xMin()) * scale)))
        row = min(height_pixels - 2, max(0, int((die.yMax() - y) * scale)))
        picture[row:row + 2, column:column + 2] = colour


if trunk:
    picture[:] = 255 - (255 - picture) // 3
    drawn = 0
    for instance in block.getInsts():
        if not TRUNK_CELL.search(instance.getName()):
            continue
        source = centre(instance.getBBox())
        colour = (30, 60, 200) if instance.getName().startswith("ch_clk") else (210, 20, 20)
        for iterm in instance.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                if load.isOutputSignal():
                    continue
                box = load.getInst().getBBox() if not load.getInst().getMaster().isBlock() else load.getBBox()
                line(source, centre(box), colour)
        paint(instance.getBBox(), (0, 0, 0))
        drawn += 1
    if drawn == 0:
        print("no trunk cells in the database")
        sys.exit(1)
    for name in ("clk_core",) + tuple(f"ch_clk[{lane}]" for lane in range(8)):
        term = block.findBTerm(name)
        if term is None:
            continue
        for pin in term.getBPins():
            for load in term.getNet().getITerms():
                if not load.isOutputSignal():
                    line(centre(pin.getBoxes()[0]), centre(load.getInst().getBBox()), (30, 60, 200) if name.startswith("ch") else (210, 20, 20))

# ECO cells and their nets' loads over a faded placement
if eco:
    picture[:] = 255 - (255 - picture) // 3
    marked = 0
    for instance in block.getInsts():
        if not instance.getName().startswith("eco_"):
            continue
        source = centre(instance.getBBox())
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst().getName() != instance.getName():
                    line(source, centre(other.getInst().getBBox()), (200, 0, 160))
        box = instance.getBBox()
        grown = odb.Rect(box.xMin() - 1500, box.yMin() - 1500, box.xMax() + 1500, box.yMax() + 1500)
        paint(grown, (0, 0, 0))
        marked += 1
    if marked == 0:
        print("no ECO cells in the database")
        sys.exit(1)

# Pins on the die edge
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            paint(box, (0, 0, 0))
paint(die, (0, 0, 0), frame=True)

# PNG writer
rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height_pixels))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_pixels, height_pixels, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"picture {sys.argv[2]} {width_pixels} x {height_pixels}")
