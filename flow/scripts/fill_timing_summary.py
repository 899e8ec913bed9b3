#!/usr/bin/env python3
"""usage: fill_timing_summary.py SUMMARY FOLDER --level NAME=SIGNOFF_REPORT:ROUTED_DEF ... [options]

FOLDER holds for each level the fill shapes and their log, the extraction logs and SPEFs
without and with fill, and a report of fill_timing.tcl for each case, mode and corner."""
import argparse
import json
import pathlib
import re
import sys

CASES = ("without", "with")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = ("setup", "hold")
# endpoints with less slack than this without fill count as near critical
NEAR = 1.0
NUMBER = r"([-+]?\d+\.\d+)"
# a wire in a net's routing, as against a via placed on a layer
WIRE = re.compile(r"\b(Metal\d|TopMetal\d)(?: \d+)? \( \S+ \S+ \) (?:\(|RECT)")


class ReportError(Exception):
    pass


def search(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise ReportError(f"no {what}")
    return match


def plain(name):
    return name.replace("\\", "")


def parse_report(path):
    if not path.exists():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    if "fill timing: done" not in text:
        raise ReportError(f"{path}: the session did not finish")
    if not re.search(r"^annotation: without load \d+, missing 0$", text, re.MULTILINE):
        raise ReportError(f"{path}: nets without parasitics")
    found = {"parasitics": search(r"^parasitics: (\S+)$", text, "parasitics line").group(1)}
    for side in SIDES:
        found[side] = float(search(rf"^worst {side} {NUMBER}$", text, f"worst {side}").group(1))
        paths = re.findall(rf"^{side} (\d+) slack {NUMBER} from (\S+) to (\S+)\nnets: (.*)$", text, re.MULTILINE)
        if [int(rank) for rank, *_ in paths] != list(range(1, 11)):
            raise ReportError(f"{path}: {len(paths)} {side} paths, not ranks 1 to 10")
        found[f"{side}_paths"] = [(float(slack), start, end, nets.split()) for _, slack, start, end, nets in paths]
        if abs(found[f"{side}_paths"][0][0] - found[side]) > 1e-4:
            raise ReportError(f"{path}: worst {side} {found[side]} is not that of its worst path")
    return found


def parse_ends(path):
    if not path.exists():
        raise ReportError(f"{path}: missing")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[0] not in SIDES:
            raise ReportError(f"{path}:{number}: not understood")
        ends[(words[0], words[2])] = (float(words[1]), words[3])
    if not ends:
        raise ReportError(f"{path}: no endpoint")
    return ends


def spef_totals(path):
    """total capacitance of every net in pF, by its plain name"""
    names = {}
    totals = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                totals[plain(names.get(key, key))] = float(total) * scale
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if scale is None or not totals:
        raise ReportError(f"{path}: no C_UNIT or no net")
    return totals


def net_layers(path, wanted):
    """layers of each wanted net's wires, from the routed DEF"""
    layers = {}
    current = None
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            if section != "NETS":
                continue
            if line.startswith("    - "):
                current = plain(line.split()[1])
                current = current if current in wanted else None
            if current:
                for layer in WIRE.findall(line):
                    layers.setdefault(current, set()).add(layer)
    return layers


def level_fill(folder, name):
    log = folder / "shapes.log"
    if not log.exists():
        raise ReportError(f"{log}: missing")
    rows = re.findall(r"^fill: \S+ (\S+) shapes (\d+) boxes (\d+) area (\S+) um2 (extracted|left out)$",
                      log.read_text(), re.MULTILINE)
    if len(rows) != 9:
        raise ReportError(f"{log}: {len(rows)} layer lines, not 9")
    boxes = sum(int(row[2]) for row in rows)
    shapes_file = folder / "shapes.txt"
    lines = sum(1 for _ in open(shapes_file)) if shapes_file.exists() else -1
    if lines != boxes:
        raise ReportError(f"{shapes_file}: {lines} boxes, the log gives {boxes}")
    for case, expected in (("without", 0), ("with", boxes)):
        extraction = folder / f"{case}.log"
        if not extraction.exists():
            raise ReportError(f"{extraction}: missing")
        total = int(search(r"^fill boxes: total (\d+)$", extraction.read_text(), f"fill count in {extraction}").group(1))
        if total != expected:
            raise ReportError(f"{extraction}: {total} fill boxes extracted, not {expected}")
    if boxes == 0:
        raise ReportError(f"{name}: no fill box on a routing layer")
    return rows, boxes


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("summary", type=pathlib.Path)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--level", action="append", required=True, help="NAME=SIGNOFF_REPORT:ROUTED_DEF")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--slack-min", type=float, default=0.0)
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="largest difference in ns between sign-off and the timing without fill")
    options = parser.parse_args()

    lines = []
    faults = []
    failing = []
    rows = 0

    def say(text=""):
        lines.append(text)
        print(text)

    for entry in options.level:
        name, rest = entry.split("=", 1)
        report_json, routed = rest.split(":", 1)
        folder = options.folder / name
        try:
            figures = json.loads(pathlib.Path(report_json).read_text())["figures"]
            fill, boxes = level_fill(folder, name)
            without = spef_totals(folder / "without.spef")
            with_fill = spef_totals(folder / "with.spef")
        except (ReportError, OSError, KeyError, ValueError) as error:
            faults.append(f"{name}: {error}")
            continue

        say(f"level {name}, {boxes} fill boxes extracted")
        for layer, shapes, count, area, state in fill:
            say(f"  fill {layer:<10} {int(shapes):>8} shapes {float(area):>11.1f} um2 {state}")
        if set(without) != set(with_fill):
            faults.append(f"{name}: the two extractions hold different nets")
            continue
        added = {net: with_fill[net] - without[net] for net in without}
        total_without = sum(without.values())
        total_with = sum(with_fill.values())
        say(f"  capacitance {total_without:.3f} pF without fill, {total_with:.3f} pF with ({total_with - total_without:+.3f} pF)")
        ranked = sorted(added, key=added.get, reverse=True)
        for net in ranked[:5]:
            say(f"  added {added[net] * 1e3:+.2f} fF on {net} ({without[net] * 1e3:.2f} to {with_fill[net] * 1e3:.2f} fF)")

        say(f"  {'mode':<6}{'corner':<7}{'setup':>9}{'with':>9}{'hold':>9}{'with':>9}   sign-off setup, hold")
        biggest = near = None
        below = []
        for mode in options.modes:
            for corner in options.corners:
                full = CORNERS[corner]
                found = {}
                try:
                    for case in CASES:
                        base = folder / case / f"{mode}_{corner}"
                        found[case] = parse_report(base.with_suffix(".txt"))
                        found[case]["ends"] = parse_ends(folder / case / f"{mode}_{corner}_ends.txt")
                    signoff = {side: figures[f"{side}_slack_{mode}_{full}_ns"] for side in SIDES}
                except (ReportError, KeyError) as error:
                    faults.append(f"{name} {mode} {corner}: {error}")
                    continue
                rows += 1
                gaps = [found["without"][side] - signoff[side] for side in SIDES]
                say(f"  {mode:<6}{corner:<7}{found['without']['setup']:>+9.4f}{found['with']['setup']:>+9.4f}"
                    f"{found['without']['hold']:>+9.4f}{found['with']['hold']:>+9.4f}"
                    f"   {signoff['setup']:+.4f}, {signoff['hold']:+.4f} ({gaps[0]:+.4f}, {gaps[1]:+.4f})")
                for side in SIDES:
                    for case in CASES:
                        slacks = " ".join(f"{path[0]:+.3f}" for path in found[case][f"{side}_paths"])
                        say(f"    ten worst {side:<5} {case:<7} {slacks}")
                if max(abs(gap) for gap in gaps) > options.tolerance:
                    faults.append(f"{name} {mode} {corner}: without fill {gaps[0]:+.4f}/{gaps[1]:+.4f} ns off sign-off")

                # the largest change at one endpoint, and the paths that end below the limit
                before, after = found["without"]["ends"], found["with"]["ends"]
                if set(before) != set(after):
                    faults.append(f"{name} {mode} {corner}: the cases time different endpoints")
                for key in before.keys() & after.keys():
                    change = after[key][0] - before[key][0]
                    entry = (change, mode, corner, key, before[key][0], after[key][0], after[key][1])
                    if biggest is None or abs(change) > abs(biggest[0]):
                        biggest = entry
                    if before[key][0] < NEAR and (near is None or abs(change) > abs(near[0])):
                        near = entry
                for side in SIDES:
                    if found["with"][side] < options.slack_min:
                        failing.append(f"{name} {mode} {corner} {side} {found['with'][side]:+.4f}")
                        below.extend((mode, corner, side) + path for path in found["with"][f"{side}_paths"]
                                     if path[0] < options.slack_min)
        for label, entry in (("largest change", biggest), (f"largest change below {NEAR:.0f} ns", near)):
            if entry:
                change, mode, corner, (side, end), was, now, start = entry
                say(f"  {label} {change:+.4f} ns, {mode} {corner} {side} from {start} to {end} ({was:+.4f} to {now:+.4f})")

        # the nets of each path below the limit that gained most, for the fill stage to keep away from
        layers = net_layers(routed, {plain(net) for *_, nets in below for net in nets}) if below else {}
        for mode, corner, side, slack, start, end, nets in below:
            say(f"  below {options.slack_min:+.3f}: {mode} {corner} {side} {slack:+.4f} from {start} to {end}")
            for net in sorted(map(plain, nets), key=lambda net: added.get(net, 0), reverse=True)[:3]:
                say(f"    {net} {added.get(net, 0) * 1e3:+.2f} fF on {', '.join(sorted(layers.get(net, []))) or 'no wire'}")
        say()

    judged = rows
    say(f"fill timing: {judged} mode and corner rows judged, {len(failing)} below {options.slack_min:+.3f} ns, "
        f"{len(faults)} faults")
    for fault in faults:
        say(f"fault: {fault}")
    for row in failing:
        say(f"fail: {row}")
    options.summary.parent.mkdir(parents=True, exist_ok=True)
    options.summary.write_text("\n".join(lines) + "\n")
    if faults or failing or judged == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
