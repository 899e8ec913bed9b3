#!/usr/bin/env python3
"""Write the top's spare list of release 1.3: release 1.2's list with a column that marks
the spares that ECO 2 joins, from its connection list."""
import csv
import sys


def main():
    spares, connections = sys.argv[1], sys.argv[2]
    used = set()
    with open(connections) as stream:
        rows = csv.reader(line for line in stream if not line.startswith("#"))
        header = next(rows)
        if header != ["cell", "pin", "net", "driver"]:
            sys.exit(f"eco2_spares: {connections} has no header cell,pin,net,driver")
        for row in rows:
            if row and row[0].startswith("spare_"):
                used.add(row[0])
    names = set()
    out = sys.stdout
    out.write("# spare cells of vsc_top, release 1.3: release 1.2's list, written by flow/scripts/eco2_spares.py,\n")
    out.write("# with used = 1 for the spares that ECO 2 joins; every other spare is as in release 1.2\n")
    with open(spares) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split(",")
            if fields[0] == "level":
                out.write(",".join(fields + ["used"]) + "\n")
                continue
            names.add(fields[1])
            out.write(",".join(fields + ["1" if fields[1] in used else "0"]) + "\n")
    missing = used - names
    if missing:
        sys.exit(f"eco2_spares: not in {spares}: {' '.join(sorted(missing))}")
    if not used:
        sys.exit(f"eco2_spares: {connections} joins no spare")


if __name__ == "__main__":
    main()
