#!/usr/bin/env python3
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flat_timing_spef.py FACTOR IN.spef OUT.spef")
    factor = float(sys.argv[1])
    source, target = sys.argv[2], sys.argv[3]
    unit = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")
    scaled = False
    partial = target + ".part"
    with open(source) as spef, open(partial, "w") as out:
        for line in spef:
            if not scaled:
                match = unit.match(line)
                if match:
                    line = f"*C_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
                    scaled = True
                elif line.startswith(("*NAME_MAP", "*D_NET")):
                    break
            out.write(line)
    if not scaled:
        os.remove(partial)
        sys.exit(f"{source}: no *C_UNIT line in the header")
    os.replace(partial, target)


if __name__ == "__main__":
    main()
