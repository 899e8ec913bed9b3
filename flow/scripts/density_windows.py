import argparse
import multiprocessing

import klayout.db as db

# the kit's density layers: drawn and fill shapes together, as the window rules count them
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWN_AND_FILL = (0, 22)
WINDOW = 800.0
STEP = 400.0
STREAM = {}


def windows(box):
    """800 um windows at 400 um steps, the last row and column against the far edges"""
    starts_x = sorted({min(box.left + index * STEP, box.right - WINDOW) for index in
                       range(int(max(box.width() - WINDOW, 0) // STEP) + 2)})
    starts_y = sorted({min(box.bottom + index * STEP, box.top - WINDOW) for index in
                       range(int(max(box.height() - WINDOW, 0) // STEP) + 2)})
    return [db.DBox(x, y, min(x + WINDOW, box.right), min(y + WINDOW, box.top))
            for x in starts_x for y in starts_y]


def measure(entry):
    name, gds_layer = entry
    layout, top = STREAM["layout"], STREAM["top"]
    region = db.Region()
    for datatype in DRAWN_AND_FILL:
        index = layout.find_layer(gds_layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    box = top.dbbox()
    ratios = []
    for window in windows(box):
        clip = db.Region(window.to_itype(layout.dbu))
        ratios.append((region & clip).area() * layout.dbu ** 2 / window.area())
    return name, min(ratios), max(ratios), len(ratios)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    STREAM.update(layout=layout, top=layout.top_cell())
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(measure, LAYERS)
    print(f"{args.gds}: {STREAM['top'].name}")
    print(f"{'layer':10s} {'least window %':>15s} {'greatest window %':>18s} windows")
    for name, least, greatest, count in results:
        print(f"{name:10s} {100 * least:15.2f} {100 * greatest:18.2f} {count:7d}")


if __name__ == "__main__":
    main()
