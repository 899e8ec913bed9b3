#!/usr/bin/env python3
"""usage: flat_timing_summary.py SUMMARY REPORT...

Each REPORT is MODE_CORNER.txt from flat_timing.tcl, beside MODE_CORNER_registers.txt."""
import pathlib
import re
import sys

SITES = ["top", "u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"]
PAIRS = [("top", f"u_tile_{tile}") for tile in range(4)] + [(f"u_tile_{tile}", f"u_tile_{tile + 1}") for tile in range(3)]

INSERTION_MAX = 5.1
WINDOW_MAX = 0.2
SITE_OFFSET_MAX = 0.15
# SRAM clock lead over its read registers, per corner (doc/budgets.rst, section SRAM clock lead)
LEAD_WINDOW = {"slow": (0.0, 0.3), "fast": (0.0, 0.3)}
SKEW_MAX = 0.8

NUMBER = r"([-+]?\d+\.\d+)"


class ReportError(Exception):
    pass


def search(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise ReportError(f"no {what}")
    return match


def parse(path):
    text = path.read_text()
    if "flat timing: done" not in text:
        raise ReportError("the session did not finish")
    found = {"inputs": re.findall(r"^(?:netlist|parasitics): .*$", text, re.MULTILINE)}
    annotation = search(r"^annotation: unannotated drivers (\d+), unconnected (\d+), without load (\d+), "
                        r"missing (\d+), partial (\d+)$", text, "annotation line")
    found["unconnected"] = int(annotation.group(2)) + int(annotation.group(3))
    found["missing"] = int(annotation.group(4)) + int(annotation.group(5))
    found["unclocked"] = int(search(r"^registers: \d+, clk \d+, hclk \d+, no clock (-?\d+)$", text,
                                    "register count").group(1))
    found["tied_spares"] = int(search(r"^spare flops with their clock tied low: (\d+)$", text,
                                      "spare flop count").group(1))
    for label in ("setup", "hold"):
        found[label] = float(search(rf"^{label}: slack {NUMBER} from", text, f"worst {label}").group(1))
    found["sites"] = {}
    for site in SITES:
        flops = search(rf"^clock: {site} flops (\d+) min {NUMBER} mean {NUMBER} max {NUMBER} "
                       rf"from mean {NUMBER} {NUMBER}$", text, f"clock line of {site}")
        sinks = search(rf"^insertion: {site} sinks (\d+) min {NUMBER} mean {NUMBER} max {NUMBER}$",
                       text, f"insertion line of {site}")
        found["sites"][site] = {
            "mean": float(flops.group(3)),
            "offset": max(abs(float(flops.group(5))), abs(float(flops.group(6)))),
            "insertion": tuple(float(sinks.group(index)) for index in (2, 3, 4)),
            "sinks": int(sinks.group(1)),
        }
    found["window"] = float(search(rf"^clock: site means window {NUMBER}$", text, "window").group(1))
    found["insertion"] = float(search(rf"^clock: insertion {NUMBER} at", text, "insertion").group(1))
    found["late"] = float(search(rf"^clock: insertion late {NUMBER}$", text, "late insertion").group(1))
    found["skew"] = float(search(rf"^clock: skew {NUMBER} from", text, "skew").group(1))
    found["leads"] = {site: [] for site in SITES}
    for site, lead in re.findall(rf"^lead: (\S+) \S+ registers \d+ lead {NUMBER}$", text, re.MULTILINE):
        found["leads"][site].append(float(lead))
    if not any(found["leads"].values()):
        raise ReportError("no sram lead")
    hclk = search(rf"^hclk: top flops (\d+) min {NUMBER} mean {NUMBER} max {NUMBER}$", text, "hclk line")
    found["hclk"] = tuple(float(hclk.group(index)) for index in (2, 3, 4))
    found["cross"] = {}
    for label, start, end, rest in re.findall(r"^cross: (setup|hold) (\S+) (\S+) (.*)$", text, re.MULTILINE):
        if rest == "none":
            found["cross"][(label, start, end)] = None
        else:
            found["cross"][(label, start, end)] = float(search(rf"^slack {NUMBER} from", rest, "cross slack").group(1))
    if len(found["cross"]) != 2 * len(SITES) * (len(SITES) - 1):
        raise ReportError(f"{len(found['cross'])} cross lines")
    over = {site: 0 for site in SITES}
    registers = path.with_name(path.stem + "_registers.txt")
    for line in registers.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in over:
            raise ReportError(f"{registers.name}: line not understood: {line}")
        if abs(float(fields[3])) > SITE_OFFSET_MAX:
            over[fields[0]] += 1
    found["over"] = over
    return found


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    summary = pathlib.Path(sys.argv[1])
    pending = None
    names = sys.argv[2:]
    if names and names[0].startswith("--pending="):
        pending = pathlib.Path(names.pop(0).split("=", 1)[1])
    sessions = {}
    for name in names:
        path = pathlib.Path(name)
        if not path.exists():
            print(f"flat timing: {path} is missing", file=sys.stderr)
            return 1
        try:
            sessions[path.stem.replace("_", "/")] = parse(path)
        except (ReportError, ValueError, OSError) as error:
            print(f"flat timing: {path}: {error}", file=sys.stderr)
            return 1

    rows = []

    def row(figure, limit, check, cells):
        results = [check(cell) if check and cell is not None else None for cell in cells.values()]
        if any(result is False for result in results):
            verdict = "FAIL"
        elif any(result is True for result in results):
            verdict = "PASS"
        else:
            verdict = "--"
        texts = [text + (" *" if result is False else "") for text, result in
                 zip((cell[0] if cell else "none" for cell in cells.values()), results)]
        rows.append((figure, limit, texts, verdict))

    def each(function):
        return {name: function(found) for name, found in sessions.items()}

    def each_named(function):
        return {name: function(name, found) for name, found in sessions.items()}

    def at_least(limit):
        return lambda cell: cell[1] >= limit

    def at_most(limit):
        return lambda cell: cell[1] <= limit

    row("drivers without parasitics", "0", lambda cell: cell[1] == 0,
        each(lambda found: (f"{found['missing']}", found["missing"])))
    row("registers reached by no clock", "0", lambda cell: cell[1] == 0,
        each(lambda found: (f"{found['unclocked']}" + (f" ({found['tied_spares']} spares tied)"
                                                       if found["tied_spares"] else ""), found["unclocked"])))
    row("setup slack, worst path", ">= 0", at_least(0.0), each(lambda found: (f"{found['setup']:+.3f}", found["setup"])))
    row("hold slack, worst path", ">= 0", at_least(0.0), each(lambda found: (f"{found['hold']:+.3f}", found["hold"])))
    row("insertion, clk to any flop or SRAM", f"<= {INSERTION_MAX}", at_most(INSERTION_MAX),
        each(lambda found: (f"{found['insertion']:.3f}", found["insertion"])))
    row("insertion with late derate", "--", None, each(lambda found: (f"{found['late']:.3f}", found["late"])))
    for site in SITES:
        row(f"insertion {site} min/mean/max", "--", None,
            each(lambda found: ("/".join(f"{value:.2f}" for value in found["sites"][site]["insertion"]), 0)))
    for site in SITES:
        row(f"site mean {site}", "--", None,
            each(lambda found: (f"{found['sites'][site]['mean']:.3f}", found["sites"][site]["mean"])))
    row("site means window", f"<= {WINDOW_MAX}", at_most(WINDOW_MAX),
        each(lambda found: (f"{found['window']:.3f}", found["window"])))
    for site in SITES:
        row(f"flops from site mean, {site}", f"<= {SITE_OFFSET_MAX}", at_most(SITE_OFFSET_MAX),
            each(lambda found: (f"{found['sites'][site]['offset']:.3f} ({found['over'][site]} over)",
                                found["sites"][site]["offset"])))
    row("skew between any two sinks", f"<= {SKEW_MAX}", at_most(SKEW_MAX),
        each(lambda found: (f"{found['skew']:.3f}", found["skew"])))
    windows = ", ".join(f"{corner} {low} to {high}" for corner, (low, high) in LEAD_WINDOW.items())
    for site in SITES:
        def lead(name, found, site=site):
            leads = found["leads"][site]
            if not leads:
                return None
            corner = name.split("/")[-1]
            if corner not in LEAD_WINDOW:
                raise ReportError(f"no SRAM lead window for corner {corner}")
            low, high = LEAD_WINDOW[corner]
            outside = sum(1 for value in leads if not low <= value <= high)
            return (f"{min(leads):.3f}-{max(leads):.3f} ({outside} out)", outside)
        row(f"SRAM lead, {site}", windows, lambda cell: cell[1] == 0, each_named(lead))
    row("hclk top region min/mean/max", "--", None,
        each(lambda found: ("/".join(f"{value:.2f}" for value in found["hclk"]), 0)))
    def slack(found, key):
        value = found["cross"][key]
        return None if value is None else (f"{value:+.3f}", value)

    pairs = PAIRS + [(end, start) for start, end in PAIRS]
    keys = [(label, start, end) for start, end in sorted(pairs, key=lambda pair: (SITES.index(pair[0]), SITES.index(pair[1])))
            for label in ("setup", "hold")]
    keys += sorted({key for found in sessions.values() for key, value in found["cross"].items()
                    if value is not None and key[1:] not in pairs})
    for key in keys:
        row(f"{key[0]} {key[1]} to {key[2]}", ">= 0", at_least(0.0), each(lambda found: slack(found, key)))

    names = list(sessions)
    header = ["figure", "limit"] + names + ["result"]
    table = [[figure, limit] + texts + [verdict] for figure, limit, texts, verdict in rows]
    widths = [max(len(cells[column]) for cells in [header] + table) for column in range(len(header))]
    lines = ["Flat timing of vsc_top, both levels", ""]
    for found in sessions.values():
        lines += [line for line in found["inputs"] if line not in lines]
    unconnected = sorted({found["unconnected"] for found in sessions.values()})
    lines.append(f"drivers with no net or no load, left without parasitics: {', '.join(map(str, unconnected))}")
    lines.append("")
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for cells in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append("Clock figures are the mean of early and late arrival (no derate); a * marks a miss.")
    judged = [row for row in rows if row[3] != "--"]
    failed = [row for row in judged if row[3] == "FAIL"]
    lines.append(f"flat timing: {len(judged)} rows judged, {len(judged) - len(failed)} pass, {len(failed)} fail")
    summary.write_text("\n".join(lines) + "\n")
    print(lines[-1])

    # misses pass only while a pending row lists them, and such a row must go once none is left
    if pending is None:
        return 0
    listed = any(line.split(maxsplit=1)[:1] == ["flat_timing"] for line in pending.read_text().splitlines())
    if failed and not listed:
        print(f"flat timing: {len(failed)} rows fail and {pending} has no flat_timing row", file=sys.stderr)
        return 1
    if listed and not failed:
        print(f"flat timing: nothing fails, remove the flat_timing row from {pending}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
