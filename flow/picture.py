"""Draws a placed or routed database as a PNG: macros, standard cells coloured by their top module, pins."""
import os
import struct

import zlib

import numpy
import odb
from openroad import Design, Tech

COLOURS = {
    "macro": (150, 150, 150),
    "u_control": (40, 90, 200),
    "u_datapath": (220, 110, 30),
    "lane": (200, 40, 60),
    "tap": (225, 225, 225),
    "other": (60, 160, 80),
    "pin": (0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour_of(instance):
    master = instance.getMaster()
    if master.isBlock():
        return COLOURS["macro"]
    if "TAPCELL" in master.getName() or master.getName().startswith("FILLER"):
        return COLOURS["tap"]
    name = instance.getName()
    if ".u_lane" in name or "g_lane" in name:
        return COLOURS["lane"]
    for key in ("u_control", "u_datapath"):
        if name.startswith(key):
            return COLOURS[key]
    return COLOURS["other"]


# DATABASE
tech = Tech()
for lef in os.environ.get("LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
die = block.getDieArea()
width = int(os.environ.get("WIDTH", "1200"))
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# CELLS, MACROS FIRST
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for instance in instances:
    box = instance.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    image[max(0, y0):y1, max(0, x0):x1] = colour_of(instance)

# PINS
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
        y = height - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
        image[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = COLOURS["pin"]

write_png(os.environ["PNG"], image)
print(f"wrote {os.environ['PNG']} ({width} x {height})")

