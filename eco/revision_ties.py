#!/usr/bin/env python3
"""Puts cells in place of the black box fie_revision in a synthesized netlist.

With ties, bit k becomes u_revision.hi_k (a TIEHI) or u_revision.lo_k (a TIELO) after its value, on the bit's
net: this is the netlist that sign-off reads. With holders, each bit comes from a flop u_revision.hold_k whose
inputs are tied low. The ECO's netlist step then sees every bit as an unknown signal and gives the read logic
an input for each, where it would fold constants away, and the ECO stage puts the ties in the flops' place.

Usage: python3 eco/revision_ties.py ties|holders IN.v OUT.v VALUE
"""

import re
import sys

mode, source, target, value = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4], 0)
if mode not in ("ties", "holders"):
    sys.exit(f"revision ties: unknown mode {mode}")
with open(source) as netlist:
    text = netlist.read()

instance = re.compile(r"^  fie_revision u_revision \(\n    \.value\(\{ ([^}]*) \}\)\n  \);\n", re.M)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"revision ties: {len(found)} instances of fie_revision in {source}, one expected")
nets = [net.strip() for net in found[0].split(",")]
if len(nets) != 24:
    sys.exit(f"revision ties: fie_revision drives {len(nets)} nets, 24 expected")

cells = []
if mode == "holders":
    cells.append("  wire u_revision_hold_low;\n  TIELOx1_ASAP7_75t_R \\u_revision.hold_tie  (\n    .L(u_revision_hold_low)\n  );\n")
for bit, net in enumerate(reversed(nets)):
    if mode == "holders":
        cells.append(f"  DFFHQNx1_ASAP7_75t_R \\u_revision.hold_{bit}  (\n    .CLK(u_revision_hold_low),\n"
                     f"    .D(u_revision_hold_low),\n    .QN({net})\n  );\n")
    elif (value >> bit) & 1:
        cells.append(f"  TIEHIx1_ASAP7_75t_R \\u_revision.hi_{bit}  (\n    .H({net})\n  );\n")
    else:
        cells.append(f"  TIELOx1_ASAP7_75t_R \\u_revision.lo_{bit}  (\n    .L({net})\n  );\n")
text = instance.sub(lambda match: "".join(cells), text)
with open(target, "w") as netlist:
    netlist.write(text)
high = sum((value >> bit) & 1 for bit in range(24))
print(f"revision ties: {mode} for 0x{value:06x}, {high} bits high and {24 - high} low")
