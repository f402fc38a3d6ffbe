# Layout picture

import os
import struct
import sys
import zlib

sys.path.insert(0, "flow")
import flowconfig
import numpy
from openroad import Design, Tech

config = flowconfig.Config()
stage = os.environ["STAGE"]
tech = Tech()
design = Design(tech)
design.readDb(f"{config['build_dir']}/{stage}.odb")
block = design.getBlock()
die = block.getDieArea()

# Size the picture to the die
width = 1600
scale = width / die.dx()
height = max(1, round(die.dy() * scale))
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    if outline:
        picture[y0:y1, x0:x0 + 2] = colour
        picture[y0:y1, x1 - 2:x1] = colour
        picture[y0:y0 + 2, x0:x1] = colour
        picture[y1 - 2:y1, x0:x1] = colour
    else:
        picture[y0:y1, x0:x1] = colour


# Draw the core, then cells by kind, macros and blocks
fill(block.getCoreArea(), (235, 235, 235))
colours = {"flop": (40, 90, 200), "buffer": (230, 150, 30), "other": (120, 120, 120)}
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        fill(inst.getBBox(), (250, 220, 120))
        fill(inst.getBBox(), (150, 110, 20), outline=True)
    elif inst.findITerm("SCD") is not None:
        fill(inst.getBBox(), colours["flop"])
    elif master.getName().startswith("sg13g2_buf") or master.getName().startswith("sg13g2_dlygate"):
        fill(inst.getBBox(), colours["buffer"])
    else:
        fill(inst.getBBox(), colours["other"])

# Draw the top supply straps and the pins
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    colour = (200, 40, 40) if net.getSigType() == "POWER" else (40, 150, 40)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in ("TopMetal1", "TopMetal2"):
                continue
            fill(box, colour)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        box = pin.getBBox()
        x = int((box.xMin() - die.xMin()) * scale)
        y = int((die.yMax() - box.yMax()) * scale)
        picture[max(0, y - 2):y + 3, max(0, x - 2):x + 3] = (0, 0, 0)
fill(die, (0, 0, 0), outline=True)

# Write the PNG
rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


path = f"{config['report_dir']}/{stage}.png"
with open(path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"image: wrote {path}")
