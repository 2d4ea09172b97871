#!/usr/bin/env python3
"""Final DEF of a metal-only ECO: the edited DEF with the router's wiring of every routed net, the wiring of each
kept net's tap appended to that net. Every other net keeps its text.

usage: metal_splice.py EDITED_DEF SCRATCH_DEF EDITS_JSON OUT_DEF
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defnets import Element, format_entry, nets_section, properties_of, split_entries, wiring_of  # noqa: E402


def main():
    edited_def, scratch_def, edits_json, out_def = sys.argv[1:5]
    text = open(edited_def).read()
    scratch = open(scratch_def).read()
    edits = json.load(open(edits_json))["edits"]

    match, end = nets_section(text)
    entries, order = split_entries(text[match.end():end + 1])
    scratch_match, scratch_end = nets_section(scratch)
    routed, _ = split_entries(scratch[scratch_match.end():scratch_end + 1])
    # Kept nets that the route step routed again whole, since too little of their wiring was left to land on
    whole = json.load(open(os.path.join(os.path.dirname(edits_json), "whole.json")))

    report = []
    for name, edit in sorted(edits.items()):
        pins = [tuple(pin) for pin in edit["pins"]]
        properties = properties_of(entries[name])
        elements = [] if name in whole else wiring_of(entries[name])
        source = name if edit["mode"] in ("new", "reroute") or name in whole else \
            name + "__eco_tap" if edit["gained"] else None
        added = []
        if source is not None:
            added = wiring_of(routed.get(source, ""))
            if not added:
                sys.exit(f"splice: {source} has no wiring in the routed scratch")
            # A tap that lands on a via of its own net repeats it; the copy is left out
            kept_vias = {(element.points[-1], element.via) for element in map(Element, elements)
                         if element.via and len(element.points) == 1}
            added = [text for text in added
                     if not ((lambda element: element.via and len(element.points) == 1
                              and (element.points[-1], element.via) in kept_vias)(Element(text)))]
        entries[name] = format_entry(name, pins, properties, elements + added)
        report.append(f"splice {name}: {edit['mode']}, {len(elements)} elements kept, {len(added)} routed")

    body = "".join(entries[name] for name in order)
    open(out_def, "w").write(text[:match.start()] + f"NETS {len(order)} ;\n" + body + text[end + 1:])
    print("\n".join(report))


if __name__ == "__main__":
    main()
