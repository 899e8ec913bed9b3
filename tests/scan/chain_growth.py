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


def parse_insert(text):
    match = re.fullmatch(r"([^\s:=]+):([^\s:=]+)=(\w+)", text)
    if not match:
        sys.exit(f"chain_growth: cannot read insertion '{text}', expected AFTER:NEW[,NEW...]=CLOCK")
    after, names, clock = match.groups()
    return after, names.split(","), clock


def is_flop(flop, name):
    return flop == name or flop.startswith(f"{name}$")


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
    parser.add_argument("--insert", action="append", default=[],
                        help="new flops by instance name, in this order right after the released flop AFTER "
                             "on a chain of CLOCK, as AFTER:NEW[,NEW...]=CLOCK")
    args = parser.parse_args()
    groups = [parse_group(text) for text in args.group]
    inserts = [parse_insert(text) for text in args.insert]
    inserted = [(name, index) for index, (_, names, _) in enumerate(inserts) for name in names]

    before = chains(args.released, args, args.part if args.released_part is None else args.released_part)
    after = chains(args.patched, args, args.part)
    errors = []
    if len(before) != len(after):
        sys.exit(f"chain_growth: {len(before)} chains before, {len(after)} after")

    released = {flop for flops, _ in before for flop in flops}
    placed = {name: [] for name, _, _ in groups}
    placed_inserts = [[] for _ in inserts]
    for chain, ((old, _), (new, roots)) in enumerate(zip(before, after)):
        added = [flop for flop in new if flop not in released]
        kept = [flop for flop in new if flop in released]
        if kept != old:
            errors.append(f"chain {chain}: the released flops are not all there in their order")

        # the new bits of each register must sit side by side in a chain of their own clock
        names = []
        chain_inserts = []
        for flop in added:
            index = next((index for name, index in inserted if is_flop(flop, name)), None)
            if index is not None:
                placed_inserts[index].append((chain, flop))
                if index not in chain_inserts:
                    chain_inserts.append(index)
                continue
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
        for index in chain_inserts:
            clock = inserts[index][2]
            if roots != {clock}:
                errors.append(f"chain {chain}: {', '.join(inserts[index][1])} on a chain of "
                              f"{', '.join(sorted(map(str, roots)))}, not {clock}")
        expected = sum(len(bits) for group, bits, _ in groups if group in names)
        expected += sum(len(inserts[index][1]) for index in chain_inserts)
        listed = names + [name for index in chain_inserts for name in inserts[index][1]]
        print(f"chain {chain}: {len(old)} -> {len(new)} flops on {', '.join(sorted(map(str, roots)))}, "
              f"{len(new) - len(old):+d} ({', '.join(listed) or 'no new register'})")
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

    # inserted flops must follow their released flop directly, in order, ahead of its released successor
    for (after_name, names, _), found in zip(inserts, placed_inserts):
        label = ", ".join(names)
        if len(found) != len(names) or not all(any(is_flop(flop, name) for _, flop in found) for name in names):
            errors.append(f"{label}: {len(found)} of {len(names)} new flops on the chains")
            continue
        chain = found[0][0]
        if any(number != chain for number, _ in found):
            errors.append(f"{label}: the new flops are not on one chain")
            continue
        old, new = before[chain][0], after[chain][0]
        anchors = [position for position, flop in enumerate(new) if is_flop(flop, after_name)]
        if len(anchors) != 1:
            errors.append(f"{label}: {after_name} is not on chain {chain}")
            continue
        start = anchors[0] + 1
        old_next = old[old.index(new[anchors[0]]) + 1:][:1]
        new_next = new[start + len(names):][:1]
        print(f"chain {chain}: {', '.join(new[start:start + len(names)])} after {new[anchors[0]]}, "
              f"ahead of {(new_next or ['scan_out'])[0]}")
        if not all(is_flop(flop, name) for flop, name in zip(new[start:start + len(names)], names)):
            errors.append(f"{label}: not in this order right after {after_name}")
        elif new_next != old_next:
            errors.append(f"{label}: followed by {(new_next or ['scan_out'])[0]}, "
                          f"released {(old_next or ['scan_out'])[0]}")

    total = sum(len(new) for new, _ in after) - sum(len(old) for old, _ in before)
    print(f"chain growth: {total:+d} flops in {len(groups)} registers"
          + (f" and {len(inserted)} inserted flops" if inserts else ""))
    for error in errors:
        print(f"chain growth: {error}")
    if errors:
        print(f"chain growth: FAIL, {len(errors)} errors")
        return 1
    print("chain growth: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
