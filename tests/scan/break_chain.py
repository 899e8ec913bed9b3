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


def splice(args):
    netlist = Netlist(args.netlist, args.models, args.part)
    flops = trace_chain(netlist, args.chains[0], args.scan_in)[0]
    victim = flops[len(flops) // 2]
    if "/" in victim:
        sys.exit(f"break_chain: {victim} lies in a block, not in {args.netlist}")
    if args.splice in flops:
        sys.exit(f"break_chain: {args.splice} is on chain {args.chains[0]} already")

    # the chain's scan data goes through the flop, whose output was open
    with open(args.netlist) as handle:
        text = handle.read()
    net = f"{args.splice}_spliced"
    victim_span = scan_data_span(text, victim)
    flop_span = scan_data_span(text, args.splice)
    chain_net = text[victim_span[0]:victim_span[1]]
    edits = sorted([(victim_span, net), (flop_span, chain_net)], reverse=True)
    for (start, end), value in edits:
        text = text[:start] + value + text[end:]
    start = text.find(f" {args.splice} (")
    end = text.index(";", start)
    text = text[:end - 1] + f",\n    .Q({net})" + text[end - 1:]
    header = text.index(");") + 2
    text = text[:header] + f"\n wire {net};" + text[header:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_chain: {args.splice} spliced into chain {args.chains[0]} ahead of {victim}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", action="append", default=[])
    parser.add_argument("--scan-in", default="west_scan_in")
    parser.add_argument("--chains", nargs=2, type=int, default=[0, 1])
    parser.add_argument("--splice", help="flop put into the first chain ahead of its middle flop, "
                                         "instead of crossing the two chains")
    args = parser.parse_args()
    if args.splice:
        return splice(args)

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
