import os
import struct
import sys
import zlib

import odb

# openroad -python scripts/layout_picture.py DATABASE PICTURE [WIDTH]
database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480

colours = {
    "u_lane": (230, 159, 0),
    "u_word": (240, 228, 66),
    "u_history": (86, 180, 233),
    "u_canceller": (0, 114, 178),
    "u_snapshot": (0, 158, 115),
    "u_correlator": (120, 200, 120),
    "u_accumulators": (213, 94, 0),
    "u_picker": (204, 121, 167),
    "u_ring": (150, 60, 200),
    "u_registers": (170, 120, 220),
    "functional_": (220, 20, 60),
}
other = (120, 120, 120)
macro_colour = (40, 40, 40)
background = (250, 250, 250)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int(round((die.yMax() - die.yMin()) * scale))
pixels = [[background] * width for row in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[y]
        for x in range(max(x0, 0), min(x1, width)):
            row[x] = colour


# standard cells by unit, macros on top
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    name = instance.getName()
    colour = other
    for prefix, unit_colour in colours.items():
        if name.startswith(prefix):
            colour = unit_colour
            break
    fill(instance.getBBox(), colour)

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), macro_colour)

# png
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", header))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{picture_path}: {width} x {height} pixels, {os.path.getsize(picture_path)} bytes")
