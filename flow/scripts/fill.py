import argparse
import multiprocessing
import re
import sys

import klayout.db as db

# fill shapes per layer: gds layer, pieces of the free region no larger than a box, then boxes
# (width, height, pitch in x and y) tried largest first, each in what the larger ones left, long
# side along the layer's routing direction; space to every drawn shape of the layer, least space
# between fill shapes, and whether the layer forms devices
ACROSS = [(2.0, 2.0, 2.42, 2.42), (4.0, 1.0, 4.42, 1.42)]
ALONG = [(2.0, 2.0, 2.42, 2.42), (1.0, 4.0, 1.42, 4.42)]
LAYERS = {
    "Activ":     dict(gds=1,   boxes=[(3.4, 3.4, 5.0, 5.0)],             space=0.42, gap=0.42, device=True),
    "GatPoly":   dict(gds=5,   boxes=[(5.0, 1.4, 8.6, 5.0)],             space=1.1,  gap=0.8,  device=True),
    "Metal1":    dict(gds=8,   boxes=[(5.0, 2.0, 6.2, 3.2)] + ACROSS,    space=0.5,  gap=0.42, device=False),
    "Metal2":    dict(gds=10,  pieces=(5.0, 5.0), boxes=ALONG,           space=0.5,  gap=0.42, device=False),
    "Metal3":    dict(gds=30,  pieces=(5.0, 5.0), boxes=ACROSS,          space=0.5,  gap=0.42, device=False),
    "Metal4":    dict(gds=50,  pieces=(5.0, 5.0), boxes=ALONG,           space=0.5,  gap=0.42, device=False),
    "Metal5":    dict(gds=67,  boxes=[(5.0, 2.0, 6.2, 3.2)] + ACROSS,    space=0.5,  gap=0.42, device=False),
    "TopMetal1": dict(gds=126, boxes=[(5.0, 10.0, 8.0, 13.0), (5.0, 5.0, 8.0, 8.0)], space=3.0, gap=3.0,
                      device=False),
    "TopMetal2": dict(gds=134, boxes=[(10.0, 5.0, 13.0, 8.0), (5.0, 5.0, 8.0, 8.0)], space=3.0, gap=3.0,
                      device=False),
}
FILL_DATATYPE = 22
STATE = {}
ROUTING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}

# metal fill pieces are at least 1 um wide and 4 um2 large
MIN_WIDTH = 1.0
MIN_AREA = 4.0

# boxes are fitted cell by cell, so that a later change moves the fill of its own cells alone
CELL_SIZE = 50.0

# device fill keeps 1.2 um from every instance, beyond the kit's 1.1 um to Cont and GatPoly and
# 1.0 um to NWell, which lie inside the cells
INSTANCE_SPACE = 1.2

# layers that the SRAM macros obstruct; no fill goes into their outline there
SRAM_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def parse_def(path, clock_layers, wide_nets):
    """die area and the wires of clock nets and of the nets named (as boxes per layer) from the routed DEF"""
    units = 1000
    die = None
    clock = {}
    widths = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2,
              "TopMetal1": 1.64, "TopMetal2": 2.0}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] == "NETS":
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = None
            if section != "nets":
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            clock_net = "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK"
            if clock_net or (len(statement) > 1 and statement[1] in wide_nets):
                for layer, box in wire_boxes(statement, units, widths):
                    if layer in clock_layers:
                        clock.setdefault(layer, []).append(box)
            statement = []
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, clock


def wire_boxes(statement, units, widths):
    """boxes of the routed segments of one net statement, each widened by half the wire width"""
    layer = None
    previous = None
    index = 0
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = statement[index + 1]
            previous = None
            index += 2
            continue
        if word == "(" and layer is not None:
            x, y = statement[index + 1], statement[index + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and layer in widths:
                half = widths[layer] / 2
                box = db.DBox(min(previous[0], point[0]) / units - half, min(previous[1], point[1]) / units - half,
                              max(previous[0], point[0]) / units + half, max(previous[1], point[1]) / units + half)
                yield layer, box
            previous = point
            index += 4 if statement[index + 3] == ")" else 5
            continue
        # a patch, given relative to the last point
        if word == "RECT" and previous is not None and layer in widths:
            dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
            yield layer, db.DBox((previous[0] + dx1) / units, (previous[1] + dy1) / units,
                                 (previous[0] + dx2) / units, (previous[1] + dy2) / units)
            index += 7
            continue
        index += 1


def region_of(layout, cell, gds_layer, skipped):
    """every shape of the layer, any datatype, but those inside the skipped cells"""
    region = db.Region()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer == gds_layer:
            shapes = cell.begin_shapes_rec(layer_index)
            if skipped:
                shapes.unselect_cells(skipped)
            region.insert(shapes)
    return region


def fill_pieces(allowed, spec, unit, outline):
    """the free region, cut to pieces of at most the given size and opened to the least width;
    where the width, space or notch checks still find a fault, the piece is cut back"""
    width, height = spec["pieces"]
    gap = round(spec["space"] / unit)
    box = outline.bbox()
    cuts = db.Region()
    step = round(width / unit) + gap
    for x in range(box.left + step - gap, box.right, step):
        cuts.insert(db.Box(x, box.bottom, x + gap, box.top))
    step = round(height / unit) + gap
    for y in range(box.bottom + step - gap, box.top, step):
        cuts.insert(db.Box(box.left, y, box.right, y + gap))
    least = round(MIN_WIDTH / unit)
    space = round(spec["gap"] / unit)
    pieces = allowed - cuts
    for attempt in range(4):
        pieces = pieces.sized(-least // 2).sized(least // 2) - cuts
        pieces = pieces.rectilinear().with_area(round(MIN_AREA / unit / unit), None, False)
        faults = pieces.width_check(least).polygons() + pieces.space_check(space).polygons() + \
            pieces.notch_check(space).polygons()
        if faults.is_empty():
            return pieces
        if attempt < 3:
            pieces -= faults.sized(least)
        else:
            pieces -= pieces.interacting(faults)
    faults = pieces.width_check(least).polygons() + pieces.space_check(space).polygons() + \
        pieces.notch_check(space).polygons()
    if not faults.is_empty():
        sys.exit(f"fill pieces of layer {spec['gds']} keep {faults.count()} faults")
    return pieces


def fill_layer(layout, top, name, allowed, unit, outline):
    """boxes of each size in turn, each size in what the larger ones left, as plain shapes of the top cell"""
    spec = LAYERS[name]
    target = layout.layer(spec["gds"], FILL_DATATYPE)
    fill_space = round(spec["space"] / unit)
    placed = fill_pieces(allowed, spec, unit, outline) if "pieces" in spec else db.Region()
    box = outline.bbox()
    cell_lines = db.Region()
    step = round(CELL_SIZE / unit)
    for x in range(box.left + step, box.right, step):
        cell_lines.insert(db.Box(x - fill_space // 2, box.bottom, x + fill_space - fill_space // 2, box.top))
    for y in range(box.bottom + step, box.top, step):
        cell_lines.insert(db.Box(box.left, y - fill_space // 2, box.right, y + fill_space - fill_space // 2))
    allowed = allowed - cell_lines
    for width, height, step_x, step_y in spec["boxes"]:
        fill_cell = layout.create_cell(f"fill_{name}")
        box = db.Box(0, 0, round(width / unit), round(height / unit))
        fill_cell.shapes(target).insert(box)
        region = allowed - placed.sized(fill_space) if not placed.is_empty() else allowed
        top.fill_region(region, fill_cell.cell_index(), box, db.Vector(round(step_x / unit), 0),
                        db.Vector(0, round(step_y / unit)), None, None, db.Vector(0, 0), None)
        for instance in top.each_inst():
            if instance.cell_index == fill_cell.cell_index():
                for transformation in instance.cell_inst.each_cplx_trans():
                    placed.insert(box.transformed(transformation))
        layout.delete_cell(fill_cell.cell_index())

    # shapes that still break the least width or space of fill are left out
    placed.merge()
    least = round(MIN_WIDTH / unit) if not spec["device"] else 1
    space = round(spec["gap"] / unit)
    faults = placed.width_check(least).polygons() + placed.space_check(space).polygons() + \
        placed.notch_check(space).polygons()
    dropped = placed.interacting(faults).count()
    placed -= placed.interacting(faults)
    return placed, dropped


def fill_group(names):
    """the fill of each layer named, as polygons in text form, with the count left out"""
    layout, top, unit, args = STATE["layout"], STATE["top"], STATE["unit"], STATE["args"]
    results = []
    filled_activ = db.Region()
    for name in names:
        spec = LAYERS[name]
        # a kept-out cell's shapes matter only on the layers filled over it
        skipped = [] if name in STATE["over_cells"] else STATE["kept_out_cells"]
        existing = region_of(layout, top, spec["gds"], skipped)
        blocked = existing.sized(round(spec["space"] / unit))
        edge = args.edge if not spec["device"] else INSTANCE_SPACE
        if name in ("TopMetal1", "TopMetal2"):
            edge = max(edge, spec["space"])
        allowed = STATE["outline"].sized(-round(edge / unit))
        if spec["device"]:
            allowed -= STATE["instances"].sized(round(INSTANCE_SPACE / unit))
        if name == "GatPoly":
            allowed -= filled_activ.sized(round(1.1 / unit))
        if name in SRAM_LAYERS:
            allowed -= STATE["srams"].sized(round(spec["space"] / unit))
        if name not in STATE["over_cells"]:
            allowed -= STATE["kept_out"].sized(round(spec["space"] / unit))
        if name in STATE["clock"]:
            clock_region = db.Region([box.to_itype(unit) for box in STATE["clock"][name]])
            allowed -= clock_region.sized(round(args.clock_space / unit))
        allowed -= blocked
        allowed.merge()
        placed, dropped = fill_layer(layout, top, name, allowed, unit, STATE["outline"])
        if name == "Activ":
            filled_activ = placed
        results.append((name, [polygon.to_s() for polygon in placed.each()], dropped))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", default=",".join(LAYERS))
    parser.add_argument("--metal-space", type=float, default=0.5, help="space to every drawn shape on Metal1 to Metal5, um")
    parser.add_argument("--edge", type=float, default=2.0, help="margin inside the outline, um")
    parser.add_argument("--clock-space", type=float, default=1.0, help="space to the wires of clock nets, um")
    parser.add_argument("--wide-nets", default="", help="nets that keep the clock space too, by name")
    parser.add_argument("--keep-out-cells", default="", help="instances of these cells get no fill on any layer "
                        "but those of --over-cells")
    parser.add_argument("--over-cells", default="", help="layers filled over the cells of --keep-out-cells")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--filled-child", default="", help="CELL=GDS: the child's fill from its own filled GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or layout.top_cells() != [top]:
        sys.exit(f"{args.gds}: {args.top} is not the only top cell")
    unit = layout.dbu
    if args.metal_space:
        for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            LAYERS[name]["space"] = args.metal_space
    names = [name for name in args.layers.split(",") if name]
    die, clock = parse_def(args.def_path, ROUTING, set(filter(None, args.wide_nets.split(","))))
    outline = db.Region(die.to_itype(unit))

    # the child's own fill, copied from its filled stream into its cell here
    if args.filled_child:
        child_name, child_gds = args.filled_child.split("=")
        child = layout.cell(child_name)
        filled = db.Layout()
        filled.read(child_gds)
        source = filled.cell(child_name)
        if child is None or source is None:
            sys.exit(f"no cell {child_name} in both {args.gds} and {child_gds}")
        for layer_index in filled.layer_indexes():
            info = filled.get_info(layer_index)
            if info.datatype == FILL_DATATYPE:
                child.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(layer_index))

    # instance outlines: every instance for device fill, the SRAMs for their layers, listed cells
    instances = db.Region()
    srams = db.Region()
    kept_out = db.Region()
    keep_out_cells = set(filter(None, args.keep_out_cells.split(",")))
    over_cells = set(filter(None, args.over_cells.split(",")))
    kept_out_cells = sorted({instance.cell_index for instance in top.each_inst()
                             if layout.cell(instance.cell_index).name in keep_out_cells})
    for instance in top.each_inst():
        box = instance.bbox()
        cell_name = layout.cell(instance.cell_index).name
        instances.insert(box)
        if cell_name.startswith("RM_IHPSG13"):
            srams.insert(box)
        if cell_name in keep_out_cells:
            kept_out.insert(box)
    instances.merge()

    # each group of layers is filled in a process of its own, which inherits the layout; GatPoly
    # keeps its space from the Activ fill, so the two go together
    global STATE
    STATE = dict(layout=layout, top=top, unit=unit, args=args, outline=outline, clock=clock, instances=instances,
                 srams=srams, kept_out=kept_out, kept_out_cells=kept_out_cells, over_cells=over_cells)
    groups = [[name for name in names if name in ("Activ", "GatPoly")]] + \
        [[name] for name in names if name not in ("Activ", "GatPoly")]
    groups = [group for group in groups if group]
    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(groups))) as pool:
        results = pool.map(fill_group, groups)

    report = []
    for group_results in results:
        for name, polygons, dropped in group_results:
            target = layout.layer(LAYERS[name]["gds"], FILL_DATATYPE)
            placed = db.Region([db.Polygon.from_s(text) for text in polygons])
            top.shapes(target).insert(placed)
            report.append((name, len(polygons), placed.area() * unit * unit, dropped))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    area = die.area()
    print(f"fill of {args.top}: die {die.width():.2f} x {die.height():.2f} um")
    for name, count, fill_area, dropped in report:
        print(f"{name:10s} {count:8d} shapes {fill_area:12.1f} um2 {100 * fill_area / area:6.2f}% of the die, "
              f"{dropped} left out")


if __name__ == "__main__":
    main()
