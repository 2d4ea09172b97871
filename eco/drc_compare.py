#!/usr/bin/env python3
"""Compares two reports of the router's rule check by violation type and layer, and fails where the second has
more of a kind than the first.

usage: drc_compare.py START_REPORT FINAL_REPORT
"""

import collections
import re
import sys


def counts(path):
    text = open(path).read()
    found = collections.Counter()
    for kind, layer in re.findall(r"violation type: (.*?)\n.*?bbox = .*? on Layer (\S+)", text, re.S):
        found[(kind.strip(), layer)] += 1
    if "violation type" in text and not found:
        sys.exit(f"drc_compare: {path} could not be read")
    return found


start, final = (counts(path) for path in sys.argv[1:3])
worse = []
for key in sorted(set(start) | set(final)):
    line = f"{key[0]} on {key[1]}: {start[key]} at the start, {final[key]} after the fix"
    print(f"drc {line}")
    if final[key] > start[key]:
        worse.append(line)
print(f"drc: {sum(start.values())} violations at the start, {sum(final.values())} after the fix")
if worse:
    print("DRC FAIL: more violations after the fix: " + "; ".join(worse))
    sys.exit(1)
print("DRC PASS")
