#!/usr/bin/env python3
"""Spare cells and REVISION ties of a routed level against the spare plan."""

import argparse
import json
import re
import sys

SPARE = re.compile(r"spare_c")
REGISTER = re.compile(r"(SDFH|DFFHQN|DLL)")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

SHARE_LIMITS = (1.0, 2.0)
FLOP_SHARE = 0.1
CLUSTER_RADIUS = 10.0
REVISION_BITS = 24
# Ties of one REVISION bit stand in the same row with at most this much between their centres
PAIR_SPACING = 0.2


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        name = None
        pin = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# DEF
def read_def(path):
    try:
        text = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    design = None
    units = None
    components = {}
    nets = {}
    ends = set()
    section = None
    statement = ""
    header = None
    with text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                ends.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                statement += line
                if line.rstrip().endswith(";"):
                    read_component(statement, components)
                    statement = ""
                continue

            # Only the connections of a net are kept, its wiring is skipped.
            stripped = line.lstrip()
            if header is None and stripped.startswith("- "):
                header = ""
                connections = None
            if header is None:
                continue
            if connections is None:
                cut = min((line.find(mark) for mark in "+;" if mark in line), default=-1)
                if cut < 0:
                    header += line
                else:
                    header += line[:cut]
                    connections = header
            if line.rstrip().endswith(";"):
                words = (connections if connections is not None else header).split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    raise InputError(f"unreadable net statement in {path}: {header[:80]}")
                nets[words[1]] = PAIR.findall(words[2] if len(words) > 2 else "")
                header = None
    for wanted in ("COMPONENTS", "NETS"):
        if wanted not in ends:
            raise InputError(f"no complete {wanted} section in {path}")
    if design is None or units is None:
        raise InputError(f"no DESIGN or UNITS line in {path}")
    for component in components.values():
        if component["location"]:
            x, y = component["location"]
            component["location"] = (x / units, y / units)
    return design, components, nets


def read_component(statement, components):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"unreadable component statement: {statement.strip()[:80]}")
    placement = PLACEMENT.search(statement)
    components[words[1]] = {
        "master": words[2],
        "location": (int(placement.group(1)), int(placement.group(2))) if placement else None,
        "orient": placement.group(3) if placement else None,
    }


# Geometry
def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def centre(component, masters):
    x0, y0, x1, y1 = box(component, masters)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def line(self, text):
        print(f"spares {self.level}: {text}")

    def verdict(self, item, ok, text):
        self.line(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            self.failures += 1

    def detail(self, item, problems, limit=8):
        for problem in problems[:limit]:
            self.line(f"FAIL {item}: {problem}")
        if len(problems) > limit:
            self.line(f"FAIL {item}: and {len(problems) - limit} more")
        self.failures += len(problems) > 0


def is_tie(master, masters):
    return masters[master]["class"] in ("CORE TIEHIGH", "CORE TIELOW") or master.startswith(("TIEHI", "TIELO"))


def is_routed_cell(master, masters):
    kind = masters[master]["class"]
    if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP"):
        return False
    return not master.startswith(("FILLER", "DECAP", "TAPCELL"))


def used_spares(fix, spares):
    """Spares that a metal fix takes: those whose pins it moves, and the ties whose nets gain a pin"""
    used = {instance.replace("\\", "") for instance, _, _ in fix["moves"]} & set(spares)
    for _, _, net in fix["moves"]:
        match = re.fullmatch(r"spare_c(\d\d)_(lo|hi)", net)
        if match:
            used.add(f"spare_c{match.group(1)}_tie{match.group(2)}_1")
    return used


def check(level, plan, components, nets, masters, revision, fix=None):
    report = Report(level)
    if level not in plan.get("levels", {}):
        raise InputError(f"the plan has no level {level}")
    part = plan["levels"][level]
    entries = part.get("cluster", plan.get("cluster"))
    composition = [(entry["kind"], entry["cell"], int(entry["count"])) for entry in entries]
    sites = part["sites"]
    limit = float(plan["max_distance_um"])
    missing = sorted({c["master"] for c in components.values()} - masters.keys())
    if missing:
        raise InputError(f"no LEF for {len(missing)} masters, such as {', '.join(missing[:3])}")

    # Spares by name
    kinds = "|".join(sorted((re.escape(kind) for kind, _, _ in composition), key=len, reverse=True))
    spare_name = re.compile(rf"spare_c(\d\d)_({kinds})_([1-9]\d*)")
    spares = {}
    misnamed = []
    for name in components:
        if not SPARE.match(name):
            continue
        match = spare_name.fullmatch(name)
        if not match or not 1 <= int(match.group(1)) <= len(sites):
            misnamed.append(name)
            continue
        spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
    report.verdict("names", not misnamed, f"{len(spares)} spares named spare_cNN_KIND_n for {len(sites)} clusters, "
                   f"{len(misnamed)} other names {' '.join(misnamed[:4])}")

    # Counts per kind, cluster and cell
    for kind, cell, count in composition:
        found = [name for name, (_, spare_kind, _) in spares.items() if spare_kind == kind]
        wrong = [name for name in found if components[name]["master"] != cell]
        wanted = count * len(sites)
        detail = f"{len(found)} of {wanted} ({len(sites)} x {count} {cell})"
        if wrong:
            detail += f", {len(wrong)} of another cell such as {wrong[0]} {components[wrong[0]]['master']}"
        report.verdict(f"kind {kind}", len(found) == wanted and not wrong, detail)
    uneven = []
    for cluster in range(1, len(sites) + 1):
        for kind, _, count in composition:
            numbers = sorted(n for c, k, n in spares.values() if c == cluster and k == kind)
            if numbers != list(range(1, count + 1)):
                uneven.append(f"c{cluster:02d} has {kind} {numbers or 'none'}, {list(range(1, count + 1))} planned")
    report.verdict("clusters", not uneven, f"{len(sites)} clusters of {sum(c for _, _, c in composition)} cells")
    report.detail("clusters", uneven)

    routed = sum(1 for c in components.values() if is_routed_cell(c["master"], masters))
    share = 100.0 * len(spares) / routed if routed else 0.0
    report.verdict("share", SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1],
                   f"{len(spares)} spares of {routed} routed standard cells, {share:.2f}% "
                   f"(limits {SHARE_LIMITS[0]:g}% to {SHARE_LIMITS[1]:g}%)")
    flops = [name for name, (_, kind, _) in spares.items() if kind == "flop"]
    flop_share = len(flops) / len(spares) if spares else 0.0
    report.verdict("flop share", flop_share >= FLOP_SHARE,
                   f"{len(flops)} flops, {100 * flop_share:.1f}% of the spares (at least {100 * FLOP_SHARE:g}%)")

    unplaced = [name for name in spares if components[name]["location"] is None]
    report.verdict("placed", not unplaced, f"{len(spares) - len(unplaced)} of {len(spares)} spares placed "
                   f"{' '.join(unplaced[:3])}")
    placed = {name: spare for name, spare in spares.items() if components[name]["location"] is not None}

    # A metal fix's spares keep their names and places, and a spare flop that it takes counts as a register
    used = used_spares(fix, spares) if fix else set()
    unknown = sorted({instance for instance, _, _ in fix["moves"] if instance.startswith("spare_")} - set(spares)) \
        if fix else []
    if fix:
        report.verdict("used", not unknown, f"{len(used)} spares taken by the fix: {' '.join(sorted(used))}"
                       + (f"; not spares of the plan: {' '.join(unknown)}" if unknown else ""))

    # Register reach
    # The limit is the plan's, for the spare flops as placed. After a fix, the reach of the flops that it left
    # is reported beside it, since a later fix can only take those.
    flop_centres = [centre(components[name], masters) for name in flops if name in placed]
    registers = [(name, centre(c, masters)) for name, c in components.items()
                 if REGISTER.match(c["master"]) and (name not in spares or name in used)
                 and c["location"] is not None]
    if not registers or not flop_centres:
        report.verdict("reach", False, f"{len(registers)} registers, {len(flop_centres)} placed spare flops")
    else:
        distances = [(min(manhattan(point, flop) for flop in flop_centres), name) for name, point in registers]
        farthest, register = max(distances)
        over = sum(1 for distance, _ in distances if distance > limit)
        report.verdict("reach", over == 0,
                       f"{len(registers)} registers, farthest {register.replace(chr(92), '')} at {farthest:.1f} um "
                       f"from a spare flop, "
                       f"{over} over {limit:g} um")
        if used:
            left = [centre(components[name], masters) for name in flops if name in placed and name not in used]
            distances = [(min(manhattan(point, flop) for flop in left), name) for name, point in registers]
            farthest, register = max(distances)
            over = sorted((distance, name) for distance, name in distances if distance > limit)
            report.line(f"NOTE reach left: {len(left)} spare flops left by the fix, farthest register "
                        f"{register.replace(chr(92), '')} at {farthest:.1f} um, {len(over)} over {limit:g} um"
                        + (f": {' '.join(name.replace(chr(92), '') for _, name in over[:8])}" if over else ""))

    # Macros and cluster spread
    macro_boxes = [(name, box(c, masters)) for name, c in components.items()
                   if masters[c["master"]]["class"].startswith("BLOCK") and c["location"] is not None]
    covered = [f"{name} over {macro}" for name in placed for macro, macro_box in macro_boxes
               if overlaps(box(components[name], masters), macro_box)]
    report.verdict("macros", not covered, f"{len(covered)} of {len(placed)} spares over the {len(macro_boxes)} "
                   f"tiles and SRAMs")
    report.detail("macros", covered)

    outliers = []
    widest = (0.0, "")
    offsets = []
    for cluster in range(1, len(sites) + 1):
        members = [name for name, (c, _, _) in placed.items() if c == cluster]
        if not members:
            continue
        points = [centre(components[name], masters) for name in members if placed[name][1] == "flop"]
        if points:
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        else:
            middle = tuple(sites[cluster - 1])
        offsets.append(manhattan(middle, sites[cluster - 1]))
        for name in members:
            distance = manhattan(centre(components[name], masters), middle)
            widest = max(widest, (distance, f"c{cluster:02d}"))
            if distance > CLUSTER_RADIUS:
                outliers.append(f"{name} {distance:.1f} um from the flops' centre of c{cluster:02d}"
                                f"{'' if points else ' (no flop, taken at its site)'}")
    report.verdict("spread", not outliers, f"spares within {widest[0]:.1f} um ({widest[1]}) of their cluster's "
                   f"flops, {len(outliers)} over {CLUSTER_RADIUS:g} um")
    report.detail("spread", outliers)
    if offsets:
        report.line(f"clusters lie {min(offsets):.1f} to {max(offsets):.1f} um from their planned sites")

    # Holding
    pins_of = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            pins_of[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        if instance not in components:
            raise InputError(f"a net connects {instance}, which is no component")
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def tie_drivers(net):
        return [instance for instance, pin in nets.get(net, []) if instance in components
                and direction(instance, pin) == "OUTPUT" and is_tie(components[instance]["master"], masters)]

    problems = []
    inputs = 0
    for name, (cluster, kind, _) in sorted(spares.items()):
        if name in used:
            continue
        pins = masters[components[name]["master"]]["pins"]
        for pin, info in sorted(pins.items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pins_of.get((name, pin))
            if info["direction"] == "INPUT":
                inputs += 1
                if net is None:
                    problems.append(f"{name} {pin} is open")
                elif not tie_drivers(net):
                    problems.append(f"{name} {pin} is on {net}, which no tie drives")
            elif info["direction"] == "OUTPUT" and net is None and kind in ("tielo", "tiehi"):
                problems.append(f"{name} {pin} drives nothing")
            elif info["direction"] == "OUTPUT" and net is not None:
                others = [pair for pair in nets[net] if pair != (name, pin)]
                if kind in ("tielo", "tiehi"):
                    foreign = [instance for instance, _ in others
                               if instance not in spares or spares[instance][0] != cluster]
                    if foreign:
                        problems.append(f"{name} {pin} drives {foreign[0]} outside its cluster")
                elif others:
                    problems.append(f"{name} {pin} drives {net}")
    tie_nets = {net for net, pairs in nets.items()
                if any(instance in components and is_tie(components[instance]["master"], masters)
                       and direction(instance, pin) == "OUTPUT" for instance, pin in pairs)}
    for net in sorted(tie_nets):
        drivers = [pair for pair in nets[net] if direction(*pair) in ("OUTPUT", "INOUT")]
        loads = [pair for pair in nets[net] if direction(*pair) in ("INPUT", "PORT")]
        if len(drivers) != 1:
            problems.append(f"tie net {net} is driven by {len(drivers)} outputs "
                            f"({', '.join(instance for instance, _ in drivers[:3])})")
        if not loads:
            problems.append(f"tie net {net} has no load")
    detail = (f"{inputs} spare inputs on tie nets, spare outputs open but the ties', {len(tie_nets)} tie nets "
              f"with one driver and a load" + (f", {len(used)} used spares left out" if used else ""))
    report.verdict("holding", not problems, plural(len(problems), "problem") if problems else detail)
    report.detail("holding", problems)

    # REVISION
    if revision is not None:
        check_revision(report, revision, components, nets, masters, spares, direction)
    return report.failures


def check_revision(report, value, components, nets, masters, spares, direction):
    driven = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                driven[instance] = net
    plain = {name.replace("\\", ""): name for name in components if name.startswith("u_revision")}
    problems = [] if value >> REVISION_BITS == 0 else [f"{value:#x} does not fit in {REVISION_BITS} bits"]
    for bit in range(REVISION_BITS):
        wanted = "hi" if value >> bit & 1 else "lo"
        ties = {}
        for polarity, cell in (("hi", "TIEHIx1"), ("lo", "TIELOx1")):
            name = plain.get(f"u_revision.{polarity}_{bit}", f"u_revision.{polarity}_{bit}")
            component = components.get(name)
            if component is None:
                problems.append(f"bit {bit}: no {name}")
                continue
            if not component["master"].startswith(cell + "_"):
                problems.append(f"bit {bit}: {name} is a {component['master']}, not {cell}")
                continue
            if component["location"] is None:
                problems.append(f"bit {bit}: {name} is not placed")
                continue
            ties[polarity] = name
        if len(ties) < 2:
            continue
        high = centre(components[ties["hi"]], masters)
        low = centre(components[ties["lo"]], masters)
        if abs(high[1] - low[1]) > 0.01 or abs(high[0] - low[0]) > PAIR_SPACING:
            problems.append(f"bit {bit}: the ties stand {manhattan(high, low):.2f} um apart")
        for polarity, name in ties.items():
            net = driven.get(name)
            if net is None:
                problems.append(f"bit {bit}: {name} drives nothing")
                continue
            drivers = [instance for instance, pin in nets[net] if direction(instance, pin) == "OUTPUT"]
            loads = [instance for instance, pin in nets[net] if direction(instance, pin) == "INPUT"]
            logic = [instance for instance in loads
                     if instance not in spares and instance.replace("\\", "") != f"u_revision.keep_{bit}"]
            if drivers != [name]:
                problems.append(f"bit {bit}: {net} of {name} has the drivers {' '.join(drivers)}")
            if not loads:
                problems.append(f"bit {bit}: {name} has no load")
            elif polarity == wanted and not logic:
                problems.append(f"bit {bit}: {name} matches the value {value:#08x} but drives only spares")
            elif polarity != wanted and logic:
                problems.append(f"bit {bit}: {name} does not match the value {value:#08x} but drives {logic[0]}")
    detail = (f"{REVISION_BITS} bits of {value:#08x} from tie pairs, each matching tie drives the read logic and "
              f"the other only spares or the bit's keeper")
    report.verdict("revision", not problems, plural(len(problems), "problem") if problems else detail)
    report.detail("revision", problems, limit=24)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a routed level against the plan")
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--revision", type=lambda text: int(text, 0))
    parser.add_argument("--fix", help="plan of a metal-only fix, whose spares are checked as used")
    arguments = parser.parse_args()
    report = Report(arguments.level)
    try:
        try:
            with open(arguments.plan) as plan_file:
                plan = json.load(plan_file)
        except OSError as error:
            raise InputError(f"cannot read the plan {arguments.plan}: {error.strerror}")
        except ValueError as error:
            raise InputError(f"cannot read the plan {arguments.plan}: {error}")
        masters = read_lefs(arguments.lef)
        design, components, nets = read_def(arguments.def_file)
        if design != arguments.level:
            raise InputError(f"{arguments.def_file} holds {design}, not {arguments.level}")
        fix = None
        if arguments.fix:
            try:
                with open(arguments.fix) as fix_file:
                    fix = json.load(fix_file)
            except (OSError, ValueError) as error:
                raise InputError(f"cannot read the fix {arguments.fix}: {error}")
        failures = check(arguments.level, plan, components, nets, masters, arguments.revision, fix)
    except Exception as error:
        kind = "" if isinstance(error, InputError) else f"{type(error).__name__} "
        report.line(f"FAIL input: {kind}{error}")
        failures = 1
    print("SPARES FAIL" if failures else "SPARES PASS")
    return 1 if failures else 0


sys.exit(main())
