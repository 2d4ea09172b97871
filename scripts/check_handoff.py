#!/usr/bin/env python3
"""Manifest of the hand-off set, and its read-back as the SoC team reads it."""

import argparse
import collections
import concurrent.futures
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

MANIFEST = "manifest.txt"
LEVELS = ("mocoa_fie", "fie_tile")  # the sign-off runs behind the set, unless --level names others
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
REQUIRED = (
    ["mocoa_fie/mocoa_fie.gds", "mocoa_fie/mocoa_fie.lef", "mocoa_fie/mocoa_fie.v", "mocoa_fie/mocoa_fie.spef"]
    + [f"mocoa_fie/mocoa_fie_{corner}.lib" for corner in CORNERS]
    + [f"mocoa_fie/mocoa_fie.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    + ["fie_tile/fie_tile.gds", "fie_tile/fie_tile.lef", "fie_tile/fie_tile.v", "fie_tile/fie_tile.spef"]
    + [f"fie_tile/fie_tile_{corner}.lib" for corner in CORNERS]
    + ["fie_tile/flow/fie_tile/slices.tcl"]
)

# Port slacks under the handed-off and the project's constraints must agree to 1 ps.
SLACK_TOLERANCE = 1.0

# Cells that the routed netlist leaves out, and the router's via cells
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|VIA_)")

# Words of the sign-off command's SDC procedures, which no SoC run has
PROJECT_SDC_WORDS = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival|-reference_pin")

SESSION_SECONDS = 900
SHOWN = 8


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def set_files(root):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(path for path in found if path != MANIFEST)


def file_line(root, path):
    full = os.path.join(root, path)
    return f"file: {os.path.getsize(full)} {sha256(full)} {path}"


def listing(items):
    items = list(items)
    if len(items) > SHOWN:
        return ", ".join(items[:SHOWN]) + f" and {len(items) - SHOWN} more"
    return ", ".join(items)


# Manifest

def signoff_state(signoff, level):
    """The verdict line of a level's whole sign-off run, the run's report, whatever stands against them, and
    whether the run had the release bars."""
    log = os.path.join(signoff, f"{level}.log")
    report = os.path.join(signoff, level, "report.json")
    problems = []
    verdict = "missing"
    release = "not recorded"
    if os.path.isfile(log):
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
        if lines and lines[-1].startswith("SIGNOFF "):
            verdict = lines[-1].strip()
            if not verdict.startswith(f"SIGNOFF PASS {level}"):
                problems.append(f"the verdict in {log} is not SIGNOFF PASS")
        else:
            problems.append(f"the last line of {log} is no verdict")
    else:
        problems.append(f"{log} does not exist")

    run = None
    if os.path.isfile(report):
        try:
            with open(report) as stream:
                data = json.load(stream)
            seconds = max(check["seconds"] for check in data["checks"].values())
            inputs = data["inputs"]
            report_verdict = data["verdict"]
            release = {True: "true", False: "false"}.get(data.get("release"), "not recorded")
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f"{report} can't be read: {error}")
        else:
            if report_verdict != "PASS":
                problems.append(f"{report} gives the verdict {report_verdict}")
            # A run started by hand leaves the log of an earlier one in place, with that run's verdict.
            marker = os.path.join(signoff, level, ".signoff")
            start = os.path.getmtime(marker) if os.path.isfile(marker) else os.path.getmtime(report) - seconds
            if os.path.isfile(log) and os.path.getmtime(log) < start:
                problems.append(f"{log} is older than the run in {os.path.dirname(report)}, which started at "
                                f"{datetime.datetime.fromtimestamp(start).strftime('%H:%M')}, so its verdict is "
                                "another run's")
            # The layout, views and constraints that the run judged must be the ones the set is made from.
            judged = [path for path in sorted(inputs) if path.startswith(("build/", "constraints/"))]
            changed = [path for path in judged if not os.path.isfile(path) or sha256(path) != inputs[path]]
            if changed:
                problems.append(f"changed since the sign-off: {listing(changed)}")
            run = (f"report verdict {report_verdict}, last check done {seconds:.0f} s into the run, "
                   f"{len(judged) - len(changed)} of {len(judged)} signed-off layout, view and constraint files unchanged")
    else:
        problems.append(f"{report} does not exist")
    return verdict, run, problems, release


def write_manifest(arguments):
    root = arguments.set
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                             check=True).stdout.splitlines()
    tree = "working tree clean" if not changes else f"working tree not clean ({len(changes)} paths changed)"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")

    lines = ["# Mocoa-FIE hand-off set for SoC integration", f"commit: {commit}, {tree}", f"written: {now}", ""]
    missing = []
    development = []
    unrecorded = []
    for level in arguments.levels:
        verdict, run, problems, release = signoff_state(arguments.signoff, level)
        lines.append(f"signoff {level}: {verdict}")
        if run:
            lines.append(f"signoff {level} run: {run}")
        lines.append(f"signoff {level} release: {release}")
        lines += [f"signoff {level} problem: {problem}" for problem in problems]
        if problems:
            missing.append(level)
        # A run with no readable report is already counted as missing.
        if arguments.release and release == "false":
            development.append(level)
        elif arguments.release and release != "true" and not problems:
            unrecorded.append(level)
    lines.append("")

    # Files that the build no longer puts into the set are removed, so that the folder is the set.
    paths = sorted(os.path.relpath(path, root) for path in arguments.files)
    for path in set_files(root):
        if path not in paths:
            os.remove(os.path.join(root, path))
            print(f"manifest: removed {path}, which is no longer part of the set")
    lines += [file_line(root, path) for path in paths]
    total = sum(os.path.getsize(os.path.join(root, path)) for path in paths)
    lines.append(f"total: {len(paths)} files, {total} bytes")
    reasons = []
    if missing:
        reasons.append(f"no SIGNOFF PASS stands behind {' and '.join(missing)}")
    if development:
        reasons.append(f"{' and '.join(development)} ran without the release bars")
    if unrecorded:
        reasons.append(f"the report of {' and '.join(unrecorded)} does not say whether the release bars were used")
    if reasons:
        lines.append(f"status: not for hand-off, {', and '.join(reasons)}")
    else:
        lines.append("status: ready for hand-off")
    with open(os.path.join(root, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {len(paths)} files, {total} bytes, commit {commit[:7]}, {tree}")
    for line in lines:
        if line.startswith(("signoff", "status")):
            print(f"manifest {line}")
    return 0


# Read-back

class Results:
    def __init__(self):
        self.failed = collections.Counter()
        self.passed = collections.Counter()

    def fail(self, part, message):
        self.failed[part] += 1
        print(f"FAIL {part}: {message}", flush=True)

    def check(self, part, failures, summary):
        """Prints each failure of a part, or the part's summary when there is none."""
        for message in failures[:SHOWN * 4]:
            self.fail(part, message)
        if len(failures) > SHOWN * 4:
            self.fail(part, f"and {len(failures) - SHOWN * 4} more")
        if not failures:
            self.passed[part] += 1
            print(f"PASS {part}: {summary}", flush=True)


def check_manifest(root, results, levels, release):
    part = "manifest"
    path = os.path.join(root, MANIFEST)
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        results.fail(part, f"can't read {MANIFEST}: {error}")
        return

    failures = []
    listed = {}
    verdicts = {}
    releases = {}
    problems = collections.defaultdict(list)
    total = None
    commit = None
    for line in lines:
        if line.startswith("file: "):
            fields = line.split(" ", 3)
            if len(fields) != 4 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                failures.append(f"line not understood: {line}")
                continue
            listed[fields[3]] = (int(fields[1]), fields[2])
        elif line.startswith("total: "):
            total = re.fullmatch(r"total: (\d+) files, (\d+) bytes", line)
        elif line.startswith("commit: "):
            commit = line[8:]
        elif match := re.fullmatch(r"signoff (\S+): (.*)", line):
            verdicts[match[1]] = match[2]
        elif match := re.fullmatch(r"signoff (\S+) problem: (.*)", line):
            problems[match[1]].append(match[2])
        elif match := re.fullmatch(r"signoff (\S+) release: (.*)", line):
            releases[match[1]] = match[2]

    if not commit:
        failures.append("no commit")
    for level in levels:
        if not verdicts.get(level, "").startswith(f"SIGNOFF PASS {level}") or problems[level]:
            reasons = problems[level] or [f"verdict {verdicts.get(level, 'not recorded')}"]
            failures.append(f"{level} has no SIGNOFF PASS behind this set: {'; '.join(reasons)}")
        if release and releases.get(level) == "false":
            failures.append(f"{level} ran without the release bars")
        elif release and releases.get(level) != "true":
            failures.append(f"{level}: the manifest does not say that its run had the release bars")

    present = set(set_files(root))
    for name, (size, digest) in listed.items():
        full = os.path.join(root, name)
        if name not in present:
            failures.append(f"{name} is listed but missing")
        elif os.path.islink(full):
            failures.append(f"{name} is a link, not a copy")
        elif os.path.getsize(full) != size:
            failures.append(f"{name} has {os.path.getsize(full)} bytes, the manifest {size}")
        elif sha256(full) != digest:
            failures.append(f"{name} differs from its SHA-256 in the manifest")
    failures += [f"{name} is in the set but not in the manifest" for name in sorted(present - set(listed))]
    failures += [f"{name} is missing from the set" for name in REQUIRED if name not in listed]
    if not total:
        failures.append("no total")
    elif (int(total[1]), int(total[2])) != (len(listed), sum(size for size, _ in listed.values())):
        failures.append(f"the total ({total[1]} files, {total[2]} bytes) does not add up")
    size = sum(size for size, _ in listed.values())
    results.check(part, failures, f"{len(listed)} files, {size} bytes, as listed, commit {commit}; "
                  f"{' and '.join(levels)} signed off" + (" under the release bars" if release else ""))


def lef_pins(path):
    """Signal pins of the macro in the LEF, by name and direction."""
    with open(path, errors="replace") as stream:
        words = [line.split("#")[0].split() for line in stream]
    words = [line for line in words if line]
    if ["END", "LIBRARY"] not in words:
        raise ValueError("no END LIBRARY, so the file is cut short")
    try:
        start = words.index(["MACRO", "mocoa_fie"])
        end = words.index(["END", "mocoa_fie"], start)
    except ValueError:
        raise ValueError("no complete MACRO mocoa_fie") from None
    pins = {}
    name = None
    direction = use = None
    for line in words[start + 1:end]:
        if line[0] == "PIN" and name is None:
            name, direction, use = line[1], None, "SIGNAL"
        elif name is not None and line == ["END", name]:
            if direction is None:
                raise ValueError(f"pin {name} has no DIRECTION")
            if use not in ("POWER", "GROUND"):
                pins[name] = direction
            name = None
        elif name is not None and line[0] == "DIRECTION":
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
                         "FEEDTHRU": "inout"}.get(line[1].rstrip(";"))
            if direction is None:
                raise ValueError(f"pin {name} has DIRECTION {line[1]}")
        elif name is not None and line[0] == "USE":
            use = line[1].rstrip(";")
    if name is not None:
        raise ValueError(f"pin {name} is not closed")
    if not pins:
        raise ValueError("no signal pin")
    return pins


def run_session(arguments, name, environment):
    """One OpenROAD session of the read-back script; its log, or None where it did not finish."""
    log = os.path.join(arguments.work, f"{name}.log")
    env = dict(os.environ, HANDOFF_CHECK_SET=arguments.set, PLATFORM_DIR=arguments.platform, **environment)
    command = [arguments.openroad, "-no_splash", "-threads", "1", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{name}: {error}"
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    marker = "pins done" if environment["HANDOFF_CHECK_JOB"] == "pins" else "timing done"
    if status != 0 or marker not in lines:
        errors = [line for line in lines if "rror" in line][-2:] or lines[-2:]
        return None, f"{name} session ended with status {status} before its end: {' / '.join(errors)}"
    return lines, None


def check_pins(arguments, results, session):
    part = "pins"
    lines, error = session
    if lines is None:
        results.fail(part, f"can't read the netlist and Liberty views: {error}")
        return {}

    netlist = {}
    views = collections.defaultdict(dict)
    masters = {}
    failures = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["port"] and len(fields) == 3:
            netlist[fields[1]] = fields[2]
        elif fields[:1] == ["libpin"] and len(fields) == 4:
            views[fields[1]][fields[2]] = fields[3]
        elif fields[:1] == ["master"] and len(fields) == 3:
            masters[fields[1]] = int(fields[2])
        elif line.startswith("unreadable "):
            failures.append(line)
    if not netlist:
        failures.append("the netlist has no port")

    try:
        views["mocoa_fie.lef"] = lef_pins(os.path.join(arguments.set, "mocoa_fie", "mocoa_fie.lef"))
    except (OSError, ValueError) as error:
        failures.append(f"mocoa_fie.lef can't be read: {error}")

    for view in ["mocoa_fie.lef"] + [f"mocoa_fie_{corner}.lib" for corner in CORNERS]:
        if view not in views:
            if not any(view in failure for failure in failures):
                failures.append(f"{view} has no pin")
            continue
        pins = views[view]
        failures += [f"{pin} is {pins[pin]} in {view} and {netlist[pin]} in the netlist"
                     for pin in sorted(pins.keys() & netlist.keys()) if pins[pin] != netlist[pin]]
        failures += [f"{pin} is in the netlist and not in {view}" for pin in sorted(netlist.keys() - pins.keys())]
        failures += [f"{pin} is in {view} and not in the netlist" for pin in sorted(pins.keys() - netlist.keys())]
    directions = collections.Counter(netlist.values())
    results.check(part, failures, f"{len(netlist)} signal pins ({directions['input']} inputs, {directions['output']} "
                  "outputs) agree in name and direction in the netlist, the LEF and the three Liberty views")
    return masters


SPARE_FLOP_PIN = re.compile(r"spare_c\d\d_flop_\d+/\w+")


def gaps(lines):
    """check_setup's findings as (kind, object), with the counts taken out of the kind.

    The spare flops of release 1.2 have their clock pins tied low until a fix uses them, so they are unclocked
    by design. Their pins are left out, and so is a kind that holds nothing else."""
    found = set()
    spare_kinds = set()
    for line in lines:
        if match := re.fullmatch(r"gap \{(.*)\} ?(.*)", line):
            kind = re.sub(r"^There (are|is) \d+ ", "", match[1]).rstrip(".")
            if SPARE_FLOP_PIN.fullmatch(match[2]):
                spare_kinds.add(kind)
            else:
                found.add((kind, match[2]))
    listed = {kind for kind, item in found if item}
    return {(kind, item) for kind, item in found if item or kind not in spare_kinds or kind in listed}


def check_constraints(arguments, results, mode, corner, handed, project):
    name = f"mocoa_fie.{mode}.{corner}.sdc"
    part = f"sdc {name}"
    failures = []
    path = os.path.join(arguments.set, "mocoa_fie", name)
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        failures.append(f"can't read: {error}")
        text = ""
    failures += [f"line {number} uses the project's SDC procedures: {line.strip()}"
                 for number, line in enumerate(text.splitlines(), 1) if PROJECT_SDC_WORDS.search(line)]

    lines, error = handed
    if lines is None:
        failures.append(f"can't be read on the netlist: {error}")
    else:
        try:
            window = lines[lines.index("sdc begin") + 1:lines.index("sdc end")]
        except ValueError:
            window = None
            failures.append("the session did not read the file to its end")
        if window is not None:
            failures += [f"warning while read: {line}" for line in window if re.search("warning", line, re.I)]
    # Every gap is a fault, in the handed-off file and in the project's own constraints alike: a port without
    # a delay, an endpoint that no clock reaches, an unclocked register.
    theirs, error = project
    if theirs is None:
        failures.append(f"can't read the project's constraints for comparison: {error}")
    for source, session in (("", lines), ("with the project's constraints: ", theirs)):
        found = gaps(session or [])
        listed = {section for section, item in found if item}
        failures += [f"{source}{section} {item}".strip() for section, item in sorted(found)
                     if item or section not in listed]
    commands = sum(1 for line in text.splitlines() if line.strip() and not line.startswith("#"))
    results.check(part, failures, f"{commands} commands read on the netlist with every name matched and no warning, "
                  "every port constrained and every endpoint timed, here and with the project's constraints")

    part = f"slack {mode} {corner}"
    if lines is None or theirs is None:
        results.fail(part, f"can't compare: {error or 'the handed-off constraints did not time'}")
        return

    def slacks(session):
        found = {}
        for line in session:
            fields = line.split()
            if fields[:1] == ["slack"] and len(fields) == 4:
                found[fields[1]] = fields[2:]
        return found

    ours, reference = slacks(lines), slacks(theirs)
    failures = []
    largest = (0.0, None)
    if not reference:
        failures.append("the project's constraints gave no port slack")
    for port in sorted(reference):
        if port not in ours:
            failures.append(f"{port} has no slack with the handed-off constraints")
            continue
        for check, mine, other in zip(("setup", "hold"), ours[port], reference[port]):
            if mine == other:
                continue
            try:
                gap = abs(float(mine) - float(other))
            except ValueError:
                gap = float("inf")
            if gap > SLACK_TOLERANCE:
                failures.append(f"{port} {check} slack is {mine} ps with the handed-off constraints and {other} ps "
                                f"with the project's")
            elif gap > largest[0]:
                largest = (gap, f"{port}, {check}")
    timed = sum(1 for values in reference.values() for value in values if value not in ("INF", "-INF"))
    results.check(part, failures, f"{len(reference)} ports, {timed} finite setup and hold slacks equal to those of the "
                  f"project's constraints within {largest[0]:.3f} ps" + (f" ({largest[1]})" if largest[1] else ""))


def check_gds(arguments, results, masters):
    part = "gds"
    try:
        import klayout.db as db
    except ImportError as error:
        results.fail(part, f"can't load KLayout: {error}")
        return
    path = os.path.join(arguments.set, "mocoa_fie", "mocoa_fie.gds")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        results.fail(part, f"can't read mocoa_fie.gds: {error}")
        return
    top = layout.cell("mocoa_fie")
    if top is None:
        results.fail(part, "mocoa_fie.gds has no cell mocoa_fie")
        return
    if not masters:
        results.fail(part, "no instances from the netlist to compare with")
        return
    failures = [f"cell {cell.name} hangs beside the top" for cell in layout.top_cells() if cell.name != "mocoa_fie"]

    placed = collections.Counter()
    tiles = []
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] += count
        if instance.cell.name == "fie_tile":
            tiles += [instance.cell] * count

    failures += [f"{master} has {count} instances in the netlist and {placed[master]} in the GDS"
                 for master, count in sorted(masters.items()) if placed[master] != count]
    if masters.get("fie_tile") != 16:
        failures.append(f"the netlist has {masters.get('fie_tile', 0)} tiles, not 16")
    drawn = {}
    for cell in tiles:
        if cell.cell_index() not in drawn:
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            drawn[cell.cell_index()] = (shapes, cell.child_instances())
    empty = collections.Counter(cell.name for cell in tiles if cell.bbox().empty() or not any(drawn[cell.cell_index()]))
    failures += [f"tile cell {name} has no layout, and {count} tile instances reference it"
                 for name, count in empty.items()]
    others = sorted(name for name in placed if name not in masters and not PHYSICAL_ONLY.match(name))
    failures += [f"{name} is placed {placed[name]} times in the GDS and is no cell of the netlist" for name in others]
    physical = sum(count for name, count in placed.items() if name not in masters and not name.startswith("VIA_"))
    black_boxes = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).is_empty())
    results.check(part, failures, f"{sum(masters.values())} netlist instances of {len(masters)} masters placed in the "
                  f"GDS with the same master, {len(tiles)} tiles on a tile cell with "
                  f"{' and '.join(f'{shapes} shapes and {cells} cells' for shapes, cells in drawn.values())}, "
                  f"{physical} physical-only cells; empty black boxes: {listing(black_boxes) or 'none'}")


def check_set(arguments):
    arguments.set = os.path.abspath(arguments.set)
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    results = Results()
    check_manifest(arguments.set, results, arguments.levels, arguments.release)

    # Sessions, a few at a time
    jobs = {"pins": {"HANDOFF_CHECK_JOB": "pins", "HANDOFF_CHECK_CORNER": "slow"}}
    for mode in MODES:
        for corner in CORNERS:
            common = {"HANDOFF_CHECK_MODE": mode, "HANDOFF_CHECK_CORNER": corner}
            jobs[f"handed_{mode}_{corner}"] = dict(
                common, HANDOFF_CHECK_JOB="handed",
                HANDOFF_CHECK_SDC=os.path.join(arguments.set, "mocoa_fie", f"mocoa_fie.{mode}.{corner}.sdc"),
                HANDOFF_CHECK_REPORT=os.path.join(arguments.work, f"check_setup_{mode}_{corner}.rpt"))
            jobs[f"project_{mode}_{corner}"] = dict(
                common, HANDOFF_CHECK_JOB="project",
                HANDOFF_CHECK_SDC=os.path.abspath(os.path.join(arguments.constraints, f"mocoa_fie.{mode}.sdc")),
                HANDOFF_CHECK_REPORT=os.path.join(arguments.work, f"check_setup_project_{mode}_{corner}.rpt"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(run_session, arguments, name, environment) for name, environment in jobs.items()}
        sessions = {name: future.result() for name, future in futures.items()}

    masters = check_pins(arguments, results, sessions["pins"])
    for mode in MODES:
        for corner in CORNERS:
            check_constraints(arguments, results, mode, corner, sessions[f"handed_{mode}_{corner}"],
                              sessions[f"project_{mode}_{corner}"])
    check_gds(arguments, results, masters)

    print(f"read-back of {arguments.set}: {sum(results.passed.values())} passed, {len(results.failed)} failed")
    return 1 if results.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest", help="write the manifest of a set")
    manifest.add_argument("set")
    manifest.add_argument("files", nargs="+", help="the files of the set")
    manifest.add_argument("--signoff", default="build/signoff", help="folder of the sign-off logs and runs")
    manifest.add_argument("--level", dest="levels", action="append", help="a sign-off run behind the set (repeat)")
    manifest.add_argument("--release", action="store_true", help="the runs must have had the release bars")
    check = commands.add_parser("check", help="read a set back")
    check.add_argument("set")
    check.add_argument("--work", required=True, help="folder for the session logs")
    check.add_argument("--constraints", default="constraints", help="the project's constraint files")
    check.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    check.add_argument("--openroad", default="openroad")
    check.add_argument("--jobs", type=int, default=4)
    check.add_argument("--level", dest="levels", action="append", help="a sign-off run behind the set (repeat)")
    check.add_argument("--release", action="store_true", help="the runs must have had the release bars")
    arguments = parser.parse_args()
    arguments.levels = arguments.levels or list(LEVELS)
    return write_manifest(arguments) if arguments.command == "manifest" else check_set(arguments)


if __name__ == "__main__":
    sys.exit(main())
