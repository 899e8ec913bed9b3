#!/usr/bin/env python3
"""List the signal nets of a routed DEF that have wires or vias above a given routing layer."""
import argparse
import re
import sys

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def layer_of(token):
    for layer in sorted(LAYERS, key=len, reverse=True):
        if token == layer or token.startswith(layer + "_"):
            return layer
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", required=True, help="the highest layer a changed net may keep")
    args = parser.parse_args()
    if args.top_layer not in LAYERS:
        sys.exit(f"eco_upper_nets: unknown layer {args.top_layer}")
    limit = LAYERS.index(args.top_layer)

    with open(args.def_file) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("eco_upper_nets: no NETS section")

    # a net's wires follow ROUTED or NEW with the layer, and vias name theirs
    upper = []
    nets = 0
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        nets += 1
        name = block.split()[0]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
        layers |= {layer_of(token) for token in re.findall(r"\) (\w+)(?= |\n|$)", block)}
        layers.discard(None)
        unknown = [layer for layer in layers if layer not in LAYERS]
        if unknown:
            sys.exit(f"eco_upper_nets: net {name} uses unknown layers {unknown}")
        if any(LAYERS.index(layer) > limit for layer in layers):
            upper.append(name)
    if nets == 0:
        sys.exit("eco_upper_nets: no nets read")
    print(f"# {len(upper)} of {nets} nets have wires above {args.top_layer}")
    for name in upper:
        print(name)


if __name__ == "__main__":
    main()
