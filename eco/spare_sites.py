#!/usr/bin/env python3
"""Cluster sites of the spare cells, written as the plan file that the script generates and the project commits.

Release 1.2 (eco/spares.json) takes the routed layouts of release 1.1, whose top wiring also marks the busy
channels. Release 2.0 (eco/spares-2.0.json) takes the placed layouts of speed grade 2.0, the busy channels of
a routed top of the same floorplan, and the registers of a later top, since the top's clock tree stage moves
some registers by up to 40 um.

Usage: python3 eco/spare_sites.py [--release 2.0 --busy ROUTED_TOP_DEF --registers LATER_TOP_DEF
         --room LATER_TOP_DEF] TILE_DEF TOP_DEF OUT.json LEF...
"""

import argparse
import json
import re
import sys

# One cluster of spare cells, the same at both levels
CLUSTER = [
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx1_ASAP7_75t_R", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("buf", "BUFx2_ASAP7_75t_R", 2),
    ("delay", "HB1xp67_ASAP7_75t_R", 2),
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("tielo", "TIELOx1_ASAP7_75t_R", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
]

# The top of 2.0 needs more sites for its shorter reach, so each has fewer cells but keeps two flops.
SMALL_CLUSTER = [
    ("nand2", "NAND2x1_ASAP7_75t_R", 1),
    ("nor2", "NOR2x1_ASAP7_75t_R", 1),
    ("inv", "INVx1_ASAP7_75t_R", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("delay", "HB1xp67_ASAP7_75t_R", 1),
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("tielo", "TIELOx1_ASAP7_75t_R", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
]

# Distance from a register to the nearest spare flop (Manhattan, um): the limit, and the reach that the sites
# are chosen for, which leaves room for the legalizer. Release 1.2 keeps its one cluster in the plan's header.
RELEASES = {
    "1.2": {"limit": 47.0, "reach": 42.0, "clusters": None, "room": None},
    "2.0": {"limit": 42.0, "reach": 37.0, "clusters": {"fie_tile": CLUSTER, "mocoa_fie": SMALL_CLUSTER},
            "room": 0.75},
}

# Top sites keep off the tiles and SRAMs by this much, and off 10 um bins whose released wiring uses this
# share of the M2 to M7 tracks or more
MACRO_MARGIN = 2.0
BIN = 10.0
BUSY_SHARE = 0.35
PITCHES = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
CANDIDATE_PITCH = 5.0

# Placement room
# The spares are legalized with every released cell locked, and cluster c32 of the top of 2.0 spread over
# 10.6 um where 86% of the row length within 5 um of its site was taken. A site is therefore left out where
# cells other than spares and fillers take more than the release's room share of its 10 um square. The share
# is counted on the routed top, because the clock tree stage moves registers in and upsizes cells (52% around
# c32 in the placed top). We move the sites rather than the clusters' cells, since the tile's clock tree stage
# runs the same placement script.
ROOM_STEP = CANDIDATE_PITCH / 2

REGISTER = re.compile(r"(SDFH|DFFHQN|DLL)")
ROUTE = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                   r"\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


def lef_masters(lefs):
    masters = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
                elif words[:1] == ["CLASS"] and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    units = 1000
    die = []
    rows = []
    cells = []
    use = {}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units, int(y) / units) for x, y in points]
            elif line.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                 line)
                if match:
                    x, y, count, step = (int(group) for group in match.groups())
                    rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                statement += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+"
                                     r"(-?\d+)\s*\)", statement, re.S)
                    if match:
                        cells.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                      int(match.group(4)) / units))
                    statement = ""
            elif section == "NETS":
                for match in ROUTE.finditer(line):
                    layer = match.group(1)
                    if layer not in PITCHES:
                        continue
                    x1, y1 = int(match.group(2)) / units, int(match.group(3)) / units
                    x2 = x1 if match.group(4) == "*" else int(match.group(4)) / units
                    y2 = y1 if match.group(5) == "*" else int(match.group(5)) / units
                    add_wire(use, layer, x1, y1, x2, y2)
    return die, rows, cells, use


def add_wire(use, layer, x1, y1, x2, y2):
    vertical = x1 == x2
    low, high = sorted((y1, y2) if vertical else (x1, x2))
    while low < high:
        step = min(high, (int(low // BIN) + 1) * BIN)
        key = (int(x1 // BIN), int(low // BIN)) if vertical else (int(low // BIN), int(y1 // BIN))
        share = (step - low) / ((BIN / PITCHES[layer]) * BIN * len(PITCHES))
        use[key] = use.get(key, 0.0) + share
        low = step


def inside(polygon, x, y):
    crossings = 0
    for k in range(len(polygon)):
        (x1, y1), (x2, y2) = polygon[k], polygon[(k + 1) % len(polygon)]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def die_box(die):
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die


def registers(cells):
    return [(x, y) for name, master, x, y in cells if REGISTER.match(master) and not name.startswith("spare_c")]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tile_sites(die):
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    return [(round(width * (2 * i + 1) / 8, 2), round(height * (2 * j + 1) / 4, 2))
            for j in range(2) for i in range(4)]


def room_share(rows, cells, masters):
    length = {}
    taken = {}

    def add(counts, x0, y, x1):
        row = int(y // ROOM_STEP)
        while x0 < x1:
            step = min(x1, (int(x0 // ROOM_STEP) + 1) * ROOM_STEP)
            key = (int(x0 // ROOM_STEP), row)
            counts[key] = counts.get(key, 0.0) + step - x0
            x0 = step

    for x0, y, x1 in rows:
        add(length, x0, y, x1)
    for name, master, x, y in cells:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"spare sites: no LEF size for {master} of {name}")
        kind = masters[master]["class"]
        if name.startswith("spare_c") or not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        add(taken, x, y, x + masters[master]["size"][0])

    span = round(BIN / ROOM_STEP)

    def share(x, y):
        i0 = round((x - BIN / 2) / ROOM_STEP)
        j0 = round((y - BIN / 2) / ROOM_STEP)
        keys = [(i, j) for i in range(i0, i0 + span) for j in range(j0, j0 + span)]
        total = sum(length.get(key, 0.0) for key in keys)
        return sum(taken.get(key, 0.0) for key in keys) / total if total else 1.0

    return share


def top_sites(die, cells, use, sizes, site_reach, room=None, room_limit=None):
    macros = [(x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y in cells
              if master in sizes]
    polygon = die_box(die)
    crowded = []

    def allowed(x, y):
        if not all(inside(polygon, x + dx, y + dy) for dx in (-1, 1) for dy in (-1, 1)):
            return False
        if any(x0 - MACRO_MARGIN <= x <= x1 + MACRO_MARGIN and y0 - MACRO_MARGIN <= y <= y1 + MACRO_MARGIN
               for x0, y0, x1, y1 in macros):
            return False
        if use.get((int(x // BIN), int(y // BIN)), 0.0) >= BUSY_SHARE:
            return False
        if room and room(x, y) > room_limit:
            crowded.append((x, y))
            return False
        return True

    xs = [x for x, y in polygon]
    ys = [y for x, y in polygon]
    half = CANDIDATE_PITCH / 2
    candidates = []
    x = min(xs) + half
    while x < max(xs):
        y = min(ys) + half
        while y < max(ys):
            if allowed(x, y):
                candidates.append((x, y))
            y += CANDIDATE_PITCH
        x += CANDIDATE_PITCH

    # Greedy cover: each new site serves the most registers that no site serves yet
    flops = registers(cells)
    reach = [{k for k, flop in enumerate(flops) if distance(flop, site) <= site_reach} for site in candidates]
    left = set(range(len(flops)))
    sites = []
    while left:
        best = max(range(len(candidates)), key=lambda k: len(reach[k] & left))
        if not reach[best] & left:
            sys.exit(f"spare sites: {len(left)} registers lie beyond {site_reach} um of every allowed site")
        sites.append(candidates[best])
        left -= reach[best]
    if room:
        print(f"spare sites: {len(crowded)} candidates left out, over {100 * room_limit:g}% of the row length "
              f"taken within {BIN / 2:g} um, {len(candidates)} kept")
    return sorted(sites)


def farthest(cells, sites):
    return max(min(distance(flop, site) for site in sites) for flop in registers(cells))


def cluster_list(cluster):
    return [{"kind": kind, "cell": cell, "count": count} for kind, cell, count in cluster]


def main():
    parser = argparse.ArgumentParser(description="Choose the spare cluster sites of both levels")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.2")
    parser.add_argument("--busy", help="routed top whose wiring marks the busy channels (default: TOP_DEF)")
    parser.add_argument("--registers", action="append", default=[],
                        help="a later layout of the top whose registers the sites must serve too")
    parser.add_argument("--room", help="layout of the top whose cells leave the placement room, for a release "
                        "with a room limit (default: TOP_DEF); the LEF files then include the standard cells")
    parser.add_argument("tile_def")
    parser.add_argument("top_def")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    release = RELEASES[arguments.release]

    masters = lef_masters(arguments.lefs)
    sizes = {name: master["size"] for name, master in masters.items() if master["class"] == "BLOCK"}
    tile_die, _, tile_cells, _ = read_def(arguments.tile_def)
    top_die, top_rows, top_cells, top_use = read_def(arguments.top_def)
    if arguments.busy:
        busy_die, _, _, top_use = read_def(arguments.busy)
        if busy_die != top_die:
            sys.exit(f"spare sites: {arguments.busy} has another die than {arguments.top_def}")
    room = None
    if release["room"] is not None:
        room_def = arguments.room or arguments.top_def
        room_die, room_rows, room_cells, _ = read_def(room_def)
        if room_die != top_die or not room_rows:
            sys.exit(f"spare sites: {room_def} has another die than {arguments.top_def} or no rows")
        room = room_share(room_rows, room_cells, masters)
    later = []
    for path in arguments.registers:
        later_die, _, later_cells, _ = read_def(path)
        if later_die != top_die:
            sys.exit(f"spare sites: {path} has another die than {arguments.top_def}")
        later += [cell for cell in later_cells if REGISTER.match(cell[1])]

    plan = {"generated_by": "eco/spare_sites.py"}
    if release["clusters"] is None:
        plan["cluster"] = cluster_list(CLUSTER)
    plan.update({"max_distance_um": release["limit"], "site_reach_um": release["reach"], "levels": {}})
    top_site_list = top_sites(top_die, top_cells + later, top_use, sizes, release["reach"], room, release["room"])
    for level, die, cells, sites in (
            ("fie_tile", tile_die, tile_cells, tile_sites(tile_die)),
            ("mocoa_fie", top_die, top_cells, top_site_list)):
        if release["clusters"] is None:
            plan["levels"][level] = {"sites": [list(site) for site in sites]}
            size = sum(count for _, _, count in CLUSTER)
        else:
            cluster = release["clusters"][level]
            plan["levels"][level] = {"cluster": cluster_list(cluster), "sites": [list(site) for site in sites]}
            size = sum(count for _, _, count in cluster)
        print(f"spare sites {level}: {len(sites)} clusters, {len(registers(cells))} registers, farthest "
              f"{farthest(cells, sites):.1f} um from a site"
              + (f", {len(sites) * size} spare cells" if release["clusters"] else ""))
        if level == "mocoa_fie" and later:
            print(f"spare sites {level}: {len(registers(later))} registers of the later layouts, farthest "
                  f"{farthest(later, sites):.1f} um from a site")
    with open(arguments.out, "w") as plan_file:
        json.dump(plan, plan_file, indent=1)
        plan_file.write("\n")


main()
