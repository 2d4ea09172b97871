#!/usr/bin/env python3
"""Picture of the metal fix: the wiring of the fix's nets in the final DEF around the used spares, coloured by
layer, with the used spares and the released cells that the fix rewires as outlines, as a PNG.

usage: metal_map.py FINAL_DEF EDITS_JSON PLAN_JSON OUT.png LEF..
"""

import json
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defnets import Element, nets_section, split_entries, wiring_of  # noqa: E402

SCALE = 40  # pixels per micron
COLOURS = {"M1": (150, 150, 150), "M2": (0, 90, 220), "M3": (220, 0, 0), "M4": (0, 160, 0), "M5": (230, 140, 0),
           "M6": (150, 0, 200)}

def_path, edits_path, plan_path, out_path, *lefs = sys.argv[1:]
text = open(def_path).read()
edits = json.load(open(edits_path))["edits"]
plan = json.load(open(plan_path))
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
places = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M):
    places[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)

cells = sorted({move[0] for move in plan["moves"]})
xs = [places[name][1] for name in cells]
ys = [places[name][2] for name in cells]
x0, y0, x1, y1 = min(xs) - 3, min(ys) - 3, max(xs) + 4, max(ys) + 4
width, height = int((x1 - x0) * SCALE), int((y1 - y0) * SCALE)
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(a, b, c, d, colour):
    left, right = sorted((int((a - x0) * SCALE), int((c - x0) * SCALE)))
    low, high = sorted((int((b - y0) * SCALE), int((d - y0) * SCALE)))
    image[max(0, low):max(0, min(height, high + 1)), max(0, left):max(0, min(width, right + 1))] = colour


match, end = nets_section(text)
entries, _ = split_entries(text[match.end():end + 1])
half = 0.012
for layer in ["M1", "M2", "M3", "M4", "M5", "M6"]:
    for name in edits:
        for element_text in wiring_of(entries.get(name, "")):
            element = Element(element_text)
            if element.layer != layer:
                continue
            points = [(x / units, y / units) for x, y in element.points]
            for (a, b), (c, d) in zip(points, points[1:]):
                fill(a - half, b - half, c + half, d + half, COLOURS[layer])
            if element.via and element.via != "?":
                a, b = points[-1]
                fill(a - 0.02, b - 0.02, a + 0.02, b + 0.02, (0, 0, 0))

for name in cells:
    master, x, y = places[name]
    size_x, size_y = sizes.get(master, (0.2, 0.27))
    colour = (0, 170, 0) if name.startswith("spare_") else (120, 120, 120)
    for a, b, c, d in ((x, y, x + size_x, y + 0.02), (x, y + size_y - 0.02, x + size_x, y + size_y),
                       (x, y, x + 0.02, y + size_y), (x + size_x - 0.02, y, x + size_x, y + size_y)):
        fill(a, b, c, d, colour)

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
image = image[::-1]
rows = b"".join(b"\x00" + row.tobytes() for row in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(out_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"metal map: {len(edits)} nets around ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, {len(cells)} cells outlined")
