import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MODE_GATE = re.compile(r"sg13g2_and2_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
MODE_PORT = "scan_mode"
SPARE_TIED = ("CLK", "D", "SCD", "SCE", "RESET_B")

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_pin_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    continue
                match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
                if match and module:
                    outputs[module].add(match.group(1))
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"module\s+(\w+)", text).group(1)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    widths = {}
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"(input|output) (?:\[(\d+):(\d+)\] )?(\w+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                widths[name] = (int(high), int(low))
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("wire "):
            continue
        match = re.match(rf"assign ({IDENT}) = ({IDENT})$", statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(rf"(\w+) ({IDENT}) \((.*)\)$", statement)
        if not match:
            sys.exit(f"trace_chains: cannot read '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, nets in re.findall(rf"\.(\w+)\(\s*(\{{[^}}]*\}}|{IDENT})?\s*\)", pins):
            if nets.startswith("{"):
                connections[pin] = [net_name(net) for net in nets[1:-1].split(",")]
            elif nets:
                connections[pin] = [net_name(nets)]
        instances[net_name(name)] = (master, connections)
    return module, ports, widths, instances, aliases


def pin_bits(pin, nets, widths):
    """Pin bits of a connection, paired with their nets; a bus comes most significant first."""
    if pin in widths:
        high, low = widths[pin]
        bits = [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
        if len(nets) == 1 and len(bits) > 1:
            nets = [f"{nets[0]}[{bit}]" for bit in range(high, low - 1, -1)]
        return list(zip(bits, nets))
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Netlist:
    def __init__(self, path, model_paths, part_paths=()):
        _, self.ports, _, top_instances, aliases = read_netlist(path)
        parts = {}
        for part_path in part_paths:
            module, *part = read_netlist(part_path)
            parts[module] = part
        self.parent = {}

        # instances of a part are taken apart into its cells, named below the instance
        instances = {}
        for name, (master, connections) in top_instances.items():
            if master not in parts:
                bits = [pair for pin, nets in connections.items() for pair in pin_bits(pin, nets, {})]
                instances[name] = (master, dict(bits))
                continue
            part_ports, part_widths, part_instances, part_aliases = parts[master]
            outside = {}
            for pin, nets in connections.items():
                outside.update(pin_bits(pin, nets, part_widths))

            def inside(net, name=name, outside=outside):
                return outside.get(net, f"{name}/{net}")

            for cell, (cell_master, cell_connections) in part_instances.items():
                bits = [pair for pin, nets in cell_connections.items() for pair in pin_bits(pin, nets, {})]
                instances[f"{name}/{cell}"] = (cell_master, {pin: inside(net) for pin, net in bits})
            for port, source in part_aliases.items():
                self.join(inside(port), inside(source))
        for port, source in aliases.items():
            self.join(port, source)

        outputs = read_pin_directions(model_paths)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            if master not in outputs:
                sys.exit(f"trace_chains: no model for {master}")
            connections = {pin: self.find(net) for pin, net in connections.items()}
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[self.find(port)].append((None, port))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first in self.ports:
            self.parent[second] = first
        else:
            self.parent[first] = second

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def forward(self, net):
        """The scan pins, lockup latches and ports that a net reaches through buffers."""
        reached = []
        pending = [(net, False)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in self.loads[net]:
                if name is None:
                    reached.append(("port", pin, inverted))
                    continue
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    reached.append(("flop", name, inverted))
                elif LOCKUP.match(master) and pin == "D":
                    reached.append(("lockup", name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.pin(name, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pin(name, "Y"), not inverted))
                elif MODE_GATE.match(master) and pin in ("A", "B"):
                    other = self.pin(name, "B" if pin == "A" else "A")
                    if self.backward(other) == (MODE_PORT, False):
                        pending.append((self.pin(name, "X"), inverted))
        return reached

    def backward(self, net):
        """Source of a net through buffers and inverters: a port bit, a constant or None."""
        inverted = False
        seen = set()
        while net not in self.ports:
            if net not in self.driver or net in seen:
                return None, inverted
            seen.add(net)
            name, _ = self.driver[net]
            master = self.master(name)
            if master in TIE:
                return TIE[master], inverted
            if BUFFER.match(master):
                net = self.pin(name, "A")
            elif INVERTER.match(master):
                net = self.pin(name, "A")
                inverted = not inverted
            else:
                return None, inverted
        return net, inverted

    def clock_root(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        seen = set()
        while net not in self.ports:
            if net not in self.driver:
                return None
            if net in seen:
                sys.exit(f"trace_chains: clock net {net} drives itself")
            seen.add(net)
            name, _ = self.driver[net]
            master = self.master(name)
            if CLOCK_GATE.match(master):
                net = self.pin(name, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin(name, "A")
            else:
                return None
        return net

    def clock_is_gated(self, net):
        seen = set()
        while net not in self.ports:
            if net not in self.driver:
                return True
            if net in seen:
                sys.exit(f"trace_chains: clock net {net} drives itself")
            seen.add(net)
            name, _ = self.driver[net]
            master = self.master(name)
            if CLOCK_GATE.match(master):
                return True
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return True
            net = self.pin(name, "A")
        return False


def trace_chain(netlist, chain, scan_in="west_scan_in"):
    net = netlist.find(f"{scan_in}[{chain}]")
    flops = []
    inversions = []
    lockups = 0
    inverted = False
    while True:
        reached = [item for item in netlist.forward(net) if item[0] != "port" or "scan_out" in item[1]]
        if len(reached) != 1:
            names = ", ".join(item[1] for item in reached) or "nothing"
            sys.exit(f"trace_chains: chain {chain} reaches {names} after {len(flops)} flops")
        kind, name, step_inverted = reached[0]
        inverted ^= step_inverted
        if kind == "port":
            return flops, inversions, lockups, name, inverted
        if kind == "lockup":
            lockups += 1
            net = netlist.pin(name, "Q")
            continue
        if name in flops:
            sys.exit(f"trace_chains: chain {chain} loops at {name}")
        flops.append(name)
        inversions.append(inverted)
        inverted = False
        net = netlist.pin(name, "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--part", action="append", default=[],
                        help="netlist of a block whose instances are traced through")
    parser.add_argument("--scan-in", default="west_scan_in")
    parser.add_argument("--held", nargs="*", default=[],
                        help="ports that the testbench holds, so no capture from them is known")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name start of spare flops, which may stay off the chains when every input is tied low")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.models, args.part)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    chain_count = sum(1 for port in netlist.ports if port.startswith(f"{args.scan_in}["))

    chains = [trace_chain(netlist, chain, args.scan_in) for chain in range(chain_count)]
    chained = set()
    for flops, *_ in chains:
        chained.update(flops)

    # spare flops off the chains count as chained only with clock, data, scan and reset tied low
    spares = set()
    for name in scan_flops - chained:
        if not name.split("/")[-1].startswith(args.spare_prefix):
            continue
        if all(netlist.backward(netlist.pin(name, pin)) == (0, False) for pin in SPARE_TIED):
            spares.add(name)
    chained.update(spares)
    clocks = [{netlist.clock_root(netlist.pin(name, "CLK")) for name in flops} for flops, *_ in chains]

    # flops whose capture the testbench can predict: data straight from a port or a tie,
    # on the free-running clock
    known = []
    for chain, (flops, *_rest) in enumerate(chains):
        for position, name in enumerate(flops):
            if netlist.clock_is_gated(netlist.pin(name, "CLK")):
                continue
            source, inverted = netlist.backward(netlist.pin(name, "D"))
            if source is None or source == "clk" or "scan" in str(source) or source in args.held:
                continue
            known.append((chain, position, source, inverted, name))

    lines = [
        f"localparam int chain_count = {chain_count};",
        f"localparam int scan_flop_count = {len(scan_flops)};",
        f"localparam int unchained_flops = {len(scan_flops - chained)};",
        "localparam int chain_length [chain_count] = '{"
        + ", ".join(str(len(flops)) for flops, *_ in chains) + "};",
        "localparam int chain_lockups [chain_count] = '{"
        + ", ".join(str(lockups) for _, _, lockups, _, _ in chains) + "};",
        "localparam int chain_end [chain_count] = '{"
        + ", ".join(re.search(r"\[(\d+)\]", end).group(1) for _, _, _, end, _ in chains) + "};",
        "localparam int chain_inversions [chain_count] = '{"
        + ", ".join(str(sum(inversions) + int(tail)) for _, inversions, _, _, tail in chains) + "};",
        "localparam int chain_clocks [chain_count] = '{"
        + ", ".join(str(len(roots)) for roots in clocks) + "};",
        f"localparam int known_count = {len(known)};",
        "localparam int known_chain [known_count] = '{"
        + ", ".join(str(item[0]) for item in known) + "};",
        "localparam int known_position [known_count] = '{"
        + ", ".join(str(item[1]) for item in known) + "};",
        "",
        "function automatic logic known_value(int index);",
        "  case (index)",
    ]
    for index, (_, _, source, inverted, _) in enumerate(known):
        value = f"1'b{source}" if isinstance(source, int) else source
        lines.append(f"    {index}: return {'~' if inverted else ''}{value};")
    lines += [
        "    default: return 1'bx;",
        "  endcase",
        "endfunction",
        "",
        "task automatic drive_known(int index, logic value);",
        "  case (index)",
    ]
    for index, (_, _, source, inverted, _) in enumerate(known):
        if isinstance(source, str):
            lines.append(f"    {index}: {source} = {'~' if inverted else ''}value;")
    lines += [
        "    default: ;",
        "  endcase",
        "endtask",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for chain, (flops, inversions, lockups, end, tail) in enumerate(chains):
        roots = ", ".join(sorted(str(root) for root in clocks[chain]))
        print(f"chain {chain}: {args.scan_in}[{chain}] -> {len(flops)} flops on {roots}, "
              f"{lockups} lockup latch -> {end}, last {flops[-1] if flops else 'none'}")
    print(f"scan flops {len(scan_flops)}, on chains {len(chained) - len(spares)}, "
          f"spare flops tied low {len(spares)}, known captures {len(known)}")


if __name__ == "__main__":
    main()
