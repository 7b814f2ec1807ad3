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
    "region": (0, 0, 0),
    "highlight": (255, 0, 255),
}

# The top's own units
UNITS = {
    "u_read_manager": (200, 40, 60),
    "u_fill_router": (230, 150, 20),
    "u_axil": (150, 60, 200),
    "u_ctrl_reset_sync": (150, 60, 200),
    "u_reset_sync": (0, 0, 0),
    "u_router": (20, 170, 190),
    "u_lookup_port": (20, 170, 190),
    "g_strip": (140, 110, 70),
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
    for key, colour in UNITS.items():
        if name.startswith(key):
            return colour
    return COLOURS["other"]


# DATABASE
tech = Tech()
for lef in os.environ.get("LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
die = block.getDieArea()
# CROP is a window in um, "x0 y0 x1 y1"
if os.environ.get("CROP"):
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (int(float(value) * dbu) for value in os.environ["CROP"].split())
    die = odb.Rect(x0, y0, x1, y1)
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
    if x1 <= 0 or y1 <= 0 or x0 >= width or y0 >= height:
        continue
    image[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour_of(instance)

# HIGHLIGHTED CELLS
# HIGHLIGHT lists name fragments ("eco_ port1_hold"); matching cells are drawn on top as five-pixel
# squares, so that a few cells stay visible on a whole die.
fragments = os.environ.get("HIGHLIGHT", "").split()
highlighted = 0
for instance in instances if fragments else []:
    if not any(fragment in instance.getName() for fragment in fragments):
        continue
    highlighted += 1
    box = instance.getBBox()
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
    y = height - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
    if 0 <= x < width and 0 <= y < height:
        image[max(0, y - 2):y + 3, max(0, x - 2):x + 3] = COLOURS["highlight"]
if fragments:
    print(f"highlighted {highlighted} cells matching {' '.join(fragments)}")

# PLACEMENT REGIONS, OUTLINED
for region in block.getRegions():
    for box in region.getBoundaries():
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = int((box.xMax() - die.xMin()) * scale)
        y0 = height - int((box.yMax() - die.yMin()) * scale)
        y1 = height - int((box.yMin() - die.yMin()) * scale)
        for x in (x0, x1 - 1):
            if 0 <= x < width:
                image[max(0, y0):max(0, y1), x] = COLOURS["region"]
        for y in (y0, y1 - 1):
            if 0 <= y < height:
                image[y, max(0, x0):max(0, x1)] = COLOURS["region"]

# PINS
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
        y = height - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
        if 0 <= x < width and 0 <= y < height:
            image[max(0, y - 1):y + 1, max(0, x - 1):x + 1] = COLOURS["pin"]

write_png(os.environ["PNG"], image)
print(f"wrote {os.environ['PNG']} ({width} x {height})")

