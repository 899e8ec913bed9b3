#!/usr/bin/env python3
"""usage: fill_timing_crowd.py FILLED.gds CELL ROUTED.def NET onto|beside OUT.gds

Writes a copy of FILLED.gds in which CELL holds extra fill along the routed wires of NET,
either on them or beside them at the layer's least spacing, as a bad input for the timing
with fill."""
import re
import sys

import klayout.db as db

GDS_LAYER = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
# default wire width and least spacing in um
WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2, "TopMetal1": 1.64, "TopMetal2": 2.0}
SPACE = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21, "TopMetal1": 1.64,
         "TopMetal2": 2.0}
FILL_WIDTH = 2.0
SEGMENT = re.compile(r"(Metal\d|TopMetal\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def segments(path, net):
    """straight wires of NET from the routed DEF, as (layer, x1, y1, x2, y2) in DEF units"""
    units = 1000
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("    - "):
                inside = line.split()[1] == net and bool(re.match(r"^    - \S+ \(", line))
            if not inside:
                continue
            for layer, x1, y1, x2, y2 in SEGMENT.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                found.append((layer, int(x1), int(y1), int(x2), int(y2)))
            if line.rstrip().endswith(";"):
                inside = False
    return units, found


def main():
    if len(sys.argv) != 7 or sys.argv[5] not in ("onto", "beside"):
        sys.exit(__doc__.strip())
    source, cell_name, routed, net, place, target = sys.argv[1:]
    units, wires = segments(routed, net)
    if not wires:
        sys.exit(f"{routed}: no routed wire of {net}")

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    store = db.DeepShapeStore()
    boxes = {}
    for layer, x1, y1, x2, y2 in wires:
        low = db.DPoint(min(x1, x2) / units, min(y1, y2) / units)
        high = db.DPoint(max(x1, x2) / units, max(y1, y2) / units)
        if low.distance(high) < 1.0:
            continue
        if place == "onto":
            offsets = [-FILL_WIDTH / 2]
        else:
            near = WIDTH[layer] / 2 + SPACE[layer]
            offsets = [near, -near - FILL_WIDTH]
        for offset in offsets:
            if low.y == high.y:
                box = db.DBox(low.x, low.y + offset, high.x, low.y + offset + FILL_WIDTH)
            else:
                box = db.DBox(low.x + offset, low.y, low.x + offset + FILL_WIDTH, high.y)
            boxes.setdefault(layer, db.Region()).insert(box.to_itype(layout.dbu))

    # beside the net, the fill keeps its spacing to every other drawn shape as well
    added = 0
    for layer, region in boxes.items():
        if place == "beside":
            drawn = db.Region(cell.begin_shapes_rec(layout.layer(GDS_LAYER[layer], 0)), store)
            region = region - drawn.sized(round(SPACE[layer] / layout.dbu))
        cell.shapes(layout.layer(GDS_LAYER[layer], FILL_DATATYPE)).insert(region)
        added += region.count()

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"crowd: {added} fill boxes {place} the wires of {net} in {cell_name}")


if __name__ == "__main__":
    main()
