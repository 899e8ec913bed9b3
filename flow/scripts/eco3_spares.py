#!/usr/bin/env python3
"""Write the top's spare list of release 1.5: release 1.3's list with the spares that ECO 3
joins, from its connection list, marked used as well."""
import csv
import sys


def main():
    spares, connections = sys.argv[1], sys.argv[2]
    used = set()
    with open(connections) as stream:
        rows = csv.reader(line for line in stream if not line.startswith("#"))
        header = next(rows)
        if header != ["cell", "pin", "net", "driver"]:
            sys.exit(f"eco3_spares: {connections} has no header cell,pin,net,driver")
        for row in rows:
            if row and row[0].startswith("spare_"):
                used.add(row[0])
    if not used:
        sys.exit(f"eco3_spares: {connections} joins no spare")

    names = set()
    out = sys.stdout
    out.write("# spare cells of vsc_top, release 1.5: release 1.3's list, written by flow/scripts/eco3_spares.py,\n")
    out.write("# with used = 1 for the spares that ECO 2 or ECO 3 joins; every other spare is as in release 1.2\n")
    with open(spares) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split(",")
            if fields[0] == "level":
                if fields[-1] != "used":
                    sys.exit(f"eco3_spares: {spares} has no column used")
                out.write(line)
                continue
            names.add(fields[1])
            if fields[1] in used:
                if fields[-1] != "0":
                    sys.exit(f"eco3_spares: {fields[1]} is used already in {spares}")
                fields[-1] = "1"
            out.write(",".join(fields) + "\n")
    missing = used - names
    if missing:
        sys.exit(f"eco3_spares: not in {spares}: {' '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
