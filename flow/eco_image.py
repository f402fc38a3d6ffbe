# Picture of an ECO's cells

import json
import struct
import sys
import zlib

sys.path.insert(0, "flow")
import flowconfig
import numpy
from openroad import Design, Tech

config = flowconfig.Config()
build_dir = config["build_dir"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(f"{build_dir}/eco.json") as handle:
    report = json.load(handle)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Frame the added cells with a margin
added = [block.findInst(escaped(name)) for name in report["added"]]
added = [inst for inst in added if inst is not None]
margin = 30 * dbu
x_min = min(inst.getBBox().xMin() for inst in added) - margin
x_max = max(inst.getBBox().xMax() for inst in added) + margin
y_min = min(inst.getBBox().yMin() for inst in added) - margin
y_max = max(inst.getBBox().yMax() for inst in added) + margin
width = 1600
scale = width / (x_max - x_min)
height = max(1, round((y_max - y_min) * scale))
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    x0 = max(0, int((box.xMin() - x_min) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - x_min) * scale)))
    y0 = max(0, int((y_max - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((y_max - box.yMin()) * scale)))
    if x0 < x1 and y0 < y1:
        picture[y0:y1, x0:x1] = colour


# Draw the start cells pale, then the ECO's cells by kind
names = {inst.getName() for inst in added}
for inst in block.getInsts():
    if inst.getName() in names or not inst.getMaster().isCore():
        continue
    if inst.getMaster().getName().startswith("sg13g2_fill"):
        continue
    fill(inst.getBBox(), (205, 205, 205))
for inst in added:
    name = inst.getName()
    if inst.findITerm("SCD") is not None:
        colour = (20, 60, 200)
    elif "buf_" in name or name.split("_")[1].startswith(("clkbuf", "resetbuf", "enablebuf")):
        colour = (230, 130, 0)
    else:
        colour = (210, 20, 20)
    fill(inst.getBBox(), colour)

# Write the PNG
rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


path = f"{config['report_dir']}/eco.png"
with open(path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"eco_image: wrote {path}, x {x_min / dbu:.0f} to {x_max / dbu:.0f} um, y {y_min / dbu:.0f} to {y_max / dbu:.0f} um")
