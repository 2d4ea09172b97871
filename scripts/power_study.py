#!/usr/bin/env python3
"""Power of a signed-off tile and top by unit, group, clock gate and wire, from sign-off's per-instance power."""

import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys

TOLERANCE_MW = 0.0005
TILE_UNITS = ["u_in_reg", "u_scale", "u_store_a", "u_store_b", "u_blend", "u_out_reg"]
GROUPS = ["clock", "register", "combinational", "hold", "macro"]
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
HOLD_KIND = re.compile(r"^HB(\d)")

# Wires of the top by the register or pin that drives them
WIRE_CLASSES = [
    ("broadcast S1 records to branches", r"^u_window\.records_q"),
    ("broadcast S1 control", r"^u_window\.(s1_control_q|control_q|select_q)"),
    ("broadcast S2 records to tiles", r"^u_bcast\.g_branch\[\d*\]\.data_q"),
    ("broadcast S2 control to tiles", r"^u_bcast\.g_branch\[\d*\]\.control_q"),
    ("configuration to tiles", r"^u_cfg_cdc\.(working_q|commit_q)"),
    ("pixel wires, tile px_* to collector", r"^g_tile\[\d*\]\.u_tile/px_"),
    ("reset", r"reset|rst"),
    ("scan", r"scan"),
]


def fail(message):
    sys.exit(f"power study: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def pattern(name):
    return re.sub(r"\[\d+\]", "[]", name)


# Liberty

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
                pins.setdefault(match.group(1), match.group(2))
            cells[name] = {
                "pins": pins,
                "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
                "clock_gate": "clock_gating_integrated_cell" in body,
                "macro": bool(re.search(r"is_macro_cell\s*:\s*true|\bmemory\s*\(", body)),
                "clock_pins": re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin\s*:\s*true', body),
            }
    # Fillers, decaps and taps have no Liberty view and no power
    for name in wanted - set(cells):
        if not re.match(r"(FILLER|DECAP|TAPCELL)", name):
            fail(f"no Liberty cell {name}")
        cells[name] = {"pins": {}, "sequential": False, "clock_gate": False, "macro": False, "clock_pins": []}
    return cells


def liberty_paths(run):
    with open(f"{run}/power/power.tcl") as stream:
        line = next((line for line in stream if "::so::libs" in line), "")
    return re.findall(r'"([^"]+)"', line)


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        self.cell = {}
        self.connections = {}
        body_start = text.find(");") + 2
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text[body_start:], re.S | re.M):
            cell, name, body = match.groups()
            if cell in ("module", "wire", "input", "output", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        if bit:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.cell[name] = cell
            self.connections[name] = pins

    def build(self, liberty):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        self.all_outputs = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.sinks[port].append(("", port))
        for name, pins in self.connections.items():
            directions = liberty[self.cell[name]]["pins"]
            outputs, inputs = [], []
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(pin.split("[")[0]))
                if direction == "output":
                    self.driver[net] = (name, pin)
                    outputs.append(pin)
                elif direction in ("input", "inout"):
                    self.sinks[net].append((name, pin))
                    inputs.append(pin)
            self.outputs[name] = outputs
            self.inputs[name] = inputs
            self.all_outputs[name] = [pin for pin, direction in directions.items() if direction == "output"]


# Sign-off inputs

def read_power(run):
    rows = {}
    with open(f"{run}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["instance"]] = {
                "cell": row["cell"],
                "internal": float(row["internal_w"]) * 1e3,
                "switching": float(row["switching_w"]) * 1e3,
                "leakage": float(row["leakage_w"]) * 1e3,
                "total": float(row["total_w"]) * 1e3,
            }
    return rows


def read_activity(run):
    activity = {}
    with open(f"{run}/activity/activity.tcl") as stream:
        for line in stream:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_figures(run):
    with open(f"{run}/report.json") as stream:
        report = json.load(stream)
    return {key: (value["value"] if isinstance(value, dict) else value) for key, value in report["figures"].items()}


def read_clocks(run):
    clocks = []
    for name in ("ports.sdc", "mode.sdc"):
        path = f"{run}/power/{name}"
        if os.path.exists(path):
            with open(path) as stream:
                for clock, port in re.findall(r"create_clock -name (\S+) .*?\[get_ports \{?(\S+?)\}?\]", stream.read()):
                    if (clock, port) not in clocks:
                        clocks.append((clock, port))
    return clocks


# One level

class Level:
    def __init__(self, run, units):
        self.run = run
        self.name = os.path.basename(run.rstrip("/"))
        self.power = read_power(run)
        self.activity = read_activity(run)
        self.figures = read_figures(run)
        self.clocks = read_clocks(run)
        self.netlist = Netlist(f"{run}/layout/final.v")
        # The netlist leaves out fillers and taps, which the power table lists at zero
        for name, row in self.power.items():
            if name not in self.netlist.cell and re.match(r"(FILLER|DECAP|TAPCELL)", row["cell"]):
                self.netlist.cell[name] = row["cell"]
                self.netlist.connections[name] = {}
        missing = set(self.netlist.cell) ^ set(self.power)
        if missing:
            fail(f"{self.name}: netlist and power table differ in {len(missing)} instances, e.g. {sorted(missing)[:3]}")
        wanted = {row["cell"] for row in self.power.values()}
        self.liberty = read_liberty(liberty_paths(run), wanted)
        self.netlist.build(self.liberty)
        self.units = units
        self.classify()
        self.trace_clocks()
        self.assign_units()

    def kind(self, name):
        return self.liberty[self.netlist.cell[name]]

    def classify(self):
        self.is_register = {}
        self.is_macro = {}
        for name, cell in self.netlist.cell.items():
            info = self.liberty[cell]
            self.is_macro[name] = info["macro"]
            self.is_register[name] = info["sequential"] and not info["clock_gate"] and not info["macro"]

    def trace_clocks(self):
        # Clocks pass combinational cells on any input and clock gates on their clock pin only
        netlist = self.netlist
        self.clock_of = collections.defaultdict(set)
        self.clock_nets = {}
        self.clock_pins = collections.defaultdict(set)
        for clock, port in self.clocks:
            stack = [port]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                self.clock_nets.setdefault(net, set()).add(clock)
                for name, pin in netlist.sinks.get(net, []):
                    if not name:
                        continue
                    info = self.kind(name)
                    if info["macro"] or self.is_register[name]:
                        self.clock_pins[name].add(pin)
                        continue
                    if info["clock_gate"] and pin not in (info["clock_pins"] or ["CLK"]):
                        continue
                    self.clock_of[name].add(clock)
                    for output in netlist.outputs[name]:
                        stack.append(netlist.connections[name][output])
        self.group = {}
        for name in netlist.cell:
            outputs = netlist.all_outputs[name]
            connected = [netlist.connections[name].get(pin) for pin in outputs]
            in_clock = all(net is not None and net in self.clock_nets for net in connected)
            if self.is_macro[name]:
                self.group[name] = "macro"
            elif in_clock:
                self.group[name] = "clock"
            elif self.kind(name)["sequential"]:
                self.group[name] = "register"
            elif name.startswith("hold"):
                self.group[name] = "hold"
            else:
                self.group[name] = "combinational"

    def named_unit(self, name):
        head = name.split(".")[0]
        if head.startswith("g_tile"):
            return "tiles"
        if "." in name and head.split("[")[0] in self.units:
            return head.split("[")[0]
        if "." in name and head.startswith("u_"):
            return head
        if name.startswith("spare_"):
            return "spares"
        if self.is_register[name] or self.kind(name)["clock_gate"] or "$_" in name:
            return "own logic"
        return None

    def assign_units(self):
        # Register inputs reached from each net, as bit sets over the registers
        netlist = self.netlist
        registers = sorted(name for name in netlist.cell if self.is_register[name] or self.kind(name)["clock_gate"])
        self.register_unit = {name: self.named_unit(name) for name in registers}
        index = {name: number for number, name in enumerate(registers)}
        masks = collections.defaultdict(int)
        for name, number in index.items():
            masks[self.register_unit[name]] |= 1 << number
        self.masks = masks

        forward = {}
        order = self.topological()
        for net in reversed(order):
            bits = 0
            for name, pin in netlist.sinks.get(net, []):
                if not name:
                    continue
                if name in index:
                    bits |= 1 << index[name]
                elif not self.is_macro[name]:
                    for output in netlist.outputs[name]:
                        bits |= forward.get(netlist.connections[name][output], 0)
            forward[net] = bits

        backward = {}
        for net in order:
            name, pin = netlist.driver.get(net, ("", ""))
            bits = 0
            if name in index:
                bits = 1 << index[name]
            elif name and not self.is_macro[name]:
                for pin in netlist.inputs[name]:
                    bits |= backward.get(netlist.connections[name][pin], 0)
            backward[net] = bits

        self.unit = {}
        self.rule = collections.Counter()
        for name in netlist.cell:
            unit = self.named_unit(name)
            if unit is not None:
                self.unit[name] = unit
                self.rule["named"] += 1
                continue
            nets = [netlist.connections[name][pin] for pin in netlist.outputs[name]]
            bits = 0
            for net in nets:
                bits |= forward.get(net, 0)
            rule = "feeds"
            if not bits:
                rule = "driven by"
                for pin in netlist.inputs[name]:
                    bits |= backward.get(netlist.connections[name][pin], 0)
            if not bits:
                if not nets:
                    self.unit[name] = "unconnected"
                elif self.group[name] == "clock":
                    self.unit[name] = "clock to macros"
                else:
                    self.unit[name] = "ports and macros"
                self.rule["no register"] += 1
                continue
            counts = {unit: (bits & mask).bit_count() for unit, mask in masks.items()}
            self.unit[name] = max(sorted(counts), key=lambda unit: counts[unit])
            self.rule[rule] += 1

    def topological(self):
        # Nets ordered from the register outputs towards the register inputs
        netlist = self.netlist
        state = {}
        order = []
        for start in list(netlist.driver) + list(netlist.sinks):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                name, pin = netlist.driver.get(net, ("", ""))
                if name and not self.is_register.get(name) and not self.is_macro.get(name) \
                        and not self.kind(name)["clock_gate"]:
                    for pin in netlist.inputs[name]:
                        source = netlist.connections[name][pin]
                        if not state.get(source):
                            stack.append((source, False))
        return order

    # Tables

    def totals(self):
        total = collections.defaultdict(float)
        for name, row in self.power.items():
            group = self.group[name]
            total[group] += row["total"]
            total["all"] += row["total"]
            total["leakage"] += row["leakage"]
        return total

    def check(self, outside_mw=0.0):
        # Sign-off adds the tiles at their own run's power and each SRAM's activity power to the macros
        total = self.totals()
        total["macro"] += outside_mw
        total["all"] += outside_mw
        own_comb = total["combinational"] + total["hold"]
        pairs = [
            ("power_mw", total["all"]),
            ("clock_power_mw", total["clock"]),
            ("sequential_power_mw", total["register"]),
            ("combinational_power_mw", own_comb),
            ("macro_power_mw", total["macro"]),
            ("leakage_power_mw", total["leakage"]),
        ]
        lines = [f"{self.name}: sums against sign-off"]
        bad = []
        for key, ours in pairs:
            theirs = self.figures.get(key, 0.0)
            lines.append(f"  {key:24s} {ours:10.4f} {theirs:10.4f}")
            if abs(ours - theirs) > TOLERANCE_MW:
                bad.append(key)
        return lines, bad

    def by_unit(self):
        table = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, row in self.power.items():
            unit = self.unit[name]
            table[unit][self.group[name]] += row["total"]
            table[unit]["leakage"] += row["leakage"]
            table[unit]["cells"] += 1 if not self.netlist.cell[name].startswith(("FILLER", "DECAP", "TAPCELL")) else 0
            if self.is_register[name]:
                table[unit]["registers"] += 1
        return table

    def root_density(self, clock):
        port = dict(self.clocks)[clock]
        return self.activity.get(port, (0.0, 0.0))[0]

    def clock_gates(self):
        netlist = self.netlist
        gates = []
        gated = {}
        for name in sorted(netlist.cell):
            if not self.kind(name)["clock_gate"]:
                continue
            gclk = netlist.connections[name].get(netlist.outputs[name][0]) if netlist.outputs[name] else None
            behind = self.registers_behind(gclk)
            for register in behind:
                gated[register] = name
            clock = sorted(self.clock_of.get(name, {"?"}))[0]
            root = self.root_density(clock) if clock != "?" else 0.0
            output = self.activity.get(f"{name}.{netlist.outputs[name][0]}", (0.0, 0.0))[0] if gclk else 0.0
            enable = self.activity.get(f"{name}.ENA", (0.0, 0.0))[1]
            units = collections.Counter(self.register_unit.get(register, "?") for register in behind)
            power = sum(self.power[register]["total"] for register in behind)
            gates.append({
                "gate": name, "clock": clock, "registers": len(behind), "units": dict(units),
                "open": output / root if root else 0.0, "enable_duty": enable,
                "gate_mw": self.power[name]["total"], "registers_mw": power,
            })
        return gates, gated

    def registers_behind(self, net):
        found = []
        stack = [net] if net else []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.netlist.sinks.get(net, []):
                if not name:
                    continue
                if self.is_register[name]:
                    found.append(name)
                elif self.group.get(name) == "clock" and not self.kind(name)["clock_gate"]:
                    stack.extend(self.netlist.connections[name][output] for output in self.netlist.outputs[name])
        return found

    def register_activity(self, gated):
        # Toggle share of Q per cycle stands for D differing from Q at the edge
        rows = {}
        for name in self.netlist.cell:
            if not self.is_register[name]:
                continue
            pins = self.netlist.connections[name]
            clock = sorted(self.clock_of_register(name) or {"?"})[0]
            root = self.root_density(clock) if clock != "?" else 0.0
            clocked = self.activity.get(f"{name}.{self.clock_pin(name)}", (0.0, 0.0))[0]
            output = next((pin for pin in ("QN", "Q") if pin in pins), None)
            toggles = self.activity.get(f"{name}.{output}", (0.0, 0.0))[0] if output else 0.0
            rows[name] = {
                "unit": self.unit[name], "clock": clock, "gate": gated.get(name),
                "clocked": clocked / root if root else 0.0,
                "changes": 2 * toggles / root if root else 0.0,
                "mw": self.power[name]["total"],
                "internal_mw": self.power[name]["internal"],
            }
        return rows

    def clock_pin(self, name):
        pins = self.clock_pins.get(name)
        return sorted(pins)[0] if pins else "CLK"

    def clock_of_register(self, name):
        pin = self.clock_pin(name)
        net = self.netlist.connections[name].get(pin)
        return self.clock_nets.get(net, set())

    def buffer_driver(self, name):
        # Walk back over buffers and inverters to the first cell that is neither
        netlist = self.netlist
        chain = 0
        while True:
            cell = netlist.cell[name]
            inputs = netlist.inputs[name]
            if not BUFFER_CELL.match(cell) or len(inputs) != 1:
                break
            net = netlist.connections[name][inputs[0]]
            source, pin = netlist.driver.get(net, ("", net))
            if not source:
                return f"port {pattern(pin)}", chain
            chain += 1
            if chain > 500:
                return "loop", chain
            if self.is_macro[source]:
                return f"{pattern(source)}/{pattern(pin)}", chain
            name = source
        if self.is_register[name]:
            return pattern(name), chain
        return f"logic of {self.unit[name]}", chain

    def wires(self):
        table = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, row in self.power.items():
            if self.group[name] == "clock" or not BUFFER_CELL.match(self.netlist.cell[name]):
                continue
            if name.startswith("spare_"):
                continue
            driver, _ = self.buffer_driver(name)
            label = next((label for label, rule in WIRE_CLASSES if re.search(rule, driver)), "elsewhere")
            entry = table[(label, driver)]
            entry["cells"] += 1
            entry["mw"] += row["total"]
            if self.group[name] == "hold":
                entry["hold"] += 1
        return table

    def hold_counts(self):
        counts = collections.Counter()
        power = collections.Counter()
        for name, cell in self.netlist.cell.items():
            match = HOLD_KIND.match(cell)
            if not match:
                continue
            kind = f"HB{match.group(1)}"
            if name.startswith("hold"):
                prefix = "hold"
            elif name.startswith("spare_"):
                prefix = "spare"
            else:
                prefix = re.sub(r"\d+.*", "", name) or "other"
            counts[(prefix, kind)] += 1
            power[(prefix, kind)] += self.power[name]["total"]
        return counts, power


# Report

def format_level(level, gates, gated, registers, outside_mw):
    lines = []
    checks, bad = level.check(outside_mw)
    lines += checks
    lines.append("")
    lines.append(f"{level.name}: power by unit and group (mW), leakage included in the groups and shown apart")
    header = f"  {'unit':22s} {'cells':>6s} {'regs':>5s} " + " ".join(f"{group:>9s}" for group in GROUPS) + f" {'total':>9s} {'leakage':>8s}"
    lines.append(header)
    table = level.by_unit()
    order = sorted(table, key=lambda unit: -sum(table[unit][group] for group in GROUPS))
    sums = collections.defaultdict(float)
    for unit in order:
        row = table[unit]
        total = sum(row[group] for group in GROUPS)
        for key in GROUPS + ["leakage", "cells", "registers"]:
            sums[key] += row[key]
        lines.append(f"  {unit:22s} {int(row['cells']):6d} {int(row['registers']):5d} "
                     + " ".join(f"{row[group]:9.4f}" for group in GROUPS) + f" {total:9.4f} {row['leakage']:8.4f}")
    lines.append(f"  {'all':22s} {int(sums['cells']):6d} {int(sums['registers']):5d} "
                 + " ".join(f"{sums[group]:9.4f}" for group in GROUPS)
                 + f" {sum(sums[group] for group in GROUPS):9.4f} {sums['leakage']:8.4f}")
    lines.append(f"  unit rule: {dict(level.rule)}")
    lines.append("")

    lines.append(f"{level.name}: clock network by clock")
    per_clock = collections.defaultdict(lambda: [0, 0.0])
    for name in level.netlist.cell:
        if level.group[name] == "clock" and name in level.clock_of:
            key = "+".join(sorted(level.clock_of[name]))
            kind = "gate" if level.kind(name)["clock_gate"] else "buffer"
            per_clock[(key, kind)][0] += 1
            per_clock[(key, kind)][1] += level.power[name]["total"]
    for (clock, kind), (count, power) in sorted(per_clock.items()):
        lines.append(f"  {clock:8s} {kind:7s} {count:6d} cells {power:9.4f} mW")
    lines.append("")

    lines.append(f"{level.name}: clock gates (open share = gate output density over the clock's)")
    lines.append(f"  {'gate':48s} {'clock':5s} {'regs':>5s} {'open':>6s} {'ENA':>6s} {'gate mW':>8s} {'regs mW':>8s}  units")
    for gate in gates:
        unit = " ".join(f"{name} {count}" for name, count in sorted(gate["units"].items(), key=lambda item: -item[1])) or "-"
        lines.append(f"  {gate['gate']:48s} {gate['clock']:5s} {gate['registers']:5d} {gate['open']:6.3f} "
                     f"{gate['enable_duty']:6.3f} {gate['gate_mw']:8.4f} {gate['registers_mw']:8.4f}  {unit}")
    lines.append("")

    lines.append(f"{level.name}: registers behind gates and free-running, with the free ones' D/Q change share")
    lines.append(f"  {'unit':22s} {'gated':>6s} {'free':>6s} {'free mW':>8s} {'mean chg':>8s} {'<10%':>5s} {'<10% mW':>8s} {'<25%':>5s} {'<25% mW':>8s}")
    per_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in registers.items():
        entry = per_unit[row["unit"]]
        if row["gate"] or row["clocked"] < 0.95:
            entry["gated"] += 1
            continue
        entry["free"] += 1
        entry["free_mw"] += row["mw"]
        entry["change"] += row["changes"]
        for limit in (0.10, 0.25):
            if row["changes"] < limit:
                entry[f"low{limit}"] += 1
                entry[f"low{limit}_mw"] += row["mw"]
    for unit in sorted(per_unit, key=lambda unit: -per_unit[unit]["free_mw"]):
        entry = per_unit[unit]
        mean = entry["change"] / entry["free"] if entry["free"] else 0.0
        lines.append(f"  {unit:22s} {int(entry['gated']):6d} {int(entry['free']):6d} {entry['free_mw']:8.4f} {mean:8.3f} "
                     f"{int(entry['low0.1']):5d} {entry['low0.1_mw']:8.4f} {int(entry['low0.25']):5d} {entry['low0.25_mw']:8.4f}")
    lines.append("")

    lines.append(f"{level.name}: free-running register groups by name, change share below 25%")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in registers.items():
        if row["gate"] or row["clocked"] < 0.95 or row["changes"] >= 0.25:
            continue
        entry = groups[pattern(name)]
        entry[0] += 1
        entry[1] += row["mw"]
        entry[2] += row["changes"]
    for key, (count, power, change) in sorted(groups.items(), key=lambda item: -item[1][1])[:25]:
        lines.append(f"  {key:60s} {count:5d} {power:8.4f} mW  change {change / count:6.3f}")
    lines.append("")

    counts, power = level.hold_counts()
    lines.append(f"{level.name}: delay cells (HB*) by name prefix and kind")
    for (prefix, kind), count in sorted(counts.items()):
        lines.append(f"  {prefix:14s} {kind:4s} {count:6d} {power[(prefix, kind)]:9.4f} mW")
    by_prefix = collections.Counter()
    for (prefix, kind), count in counts.items():
        by_prefix[prefix] += count
    holds = [name for name in level.netlist.cell if name.startswith("hold")]
    hold_mw = sum(level.power[name]["total"] for name in holds)
    spares = by_prefix.get("spare", 0)
    lines.append(f"  HB cells {sum(counts.values())}, less {spares} spares {sum(counts.values()) - spares}, "
                 f"hold* of any kind {len(holds)} at {hold_mw:.4f} mW")
    scan = collections.Counter(re.sub(r"x\d+$|xp\d+$", "", level.netlist.cell[name].split("_ASAP7")[0])
                               + " " + re.sub(r"_?\d+.*", "", name)
                               for name in level.netlist.cell if name.startswith("scan_"))
    lines.append(f"  scan cells: {', '.join(f'{count} {key}' for key, count in sorted(scan.items()))}")
    return lines, bad


def format_wires(level):
    lines = [f"{level.name}: buffers off the clock tree by the register or pin that drives them"]
    table = level.wires()
    per_class = collections.defaultdict(lambda: [0, 0, 0.0])
    for (label, driver), entry in table.items():
        per_class[label][0] += int(entry["cells"])
        per_class[label][1] += int(entry["hold"])
        per_class[label][2] += entry["mw"]
    lines.append(f"  {'wires':40s} {'cells':>6s} {'hold':>5s} {'mW':>8s}")
    for label, (cells, holds, power) in sorted(per_class.items(), key=lambda item: -item[1][2]):
        lines.append(f"  {label:40s} {cells:6d} {holds:5d} {power:8.4f}")
    lines.append("")
    lines.append("  largest drivers")
    for (label, driver), entry in sorted(table.items(), key=lambda item: -item[1]["mw"])[:30]:
        lines.append(f"  {driver:60s} {label[:28]:28s} {int(entry['cells']):6d} {entry['mw']:8.4f}")
    return lines


def study(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    report = []
    failed = []
    summary = {}
    with open(arguments.limits) as stream:
        sram_mw = {name: float(value) for name, value in
                   re.findall(r"(\w+)\s*=\s*([0-9.]+)", re.search(r"^macro_mw\s*=\s*\{([^}]*)\}", stream.read(), re.M)[1])}
    tile_mw = 0.0
    for role, run, units in (("tile", arguments.tile, TILE_UNITS), ("top", arguments.top, [])):
        level = Level(run, units)
        outside_mw = 0.0
        if role == "tile":
            tile_mw = level.figures["power_mw"]
        else:
            for row in level.power.values():
                if row["cell"] == "fie_tile":
                    outside_mw += tile_mw
                outside_mw += sram_mw.get(row["cell"], 0.0)
        gates, gated = level.clock_gates()
        registers = level.register_activity(gated)
        lines, bad = format_level(level, gates, gated, registers, outside_mw)
        failed += [f"{level.name} {key}" for key in bad]
        report += lines + [""]
        if role == "top":
            report += format_wires(level) + [""]
        counts, _ = level.hold_counts()
        free = collections.defaultdict(lambda: collections.defaultdict(float))
        for row in registers.values():
            entry = free[row["unit"]]
            if row["gate"] or row["clocked"] < 0.95:
                entry["gated"] += 1
            else:
                entry["free"] += 1
                entry["free_mw"] += row["mw"]
                entry["change"] += row["changes"]
        wires = collections.defaultdict(lambda: [0, 0.0])
        if role == "top":
            for (label, driver), entry in level.wires().items():
                wires[label][0] += int(entry["cells"])
                wires[label][1] += entry["mw"]
        clocks = collections.defaultdict(lambda: [0, 0.0])
        for name in level.netlist.cell:
            if level.group[name] == "clock" and name in level.clock_of:
                key = "+".join(sorted(level.clock_of[name]))
                clocks[key][0] += 1
                clocks[key][1] += level.power[name]["total"]
        summary[role] = {
            "free": {unit: dict(row) for unit, row in free.items()},
            "wires": dict(wires),
            "clocks": dict(clocks),
            "figures": {key: level.figures.get(key) for key in
                        ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")},
            "run": level.name,
            "totals": dict(level.totals()),
            "units": {unit: dict(row) for unit, row in level.by_unit().items()},
            "gates": gates,
            "hold_cells": {f"{prefix} {kind}": count for (prefix, kind), count in counts.items()},
            "registers": {name: row for name, row in registers.items()},
        }
    with open(f"{arguments.out}/study.txt", "w") as stream:
        stream.write("\n".join(report) + "\n")
    with open(f"{arguments.out}/study.json", "w") as stream:
        json.dump(summary, stream, indent=1)
    print("\n".join(line for line in report if "sums against" in line or re.match(r"  \w+_mw ", line)))
    if failed:
        fail(f"sums differ from sign-off: {', '.join(failed)}")


def compare(folders):
    studies = []
    for folder in folders:
        with open(f"{folder}/study.json") as stream:
            studies.append(json.load(stream))
    names = [os.path.basename(folder.rstrip("/")) for folder in folders]
    lines = []

    def head(title, columns):
        lines.append("")
        lines.append(title)
        lines.append(f"  {'':30s}" + "".join(f"{name + ' ' + column:>18s}" for name in names for column in columns))

    for role in ("tile", "top"):
        runs = [study[role]["run"] for study in studies]
        lines.append("")
        lines.append(f"{role}: {' and '.join(runs)}")
        head(f"{role}: power by unit (mW)", ["total", "clock", "regs"])
        units = sorted({unit for study in studies for unit in study[role]["units"]},
                       key=lambda unit: -max(sum(study[role]["units"].get(unit, {}).get(group, 0.0) for group in GROUPS)
                                             for study in studies))
        for unit in units:
            cells = []
            for study in studies:
                row = study[role]["units"].get(unit, {})
                cells += [sum(row.get(group, 0.0) for group in GROUPS), row.get("clock", 0.0), row.get("register", 0.0)]
            if any(cells):
                lines.append(f"  {unit:30s}" + "".join(f"{value:18.4f}" for value in cells))
        head(f"{role}: groups (mW)", ["mW"])
        for group in GROUPS + ["leakage", "all"]:
            lines.append(f"  {group:30s}" + "".join(f"{study[role]['totals'].get(group, 0.0):18.4f}" for study in studies))
        head(f"{role}: clock network by clock", ["cells", "mW"])
        for clock in sorted({clock for study in studies for clock in study[role]["clocks"]}):
            cells = []
            for study in studies:
                cells += study[role]["clocks"].get(clock, [0, 0.0])
            lines.append(f"  {clock:30s}" + "".join(f"{value:18.4f}" if isinstance(value, float) else f"{value:18d}" for value in cells))
        head(f"{role}: registers behind gates and free-running", ["gated", "free", "free mW", "change"])
        for unit in units:
            cells = []
            for study in studies:
                row = study[role]["free"].get(unit, {})
                free = row.get("free", 0)
                cells += [int(row.get("gated", 0)), int(free), row.get("free_mw", 0.0),
                          row.get("change", 0.0) / free if free else 0.0]
            if any(cells):
                lines.append(f"  {unit:30s}" + "".join(f"{value:18.4f}" if isinstance(value, float) else f"{value:18d}" for value in cells))
        head(f"{role}: delay cells by name prefix and kind", ["cells"])
        for key in sorted({key for study in studies for key in study[role]["hold_cells"]}):
            lines.append(f"  {key:30s}" + "".join(f"{study[role]['hold_cells'].get(key, 0):18d}" for study in studies))
        if role == "top":
            head("top: buffers by the wires they drive", ["cells", "mW"])
            labels = sorted({label for study in studies for label in study[role]["wires"]},
                            key=lambda label: -studies[0][role]["wires"].get(label, [0, 0.0])[1])
            for label in labels:
                cells = []
                for study in studies:
                    cells += study[role]["wires"].get(label, [0, 0.0])
                lines.append(f"  {label[:30]:30s}" + "".join(f"{value:18.4f}" if isinstance(value, float) else f"{value:18d}" for value in cells))
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", help="sign-off run folder of the tile")
    parser.add_argument("--top", help="sign-off run folder of the top")
    parser.add_argument("--limits", default="signoff/mocoa_fie.limits.toml", help="holds each SRAM's activity power")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs="+", metavar="FOLDER", help="print two or more studies side by side")
    arguments = parser.parse_args()
    if arguments.compare:
        compare(arguments.compare)
    elif arguments.tile and arguments.top and arguments.out:
        study(arguments)
    else:
        parser.error("give --tile, --top and --out, or --compare")


if __name__ == "__main__":
    main()
