#!/usr/bin/env python3
"""Design file of the patched tree, with its paths from the project's root.

The patched copy of the released sources lies in a folder of the build, and sign-off reads a design's paths
from the project's root, so every source, bench file and case folder gains the copy's folder. The bench takes
its cases from +cases. The specification is the project's own.

A hardened block's design file as a third argument gives that block in the tree instead. It takes the clocks of
the tree's top, and its bench is the top's bench on the tree's sources of the rest of the top.

Usage: python3 eco/design_json.py TREE OUT [BLOCK]
"""

import json
import sys

tree, out = sys.argv[1], sys.argv[2]
with open(f"{tree}/design.json") as source:
    design = json.load(source)


def moved(paths):
    return [f"{tree}/{path}" for path in paths]


if len(sys.argv) > 3:
    top = design
    with open(sys.argv[3]) as source:
        design = json.load(source)
    clocks = {clock["port"]: clock for clock in top["clocks"]}
    design["clocks"] = [clocks[clock["port"]] for clock in design["clocks"]]
    rest = [path for path in top["files"] if path not in design["files"]]
    design["bench"]["files"] = rest + top["bench"]["files"]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{tree}/{design['model']}"
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["plusargs"] = [f"{run} +cases={tree}/tests/cases/" for run in bench["plusargs"]]

with open(out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
