#!/usr/bin/env python3
"""Derive a functional patch for a routed database from two synthesized netlists.

Registers of the released and the patched netlist are paired by name. Every register,
macro and output port input is given a structural hash of its fan-in cone, down to
register and macro outputs, input ports and constants, with buffers taken as wires and
drive strengths ignored. Inputs whose hash differs, and every input of a new register,
are changed. Their cones are taken from the patched netlist, except where a net hashes
equal to a net of the released netlist whose driving cell still stands in the routed
netlist: that net is reused. The result is a Tcl list of edits for the layout script,
and a summary in JSON.
"""
import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},;.\[\]:]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return SUFFIX.sub("", instance)


def family(master):
    return re.sub(r"_\d+$", "", master)


def evaluate(function, values, mask):
    """A Liberty function over bit-parallel values."""
    if function.strip() in ("0", "1"):
        return mask if function.strip() == "1" else 0
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"values[{match.group(0)!r}]", function)
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return eval(text, {"values": values, "mask": mask}) & mask


class Stimulus:
    """Random values of the leaves, by name. A bus is drawn in four ways, a quarter of the
    patterns each: evenly, as a small number, with sparse ones and with sparse zeros, so that
    decoded addresses and rare states occur."""

    BLOCK = 4096

    def __init__(self, seed):
        self.seed = seed
        self.mask = (1 << (4 * self.BLOCK)) - 1
        self.cache = {}

    def value(self, name):
        if name not in self.cache:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            generator = random.Random(f"{self.seed}:{name}")
            words = [generator.getrandbits(self.BLOCK) for _ in range(9)]
            even = words[0]
            small = words[1] if index < 7 else 0
            sparse = words[2] & words[3] & words[4]
            dense = words[5] | words[6] | words[7]
            self.cache[name] = even | small << self.BLOCK | sparse << (2 * self.BLOCK) | dense << (3 * self.BLOCK)
        return self.cache[name]


class Liberty:
    """Pin directions and the kind of every cell in a set of Liberty files."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        self.functions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell_depth is None:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is not None and pin_depth is None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|ff_bank|statetable)\s*\(", stripped):
                    self.sequential.add(cell)
                if cell is not None and stripped.startswith("clock_gating_integrated_cell"):
                    self.sequential.add(cell)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin is not None:
                    self.functions[(cell, pin)] = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match and pin is not None:
                    if match.group(1) == "output":
                        self.outputs[cell].add(pin)
                    else:
                        self.inputs[cell].add(pin)
                depth += line.count("{") - line.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = None
                    pin_depth = None
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None


class Netlist:
    """A flat structural Verilog netlist: ports, instances and their pin bits."""

    def __init__(self, path, liberty):
        self.liberty = liberty
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                position, names, width = self.declaration(tokens, position + 1)
                for name in names:
                    if width is not None:
                        self.vectors[name] = width
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
                continue
            if token in ("module", "endmodule", "assign"):
                if token == "assign":
                    sys.exit("eco_diff: assign statements are not expected in a mapped netlist")
                while position < len(tokens) and tokens[position] not in (";",) and token != "endmodule":
                    position += 1
                position += 1
                continue
            # instance: MASTER NAME ( .PIN(expr), ... ) ;
            master = token
            name = self.clean(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                sys.exit(f"eco_diff: cannot read the instance {name} of {master}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    sys.exit(f"eco_diff: unexpected {tokens[position]} in {name}")
                pin = tokens[position + 1]
                position += 3
                expression = []
                level = 1
                while True:
                    if tokens[position] == "(":
                        level += 1
                    elif tokens[position] == ")":
                        level -= 1
                        if level == 0:
                            break
                    expression.append(tokens[position])
                    position += 1
                position += 1
                bits = self.expand(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            position += 2
            self.instances[name] = (master, pins)

    def declaration(self, tokens, position):
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = []
        while tokens[position] != ";":
            if tokens[position] != ",":
                names.append(self.clean(tokens[position]))
            position += 1
        return position + 1, names, width

    @staticmethod
    def clean(token):
        return token[1:] if token.startswith("\\") else token

    def expand(self, expression):
        bits = []
        for token in expression:
            if token in ("{", "}", ","):
                continue
            if re.match(r"\d+'b", token):
                bits.extend(f"1'b{digit}" for digit in token.split("'b")[1])
                continue
            name = self.clean(token)
            if name in self.vectors:
                high, low = self.vectors[name]
                bits.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
            else:
                bits.append(name)
        return bits

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            outputs = self.liberty.outputs.get(master)
            if outputs is None:
                sys.exit(f"eco_diff: no Liberty view of {master}")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_leaf(self, master):
        return master in self.liberty.sequential or not master.startswith("sg13g2_")

    def is_buffer(self, master):
        return family(master) in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3")

    def signatures(self, stimulus, forced=None):
        """Value of every driven net over all patterns, one bit a pattern; forced nets take
        the values given."""
        memo = {"1'b0": 0, "1'b1": stimulus.mask}
        self.depth = {"1'b0": 0, "1'b1": 0}
        for net, value in (forced or {}).items():
            memo[net] = value
            self.depth[net] = 0
        for net in list(self.driver) + list(self.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    sys.exit(f"eco_diff: the net {current} has no driver")
                instance, pin = source
                if instance == "port":
                    memo[current] = stimulus.value(pin)
                    self.depth[current] = 0
                    stack.pop()
                    continue
                master, pins = self.instances[instance]
                if self.is_leaf(master):
                    value = stimulus.value(f"{register_name(instance)}.{pin}")
                    memo[current] = value
                    self.depth[current] = 0
                    stack.pop()
                    continue
                inputs = {name: value for name, value in pins.items() if self.driver.get(value) != source}
                pending = [value for value in inputs.values() if value not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.liberty.functions.get((master, pin))
                if function is None:
                    sys.exit(f"eco_diff: no function for {master}/{pin}")
                memo[current] = evaluate(function, {name: memo[value] for name, value in inputs.items()}, stimulus.mask)
                deepest = max((self.depth[value] for value in inputs.values()), default=0)
                self.depth[current] = deepest + (0 if self.is_buffer(master) else 1)
                stack.pop()
        return memo

    def endpoints(self, memo):
        """Hash of every input of a register, macro or box, and of every output port."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf(master):
                continue
            outputs = self.liberty.outputs[master]
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    points[(register_name(name), pin)] = memo.get(net, "undriven:" + net)
        for port in self.outputs:
            points[("port", port)] = memo.get(port, "undriven:" + port)
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--rectify", action="append", default=[],
                        help="NEW=OLD: kept nets of the patched netlist named with NEW replace the released "
                             "nets equal to the kept nets named with OLD at all their loads")
    parser.add_argument("--depth-slack", type=int, default=0,
                        help="levels by which a reused net may lie deeper than the net that it stands for")
    parser.add_argument("--inserted", default="scan_out*",
                        help="output ports that layout adds to, which are not compared")
    parser.add_argument("--least", type=int, default=64,
                        help="ones and zeros that a released net needs over the patterns to be reused")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    liberty = Liberty(arguments.lib)
    patched = Netlist(arguments.patched, liberty)
    routed = Netlist(arguments.routed, liberty)
    released = routed
    released_registers_routed = {register_name(name) for name, (master, _) in routed.instances.items()
                                 if routed.is_leaf(master)}
    stimulus = Stimulus(arguments.seed)
    released_hash = released.signatures(stimulus)
    patched_hash = patched.signatures(stimulus)
    # rectification: the released nets equal to a patched OLD net give their loads to a copy of
    # the NEW net's cone, and the released netlist is simulated again with them so replaced
    substitutions = []
    released_by_value = defaultdict(list)
    for net, value in released_hash.items():
        source = released.driver.get(net)
        if source is not None and source[0] != "port" and not released.is_buffer(released.instances[source[0]][0]):
            released_by_value[value].append(net)
    for rule in arguments.rectify:
        new_name, old_name = rule.split("=")
        for net in sorted(patched.driver):
            if new_name not in net:
                continue
            old_net = net.replace(new_name, old_name)
            if old_net not in patched_hash:
                sys.exit(f"eco_diff: no patched net {old_net} beside {net}")
            value = patched_hash[old_net]
            targets = released_by_value.get(value, [])
            inverted = released_by_value.get(stimulus.mask ^ value, [])
            if not targets and not inverted:
                sys.exit(f"eco_diff: no released net equals {old_net}")
            # only the first net of each chain takes the new value: the buffers and inverters
            # behind it then carry it on, and a copied cone must not read them
            chain = set(targets) | set(inverted)
            for target in sorted(chain):
                instance, _ = released.driver[target]
                inputs = [value_net for pin_name, value_net in released.instances[instance][1].items()
                          if released.driver.get(value_net) != (instance, pin_name)]
                if any(value_net in chain for value_net in inputs):
                    continue
                substitutions.append((target, net, target in inverted))
    original_hash = released_hash
    if substitutions:
        forced = {target: patched_hash[net] ^ (stimulus.mask if inverted else 0)
                  for target, net, inverted in substitutions}
        released_hash = released.signatures(stimulus, forced)
        released.signatures(stimulus)
    released_points = released.endpoints(released_hash)
    patched_points = patched.endpoints(patched_hash)
    patterns = stimulus.mask.bit_length()

    def varied(value):
        ones = bin(value).count("1")
        return arguments.least <= ones <= patterns - arguments.least

    # the routed netlist has scan inputs, chain ends and repair cells that synthesis has not,
    # so only inputs of the patched netlist are compared, and each must exist there
    missing = sorted(point for point in patched_points
                     if point not in released_points and point[0] in released_registers_routed)
    if missing:
        sys.exit(f"eco_diff: inputs of the released netlist are gone: {missing[:5]}")
    changed = sorted(point for point, value in patched_points.items()
                     if released_points.get(point) != value
                     and not (point[0] == "port" and fnmatch.fnmatch(point[1], arguments.inserted)))

    # released nets by their values, the shallowest of each; a net that is deeper than the
    # patched net that it would stand for is not reused, so that no path grows longer
    reusable = {}
    shallowest = {}
    targets = {target for target, _, _ in substitutions}
    for net, value in original_hash.items():
        if released_hash.get(net) != value and net not in targets:
            continue
        source = released.driver.get(net)
        if source is None or not varied(value):
            continue
        if value in shallowest and shallowest[value] <= released.depth[net]:
            continue
        instance, pin = source
        if instance == "port":
            reusable[value] = ("port", pin)
            shallowest[value] = 0
            continue
        master = released.instances[instance][0]
        standing = routed.instances.get(instance)
        if standing is None or pin not in standing[1]:
            continue
        if released.is_leaf(master):
            if not routed.is_leaf(standing[0]):
                continue
        elif family(standing[0]) != family(master) or family(master) in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        reusable[value] = (instance, pin)
        shallowest[value] = released.depth[net]

    # registers of the patched netlist by their paired name
    patched_registers = {register_name(name): name for name, (master, _) in patched.instances.items()
                         if patched.is_leaf(master)}
    released_registers = {register_name(name) for name, (master, _) in released.instances.items()
                          if released.is_leaf(master)}
    new_registers = sorted(set(patched_registers) - released_registers)

    # cones of the changed inputs, cut at reusable nets and at register outputs
    copied = {}
    nets = {}
    reused = set()

    def reference(net):
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"eco_diff: the patched net {net} has no driver")
        instance, pin = source
        if instance == "port":
            return ["port", pin]
        master = patched.instances[instance][0]
        if family(master) in ("sg13g2_tiehi", "sg13g2_tielo"):
            return ["const", "1" if family(master) == "sg13g2_tiehi" else "0"]
        if patched.is_leaf(master):
            return ["pin", register_name(instance), pin]
        value = patched_hash[net]
        if value in reusable and shallowest[value] <= patched.depth[net] + arguments.depth_slack:
            reused.add(value)
            owner, pin = reusable[value]
            return ["port", pin] if owner == "port" else ["pin", owner, pin]
        complement = stimulus.mask ^ value
        if complement in reusable and shallowest[complement] <= patched.depth[net] + arguments.depth_slack - 1:
            reused.add(complement)
            if net not in nets:
                nets[net] = f"{arguments.prefix}_net_{len(nets)}"
                owner, pin = reusable[complement]
                source_net = ["port", pin] if owner == "port" else ["pin", owner, pin]
                copied[f"complement:{net}"] = {"name": f"{arguments.prefix}_cell_{len(copied)}",
                                               "master": "sg13g2_inv_1",
                                               "pins": {"A": source_net, "Y": ["new", nets[net]]}}
            return ["new", nets[net]]
        if patched.is_buffer(master):
            return reference(patched.instances[instance][1]["A"])
        if instance not in copied:
            cell_name = f"{arguments.prefix}_cell_{len(copied)}"
            copied[instance] = None
            pins = {}
            for name, value_net in patched.instances[instance][1].items():
                if name in liberty.outputs[master]:
                    nets.setdefault(value_net, f"{arguments.prefix}_net_{len(nets)}")
                    pins[name] = ["new", nets[value_net]]
                else:
                    pins[name] = reference(value_net)
            copied[instance] = {"name": cell_name, "master": master, "pins": pins}
        nets.setdefault(net, f"{arguments.prefix}_net_{len(nets)}")
        return ["new", nets[net]]

    rewires = []
    flops = []
    for point in changed:
        owner, pin = point
        if owner == "port":
            rewires.append({"instance": "port", "pin": pin, "net": reference(pin)})
            continue
        instance = patched_registers[owner]
        net = patched.instances[instance][1][pin]
        if owner in new_registers:
            continue
        rewires.append({"instance": owner, "pin": pin, "net": reference(net)})
    for owner in new_registers:
        instance = patched_registers[owner]
        master, pins = patched.instances[instance]
        connections = {}
        for pin, net in pins.items():
            if pin in liberty.outputs[master]:
                nets.setdefault(net, f"{arguments.prefix}_net_{len(nets)}")
                connections[pin] = ["new", nets[net]]
            else:
                connections[pin] = reference(net)
        flops.append({"name": instance, "register": owner, "master": master, "pins": connections})

    # the rectified nets: each released target's loads go to the copied NEW net, or to an
    # inverter of it where the target holds the complement
    moves = []
    for target, net, inverted in substitutions:
        value = reference(net)
        if inverted:
            inverter = f"{arguments.prefix}_cell_{len(copied)}"
            output = f"{arguments.prefix}_net_{len(nets)}"
            nets[f"inverted:{net}"] = output
            copied[f"inverted:{net}"] = {"name": inverter, "master": "sg13g2_inv_1",
                                         "pins": {"A": value, "Y": ["new", output]}}
            value = ["new", output]
        moves.append({"driver": list(released.driver[target]), "net": value})

    # register outputs that the copied cones read: a new register's output is a new net
    new_outputs = {}
    for flop in flops:
        for pin, value in flop["pins"].items():
            if value[0] == "new":
                new_outputs[(flop["register"], pin)] = value[1]

    routed_registers = {register_name(name): name for name, (master, _) in routed.instances.items()
                        if routed.is_leaf(master)}

    def standing(register):
        if register in routed.instances:
            return register
        if register not in routed_registers:
            sys.exit(f"eco_diff: register {register} is not in the routed netlist")
        return routed_registers[register]

    def resolve(value):
        if value[0] == "pin" and (value[1], value[2]) in new_outputs:
            return ["new", new_outputs[(value[1], value[2])]]
        if value[0] == "pin" and value[1] in patched_registers:
            return ["pin", standing(value[1]), value[2]]
        return value

    cells = [cell for cell in copied.values()]
    for cell in cells:
        cell["pins"] = {pin: resolve(value) for pin, value in cell["pins"].items()}
    for flop in flops:
        flop["pins"] = {pin: resolve(value) for pin, value in flop["pins"].items()}
    for rewire in rewires:
        rewire["net"] = resolve(rewire["net"])
        if rewire["instance"] != "port":
            rewire["instance"] = standing(rewire["instance"])

    # clock domain of each new register, from the port that its clock pin reads
    for flop in flops:
        clock = flop["pins"].get("CLK")
        flop["domain"] = clock[1] if clock and clock[0] == "port" else None

    summary = {
        "changed_inputs": [list(point) for point in changed],
        "new_registers": new_registers,
        "cells_copied": len(cells),
        "nets_reused": len(reused),
        "rewired": len(rewires),
        "rectified": len(moves),
    }
    counts = defaultdict(int)
    for cell in cells:
        counts[cell["master"]] += 1
    summary["masters"] = dict(sorted(counts.items()))
    with open(arguments.summary, "w") as stream:
        json.dump(summary, stream, indent=1)
        stream.write("\n")

    def tcl(value):
        return "{" + " ".join(str(part) for part in value) + "}"

    with open(arguments.tcl, "w") as stream:
        stream.write("# written by flow/scripts/eco_diff.py from the released and the patched netlist\n")
        for cell in cells:
            pins = " ".join(f"{pin} {tcl(value)}" for pin, value in sorted(cell["pins"].items()))
            stream.write(f"lappend eco_cells [list {{{cell['name']}}} {cell['master']} [list {pins}]]\n")
        for flop in flops:
            pins = " ".join(f"{pin} {tcl(value)}" for pin, value in sorted(flop["pins"].items()))
            stream.write(f"lappend eco_flops [list {{{flop['name']}}} {flop['master']} {flop['domain']} [list {pins}]]\n")
        for rewire in rewires:
            stream.write(f"lappend eco_rewires [list {{{rewire['instance']}}} {{{rewire['pin']}}} {tcl(rewire['net'])}]\n")
        for move in moves:
            owner, pin = move["driver"]
            stream.write(f"lappend eco_moves [list {{{owner}}} {{{pin}}} {tcl(move['net'])}]\n")
    print(f"eco_diff: {len(changed)} inputs changed, {len(new_registers)} new registers, "
          f"{len(cells)} cells copied, {len(reused)} released nets reused, {len(rewires)} inputs rewired")


if __name__ == "__main__":
    main()
