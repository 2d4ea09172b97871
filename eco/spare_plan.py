#!/usr/bin/env python3
"""Writes one level's part of the spare plan (eco/spares.json) as Tcl for the ECO stage.

Usage: python3 eco/spare_plan.py PLAN LEVEL OUT.tcl
"""

import json
import sys

plan_path, level, out = sys.argv[1:4]
with open(plan_path) as plan_file:
    plan = json.load(plan_file)
cluster = " ".join(f"{entry['kind']} {entry['cell']} {entry['count']}" for entry in plan["cluster"])
sites = " ".join(f"{{{x} {y}}}" for x, y in plan["levels"][level]["sites"])
with open(out, "w") as tcl:
    tcl.write(f"# Spare plan of {level}, written by eco/spare_plan.py from {plan_path}\n")
    tcl.write(f"set spare_cluster {{{cluster}}}\n")
    tcl.write(f"set spare_sites {{{sites}}}\n")
