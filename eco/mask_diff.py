#!/usr/bin/env python3
"""Masks that a metal-only fix changed: compares the wiring of two DEFs of one design, net by net, and reports
the wire segments and vias added and removed on each layer. It fails where components, pins or special nets
differ, since the fix was then not metal-only, and where a mask outside the plan's routing layers changed: M1,
the routing layers and the vias that join them and M1.

usage: mask_diff.py START_DEF FINAL_DEF TECH_LEF PLAN_JSON
"""

import json

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defnets import VIA_NAME, Element, nets_section, split_entries, wiring_of  # noqa: E402


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return match.group(1) if match else ""


def shapes(entry):
    """Segments and vias of an entry as (layer, shape) pairs, vias on their cut layer"""
    found = collections.Counter()
    for text in wiring_of(entry):
        element = Element(text)
        for index in range(len(element.points) - 1):
            a, b = sorted(element.points[index:index + 2])
            found[(element.layer, ("wire", a, b))] += 1
        if element.patch:
            found[(element.layer, ("patch", element.points[0], " ".join(element.rest)))] += 1
        elif element.via:
            match = VIA_NAME.match(element.via)
            if match is None:
                sys.exit(f"mask_diff: unknown via {element.via}")
            found[(f"V{match.group(1)}", ("via", element.points[-1], element.via))] += 1
    return found


def main():
    start_def, final_def, tech_lef, plan_json = sys.argv[1:5]
    route_layers = json.load(open(plan_json))["route_layers"]
    levels = sorted(int(layer[1:]) for layer in route_layers)
    allowed = {"M1", "V1"} | set(route_layers) | {f"V{level}" for level in range(1, levels[-1])}
    start = open(start_def).read()
    final = open(final_def).read()
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT)", open(tech_lef).read(), re.M)
    order = [name for name, _ in layers]

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(start, name) != section(final, name):
            print(f"MASKS FAIL: the {name} sections differ")
            return 1

    start_match, start_end = nets_section(start)
    final_match, final_end = nets_section(final)
    before, _ = split_entries(start[start_match.end():start_end + 1])
    after, _ = split_entries(final[final_match.end():final_end + 1])
    # Shapes are compared over all changed nets together, since a mask does not know which net a shape is on
    old = collections.Counter()
    new = collections.Counter()
    changed = []
    for name in sorted(set(before) | set(after)):
        old_shapes = shapes(before.get(name, ""))
        new_shapes = shapes(after.get(name, ""))
        if old_shapes == new_shapes:
            continue
        changed.append(name)
        old.update(old_shapes)
        new.update(new_shapes)
    added = collections.Counter()
    removed = collections.Counter()
    for (layer, _), count in (new - old).items():
        added[layer] += count
    for (layer, _), count in (old - new).items():
        removed[layer] += count

    touched = [layer for layer in order if added[layer] or removed[layer]]
    for layer in touched:
        print(f"mask {layer}: {added[layer]} shapes added, {removed[layer]} removed")
    print(f"masks changed: {' '.join(touched) or 'none'}")
    print(f"masks unchanged: {' '.join(layer for layer in order if layer not in touched)}")
    print(f"nets with changed wiring: {len(changed)}")
    outside = [layer for layer in touched if layer not in allowed]
    if outside:
        print(f"MASKS FAIL: masks outside the plan's layers changed: {' '.join(outside)}")
        return 1
    print("MASKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
