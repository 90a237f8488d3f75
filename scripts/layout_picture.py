# usage: openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png [WIDTH_PIXELS]
import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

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

# pins as dark marks on the die edge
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
