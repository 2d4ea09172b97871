#!/usr/bin/env python3
"""Pins of a block's LEF against a reference LEF: the same size, pin names, directions, uses and shapes.

Shapes are compared as sets per pin, since the router may write them in another order.

Usage: python3 scripts/check_lef_pins.py REFERENCE.lef LEF
"""

import re
import sys


def read_lef(path):
    header = {}
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if pin is None:
                if words[0] in ("SIZE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
                    header[words[0]] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][words[0]] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    sys.exit(f"{path}:{number}: shape of pin {pin} before any LAYER")
                coordinates = tuple(round(float(value), 4) for value in words[1:] if re.match(r"^-?[0-9.]+$", value))
                pins[pin]["shapes"].add((layer, words[0], coordinates))
            elif words[0] in ("PORT", "END", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                continue
            else:
                sys.exit(f"{path}:{number}: unread line in pin {pin}: {line}")
    if not pins:
        sys.exit(f"{path}: no PIN found")
    return header, pins


reference_path, lef_path = sys.argv[1:3]
reference_header, reference = read_lef(reference_path)
header, pins = read_lef(lef_path)
faults = []
for key in sorted(set(reference_header) | set(header)):
    if reference_header.get(key) != header.get(key):
        faults.append(f"{key}: {header.get(key)} against {reference_header.get(key)}")
for name in sorted(set(reference) - set(pins)):
    faults.append(f"pin {name} is missing")
for name in sorted(set(pins) - set(reference)):
    faults.append(f"pin {name} is new")
shapes = 0
for name in sorted(set(reference) & set(pins)):
    ours, theirs = pins[name], reference[name]
    for key in ("DIRECTION", "USE", "SHAPE"):
        if ours.get(key) != theirs.get(key):
            faults.append(f"pin {name}: {key} {ours.get(key)} against {theirs.get(key)}")
    if ours["shapes"] != theirs["shapes"]:
        moved = len(ours["shapes"] ^ theirs["shapes"])
        faults.append(f"pin {name}: {moved} shapes differ")
    shapes += len(ours["shapes"])
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    print(f"lef pins: {len(faults)} differences from {reference_path}")
    sys.exit(1)
print(f"lef pins: {len(pins)} pins with {shapes} shapes and the size {header.get('SIZE')} equal those of {reference_path}")
