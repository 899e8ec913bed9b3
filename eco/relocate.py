#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files.

The copy holds rtl/, tb/, model/ and tests/ as patched; the specification stays the
project's own. Paths in a design description are taken from the project's root.
"""
import json
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def relocate(path, prefix):
    if path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def main():
    description, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(description) as stream:
        design = json.load(stream)
    design["files"] = [relocate(path, prefix) for path in design["files"]]
    design["model"] = relocate(design["model"], prefix)
    bench = design["bench"]
    bench["files"] = [relocate(path, prefix) for path in bench["files"]]
    bench["data"] = [relocate(path, prefix) for path in bench["data"]]
    with open(description, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
