#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Check that the ECO's design file equals the design file but "
                                     "for its sources, which must be the same files in the patched copy.")
    parser.add_argument("design")
    parser.add_argument("eco_design")
    parser.add_argument("--copy", default="build/eco/src/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.eco_design) as handle:
        eco_design = json.load(handle)

    faults = []
    expected_files = [args.copy + name for name in design.get("files", [])]
    if eco_design.get("files") != expected_files:
        faults.append("files: not the design's sources under " + args.copy)
    for key in sorted(set(design) | set(eco_design)):
        if key != "files" and design.get(key) != eco_design.get(key):
            faults.append("%s: differs from %s" % (key, args.design))
    for fault in faults:
        print("FAIL " + fault)
    print("same_design: %s on %s" % ("FAIL (%d failed)" % len(faults) if faults else "PASS", args.eco_design))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
