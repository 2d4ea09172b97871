#!/usr/bin/env python3
"""Damaged copy of a hand-off set, for the read-back check's fault case: handoff_faults.py SET COPY."""

import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_handoff  # noqa: E402


def edit(path, change):
    with open(path) as stream:
        text = stream.read()
    damaged = change(text)
    if damaged == text:
        sys.exit(f"handoff faults: {os.path.basename(path)} was left as it was")
    with open(path, "w") as stream:
        stream.write(damaged)


def flip_direction(text):
    return re.sub(r'(pin\("apb_psel"\) \{\s*direction : )input;', r"\1output;", text, count=1)


def drop_instance(text):
    return re.sub(r"\n HB1xp67_ASAP7_75t_R [^;]*;", "", text, count=1)


def raise_input_delay(text):
    pattern = r"set_input_delay (\S+) (-clock \[get_clocks \{clk\}\] -max .*\[get_ports \{frame_start\}\])"
    return re.sub(pattern, lambda match: f"set_input_delay {float(match[1]) + 5:.3f} {match[2]}", text, count=1)


def drop_output_delays(text):
    return re.sub(r"set_output_delay .*\[get_ports \{frame_done\}\]\n", "", text)


def hold_scan_enable(text):
    """Scan enable held at the port, as the constraints once had it: the clock gates then pass no rising edge."""
    return text + "set_case_analysis 1 [get_ports {scan_en}]\n"


def keep_bound_latency(text):
    """A bound that ignores clock latency, to outputs on clk, with the reference register's late arrival left in
    its value, as the rewrite once wrote it: the bound then grows by that arrival."""
    late = float(re.search(r"^#   clk +early \S+ ps, late (\S+) ps", text, re.M)[1])
    pattern = r"^(set_max_delay -ignore_clock_latency .*-to \[get_ports \{[^}]*\}\]) (\S+)$"
    return re.sub(pattern, lambda match: f"{match[1]} {float(match[2]) + late:.3f}", text, count=1, flags=re.M)


def empty_tile(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    layout.cell("fie_tile").clear()
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != "mocoa_fie"]:
        layout.prune_cell(index, -1)
    layout.write(path)


def main():
    original, copy = sys.argv[1:3]
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(original, copy)
    top = os.path.join(copy, "mocoa_fie")

    # Views, constraints and layout, each with a fault of its own
    edit(os.path.join(top, "mocoa_fie_typical.lib"), flip_direction)
    edit(os.path.join(top, "mocoa_fie.v"), drop_instance)
    edit(os.path.join(top, "mocoa_fie.shift.typical.sdc"),
         lambda text: text + "set_input_delay 100.000 -clock [get_clocks {clk}] -max [get_ports {axi_rdata[256]}]\n")
    edit(os.path.join(top, "mocoa_fie.func.slow.sdc"), raise_input_delay)
    edit(os.path.join(top, "mocoa_fie.func.fast.sdc"), drop_output_delays)
    # Only constraints with such a bound take this damage (release 2.1 on).
    typical = os.path.join(top, "mocoa_fie.func.typical.sdc")
    with open(typical) as stream:
        bounded = re.search(r"^set_max_delay -ignore_clock_latency .*-to \[get_ports ", stream.read(), re.M)
    if bounded:
        edit(typical, keep_bound_latency)
    edit(os.path.join(top, "mocoa_fie.shift.fast.sdc"), hold_scan_enable)
    edit(os.path.join(top, "mocoa_fie.lef"), lambda text: text[:len(text) // 2])
    empty_tile(os.path.join(top, "mocoa_fie.gds"))

    # The manifest takes the damaged files as they are, so that only the checks of their content can fail them.
    # It loses the top's verdict and says that the tile's run had no release bars, and the tile's parasitics go.
    damaged = {f"mocoa_fie/{name}" for name in ("mocoa_fie_typical.lib", "mocoa_fie.v", "mocoa_fie.shift.typical.sdc",
                                                "mocoa_fie.func.slow.sdc", "mocoa_fie.func.fast.sdc", "mocoa_fie.shift.fast.sdc",
                                                "mocoa_fie.lef",
                                                "mocoa_fie.gds")}
    if bounded:
        damaged.add("mocoa_fie/mocoa_fie.func.typical.sdc")
    manifest = os.path.join(copy, check_handoff.MANIFEST)
    lines = []
    with open(manifest) as stream:
        for line in stream.read().splitlines():
            name = line.split(" ", 3)[-1]
            if line.startswith("file: ") and name in damaged:
                line = check_handoff.file_line(copy, name)
            elif line.startswith("total: "):
                files = [entry.split(" ") for entry in lines if entry.startswith("file: ")]
                line = f"total: {len(files)} files, {sum(int(entry[1]) for entry in files)} bytes"
            elif match := re.match(r"signoff (mocoa_fie\S*): ", line):
                line = f"signoff {match[1]}: missing"
            elif match := re.match(r"signoff (fie_tile\S*) release: ", line):
                line = f"signoff {match[1]} release: false"
            lines.append(line)
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.remove(os.path.join(copy, "fie_tile", "fie_tile.spef"))
    print(f"handoff faults: {len(damaged)} files damaged, the top's verdict, the tile's release bars and the tile's "
          "parasitics taken away")


if __name__ == "__main__":
    main()
