#!/usr/bin/env python3
"""usage: fill_timing_shapes.py FILLED.gds CELL ROUTED.def SHAPES.txt

Writes the fill boxes that CELL itself holds in FILLED.gds, on the routing layers, one line
each as LAYER XLO YLO XHI YHI in the database units of ROUTED.def."""
import os
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22
# drawing and pin shapes, which no fill box may touch
DRAWN_DATATYPES = (0, 2)
ROUTING = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
# below Metal1, so not seen by the extraction
BASE = {1: "Activ", 5: "GatPoly"}


def def_header(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(number) for number in re.findall(r"-?\d+", line)]
            if units and die:
                return units, die
            if line.startswith(("COMPONENTS", "NETS")):
                break
    sys.exit(f"{path}: no UNITS or DIEAREA line")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    source, cell_name, routed, target = sys.argv[1:]
    units, die = def_header(routed)

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"{source}: no cell {cell_name}")
    scale = layout.dbu * units
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"{source}: grid {layout.dbu} um does not fit {units} units per um")
    scale = round(scale)
    outline = db.Box(die[0], die[1], die[2], die[3])

    counts = {}
    outside = 0
    touching = {}
    store = db.DeepShapeStore()
    partial = target + ".part"
    with open(partial, "w") as out:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != FILL_DATATYPE:
                continue
            name = ROUTING.get(info.layer) or BASE.get(info.layer)
            if name is None:
                sys.exit(f"{source}: fill on layer {info.layer}/{info.datatype}, which is no fill layer")
            region = db.Region(cell.shapes(index))
            area = region.area() * layout.dbu ** 2
            if info.layer in BASE:
                counts[name] = (cell.shapes(index).size(), 0, area)
                continue
            # A box that touches a wire hides part of that wire from the extraction, which then
            # reports less capacitance than without fill, so such a layout is refused.
            for datatype in DRAWN_DATATYPES:
                drawn_index = layout.find_layer(info.layer, datatype)
                if drawn_index is None:
                    continue
                touched = region.interacting(db.Region(cell.begin_shapes_rec(drawn_index), store))
                if not touched.is_empty():
                    count, bbox = touching.get(name, (0, db.Box()))
                    touching[name] = (count + touched.count(), bbox + touched.bbox())
            written = 0
            # boxes pass as they are; any other shape is cut into boxes first
            for polygon in region.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                for piece in pieces:
                    if not piece.is_box():
                        sys.exit(f"{source}: {name} fill shape at {polygon.bbox()} is not rectilinear")
                    box = piece.bbox().transformed(db.ICplxTrans(scale))
                    if not outline.contains(box.p1) or not outline.contains(box.p2):
                        outside += 1
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    written += 1
            counts[name] = (cell.shapes(index).size(), written, area)
    if outside:
        os.remove(partial)
        sys.exit(f"{source}: {outside} fill boxes of {cell_name} lie outside the die")
    if touching:
        os.remove(partial)
        for name, (count, bbox) in touching.items():
            print(f"fill: {cell_name} {name} {count} boxes touch drawn shapes, within {bbox.transformed(db.CplxTrans(layout.dbu))}")
        sys.exit(f"{source}: fill of {cell_name} touches drawn shapes on {', '.join(touching)}")
    os.replace(partial, target)

    for name in list(ROUTING.values()) + list(BASE.values()):
        shapes, boxes, area = counts.get(name, (0, 0, 0.0))
        state = "extracted" if name in ROUTING.values() else "left out"
        print(f"fill: {cell_name} {name} shapes {shapes} boxes {boxes} area {area:.1f} um2 {state}")
    if not any(counts.get(name, (0, 0))[1] for name in ROUTING.values()):
        sys.exit(f"{source}: {cell_name} holds no fill on a routing layer")


if __name__ == "__main__":
    main()
