"""Supply feed points of the top for the IR analysis, as TOML lines for [power] sources.

python3 flow/mocoa_fie/bumps.py build/mocoa_fie/final.def

Each rail has a bump every 43.2 um in both directions, VSS half a pitch off VDD in both, so that the two
form a checkerboard. A bump's 16 um pad lies over one M9 strap of its rail, which it feeds at three points
6 um apart. Bumps whose strap does not reach them (the notch) are left out.
"""

import re
import sys

PITCH = 43.2
FIRST = 10.8
PAD_REACH = 8.0
POINT_STEP = 6.0

straps = {"VDD": [], "VSS": []}
net = None
in_special = False
with open(sys.argv[1]) as definition:
    for line in definition:
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if stripe and net in straps:
                _, x0, y0, x1, y1 = (int(value) / 1000 for value in stripe.groups())
                if x0 == x1:
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))

for rail, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
    points = []
    columns = int(max(x for x, _, _ in straps[rail]) / PITCH) + 2
    rows = int(max(y for _, _, y in straps[rail]) / PITCH) + 2
    for column in range(columns):
        for row in range(rows):
            x = FIRST + offset + column * PITCH
            y = FIRST + offset + row * PITCH
            under = [strap for strap in straps[rail] if abs(strap[0] - x) <= PAD_REACH and strap[1] <= y <= strap[2]]
            if not under:
                continue
            strap_x, bottom, top = min(under, key=lambda strap: abs(strap[0] - x))
            for step in (-POINT_STEP, 0.0, POINT_STEP):
                if bottom <= y + step <= top:
                    points.append(f'["M9", {strap_x:.3f}, {y + step:.3f}]')
    print(f"sources.{rail} = [{', '.join(points)}]")
