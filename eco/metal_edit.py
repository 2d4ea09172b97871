#!/usr/bin/env python3
"""Edited DEF of a metal-only ECO: every changed net takes its final pins; a net to be routed loses its wiring,
and a kept net loses its vias onto the pins that left it with the branch that they leave dangling. Every other
net keeps its text.

usage: metal_edit.py START_DEF EDITS_JSON PLAN_JSON OUT_DEF
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defnets import format_entry, nets_section, properties_of, prune, split_entries, wiring_of  # noqa: E402


def main():
    start_def, edits_json, plan_json, out_def = sys.argv[1:5]
    text = open(start_def).read()
    data = json.load(open(edits_json))
    edits = data["edits"]
    plan = json.load(open(plan_json))
    # A dangling branch is cut back only on the fix's layers and M1, so that no other mask changes
    prune_layers = {"M1"} | set(plan["route_layers"])

    match, end = nets_section(text)
    entries, order = split_entries(text[match.end():end + 1])
    report = []
    for name, edit in sorted(edits.items()):
        pins = [tuple(pin) for pin in edit["pins"]]
        if name in entries:
            properties = properties_of(entries[name])
        else:
            properties = ["+ USE SIGNAL"]
            order.append(name)
        elements = []
        if edit["mode"] == "keep":
            before = wiring_of(entries[name])
            kept_shapes = [(layer, tuple(box)) for layer, box in edit["kept_shapes"]]
            elements, removed = prune(before, [tuple(cut) for cut in edit["cut"]], kept_shapes, prune_layers)
            report.append(f"edit {name}: kept, {len(before)} elements, {removed} segments and vias removed "
                          f"with {len(edit['cut'])} lost pins")
        else:
            report.append(f"edit {name}: {edit['mode']}, to be routed")
        entries[name] = format_entry(name, pins, properties, elements)

    body = "".join(entries[name] for name in order)
    open(out_def, "w").write(text[:match.start()] + f"NETS {len(order)} ;\n" + body + text[end + 1:])
    print("\n".join(report))


if __name__ == "__main__":
    main()
