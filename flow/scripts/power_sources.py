#!/usr/bin/env python3
"""usage: power_sources.py DEF

Prints the [power] sources of the sign-off configuration: a point 2 um inside the die at each
end of every supply strap on TopMetal2 that reaches the die's west or east edge, where the
chip feeds the block."""
import json
import re
import sys

LAYER = "TopMetal2"
INSET = 2.0


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    points = {}
    net = None
    for line in special.splitlines():
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.search(LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if not match or net is None:
            continue
        _, x1, y1, x2, y2 = (float(v) / units for v in match.groups())
        if y1 != y2:
            continue
        for x, end in ((min(x1, x2), die[0]), (max(x1, x2), die[2])):
            if abs(x - end) < 0.01:
                inside = end + INSET if end == die[0] else end - INSET
                points.setdefault(net, []).append([LAYER, round(inside, 2), round(y1, 2)])
    if not points:
        sys.exit(f"{sys.argv[1]}: no {LAYER} strap reaches the die's west or east edge")
    print("[power]")
    for net in sorted(points):
        rows = ",\n".join("  " + json.dumps(point) for point in sorted(points[net], key=lambda p: (p[2], p[1])))
        print(f"sources.{net} = [\n{rows},\n]")


if __name__ == "__main__":
    main()
