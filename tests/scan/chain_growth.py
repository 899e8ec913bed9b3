import argparse
import re
import sys

from trace_chains import Netlist, trace_chain


def parse_group(text):
    match = re.fullmatch(r"([\w.]+)\[(\d+):(\d+)\]=(\w+)", text)
    if not match:
        sys.exit(f"chain_growth: cannot read group '{text}', expected NAME[HIGH:LOW]=CLOCK")
    name, high, low, clock = match.groups()
    return name, set(range(int(low), int(high) + 1)), clock


def group_of(flop, groups):
    for name, bits, _ in groups:
        match = re.match(rf"{re.escape(name)}\[(\d+)\]", flop)
        if match and int(match.group(1)) in bits:
            return name, int(match.group(1))
    return None, None


def chains(path, args, parts):
    netlist = Netlist(path, args.models, parts)
    count = sum(1 for port in netlist.ports if port.startswith(f"{args.scan_in}["))
    traced = []
    for chain in range(count):
        flops = trace_chain(netlist, chain, args.scan_in)[0]
        roots = {netlist.clock_root(netlist.pin(name, "CLK")) for name in flops}
        traced.append((flops, roots))
    return traced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--part", action="append", default=[])
    parser.add_argument("--released-part", action="append",
                        help="block netlist of the released design, where it differs from --part")
    parser.add_argument("--scan-in", default="west_scan_in")
    parser.add_argument("--group", action="append", default=[],
                        help="new register bits and their clock, as NAME[HIGH:LOW]=CLOCK; with none, "
                             "the chains must come back exactly as released")
    args = parser.parse_args()
    groups = [parse_group(text) for text in args.group]

    before = chains(args.released, args, args.part if args.released_part is None else args.released_part)
    after = chains(args.patched, args, args.part)
    errors = []
    if len(before) != len(after):
        sys.exit(f"chain_growth: {len(before)} chains before, {len(after)} after")

    released = {flop for flops, _ in before for flop in flops}
    placed = {name: [] for name, _, _ in groups}
    for chain, ((old, _), (new, roots)) in enumerate(zip(before, after)):
        added = [flop for flop in new if flop not in released]
        kept = [flop for flop in new if flop in released]
        if kept != old:
            errors.append(f"chain {chain}: the released flops are not all there in their order")

        # the new bits of each register must sit side by side in a chain of their own clock
        names = []
        for flop in added:
            name, bit = group_of(flop, groups)
            if name is None:
                errors.append(f"chain {chain}: {flop} belongs to no new register")
                continue
            placed[name].append((chain, new.index(flop), bit))
            if name not in names:
                names.append(name)
        for name in names:
            clock = next(clock for group, _, clock in groups if group == name)
            if roots != {clock}:
                errors.append(f"chain {chain}: {name} on a chain of {', '.join(sorted(map(str, roots)))}, not {clock}")
        expected = sum(len(bits) for group, bits, _ in groups if group in names)
        print(f"chain {chain}: {len(old)} -> {len(new)} flops on {', '.join(sorted(map(str, roots)))}, "
              f"{len(new) - len(old):+d} ({', '.join(names) or 'no new register'})")
        if len(new) - len(old) != expected:
            errors.append(f"chain {chain}: grew by {len(new) - len(old)}, expected {expected}")

    for name, bits, _ in groups:
        found = placed[name]
        if {bit for _, _, bit in found} != bits or len(found) != len(bits):
            errors.append(f"{name}: {len(found)} of {len(bits)} new bits on the chains")
            continue
        chain_numbers = {chain for chain, _, _ in found}
        positions = sorted(position for _, position, _ in found)
        if len(chain_numbers) != 1 or positions[-1] - positions[0] != len(positions) - 1:
            errors.append(f"{name}: the new bits are not side by side in one chain")

    total = sum(len(new) for new, _ in after) - sum(len(old) for old, _ in before)
    print(f"chain growth: {total:+d} flops in {len(groups)} registers")
    for error in errors:
        print(f"chain growth: {error}")
    if errors:
        print(f"chain growth: FAIL, {len(errors)} errors")
        return 1
    print("chain growth: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
