#!/usr/bin/env python3
"""Design file of the patched tree, with its paths from the project's root.

The patched copy of the released sources lies in a folder of the build, and sign-off reads a design's paths
from the project's root, so every source, bench file and case folder gains the copy's folder. The bench takes
its cases from +cases. The specification is the project's own.

Usage: python3 eco/design_json.py TREE OUT
"""

import json
import sys

tree, out = sys.argv[1], sys.argv[2]
with open(f"{tree}/design.json") as source:
    design = json.load(source)


def moved(paths):
    return [f"{tree}/{path}" for path in paths]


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
