#!/usr/bin/env python3

import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
SRAM_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# a free run this long takes the widest hold delay cell (sg13g2_dlygate4sd3_1, 4.32 um)
HOLD_RUN = 9

FREE, BLOCKED, LOGIC, FILL, DECAP, ANTENNA = range(6)


class Failure(Exception):
    pass


def read_config(level):
    settings = {}
    path = os.path.join(PROJECT, "flow", level, "config.mk")
    if not os.path.exists(path):
        raise Failure(f"no configuration {path} for level {level}")
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failure(f"no LEF {path}")
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                elif not macro and len(words) == 2 and words[0] == "SITE":
                    site = words[1]
                elif not macro and site and words[:1] == ["SIZE"]:
                    sizes[site] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:])
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    components = section(text, "COMPONENTS")
    if not (units and die and design and components is not None):
        raise Failure(f"{path} is no DEF that can be read (units, die area, design or components missing)")
    layout = {"path": path, "design": design.group(1), "units": int(units.group(1)),
              "die": [int(v) for v in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        name, site, x, y, orient, count, lines, step, _ = match.groups()
        if int(lines) != 1:
            raise Failure(f"row {name} in {path} is not a single horizontal row")
        rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "count": int(count), "step": int(step)})
    if not rows:
        raise Failure(f"{path} has no rows")
    layout["rows"] = rows

    cells = []
    unplaced = 0
    for entry in components.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            unplaced += 1
            continue
        cells.append((head.group(1).replace("\\", ""), head.group(2), int(place.group(2)), int(place.group(3)),
                      place.group(4)))
    layout["cells"] = cells
    layout["unplaced"] = unplaced

    blockages = []
    body = section(text, "BLOCKAGES")
    for entry in (body or "").split(";"):
        if "PLACEMENT" not in entry:
            continue
        kind = "soft" if "SOFT" in entry else "partial" if "PARTIAL" in entry else "hard"
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append((kind, [int(v) for v in rect.groups()]))
    layout["blockages"] = blockages

    regions = []
    body = section(text, "REGIONS")
    for entry in (body or "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            for rect in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                regions.append((name.group(1), [int(v) for v in rect.groups()]))
    layout["regions"] = regions
    return layout


def box_of(cell, sizes, units):
    name, master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + round(width * units), y + round(height * units)]


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# parts of the tile: the southern part under the stack, the pin channels and back-to-back gaps
# between stacked srams, and the corridors beside the stack
def tile_parts(layout, settings, macros):
    units = layout["units"]
    die = layout["die"]
    margin_x, margin_y = [round(float(v) * units) for v in settings["PLAN_MARGIN"].split()]
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    corridor_west, corridor_east = [round(float(v) * units) for v in settings["PLAN_CORRIDOR"].split()]
    srams = {name: box for name, box in macros.items() if re.search(r"u_beam_s\d_(even|odd)", name)}
    if len(srams) < 2:
        raise Failure(f"{layout['path']}: no sram stack found ({len(srams)} beam store srams)")
    bottom = min(box[1] for box in srams.values())
    west = core[0] + corridor_west
    east = core[2] - corridor_east

    parts = [("southern part", [core[0], core[1], core[2], bottom])]
    for name, box in sorted(srams.items(), key=lambda item: item[1][1]):
        above = [(other_name, other) for other_name, other in srams.items()
                 if other[1] >= box[3] and min(box[2], other[2]) > max(box[0], other[0])]
        if not above:
            continue
        other_name, other = min(above, key=lambda item: item[1][1])
        lower = re.search(r"u_beam_s(\d)_(even|odd)", name).groups()
        upper = re.search(r"u_beam_s(\d)_(even|odd)", other_name).groups()
        if lower[0] == upper[0]:
            label = f"channel {lower[0]}"
        else:
            label = f"gap {upper[0]}-{lower[0]}"
        parts.append((label, [west, box[3], east, other[1]]))
    if not any(label.startswith("channel") for label, _ in parts):
        raise Failure(f"{layout['path']}: no pin channel found between the srams")
    parts.append(("west corridor", [core[0], bottom, west, core[3]]))
    parts.append(("east corridor", [east, bottom, core[2], core[3]]))
    return parts


# parts of the top: the top region west of the tiles, the clock strip under them, the channels
# between them and the channel east of the last one
def top_parts(layout, settings, macros):
    units = layout["units"]
    die = layout["die"]
    margin_x, margin_y = [round(float(v) * units) for v in settings["PLAN_MARGIN"].split()]
    keepout = round(float(settings["PLAN_NORTH_KEEPOUT"]) * units)
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y - keepout]
    tiles = sorted((box for name, box in macros.items() if re.fullmatch(r"u_tile_\d", name)), key=lambda b: b[0])
    if not tiles:
        raise Failure(f"{layout['path']}: no tile found")
    floor = min(box[1] for box in tiles)

    parts = [("top region", [core[0], core[1], tiles[0][0], core[3]]),
             ("clock strip", [tiles[0][0], core[1], core[2], floor])]
    for index, (left, right) in enumerate(zip(tiles, tiles[1:])):
        parts.append((f"tile channel {index}-{index + 1}", [left[2], floor, right[0], core[3]]))
    parts.append(("end channel", [tiles[-1][2], floor, core[2], core[3]]))
    return parts


def measure(level, layout, sizes, classes, settings):
    units = layout["units"]
    missing = sorted({cell[1] for cell in layout["cells"] if cell[1] not in sizes})
    if missing:
        raise Failure(f"{layout['path']}: no LEF size for {', '.join(missing[:5])}")

    fill_masters = set(settings.get("FILL_CELLS", "").split())
    macros = {}
    cells = []
    for cell in layout["cells"]:
        master = cell[1]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros[cell[0]] = box_of(cell, sizes, units)
        elif master in fill_masters or (kind == "CORE SPACER" and "decap" not in master):
            cells.append((FILL, cell))
        elif kind == "CORE SPACER":
            cells.append((DECAP, cell))
        elif kind == "CORE ANTENNACELL":
            cells.append((ANTENNA, cell))
        else:
            cells.append((LOGIC, cell))

    if level == "vsc_tile":
        parts = tile_parts(layout, settings, macros)
    else:
        parts = top_parts(layout, settings, macros)

    # blocked sites: hard placement blockages, macros and their halos
    halo_x, halo_y = [round(float(v) * units) for v in settings["MACRO_PLACE_HALO"].split()]
    blocked = [box for kind, box in layout["blockages"] if kind == "hard"]
    blocked += [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in macros.values()]
    fences = [box for _, box in layout["regions"]]

    rows = layout["rows"]
    by_height = {}
    for row in rows:
        _, site_h = sizes.get(row["site"], (None, None))
        if site_h is None:
            raise Failure(f"{layout['path']}: no LEF size for site {row['site']}")
        row["height"] = round(site_h * units)
        row["state"] = bytearray(row["count"])
        row["spare"] = bytearray(row["count"])
        for index in range(row["count"]):
            x = row["x"] + index * row["step"] + row["step"] // 2
            y = row["y"] + row["height"] // 2
            if any(inside(x, y, box) for box in blocked):
                row["state"][index] = BLOCKED
        by_height.setdefault(row["y"], []).append(row)

    # cells onto sites; a cell on a blocked site or off every row is counted, not placed
    off_rows = []
    on_blocked = []
    for kind, cell in cells:
        box = box_of(cell, sizes, units)
        covered = 0
        hit_blocked = False
        for y in range(box[1], box[3], rows[0]["height"]):
            for row in by_height.get(y, []):
                first = max(0, (box[0] - row["x"]) // row["step"])
                last = min(row["count"], -(-(box[2] - row["x"]) // row["step"]))
                for index in range(first, last):
                    if row["state"][index] == BLOCKED:
                        hit_blocked = True
                        continue
                    row["state"][index] = kind
                    row["spare"][index] = cell[0].startswith("spare_c")
                    covered += 1
        if hit_blocked:
            on_blocked.append(cell[0])
        elif not covered:
            off_rows.append(cell[0])

    # sites by part
    site_area = (rows[0]["step"] / units) * (rows[0]["height"] / units)
    figures = {label: {"rows": 0, "sites": 0, "blocked": 0, "logic": 0, "spare": 0, "fill": 0, "decap": 0,
                       "antenna": 0, "free": 0, "fenced": 0, "run": 0, "open_run": 0, "hold_runs": 0, "row_runs": []}
               for label, _ in parts}
    unassigned = 0
    for row in rows:
        y = row["y"] + row["height"] // 2
        touched = {}
        for index in range(row["count"]):
            x = row["x"] + index * row["step"] + row["step"] // 2
            label = next((name for name, box in parts if inside(x, y, box)), None)
            if label is None:
                unassigned += 1
                continue
            part = figures[label]
            tally = touched.setdefault(label, {"free": 0, "run": 0, "current": 0, "open": 0})
            state = row["state"][index]
            part["sites"] += 1
            if state == BLOCKED:
                part["blocked"] += 1
            elif state == LOGIC:
                part["logic"] += 1
                part["spare"] += row["spare"][index]
            elif state == DECAP:
                part["decap"] += 1
            elif state == ANTENNA:
                part["antenna"] += 1
            fenced = any(f[0] <= x < f[2] and f[1] <= row["y"] and f[3] >= row["y"] + row["height"] for f in fences)
            if state in (FREE, FILL):
                part["fill"] += state == FILL
                part["free"] += 1
                part["fenced"] += fenced
                tally["free"] += 1
                tally["current"] += 1
                tally["run"] = max(tally["run"], tally["current"])
            else:
                if tally["current"] >= HOLD_RUN:
                    part["hold_runs"] += 1
                tally["current"] = 0
            if state in (FREE, FILL) and not fenced:
                tally["open"] += 1
                part["open_run"] = max(part["open_run"], tally["open"])
            else:
                tally["open"] = 0
        for label, tally in touched.items():
            part = figures[label]
            if tally["current"] >= HOLD_RUN:
                part["hold_runs"] += 1
            part["rows"] += 1
            part["run"] = max(part["run"], tally["run"])
            part["row_runs"].append((row["name"], row["y"] / units, tally["free"], tally["run"]))
    if unassigned:
        raise Failure(f"{layout['path']}: {unassigned} row sites lie in no part of {level}")

    # the utilization figure that the floorplan check reports, for comparison
    die = layout["die"]
    margin_x, margin_y = [round(float(v) * units) for v in settings["PLAN_MARGIN"].split()]
    keepout = round(float(settings.get("PLAN_NORTH_KEEPOUT", "0")) * units)
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y - keepout]
    used = [box_of(cell, sizes, units) for kind, cell in cells if kind != FILL]
    area = lambda b: (b[2] - b[0]) * (b[3] - b[1])
    if level == "vsc_tile":
        utilization = sum(map(area, used)) / (area(core) - sum(map(area, macros.values())))
    else:
        first_tile = min(box[0] for name, box in macros.items() if re.fullmatch(r"u_tile_\d", name))
        region = [core[0], core[1], first_tile - round(float(settings["PLAN_TILE_CHANNEL"]) * units), core[3]]
        inner = [b for b in used if b[0] < region[2] and b[2] > region[0] and b[1] < region[3] and b[3] > region[1]]
        srams = [b for name, b in macros.items() if not name.startswith("u_tile_")]
        utilization = sum(map(area, inner)) / (area(region) - sum(map(area, srams)))

    return parts, figures, site_area, utilization, off_rows, on_blocked


def report(level, release, layout, parts, figures, site_area, utilization, off_rows, on_blocked):
    lines = [f"{level} release {release}: {layout['path']}",
             f"site {site_area:.4f} um2; used = placed standard cells but fill, decap and antenna diodes; "
             f"free = unblocked row sites under nothing but fill; fenced = free sites in a region's full rows; "
             f"largest and unfenced = the longest free run in a row, over all free sites and outside regions",
             ""]
    header = ("part", "rows", "sites", "blocked", "used", "spares", "antenna", "decap", "fill", "free",
              "fenced", "density", f"runs>={HOLD_RUN}", "largest", "unfenced")
    widths = (22, 5, 9, 8, 9, 7, 8, 6, 8, 8, 7, 8, 8, 8, 8)
    lines.append("  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for label, _ in parts:
        part = figures[label]
        open_sites = part["sites"] - part["blocked"]
        density = f"{100.0 * part['logic'] / open_sites:.1f}%" if open_sites else "-"
        values = (label, part["rows"], part["sites"], part["blocked"], part["logic"], part["spare"],
                  part["antenna"], part["decap"], part["fill"], part["free"], part["fenced"], density,
                  part["hold_runs"], part["run"], part["open_run"])
        lines.append("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                               for i, (v, w) in enumerate(zip(values, widths))))
    total = {key: sum(figures[label][key] for label, _ in parts) for key in ("sites", "blocked", "logic", "free")}
    open_sites = total["sites"] - total["blocked"]
    lines.append("")
    lines.append(f"all parts: {total['logic']} of {open_sites} open sites used "
                 f"({100.0 * total['logic'] / open_sites:.1f}%), {total['free']} free")
    lines.append(f"utilization as the floorplan check counts it: {100.0 * utilization:.1f}%")
    lines.append(f"cells off every row: {len(off_rows)}; cells on blocked sites: {len(on_blocked)}; "
                 f"unplaced components: {layout['unplaced']}")
    for name in (off_rows + on_blocked)[:20]:
        lines.append(f"  {name}")

    lines.append("")
    lines.append("free sites and largest free run by row")
    for label, _ in parts:
        for name, y, free, run in sorted(figures[label]["row_runs"], key=lambda entry: (entry[1], entry[0])):
            lines.append(f"  {label:22}  {name:12}  y {y:9.2f}  free {free:5}  largest {run:4}")
    return "\n".join(lines) + "\n"


def main():
    arguments = sys.argv[1:]
    release = "-"
    if "--release" in arguments:
        index = arguments.index("--release")
        release = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 2 or arguments[0] not in ("vsc_tile", "vsc_top"):
        print("usage: density.py vsc_tile|vsc_top DEF [TILE_LEF] [--release NAME]", file=sys.stderr)
        return 2
    level, def_path = arguments[0], arguments[1]
    try:
        settings = read_config(level)
        lefs = [os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"),
                os.path.join(SRAM_LEF, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
                os.path.join(SRAM_LEF, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
        if level == "vsc_top":
            lefs.append(arguments[2] if len(arguments) > 2 else
                        os.path.join(PROJECT, "build", "flow", "vsc_tile", "vsc_tile.lef"))
        sizes, classes = read_lef(lefs)
        layout = read_def(def_path)
        if layout["design"] != level:
            raise Failure(f"{def_path} holds design {layout['design']}, not {level}")
        results = measure(level, layout, sizes, classes, settings)
    except Failure as failure:
        print(f"density: FAIL {failure}", file=sys.stderr)
        return 1
    except KeyError as key:
        print(f"density: FAIL flow/{level}/config.mk sets no {key}", file=sys.stderr)
        return 1
    sys.stdout.write(report(level, release, layout, *results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
