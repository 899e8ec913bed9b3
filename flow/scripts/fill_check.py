import argparse
import hashlib
import sys

import klayout.db as db

FILL_DATATYPE = 22
DEVICE_LAYERS = (1, 5)
TOP_METAL2 = 134
BOUNDARY = (189, 4)
# least distance of fill to the outline: device layers, TopMetal1 and 2, the other metals
EDGE = {1: 1.2, 5: 1.2, 126: 3.0, 134: 3.0}
METAL_EDGE = 2.0


def digest(cell, layout, layer_index):
    shapes = sorted(str(shape.polygon if shape.polygon else shape.text) for shape in cell.shapes(layer_index).each())
    return hashlib.sha256("\n".join(shapes).encode()).hexdigest(), len(shapes)


def contents(layout, skip_fill_in):
    """digest and count of each cell's shapes per layer, and its instances; fill only where allowed"""
    result = {}
    for cell in layout.each_cell():
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.datatype == FILL_DATATYPE and cell.name in skip_fill_in:
                continue
            if cell.shapes(layer_index).is_empty():
                continue
            result[(cell.name, info.layer, info.datatype)] = digest(cell, layout, layer_index)
        instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}" for instance in cell.each_inst())
        result[(cell.name, "instances")] = (hashlib.sha256("\n".join(instances).encode()).hexdigest(), len(instances))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--filled", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--filled-child", default="", help="CELL=GDS: the child's cell must equal its filled stream's")
    parser.add_argument("--no-top-metal2", action="store_true", help="the level carries no TopMetal2 fill")
    args = parser.parse_args()
    faults = []

    released = db.Layout()
    released.read(args.released)
    filled = db.Layout()
    filled.read(args.filled)
    if [cell.name for cell in filled.top_cells()] != [args.top]:
        faults.append(f"the filled stream's top cells are {[cell.name for cell in filled.top_cells()]}, not {args.top}")

    # every cell as released, but for the fill of the level's own top cell and of the child
    child_name = args.filled_child.split("=")[0] if args.filled_child else None
    fill_cells = {args.top} | ({child_name} if child_name else set())
    before = contents(released, set())
    after = contents(filled, fill_cells)
    for key in sorted(set(before) | set(after), key=str):
        if before.get(key) != after.get(key):
            faults.append(f"{key}: released {before.get(key, ('-', 0))[1]} shapes, filled {after.get(key, ('-', 0))[1]}")

    # fill in the top cell only, and in the child only as its own filled stream has it
    for cell in filled.each_cell():
        for layer_index in filled.layer_indexes():
            info = filled.get_info(layer_index)
            if info.datatype == FILL_DATATYPE and not cell.shapes(layer_index).is_empty() and cell.name not in fill_cells:
                faults.append(f"fill on {info.layer}/{info.datatype} in cell {cell.name}")
    if child_name:
        child_stream = db.Layout()
        child_stream.read(args.filled_child.split("=")[1])
        expected = {key: value for key, value in contents(child_stream, set()).items() if key[0] == child_name}
        found = {key: value for key, value in contents(filled, set()).items() if key[0] == child_name}
        if expected != found:
            faults.append(f"cell {child_name} differs from its filled stream")

    top = filled.cell(args.top)
    fill = {}
    for layer_index in filled.layer_indexes():
        info = filled.get_info(layer_index)
        if info.datatype == FILL_DATATYPE:
            fill[info.layer] = db.Region(top.shapes(layer_index))
    if not fill:
        faults.append("no fill in the top cell")

    # no device fill over an instance, no TopMetal2 fill where the level has none
    outlines = db.Region([instance.bbox() for instance in top.each_inst()])
    for layer in DEVICE_LAYERS:
        over = fill.get(layer, db.Region()) & outlines
        if not over.is_empty():
            faults.append(f"{over.count()} fill shapes on layer {layer} over an instance")
    if args.no_top_metal2 and not fill.get(TOP_METAL2, db.Region()).is_empty():
        faults.append("TopMetal2 fill in a level that has none")

    # fill keeps its margin from the outline, against the chip's wires and fill beside the block
    boundary = db.Region(top.shapes(filled.layer(*BOUNDARY)))
    if boundary.is_empty():
        faults.append("no outline on 189/4 in the top cell")
    for layer, region in sorted(fill.items()):
        margin = round(EDGE.get(layer, METAL_EDGE) / filled.dbu)
        outside = region - boundary.sized(-margin)
        if not outside.is_empty():
            faults.append(f"{outside.count()} fill shapes on layer {layer} nearer the outline than {EDGE.get(layer, METAL_EDGE)} um")

    for layer, region in sorted(fill.items()):
        print(f"fill on layer {layer}: {region.count()} shapes")
    for fault in faults:
        print(f"fill check: {fault}")
    print(f"fill check {args.top}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
