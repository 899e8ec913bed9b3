#!/usr/bin/env python3
"""Write the top's spare list of release 1.6: release 1.5's list with the spares that ECO 4
joins, from its connection list, marked used as well."""
import csv
import sys


def main():
    spares, connections = sys.argv[1], sys.argv[2]
    joined = set()
    with open(connections) as stream:
        rows = csv.reader(line for line in stream if not line.startswith("#"))
        header = next(rows)
        if header != ["cell", "pin", "net", "driver"]:
            sys.exit(f"eco4_spares: {connections} has no header cell,pin,net,driver")
        for row in rows:
            if row and row[0].startswith("spare_"):
                joined.add(row[0])
    if not joined:
        sys.exit(f"eco4_spares: {connections} joins no spare")

    # a spare that ECO 2 or ECO 3 joined may take new connections and stays used
    names = set()
    newly = 0
    out = sys.stdout
    out.write("# spare cells of vsc_top, release 1.6: release 1.5's list, written by flow/scripts/eco4_spares.py,\n")
    out.write("# with used = 1 for the spares that ECO 2, ECO 3 or ECO 4 joins; every other spare is as in release 1.2\n")
    with open(spares) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split(",")
            if fields[0] == "level":
                if fields[-1] != "used":
                    sys.exit(f"eco4_spares: {spares} has no column used")
                out.write(line)
                continue
            names.add(fields[1])
            if fields[1] in joined and fields[-1] == "0":
                fields[-1] = "1"
                newly += 1
            out.write(",".join(fields) + "\n")
    missing = joined - names
    if missing:
        sys.exit(f"eco4_spares: not in {spares}: {' '.join(sorted(missing))}")
    print(f"eco4_spares: {len(joined)} spares joined, {newly} of them unused in {spares}", file=sys.stderr)


if __name__ == "__main__":
    main()
