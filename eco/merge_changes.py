#!/usr/bin/env python3
"""Change record of metal-only changes made one on another, against the first one's base layout."""
import argparse
import csv
import re
import sys

HEADER = ["kind", "name"]
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def pin_nets(path):
    with open(path) as stream:
        text = stream.read()
    nets = {}
    for master, instance, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = instance.lstrip("\\")
        for pin, net in CONNECTION.findall(body):
            nets[f"{name}/{pin}"] = net.lstrip("\\").strip()
    if not nets:
        sys.exit(f"{path}: no cell connections read")
    return nets


def read_changes(path):
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        sys.exit(f"{path}: not a change record")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 2 or row[0] not in ("net", "spare", "pin"):
            sys.exit(f"{path}: line {number} cannot be read")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", nargs="+", help="the change records, earliest first")
    parser.add_argument("--base", required=True, help="netlist of the first change's base layout")
    parser.add_argument("--final", required=True, help="netlist of the last change's layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = pin_nets(args.base)
    final = pin_nets(args.final)
    merged = {"net": [], "spare": [], "pin": []}
    for path in args.changes:
        for kind, name in read_changes(path):
            if name in merged[kind]:
                if kind == "spare":
                    sys.exit(f"{path}: spare {name} is used by an earlier change")
                continue
            merged[kind].append(name)

    # A pin that a later change took back to its base net has not changed.
    returned = [name for name in merged["pin"] if name in base and base[name] == final.get(name)]
    missing = [name for name in merged["pin"] if name not in final]
    if missing:
        sys.exit(f"{args.final}: no such pins: " + ", ".join(missing))
    pins = [name for name in merged["pin"] if name not in returned]

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(HEADER)
        for kind, names in (("net", merged["net"]), ("spare", merged["spare"]), ("pin", pins)):
            for name in names:
                writer.writerow([kind, name])
    print(f"merged change record: {len(merged['net'])} nets, {len(merged['spare'])} spares, {len(pins)} pins "
          f"({len(returned)} back on their base nets: {', '.join(returned) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
