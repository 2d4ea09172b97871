#!/usr/bin/env python3
"""Bad copies of a DEF with spares, each with one fault for the spare check or the scan checks to find.

Usage: make_faults.py --level LEVEL --def GOOD.def --plan PLAN --out DIR

Writes DIR/CASE.def for each case below, and DIR/tight_plan.json, the plan with a reach no layout meets.
"""

import argparse
import json
import os
import re

TIGHT_REACH = 5.0


def rename(text, old, new):
    return re.sub(rf"(?<=[\s(]){re.escape(old)}(?=\s)", new, text)


def components(text):
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    return {match.group(1): match.group(2) for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M)}


def net_lines(text):
    """Each net's name, the text of its head (the name and pins, over as many lines as they take), and pins."""
    lines = text[text.index("\nNETS"):text.index("\nEND NETS")].split("\n")
    k = 0
    while k < len(lines):
        match = re.match(r"^    - (\S+) (.*)$", lines[k])
        if not match:
            k += 1
            continue
        head = [lines[k]]
        while " + " not in head[-1] and not head[-1].endswith(";") and k + 1 < len(lines) \
                and lines[k + 1].lstrip().startswith("("):
            k += 1
            head.append(lines[k])
        k += 1
        head_text = "\n".join(head)
        pins_text = head_text[head_text.index(match.group(1)) + len(match.group(1)):].split(" + ")[0]
        yield match.group(1), head_text, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text)


def net_of(text, instance, pin):
    for net, line, pins in net_lines(text):
        if (instance, pin) in pins:
            return net, line
    raise SystemExit(f"make_faults: no net holds {instance} {pin}")


def drop_pin(text, instance, pin):
    _, line = net_of(text, instance, pin)
    return text.replace(line, line.replace(f" ( {instance} {pin} )", "", 1), 1)


def add_pin(text, net, instance, pin):
    for name, line, _ in net_lines(text):
        if name != net:
            continue
        if " + " in line:
            head, tail = line.split(" + ", 1)
            return text.replace(line, f"{head} ( {instance} {pin} ) + {tail}", 1)
        if line.endswith(";"):
            return text.replace(line, f"{line[:-1].rstrip()} ( {instance} {pin} ) ;", 1)
        return text.replace(line, f"{line} ( {instance} {pin} )", 1)
    raise SystemExit(f"make_faults: no net {net}")


def new_net(text, net, pins):
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = f"{text[:count.start()]}NETS {int(count.group(1)) + 1} ;{text[count.end():]}"
    line = f"    - {net} {' '.join(f'( {instance} {pin} )' for instance, pin in pins)} + USE SIGNAL ;\n"
    end = text.index("\nEND NETS") + 1
    return text[:end] + line + text[end:]


def move(text, instance, x, y):
    pattern = rf"(^\s*- {re.escape(instance)} \S+ .*?\+ PLACED \( )-?\d+ -?\d+( \))"
    moved, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1, flags=re.M)
    if not count:
        raise SystemExit(f"make_faults: no placed {instance}")
    return moved


def placement(text, instance):
    match = re.search(rf"^\s*- {re.escape(instance)} \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    return int(match.group(1)), int(match.group(2))


# Cases
def renamed_flops(text, level):
    """Flops of cluster 3 renamed out of spare_c*, so they count as registers off every chain."""
    for k in (1, 2):
        text = rename(text, f"spare_c03_flop_{k}", f"u_keep_c03_flop_{k}")
    return text


def moved_spare(text, level):
    """One spare of cluster 5 far from its cluster, at the top onto the first tile or SRAM."""
    die = [int(value) for value in re.search(r"DIEAREA (.*);", text).group(1).replace("(", " ").replace(")", " ")
           .split()]
    x, y = placement(text, "spare_c05_xor2_1")
    if level == "mocoa_fie":
        macro = re.search(r"^\s*- (\S+) (fie_tile|fakeram\S*) \+ FIXED \( (\d+) (\d+) \)", text, re.M)
        return move(text, "spare_c05_xor2_1", int(macro.group(3)) + 20000, int(macro.group(4)) + 20250)
    shift = 30000 if x < max(die[0::2]) / 2 else -30000
    return move(text, "spare_c05_xor2_1", x + shift, y)


def open_input(text, level):
    """Input A of a spare nand2 left open."""
    return drop_pin(text, "spare_c02_nand2_1", "A")


def merged_ties(text, level):
    """The tiehi of cluster 1 moved onto the net of its tielo."""
    text = drop_pin(text, "spare_c01_tiehi_1", "H")
    return add_pin(text, "spare_c01_lo", "spare_c01_tiehi_1", "H")


def revision_polarity(text, level):
    """REVISION bit 5 with two TIEHI, so the bit cannot be changed to 1 by metal."""
    net, _ = net_of(text, "u_revision.lo_5", "L")
    text = re.sub(r"(- u_revision\.lo_5 )TIELOx1_(\S+)", r"\1TIEHIx1_\2", text, count=1)
    text = drop_pin(text, "u_revision.lo_5", "L")
    return add_pin(text, net, "u_revision.lo_5", "H")


def revision_apart(text, level):
    """REVISION bit 3's ties four sites apart in their row, so they no longer stand side by side."""
    x, y = placement(text, "u_revision.hi_3")
    return move(text, "u_revision.hi_3", x + 216, y)


def chain_hop(text):
    """The first net in which a released flop's QN drives the SI of the next, with the flop's own SI net."""
    masters = components(text)
    nets = {net: pins for net, _, pins in net_lines(text)}
    scan = {instance for instance, master in masters.items()
            if master.startswith("SDFH") and not instance.startswith("spare_c")}
    scan_input = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in scan and pin == "SI":
                scan_input[instance] = net
    for net, pins in nets.items():
        drivers = [instance for instance, pin in pins if instance in scan and pin == "QN"]
        following = [instance for instance, pin in pins if instance in scan and pin == "SI"]
        if len(drivers) == 1 and len(following) == 1 and drivers[0] in scan_input:
            before = scan_input[drivers[0]]
            if any(instance in scan and pin == "QN" for instance, pin in nets[before]):
                return drivers[0], following[0], net, before
    raise SystemExit("make_faults: no flop in the middle of a chain")


def unchained_flop(text, level):
    """A released flop in the middle of a chain bypassed: the next flop takes its scan input's net."""
    flop, after, _, before = chain_hop(text)
    text = drop_pin(text, after, "SI")
    text = drop_pin(text, flop, "SI")
    print(f"make_faults: {flop.replace(chr(92), '')} bypassed, {after.replace(chr(92), '')} takes {before}")
    return add_pin(text, before, after, "SI")


def chained_spare(text, level):
    """A spare flop put on a chain between two released flops."""
    flop, after, hop, _ = chain_hop(text)
    spare = "spare_c04_flop_1"
    text = drop_pin(text, spare, "SI")
    text = drop_pin(text, after, "SI")
    text = add_pin(text, hop, spare, "SI")
    print(f"make_faults: {spare} put between {flop.replace(chr(92), '')} and {after.replace(chr(92), '')}")
    return new_net(text, "spare_c04_chain", [(spare, "QN"), (after, "SI")])


def truncated(text, level):
    """The file cut off inside the NETS section."""
    return text[:text.index("\nNETS") + 1000]


CASES = {
    "fie_tile": [renamed_flops, moved_spare, open_input, merged_ties, unchained_flop, chained_spare, truncated],
    "mocoa_fie": [renamed_flops, moved_spare, open_input, merged_ties, revision_polarity, revision_apart],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(CASES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.def_file) as good:
        text = good.read()
    for case in CASES[arguments.level]:
        with open(os.path.join(arguments.out, f"{case.__name__}.def"), "w") as bad:
            bad.write(case(text, arguments.level))
        print(f"make_faults {arguments.level}: {case.__name__}: {case.__doc__}")

    with open(arguments.plan) as plan_file:
        plan = json.load(plan_file)
    plan["max_distance_um"] = TIGHT_REACH
    with open(os.path.join(arguments.out, "tight_plan.json"), "w") as plan_file:
        json.dump(plan, plan_file, indent=1)


main()
