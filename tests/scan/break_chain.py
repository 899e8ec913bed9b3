import argparse
import re
import sys

from trace_chains import Netlist, trace_chain


def scan_data_span(text, name):
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    start = text.find(f" {token} (")
    if start < 0:
        sys.exit(f"break_chain: {name} not found")
    end = text.index(";", start)
    match = re.search(r"\.SCD\((\\\S+ |[^)]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", action="append", default=[])
    parser.add_argument("--scan-in", default="west_scan_in")
    parser.add_argument("--chains", nargs=2, type=int, default=[0, 1])
    args = parser.parse_args()

    # the middle flops of two chains swap their scan inputs, so each chain runs on into the
    # other's second half
    netlist = Netlist(args.netlist, args.models, args.part)
    victims = []
    for chain in args.chains:
        flops = trace_chain(netlist, chain, args.scan_in)[0]
        victims.append(flops[len(flops) // 2])
    for name in victims:
        if "/" in name:
            sys.exit(f"break_chain: {name} lies in a block, not in {args.netlist}")

    with open(args.netlist) as handle:
        text = handle.read()
    spans = sorted(scan_data_span(text, name) for name in victims)
    first = text[spans[0][0]:spans[0][1]]
    second = text[spans[1][0]:spans[1][1]]
    text = text[:spans[0][0]] + second + text[spans[0][1]:spans[1][0]] + first + text[spans[1][1]:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_chain: SCD of {victims[0]} and {victims[1]} swapped")


if __name__ == "__main__":
    main()
