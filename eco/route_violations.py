#!/usr/bin/env python3
"""Fails on every violation in the router's report of the metal fix's scratch copy that touches a net of the fix,
but one between a tap and its own net at the tap's landing, where the final layout has one continuous wire.
Violations among held nets alone are left out: the held nets are special in the scratch copy, and the rule check
of the final layout against that of the start (make check-drc-metal) judges them.

usage: route_violations.py ROUTE_DRC_REPORT ROUTE_NETS LANDINGS_JSON
"""

import json
import re
import sys

MARGIN = 100  # dbu around a landing

with open(sys.argv[1]) as report:
    text = report.read()
routed = set(open(sys.argv[2]).read().split())
landings = json.load(open(sys.argv[3]))
entries = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*(\S+), (\S+)\s*\) - \(\s*(\S+), (\S+)\s*\)",
                     text)
if len(entries) != text.count("violation type"):
    sys.exit("route_violations: the report could not be read")

real = []
joined = 0
held = 0
for kind, sources, *corners in entries:
    nets = sorted(set(re.findall(r"net:(\S+)", sources)))
    if not set(nets) & routed:
        held += 1
        continue
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
    if len(nets) == 2 and nets[1] == nets[0] + "__eco_tap" and nets[0] in landings:
        box = landings[nets[0]][1]
        if box[0] - MARGIN <= x1 and x0 <= box[2] + MARGIN and box[1] - MARGIN <= y1 and y0 <= box[3] + MARGIN:
            joined += 1
            continue
    real.append(f"{kind.strip()} {' '.join(sources.split())} at ({x0} {y0}) ({x1} {y1})")
print(f"route: {len(real)} violations on the fix's nets, {joined} of a tap at its own landing, "
      f"{held} among held nets alone")
for line in real:
    print(f"route violation: {line}")
if real:
    print("ROUTE FAIL")
    sys.exit(1)
print("ROUTE PASS")
