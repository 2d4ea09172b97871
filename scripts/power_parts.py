#!/usr/bin/env python3
"""Power of the signed-off top by part: power_parts.py TOP_RUN TILE_RUN LIMITS"""

import csv
import json
import re
import sys


def main():
    top_run, tile_run, limits_path = sys.argv[1:4]
    with open(f"{top_run}/report.json") as stream:
        top = json.load(stream)
    with open(f"{tile_run}/report.json") as stream:
        tile = json.load(stream)
    with open(limits_path) as stream:
        limits = stream.read()

    def figure(report, name):
        value = report["figures"].get(name)
        if value is None:
            sys.exit(f"power parts: {report['name']} has no figure {name}")
        return value["value"] if isinstance(value, dict) else value

    table = re.search(r"^macro_mw\s*=\s*\{([^}]*)\}", limits, re.M)
    if not table:
        sys.exit(f"power parts: no macro_mw in {limits_path}")
    sram_mw = {name: float(value) for name, value in re.findall(r"(\w+)\s*=\s*([0-9.]+)", table[1])}

    # Instances that sign-off counts beside their Liberty power
    tiles = sram_count = 0
    sram_liberty = sram_spec = 0.0
    with open(f"{top_run}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == tile["name"]:
                tiles += 1
            elif row["cell"] in sram_mw:
                sram_count += 1
                sram_liberty += float(row["total_w"]) * 1e3
                sram_spec += sram_mw[row["cell"]]
    if tiles == 0 or sram_count == 0:
        sys.exit(f"power parts: {tiles} tiles and {sram_count} SRAMs found")

    tile_mw = tiles * figure(tile, "power_mw")
    parts = [
        (f"{tiles} tiles at {figure(tile, 'power_mw'):.3f} mW", tile_mw),
        (f"{sram_count} SRAMs, Liberty power", sram_liberty),
        (f"{sram_count} SRAMs, macro_mw", sram_spec),
        ("clock tree cells", figure(top, "clock_power_mw")),
        ("registers", figure(top, "sequential_power_mw")),
        ("other cells", figure(top, "combinational_power_mw")),
    ]
    macros = figure(top, "macro_power_mw")
    if abs(tile_mw + sram_liberty + sram_spec - macros) > 0.01:
        sys.exit(f"power parts: tiles and SRAMs give {tile_mw + sram_liberty + sram_spec:.3f} mW, "
                 f"sign-off's macro power {macros:.3f} mW")
    total = sum(value for _, value in parts)
    reported = figure(top, "power_mw")
    for name, value in parts:
        print(f"power part: {name}: {value:.2f} mW")
    print(f"power parts: {total:.2f} mW in all, sign-off {reported:.2f} mW; "
          f"{total - sram_liberty:.2f} mW with each SRAM counted once")
    if abs(total - reported) > 0.01:
        sys.exit("power parts: the parts do not add up to sign-off's figure")


if __name__ == "__main__":
    main()
