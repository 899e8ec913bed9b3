#!/usr/bin/env python3
"""Usage: rc_fit.py DEF SPEF [SPEF ...] [--min-length UM] [--json OUT]"""

import argparse
import json
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_layer(name, generated):
    if name in generated:
        return generated[name]
    match = re.match(r"(TopVia\d|Via\d)", name)
    return (match.group(1), 1) if match else (None, 1)


def parse_def(path):
    nets = {}
    generated = {}
    units = 1000.0
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                section = "vias"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END VIAS") or line.startswith("END NETS"):
                section = None
            elif section == "vias" and line.lstrip().startswith("- "):
                name = line.split()[1]
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                generated[name] = (layers.group(1), cuts)
            elif section == "nets":
                text.append(line)

    for record in "".join(text).split(";"):
        record = record.strip()
        if not record.startswith("- "):
            continue
        name = record.split()[1]
        clock = "+ USE CLOCK" in record
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0.0)
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s", record, maxsplit=1)
        if len(routed) < 2:
            continue
        for piece in re.split(r"\bNEW\s", routed[1]):
            piece = re.split(r"\s\+ ", piece)[0]
            words = piece.split()
            if not words or words[0] not in lengths:
                continue
            layer = words[0]
            body = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            last = None
            for x, y in POINT.findall(body):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            for word in re.sub(r"\([^)]*\)", " ", body).split()[1:]:
                cut, count = via_layer(word, generated)
                if cut in vias:
                    vias[cut] += 1.0 / count
        nets[name] = {"clock": clock, "lengths": lengths, "vias": vias}
    return nets


def parse_spef(path):
    names = {}
    totals = {}
    cap_unit = 1.0
    res_unit = 1.0
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    rscale = {"OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                res_unit = float(value) * rscale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = [0.0, float(words[2]) * cap_unit]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) < 2:
                    section = None
                    continue
                names[words[0]] = words[1].strip().replace("\\", "")
            elif section == "res" and line.strip():
                totals[net][0] += float(line.split()[3]) * res_unit
    return totals


def fit(rows, values, columns):
    matrix = np.array(rows)
    target = np.array(values)
    used = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() > 0]
    coefficients = np.zeros(matrix.shape[1])
    solution, *_ = np.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients[used] = solution
    predicted = matrix @ coefficients
    error = (predicted - target) / np.maximum(target, 1e-30)
    return dict(zip(columns, coefficients)), error


def summary(error):
    if len(error) == 0:
        return "no nets"
    return "median |err| %.1f%%, 90th %.1f%%, mean %.1f%%" % (
        100 * np.median(np.abs(error)), 100 * np.percentile(np.abs(error), 90), 100 * np.mean(error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--json")
    args = parser.parse_args()

    nets = parse_def(args.def_file)
    results = {}
    for spef in args.spef:
        totals = parse_spef(spef)
        results[spef] = {}
        for kind in ("signal", "clock"):
            chosen = [name for name, net in nets.items()
                      if net["clock"] == (kind == "clock") and name.replace("\\", "") in totals
                      and sum(net["lengths"].values()) >= args.min_length]
            lengths = [[nets[name]["lengths"][layer] for layer in LAYERS] for name in chosen]
            vias = [[nets[name]["vias"][cut] for cut in CUTS] for name in chosen]
            resistance = [totals[name.replace("\\", "")][0] for name in chosen]
            capacitance = [totals[name.replace("\\", "")][1] for name in chosen]
            total_length = [[sum(row)] for row in lengths]

            layer_r, r_error = fit([a + b for a, b in zip(lengths, vias)], resistance, LAYERS + CUTS)
            layer_c, c_error = fit(lengths, capacitance, LAYERS)
            wire_r, wr_error = fit(total_length, resistance, ["wire"])
            wire_c, wc_error = fit(total_length, capacitance, ["wire"])
            usage = np.array(lengths).sum(axis=0) if lengths else np.zeros(len(LAYERS))
            results[spef][kind] = {
                "nets": len(chosen),
                "length_um": dict(zip(LAYERS, usage.tolist())),
                "vias": dict(zip(CUTS, np.array(vias).sum(axis=0).tolist() if vias else [0] * len(CUTS))),
                "layer_r_ohm": layer_r, "layer_c_pf": layer_c,
                "wire_r_ohm": wire_r["wire"], "wire_c_pf": wire_c["wire"],
                "spread": {"layer_r": summary(r_error), "layer_c": summary(c_error),
                           "wire_r": summary(wr_error), "wire_c": summary(wc_error)},
            }

    for spef, kinds in results.items():
        print(spef)
        for kind, result in kinds.items():
            print("  %s: %d nets, length by layer (um): %s" % (
                kind, result["nets"], " ".join("%s=%.0f" % item for item in result["length_um"].items())))
            for layer in LAYERS:
                if result["length_um"][layer] > 0:
                    print("    %-9s R %8.4f ohm/um  C %8.5f fF/um" % (
                        layer, result["layer_r_ohm"][layer], 1e3 * result["layer_c_pf"][layer]))
            for cut in CUTS:
                if result["vias"][cut] > 0:
                    print("    %-9s R %8.3f ohm/cut (%d cuts)" % (cut, result["layer_r_ohm"][cut], result["vias"][cut]))
            print("    wire      R %8.4f ohm/um  C %8.5f fF/um" % (result["wire_r_ohm"], 1e3 * result["wire_c_pf"]))
            for key, text in result["spread"].items():
                print("    spread %-8s %s" % (key, text))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)


if __name__ == "__main__":
    sys.exit(main())
