#!/usr/bin/env python3
"""Design file of a patched copy: design.json with its sources and bench files taken from the copy."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="plusargs of a bench run and those that take its place")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    copy = args.copy.rstrip("/")

    # SOURCES AND BENCH
    missing = []
    for entry, key in ((design, "files"), (design["bench"], "files")):
        moved = []
        for name in entry[key]:
            path = f"{copy}/{name}"
            if not os.path.isfile(path):
                missing.append(path)
            moved.append(path)
        entry[key] = moved
    if missing:
        sys.exit("not in the copy: " + ", ".join(missing))
    runs = design["bench"]["plusargs"]
    for old, new in args.replace:
        if old not in runs:
            sys.exit(f"no such run: {old}")
        runs[runs.index(old)] = new

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
