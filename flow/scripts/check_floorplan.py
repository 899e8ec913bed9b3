#!/usr/bin/env python3

import math
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
SRAM_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

UTILIZATION_BAND = 0.02
TILE_UTILIZATION = (0.60, 0.64)
MAX_TILE_CHANNEL = 30.0
ASPECT = (2.5, 3.5)
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TINY = 0.001


def read_config(level):
    settings = {}
    with open(os.path.join(PROJECT, "flow", level, "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and layer and place:
            pins.setdefault(name.group(1).replace("\\", ""), []).append(
                (layer.group(1), float(place.group(2)) / units, float(place.group(3)) / units,
                 use.group(1) if use else "SIGNAL"))

    straps = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for match in re.finditer(r"(Metal5)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                 special.group(1)):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((float(width) / units, float(x1) / units, float(y1) / units,
                           float(x2) / units, float(y2) / units))

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    blockages.append(("SOFT" in entry, [float(v) / units for v in rect.groups()]))
    return die, components, pins, straps, blockages


# a pending row's first number bounds the figure that it excuses
def pending_keys(path):
    keys = {}
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                bound = re.match(r"-?\d+(\.\d+)?$", fields[1]) if len(fields) > 1 else None
                keys[fields[0]] = float(fields[1]) if bound else None
    return keys


class Check:
    def __init__(self, level, pending):
        self.level = level
        self.misses = []
        self.listed = pending_keys(pending)

    # a miss of a specification target may stand in signoff/pending under its own key
    def expect(self, condition, message, key=None, figure=None):
        if condition:
            return
        if key and key in self.listed:
            bound = self.listed[key]
            if bound is None or figure is None or figure <= bound + TINY:
                print(f"{self.level}: listed as {key}: {message}")
                return
            message += f", beyond the {bound} that signoff/pending lists"
        self.misses.append(message)

    def close(self, summary):
        if self.misses:
            for miss in self.misses:
                print(f"{self.level}: MISS {miss}")
            print(f"{self.level}: {len(self.misses)} misses")
            return 1
        print(f"{self.level}: floorplan holds ({summary})")
        return 0


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(box, other, gap=0.0):
    return (box[0] < other[2] + gap - TINY and other[0] < box[2] + gap - TINY
            and box[1] < other[3] + gap - TINY and other[1] < box[3] + gap - TINY)


def cell_boxes(components, sizes, classes, fillers=()):
    cells = []
    area = 0.0
    for name, component in components.items():
        master = component[0]
        if classes.get(master) == "BLOCK" or master not in sizes or master in fillers:
            continue
        box = macro_box(component, sizes)
        cells.append((name, master, box))
        area += (box[2] - box[0]) * (box[3] - box[1])
    return cells, area


def pin_side(pin, die):
    _, x, y, _ = pin
    if abs(x - die[0]) < 1.0:
        return "west"
    if abs(x - die[2]) < 1.0:
        return "east"
    if abs(y - die[1]) < 1.0:
        return "south"
    if abs(y - die[3]) < 1.0:
        return "north"
    return "inside"


def common_checks(check, settings, pins, die):
    check.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2", "signals must start on Metal2")
    check.expect(settings.get("MAX_ROUTING_LAYER") == "Metal5", "signals must stop at Metal5")
    for name, shapes in pins.items():
        for shape in shapes:
            if shape[3] == "SIGNAL":
                check.expect(shape[0] in SIGNAL_LAYERS, f"pin {name} on {shape[0]}, above the signal layers")
                check.expect(pin_side(shape, die) != "inside", f"pin {name} is off the die edge")


def check_tile(check, settings, die, components, pins, straps, sizes, classes):
    margin_x, margin_y = [float(v) for v in settings["PLAN_MARGIN"].split()]
    halo_x, halo_y = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]

    corridor_west, corridor_east = [float(v) for v in settings["PLAN_CORRIDOR"].split()]
    srams = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
    check.expect(len(srams) == 6, f"{len(srams)} srams, not 6")
    slots = {}
    for name, component in srams.items():
        match = re.search(r"u_beam_s(\d)_(even|odd)", name)
        if not match:
            check.expect(False, f"macro {name} is no beam store sram")
            continue
        slot, parity = int(match.group(1)), match.group(2)
        box = macro_box(component, sizes)
        slots[(slot, parity)] = box
        orient = component[3]
        check.expect(orient == ("N" if parity == "odd" else "FS"),
                     f"{name} stands {orient}: the pair must face its pins")
        check.expect(abs(box[0] - corridor_west - core[0]) < TINY, f"{name} is not one corridor from the west core edge")

    sram_w, sram_h = sizes[next(iter(srams.values()))[0]]
    channels = [float(v) for v in settings["PLAN_CHANNEL"].split()]
    gap = float(settings["PLAN_GAP"])
    pair_top = core[3]
    for slot in range(3):
        odd, even = slots.get((slot, "odd")), slots.get((slot, "even"))
        channel = channels[slot]
        if not odd or not even:
            check.expect(False, f"slot {slot} lacks a pair")
            continue
        check.expect(abs(odd[3] - pair_top) < TINY, f"slot {slot} odd sram is not at the top of its pair")
        check.expect(abs(odd[1] - even[3] - channel) < TINY, f"slot {slot} pin channel is not {channel} um")
        pair_top -= 2 * sram_h + channel + gap

    # outline: the stack and its corridors fix the width, the utilization target the height
    site = 0.48
    core_w = math.ceil((corridor_west + sram_w + corridor_east) / site - TINY) * site
    check.expect(abs((core[2] - core[0]) - core_w) < TINY,
                 f"core is {core[2] - core[0]:.2f} um wide, not {core_w:.2f}")
    stack = 6 * sram_h + sum(channels) + 2 * gap
    check.expect(core[3] - core[1] >= stack + float(settings["PLAN_SOUTH_MIN"]) - TINY,
                 "no room for the southern part under the stack")

    # fill cells of a routed layout hold no logic and count as free
    cells, cell_area = cell_boxes(components, sizes, classes, settings.get("FILL_CELLS", "").split())
    free = (core[2] - core[0]) * (core[3] - core[1]) - 6 * sram_w * sram_h
    utilization = cell_area / free
    low, high = TILE_UTILIZATION
    check.expect(low - TINY <= utilization <= high + TINY,
                 f"utilization {utilization:.3f} outside {low:.2f} to {high:.2f}", "tile_utilization",
                 round(utilization, 3))

    # keep-outs: halos round every sram, nothing in the back-to-back gaps or the corridors
    bottom = min(box[1] for box in slots.values()) if slots else core[3]
    lanes = [[core[0], bottom, core[0] + corridor_west, core[3]], [core[2] - corridor_east, bottom, core[2], core[3]]]
    for name, master, box in cells:
        for sram_name, sram in slots.items():
            halo = [sram[0] - halo_x, sram[1] - halo_y, sram[2] + halo_x, sram[3] + halo_y]
            if overlaps(box, halo):
                check.expect(False, f"cell {name} inside the halo of {sram_name[0]} {sram_name[1]}")
                break
        if any(overlaps(box, lane) for lane in lanes):
            check.expect(False, f"cell {name} in a corridor")

    # pins: buses on the pin layer in the southern part, each bit on one track at both edges,
    # clear of the rails' via stacks
    layer = settings["PIN_LAYER"]
    for name, shapes in pins.items():
        shape = shapes[0]
        side = pin_side(shape, die)
        if name == "clk":
            check.expect(side == "south" and abs(shape[1] - (die[0] + die[2]) / 2) < 1.0,
                         "clk is not in the middle of the south edge")
            continue
        if shape[3] != "SIGNAL":
            continue
        prefix = name.split("_")[0]
        check.expect(side == prefix, f"pin {name} on the {side} edge")
        check.expect(shape[0] == layer, f"pin {name} on {shape[0]}, not {layer}")
        if prefix == "west":
            partner = "east_" + name[5:].replace("scan_in", "scan_out")
            other = pins.get(partner)
            check.expect(bool(other) and abs(other[0][2] - shape[2]) < TINY,
                         f"{name} and {partner} are not on one track")
            check.expect(shape[2] < bottom - halo_y, f"{name} is not in the southern part")
            offset = (shape[2] - die[1]) % 3.78
            check.expect(0.42 + TINY < offset < 3.78 - 0.42 - TINY, f"{name} lies within 0.42 um of a rail")

    return f"{die[2]:.2f} x {die[3]:.2f} um, utilization {utilization:.3f}"


def check_top(check, settings, die, components, pins, sizes, classes, placed=None):
    margin_x, margin_y = [float(v) for v in settings["PLAN_MARGIN"].split()]
    halo_x, halo_y = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    keepout = float(settings["PLAN_NORTH_KEEPOUT"])
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y - keepout]

    tiles = sorted((name, c) for name, c in components.items() if re.fullmatch(r"u_tile_\d", name))
    check.expect(len(tiles) == 4, f"{len(tiles)} tiles, not 4")
    channel = float(settings["PLAN_TILE_CHANNEL"])
    check.expect(channel <= MAX_TILE_CHANNEL, f"tile channel {channel} um is over {MAX_TILE_CHANNEL}")
    boxes = [macro_box(c, sizes) for _, c in tiles]
    for (name, component), box in zip(tiles, boxes):
        check.expect(component[3] == "N", f"{name} stands {component[3]}, not N")
        check.expect(abs(box[3] - core[3]) < TINY, f"{name} is not flush with the north core edge")
        check.expect(abs(box[1] - core[1] - float(settings["PLAN_CLOCK_STRIP"])) < TINY,
                     f"{name} does not sit on the clock strip")
    for left, right in zip(boxes, boxes[1:]):
        check.expect(abs(right[0] - left[2] - channel) < TINY, "tiles are not one channel apart")
    if boxes:
        end = float(settings["PLAN_END_CHANNEL"])
        check.expect(abs(boxes[-1][2] + end - core[2]) < TINY, f"the last tile is not {end} um from the east core edge")
    region_east = boxes[0][0] - channel if boxes else core[2]

    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(ASPECT[0] <= aspect <= ASPECT[1], f"die aspect {aspect:.2f} outside {ASPECT}",
                 key="floorplan_aspect")

    # srams of the top region
    roles = {"u_park_data": ("FW",), "u_park_addr": ("FS",), "u_tilt_fwd": ("FS",), "u_tilt_rev": ("N",)}
    srams = {}
    for name, component in components.items():
        if classes.get(component[0]) != "BLOCK" or name.startswith("u_tile_"):
            continue
        role = next((r for r in roles if r in name), None)
        check.expect(role is not None, f"macro {name} has no place in the top region")
        if role:
            srams[role] = macro_box(component, sizes)
            check.expect(component[3] in roles[role], f"{name} stands {component[3]}, not {roles[role][0]}")
            check.expect(srams[role][2] <= region_east + TINY, f"{name} reaches past the top region")
    stations = float(settings["PLAN_STATIONS"])
    park_channel = float(settings["PLAN_PARK_CHANNEL"])
    if "u_park_data" in srams:
        box = srams["u_park_data"]
        check.expect(abs(box[3] - core[3]) < TINY and abs(box[2] - (region_east - stations)) < TINY,
                     "u_park_data does not stand under the north edge beside the stations")
        if "u_park_addr" in srams:
            check.expect(abs(srams["u_park_addr"][2] - (box[0] - park_channel)) < TINY,
                         "u_park_addr is not one pin channel west of u_park_data")
    for role in ("u_tilt_fwd", "u_tilt_rev"):
        if role in srams:
            check.expect(abs(srams[role][0] - core[0]) < TINY, f"{role} is not on the west edge")

    # utilization of the top region, at the target unless the macros set its width; fill cells
    # of a routed layout hold no logic and count as free
    cells, _ = cell_boxes(components, sizes, classes, settings.get("FILL_CELLS", "").split())
    region = [core[0], core[1], region_east, core[3]]
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cells if overlaps(b, region))
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in srams.values())
    utilization = cell_area / ((region[2] - region[0]) * (region[3] - region[1]) - sram_area)
    target = float(settings["PLAN_UTILIZATION"])
    check.expect(utilization <= target + UTILIZATION_BAND + TINY,
                 f"top region utilization {utilization:.3f} over {target + UTILIZATION_BAND:.2f}",
                 "top_region_utilization", round(utilization, 3))

    # keep-outs: nothing on the tiles, in their channels or in the halos; the clock strip holds
    # only buffers and inverters once placed (the repairs after the tree may use its rows), and
    # the antenna diodes beside the tiles' clock pins
    strip = [region_east, core[1], boxes[-1][2] if boxes else core[2], core[1] + float(settings["PLAN_CLOCK_STRIP"])]
    for name, master, box in cells:
        for tile_box in boxes:
            if overlaps(box, [tile_box[0] - channel, tile_box[1], tile_box[2], tile_box[3]]):
                check.expect(False, f"cell {name} on a tile or in its channel")
                break
        for role, sram in srams.items():
            if overlaps(box, [sram[0] - halo_x, sram[1] - halo_y, sram[2] + halo_x, sram[3] + halo_y]):
                check.expect(False, f"cell {name} inside the halo of {role}")
                break
    strip_cells = cells if placed is None else cell_boxes(placed, sizes, classes, settings.get("FILL_CELLS", "").split())[0]
    for name, master, box in strip_cells:
        if overlaps(box, strip) and not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", master) \
                and master != settings.get("ANTENNA_DIODE"):
            check.expect(False, f"cell {name} ({master}) in the clock strip")

    # pins by side
    sides = [("vs_", "north"), ("beam_", "west"), ("motor_", "west"), ("ahb_", "south"),
             ("scan_", "south"), ("clk", "south"), ("hclk", "south"), ("rst_n", "south")]
    south = {}
    for name, shapes in pins.items():
        shape = shapes[0]
        if shape[3] != "SIGNAL":
            check.expect(shape[0] == "TopMetal2", f"supply pin {name} on {shape[0]}, not TopMetal2")
            continue
        side = next((s for p, s in sides if name == p or (p.endswith("_") and name.startswith(p))), None)
        check.expect(side is not None, f"pin {name} has no side")
        check.expect(pin_side(shape, die) == side, f"pin {name} on the {pin_side(shape, die)} edge, not {side}")
        check.expect(shape[1] <= region_east + TINY, f"pin {name} lies past the top region")
        if side == "south":
            group = name if name in ("clk", "hclk", "rst_n") else name.split("_")[0]
            south.setdefault(group, []).append(shape[1])
    order = ["clk", "hclk", "rst_n", "scan", "ahb"]
    for west, east in zip(order, order[1:]):
        if west in south and east in south:
            check.expect(max(south[west]) < min(south[east]), f"{west} pins do not lie west of {east} pins")

    return (f"{die[2]:.2f} x {die[3]:.2f} um, aspect {aspect:.2f}, "
            f"top region {region_east - core[0]:.2f} um, utilization {utilization:.3f}")


def main():
    arguments = sys.argv[1:]
    placed_path = None
    pending = os.path.join(PROJECT, "signoff", "pending")
    if "--pending" in arguments:
        index = arguments.index("--pending")
        pending = arguments[index + 1]
        del arguments[index:index + 2]
    if "--placed" in arguments:
        index = arguments.index("--placed")
        placed_path = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 2:
        print("usage: check_floorplan.py LEVEL DEF [TILE_LEF] [--placed PLACED_DEF] [--pending FILE]")
        return 2
    level, def_path = arguments[0], arguments[1]
    settings = read_config(level)
    lefs = [os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"),
            os.path.join(SRAM_LEF, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
            os.path.join(SRAM_LEF, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
    if level == "vsc_top":
        lefs.append(arguments[2] if len(arguments) > 2 else
                    os.path.join(PROJECT, "build", "flow", "vsc_tile", "vsc_tile.lef"))
    sizes, classes = read_lef_sizes(lefs)
    die, components, pins, straps, _ = read_def(def_path)

    check = Check(level, pending)
    common_checks(check, settings, pins, die)
    if level == "vsc_tile":
        summary = check_tile(check, settings, die, components, pins, straps, sizes, classes)
    else:
        placed = read_def(placed_path)[1] if placed_path else None
        summary = check_top(check, settings, die, components, pins, sizes, classes, placed)
    return check.close(summary)


if __name__ == "__main__":
    sys.exit(main())
