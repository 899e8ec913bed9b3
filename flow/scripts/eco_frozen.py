#!/usr/bin/env python3
"""Write the [frozen] exceptions of an ECO's sign-off configuration from the ECO stage's record.

The stage lists the released cells that it swept and the flops that it added, by their
full names. The list is written between the two marker lines of the configuration and
nowhere else.
"""
import re
import sys

BEGIN = "# except: written by flow/scripts/eco_frozen.py from the ECO stage's record\n"
END = "# end of except\n"


def pattern(name):
    return name.replace("\\", "")


def main():
    configuration, removed, flops = sys.argv[1:4]
    names = []
    for path in (removed, flops):
        with open(path) as stream:
            names.extend(pattern(line.strip()) for line in stream if line.strip())
    with open(configuration) as stream:
        text = stream.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"eco_frozen: {configuration} has no marker lines")
    lines = ["except = ["]
    for index in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
    lines.append("]")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(configuration, "w") as stream:
        stream.write(head + BEGIN + "\n".join(lines) + "\n" + END + tail)
    print(f"eco_frozen: {len(names)} exceptions")


if __name__ == "__main__":
    main()
