#!/usr/bin/env python3
"""Test input generator: a copy of a released DEF with the planned spare clusters added, unrouted.

Usage: add_spares.py --level LEVEL --plan PLAN --def RELEASED.def --out OUT.def --lef LEF.. [--revision VALUE]

The clusters are written as the ECO is to build them (names, tie nets, the second nand2 input on the tiehi, at
the top the REVISION ties at the first two clusters), but each cell is simply packed in rows around its site,
over whatever released cells stand there. The REVISION read logic is stood in for by one buffer a bit.
"""

import argparse
import json
import re

ROW_WIDTH = 4.0
REVISION_BITS = 24
READ_CELL = "BUFx2_ASAP7_75t_R"


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                    masters[name] = {"width": None, "inputs": [], "outputs": []}
                    pin = None
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["width"] = float(words[1])
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and pin and words[:1] == ["DIRECTION"] and pin not in ("VDD", "VSS"):
                    masters[name]["inputs" if words[1] == "INPUT" else "outputs"].append(pin)
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_rows(path):
    rows = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("ROW "):
                words = line.split()
                rows.setdefault(int(words[4]), words[5])
            elif line.startswith("COMPONENTS"):
                break
    return rows


class Layout:
    def __init__(self, rows, masters):
        self.rows = rows
        self.heights = sorted(rows)
        self.masters = masters
        self.components = []
        self.nets = {}

    def row(self, y_um, offset):
        index = min(range(len(self.heights)), key=lambda k: abs(self.heights[k] - y_um * 1000))
        return self.heights[min(max(index + offset, 0), len(self.heights) - 1)]

    def place(self, name, master, x_um, y):
        x = int(round(x_um * 1000 / 54)) * 54
        self.components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {self.rows[y]} ;\n")

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def pack(self, cells, x_um, y_um):
        # Rows above and below the site in turn: 0, +1, -1, +2, ...
        offsets = [0, 1, -1, 2, -2, 3, -3]
        used = 0.0
        line = 0
        for name, master in cells:
            width = self.masters[master]["width"]
            if used + width > ROW_WIDTH and used > 0:
                line += 1
                used = 0.0
            self.place(name, master, x_um - ROW_WIDTH / 2 + used, self.row(y_um, offsets[line]))
            used += width


def build(level, plan, masters, rows, revision):
    layout = Layout(rows, masters)
    sites = plan["levels"][level]["sites"]
    clusters = []
    for number, (x, y) in enumerate(sites, 1):
        prefix = f"spare_c{number:02d}"
        cells = [(f"{prefix}_{entry['kind']}_{k}", entry["cell"], entry["kind"])
                 for entry in plan["cluster"] for k in range(1, int(entry["count"]) + 1)]
        layout.pack([(name, master) for name, master, _ in cells], x, y)
        clusters.append((prefix, (x, y), cells))

    # REVISION ties, twelve bits at each of the first two clusters
    extra = {}
    if revision is not None:
        for bit in range(REVISION_BITS):
            prefix, (x, y), _ = clusters[bit // 12]
            used = "hi" if revision >> bit & 1 else "lo"
            left = x - ROW_WIDTH / 2 + (bit % 12) * 0.324
            for polarity, master, pin, offset in (("lo", "TIELOx1_ASAP7_75t_R", "L", 0.0),
                                                  ("hi", "TIEHIx1_ASAP7_75t_R", "H", 0.162)):
                name = f"u_revision.{polarity}_{bit}"
                net = f"u_revision.value_{polarity}_{bit}"
                layout.place(name, master, left + offset, layout.row(y, 4))
                layout.connect(net, name, pin)
                extra.setdefault(prefix, []).append(net)
            reader = f"revision_read_{bit}"
            layout.place(reader, READ_CELL, left, layout.row(y, 5))
            layout.connect(f"u_revision.value_{used}_{bit}", reader, "A")

    # Tie nets
    for prefix, _, cells in clusters:
        low, high = f"{prefix}_lo", f"{prefix}_hi"
        spare_inputs = list(extra.get(prefix, []))
        for name, master, kind in cells:
            if kind == "tielo":
                layout.connect(low, name, "L")
            elif kind == "tiehi":
                layout.connect(high, name, "H")
        for name, master, kind in cells:
            if kind in ("tielo", "tiehi"):
                continue
            for pin in masters[master]["inputs"]:
                if kind == "nand2" and pin == "B":
                    layout.connect(high, name, pin)
                elif spare_inputs and kind != "flop":
                    layout.connect(spare_inputs.pop(0), name, pin)
                else:
                    layout.connect(low, name, pin)
        if spare_inputs:
            raise SystemExit(f"add_spares: {prefix} has too few inputs for the REVISION ties")
    return layout


def write(source, out, layout):
    nets = [f"    - {net} {' '.join(f'( {i} {p} )' for i, p in pins)} + USE SIGNAL ;\n"
            for net, pins in layout.nets.items()]
    with open(source) as old, open(out, "w") as new:
        for line in old:
            count = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if count:
                added = len(layout.components) if count.group(1) == "COMPONENTS" else len(nets)
                line = f"{count.group(1)} {int(count.group(2)) + added} ;\n"
            elif line.startswith("END COMPONENTS"):
                new.writelines(layout.components)
            elif line.startswith("END NETS"):
                new.writelines(nets)
            new.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--revision", type=lambda text: int(text, 0))
    arguments = parser.parse_args()
    with open(arguments.plan) as plan_file:
        plan = json.load(plan_file)
    layout = build(arguments.level, plan, read_lefs(arguments.lef), read_rows(arguments.def_file),
                   arguments.revision)
    write(arguments.def_file, arguments.out, layout)
    print(f"add_spares {arguments.level}: {len(layout.components)} cells and {len(layout.nets)} nets added, "
          f"{arguments.out}")


main()
