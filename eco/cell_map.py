#!/usr/bin/env python3
"""Map of the ECO'd top: the die, the tiles and SRAMs in grey, the ECO's cells in red, as a PNG. With --used and
a metal fix's plan, the spares that the fix takes are drawn larger, in green.

Usage: python3 eco/cell_map.py DEF ECO_CELLS OUT.png LEF... [--used PLAN]
"""

import re
import struct
import sys
import zlib

import json

import numpy

SCALE = 2  # pixels per micron

arguments = sys.argv[1:]
used = set()
if "--used" in arguments:
    position = arguments.index("--used")
    with open(arguments[position + 1]) as stream:
        used = {move[0] for move in json.load(stream)["moves"] if move[0].startswith("spare_")}
    del arguments[position:position + 2]
def_path, cells_path, out_path, *lefs = arguments

sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

with open(def_path) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
corners = re.findall(r"\( (\S+) (\S+) \)", re.search(r"DIEAREA (.*?);", text)[1])
outline = [(float(x) / units, float(y) / units) for x, y in corners]
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
die = [0.0, 0.0, max(x for x, _ in outline), max(y for _, y in outline)]
# A small die, such as the tile's, is drawn larger.
SCALE = max(SCALE, int(800 / die[2]))
places = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M):
    places[name] = (master, float(x) / units, float(y) / units)

with open(cells_path) as stream:
    eco = [line.split()[0] for line in stream if line.strip()]

width = int(die[2] * SCALE) + 1
height = int(die[3] * SCALE) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = (255, 255, 255)

# Everything outside the die's polygon is dark: the top is an L whose northeast quarter is not the macro's.
inside = numpy.zeros((height, width), dtype=bool)
columns = (numpy.arange(width) + 0.5) / SCALE
for row in range(height):
    y = (row + 0.5) / SCALE
    crossings = sorted(x0 + (y - y0) * (x1 - x0) / (y1 - y0)
                       for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1])
                       if (y0 <= y) != (y1 <= y))
    for left, right in zip(crossings[::2], crossings[1::2]):
        inside[row, (columns >= left) & (columns <= right)] = True
image[~inside] = (70, 70, 70)


def fill(x0, y0, x1, y1, color):
    image[max(0, int(y0 * SCALE)):int(y1 * SCALE) + 1, max(0, int(x0 * SCALE)):int(x1 * SCALE) + 1] = color


for name, (master, x, y) in places.items():
    if master in sizes:
        size_x, size_y = sizes[master]
        fill(x, y, x + size_x, y + size_y, (190, 190, 190))
shown = 0
for name in eco:
    key = name.replace("\\", "")
    place = places.get(name) or places.get(key) or places.get(name.replace("[", "\\[").replace("]", "\\]"))
    if place:
        # The REVISION ties of release 1.2 are blue.
        color = (0, 60, 220) if key.startswith("u_revision") else (220, 0, 0)
        size = 0.6 if SCALE > 2 else 1.2
        if key in used:
            continue
        fill(place[1] - size / 2, place[2] - size / 2, place[1] + size, place[2] + size, color)
        shown += 1
# Used spares last, so that they stand out of their cluster
for name in sorted(used):
    place = places.get(name)
    if place:
        fill(place[1] - 1.5, place[2] - 1.5, place[1] + 2.0, place[2] + 2.0, (0, 170, 0))
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
image = image[::-1]

rows = b"".join(b"\x00" + row.tobytes() for row in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(out_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"cell map: {shown} of {len(eco)} ECO cells drawn")
