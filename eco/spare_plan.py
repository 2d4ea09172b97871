#!/usr/bin/env python3
"""Writes one level's part of a spare plan (eco/spares.json, eco/spares-2.0.json) as Tcl for the stage that
places the spares. A level's own cluster, where the plan gives one, takes the place of the common one.

Usage: python3 eco/spare_plan.py PLAN LEVEL OUT.tcl
"""

import json
import sys

plan_path, level, out = sys.argv[1:4]
with open(plan_path) as plan_file:
    plan = json.load(plan_file)
part = plan["levels"][level]
entries = part.get("cluster", plan.get("cluster"))
cluster = " ".join(f"{entry['kind']} {entry['cell']} {entry['count']}" for entry in entries)
sites = " ".join(f"{{{x} {y}}}" for x, y in part["sites"])
with open(out, "w") as tcl:
    tcl.write(f"# Spare plan of {level}, written by eco/spare_plan.py from {plan_path}\n")
    tcl.write(f"set spare_cluster {{{cluster}}}\n")
    tcl.write(f"set spare_sites {{{sites}}}\n")
