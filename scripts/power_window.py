#!/usr/bin/env python3
"""Logic power over a window of whole regions: power_window.py regions|window|activity|summary ..."""

import argparse
import csv
import json
import re
import sys

REGION_CYCLES = 528


def fail(message):
    print(f"power window: FAIL: {message}")
    sys.exit(1)


def read_log(path):
    """Region starts (cycle, time in ps) and the last cycle and time of a run."""
    starts, end, stop = [], None, None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:2] == ["POWER_WINDOW", "region"]:
                starts.append((int(fields[2]), int(fields[3])))
            elif fields[:2] == ["POWER_WINDOW", "end"]:
                end = (int(fields[2]), int(fields[3]))
            elif fields[:2] == ["POWER_WINDOW", "stop"]:
                stop = int(fields[2])
    if not starts or end is None:
        fail(f"{path} holds no region starts or no end of run")
    return starts, end, stop


def region_rows(starts):
    rows = []
    for index, (cycle, time) in enumerate(starts):
        length = starts[index + 1][0] - cycle if index + 1 < len(starts) else None
        rows.append((index, cycle, time, length))
    return rows


def command_regions(args):
    starts, end, _ = read_log(args.log)
    for index, cycle, time, length in region_rows(starts):
        print(f"region {index:2d} cycle {cycle:6d} {time / 1000:10.3f} ns {length or '-':>5} cycles")
    print(f"run ends at cycle {end[0]}, {end[1] / 1000:.3f} ns")


def window_bounds(starts, period_ps, first, count, shift):
    """Window from the start of region first to that of region first + count, in cycles and ps."""
    if first < 1:
        fail(f"the window starts at region {first}, and the first region of the frame is never steady")
    if first + count >= len(starts):
        fail(f"regions {first} to {first + count} reach into the frame's tail ({len(starts)} regions seen)")
    start_cycle = starts[first][0] + shift
    end_cycle = starts[first + count][0] + shift
    start_ps = starts[first][1] + shift * period_ps
    return start_cycle, end_cycle, start_ps


def check_window(starts, start_cycle, end_cycle):
    cycles = {cycle: index for index, (cycle, _) in enumerate(starts)}
    if start_cycle not in cycles:
        fail(f"the window starts at cycle {start_cycle}, which is no region start")
    if end_cycle not in cycles:
        fail(f"the window ends at cycle {end_cycle}, which is no region start")
    inside = [row for row in region_rows(starts) if start_cycle <= row[1] < end_cycle]
    short = [row for row in inside if row[3] != REGION_CYCLES]
    if short:
        index, cycle, _, length = short[0]
        fail(f"region {index} at cycle {cycle} lasts {length} cycles, not {REGION_CYCLES}")
    if end_cycle - start_cycle != len(inside) * REGION_CYCLES:
        fail(f"the window holds {end_cycle - start_cycle} cycles, not {len(inside)} whole regions")
    return cycles[start_cycle], len(inside)


def command_window(args):
    """Writes the window's bounds for the simulator, after checking them against the whole run."""
    starts, _, _ = read_log(args.log)
    period_ps = round(args.period * 1000)
    start_cycle, end_cycle, start_ps = window_bounds(starts, period_ps, args.first, args.regions, args.shift)
    first, count = check_window(starts, start_cycle, end_cycle)

    # The bounds sit a quarter period before the clock edges, where nothing switches in a run without delays.
    lead_ps = period_ps // 4
    begin_ps = start_ps - lead_ps
    length_ps = (end_cycle - start_cycle) * period_ps
    window = {
        "first_region": first, "regions": count, "start_cycle": start_cycle, "end_cycle": end_cycle,
        "cycles": end_cycle - start_cycle, "period_ps": period_ps, "from_ps": begin_ps,
        "to_ps": begin_ps + length_ps,
    }
    with open(args.out, "w") as stream:
        json.dump(window, stream, indent=1)
    print(f"power window: regions {first} to {first + count} (cycles {start_cycle} to {end_cycle}, "
          f"{window['cycles']} cycles), {begin_ps / 1000:.3f} to {window['to_ps'] / 1000:.3f} ns")


def read_saif(path, scope):
    """Nets of the scope's own level: name -> (high ps, toggles), and the duration in ps."""
    net_pattern = re.compile(r"^\((\S+)\s+(.*)\)\s*$")
    field_pattern = re.compile(r"\((T0|T1|TX|TC|IG|TZ|TB)\s+(\d+)\)")
    path_names = [part for part in re.split(r"(?<!\\)/", scope)]
    duration, depth, trail, nets = None, 0, [], {}
    in_net = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                trail.append(text.split(None, 1)[1])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif trail:
                    trail.pop()
            elif in_net and [name.replace("\\", "") for name in trail] == path_names:
                match = net_pattern.match(text)
                if match:
                    fields = dict(field_pattern.findall(match[2]))
                    nets[match[1].replace("\\", "")] = (int(fields.get("T1", 0)), int(fields.get("TC", 0)))
    if duration is None or not nets:
        fail(f"{path} has no duration or no nets under {scope}")
    return nets, duration


def command_activity(args):
    """Each net's toggles per clock period and share of time high, as the power tool reads them."""
    nets, duration = read_saif(args.saif, args.scope)
    period_ps = round(args.period * 1000)
    if args.window:
        with open(args.window) as stream:
            window = json.load(stream)
        if duration != window["to_ps"] - window["from_ps"]:
            fail(f"the activity covers {duration} ps, and the window {window['to_ps'] - window['from_ps']} ps")
        starts, end, stop = read_log(args.log)
        if stop is None or stop != window["to_ps"]:
            fail(f"the run stopped at {stop} ps, and the window ends at {window['to_ps']} ps")
        # The run stops a quarter period before the edge that would show the closing region start.
        if end[0] != window["end_cycle"]:
            fail(f"the run stopped at cycle {end[0]}, and the window ends at cycle {window['end_cycle']}")
        check_window(starts + [end], window["start_cycle"], window["end_cycle"])
    periods = duration / period_ps
    with open(args.out, "w") as stream:
        stream.write(f"# {len(nets)} nets over {duration} ps, {periods:.1f} periods of {period_ps} ps\n")
        for name, (high, toggles) in sorted(nets.items()):
            stream.write(f"{name} {toggles / periods:.6g} {high / duration:.6g}\n")
    print(f"power window: {len(nets)} nets of {args.scope} over {duration / 1000:.3f} ns")


def command_part(args):
    """A level's own cells by group, in mW, from the power tool's report of every instance."""
    with open(f"{args.folder}/instances.json") as stream:
        instances = json.load(stream)
    with open(f"{args.folder}/groups.json") as stream:
        reported = json.load(stream)
    kinds, cells = {}, {}
    with open(f"{args.folder}/cells.txt") as stream:
        for line in stream:
            kind, name, cell = line.split()
            name = name.replace("\\", "")
            if kind == "cell":
                cells[name] = cell
            else:
                kinds.setdefault(name, kind)
    notes = {}
    with open(f"{args.folder}/nets.txt") as stream:
        for line in stream:
            key, *value = line.split()
            notes[key] = int(value[0])

    part = dict.fromkeys(["clock", "registers", "combinational", "hold", "leakage", "total"], 0.0)
    macros = 0.0
    milliwatts = 1e3
    for row in instances:
        name = row["name"].replace("\\", "")
        if re.fullmatch(args.macros, cells.get(name, "")):
            macros += row["total"] * milliwatts
            continue
        kind = kinds.get(name)
        # Hold cells are counted with the combinational cells and shown apart as well.
        group = {"clock": "clock", "register": "registers"}.get(kind, "combinational")
        part[group] += row["total"] * milliwatts
        if kind == "hold":
            part["hold"] += row["total"] * milliwatts
        part["leakage"] += row["leakage"] * milliwatts
        part["total"] += row["total"] * milliwatts
    logic = sum(reported[name]["total"] for name in ("Sequential", "Combinational", "Clock")) * milliwatts
    if abs(logic - part["total"]) > 1e-3 * max(logic, 1e-9):
        fail(f"the instances add up to {part['total']:.4f} mW, the power tool's groups to {logic:.4f} mW")
    part.update(level=args.level, macros=macros, nets_set=notes["nets_set"],
                nets_missing=notes["nets_missing"] + notes["nets_unknown"], pins_unset=notes["pins_unset"],
                clock_pins=notes["clock_pins"])
    with open(args.out, "w") as stream:
        json.dump(part, stream, indent=1)
    print(f"power window: {args.level} {part['total']:.3f} mW (clock {part['clock']:.3f}, registers "
          f"{part['registers']:.3f}, combinational {part['combinational']:.3f} with hold {part['hold']:.3f}, "
          f"leakage {part['leakage']:.4f}), macros apart {macros:.3f} mW")


def signoff_groups(run):
    """Sign-off's whole-run figures of a level by group, with the hold cells taken out of combinational."""
    with open(f"{run}/report.json") as stream:
        figures = json.load(stream)["figures"]

    def figure(name):
        value = figures[name]
        return value["value"] if isinstance(value, dict) else value

    hold = 0.0
    with open(f"{run}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"].startswith("HB"):
                hold += float(row["total_w"]) * 1e3
    return {"clock": figure("clock_power_mw"), "registers": figure("sequential_power_mw"),
            "combinational": figure("combinational_power_mw") - hold, "hold": hold,
            "total": figure("clock_power_mw") + figure("sequential_power_mw") + figure("combinational_power_mw")}


def command_calibrate(args):
    """Ratio of sign-off's figure to the estimate, group by group, for each level and stage."""
    names = ["clock", "registers", "combinational", "hold", "total"]
    lines = ["ratio = sign-off / estimate; combinational without the hold cells, which are shown apart"]
    for level, run in zip(["tile", "top"], args.signoff):
        signoff = signoff_groups(run)
        lines.append(f"{level}: sign-off {run}")
        lines.append(f"  {'stage':<10}{'':<10}" + "".join(f"{name:>15}" for name in names))
        lines.append(f"  {'route':<10}{'sign-off':<10}" + "".join(f"{signoff[name]:15.3f}" for name in names))
        for stage in ["place", "cts"]:
            part = read_power(f"{args.estimates}/{level}-{stage}/part.json")
            estimate = dict(part, combinational=part["combinational"] - part["hold"])
            lines.append(f"  {stage:<10}{'estimate':<10}" + "".join(f"{estimate[name]:15.3f}" for name in names))
            ratios = [f"{signoff[name] / estimate[name]:15.3f}" if estimate[name] > 1e-6 else f"{'none':>15}"
                      for name in names]
            lines.append(f"  {stage:<10}{'ratio':<10}" + "".join(ratios))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")


def read_power(path):
    with open(path) as stream:
        return json.load(stream)


def command_summary(args):
    """Table of the tile's and the top's power by group, for each activity run."""
    rows = []
    for label, tile_path, top_path in zip(args.labels, args.tile, args.top):
        tile, top = read_power(tile_path), read_power(top_path)
        tiles = args.tiles * tile["total"]
        rows.append((label, tile, top, tiles, tiles + top["total"]))
    names = ["clock", "registers", "combinational", "hold", "leakage", "total"]
    with open(args.window) as stream:
        window = json.load(stream)
    lines = [f"window: regions {window['first_region']} to {window['first_region'] + window['regions']}, cycles "
             f"{window['start_cycle']} to {window['end_cycle']} ({window['cycles']} cycles at {window['period_ps']} ps), "
             f"{window['from_ps'] / 1000:.3f} to {window['to_ps'] / 1000:.3f} ns"]
    for label, tile, top, tiles, logic in rows:
        lines.append(f"{label}")
        lines.append(f"  {'part':<22}" + "".join(f"{name:>15}" for name in names))
        lines.append(f"  {'tile (one, mW)':<22}" + "".join(f"{tile[name]:15.3f}" for name in names))
        lines.append(f"  {'top own cells (mW)':<22}" + "".join(f"{top[name]:15.3f}" for name in names))
        lines.append(f"  logic: {args.tiles} tiles {tiles:.3f} mW + top {top['total']:.3f} mW"
                     f" = {logic:.3f} mW")
        for note in (tile, top):
            lines.append(f"  {note['level']}: {note['nets_set']} nets set, {note['nets_missing']} nets of the"
                         f" design without activity, {note['pins_unset']} pins left to propagation,"
                         f" {note['clock_pins']} clock pins at the clock's own activity")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")


def command_compare(args):
    """The logic of a layout pair over the steady window against a reference pair's: fails above it."""
    def logic(folder):
        tile = read_power(f"{folder}/tile/window/part.json")
        top = read_power(f"{folder}/top/window/part.json")
        return args.tiles * tile["total"] + top["total"]
    candidate, reference = logic(args.candidate), logic(args.reference)
    verdict = "PASS" if candidate <= reference else "FAIL"
    print(f"{verdict} steady window: logic {candidate:.3f} mW in {args.candidate}, at most {reference:.3f} mW"
          f" of {args.reference}")
    if verdict == "FAIL":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="power_window.py")
    commands = parser.add_subparsers(dest="command", required=True)

    regions = commands.add_parser("regions")
    regions.add_argument("log")

    window = commands.add_parser("window")
    window.add_argument("log")
    window.add_argument("--period", type=float, required=True)
    window.add_argument("--first", type=int, required=True)
    window.add_argument("--regions", type=int, required=True)
    window.add_argument("--shift", type=int, default=0)
    window.add_argument("--out", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("saif")
    activity.add_argument("--scope", required=True)
    activity.add_argument("--period", type=float, required=True)
    activity.add_argument("--window")
    activity.add_argument("--log")
    activity.add_argument("--out", required=True)

    part = commands.add_parser("part")
    part.add_argument("folder")
    part.add_argument("--level", required=True)
    part.add_argument("--macros", default="fie_tile|fakeram.*")
    part.add_argument("--out", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--labels", nargs="+", required=True)
    summary.add_argument("--tile", nargs="+", required=True)
    summary.add_argument("--top", nargs="+", required=True)
    summary.add_argument("--tiles", type=int, default=16)
    summary.add_argument("--window", required=True)
    summary.add_argument("--out", required=True)

    calibrate = commands.add_parser("calibrate")
    calibrate.add_argument("--signoff", nargs=2, required=True)
    calibrate.add_argument("--estimates", required=True)
    calibrate.add_argument("--out", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("candidate")
    compare.add_argument("reference")
    compare.add_argument("--tiles", type=int, default=16)

    args = parser.parse_args()
    {"regions": command_regions, "window": command_window, "activity": command_activity, "part": command_part,
     "calibrate": command_calibrate, "compare": command_compare,
     "summary": command_summary}[args.command](args)


if __name__ == "__main__":
    main()
