#!/usr/bin/env python3
"""Write a digest of the inputs of a build stage, touching the file only when it changes.

Make then redoes a stage when the content of its inputs changes, not their dates.
"""
import argparse
import hashlib
import os
import sys


def digest(paths, values):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} does not exist")
        total.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts as an input")
    args = parser.parse_args()

    line = digest(args.inputs, args.value) + "\n"
    try:
        with open(args.stamp) as stream:
            if stream.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as stream:
        stream.write(line)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
