#!/usr/bin/env python3
"""Spare map of a metal-only change: the spare stage's record with a column naming the release that
uses each spare."""
import argparse
import csv
import sys

HEADER = ["instance", "master", "x_um", "y_um", "orient", "cluster", "clock", "role"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record")
    parser.add_argument("changes", help="the change's record, rows of kind and name")
    parser.add_argument("--release", required=True)
    parser.add_argument("--also", nargs=2, action="append", default=[], metavar=("CHANGES", "RELEASE"),
                        help="a later change's record on the first change's layout, and its release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.record) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        sys.exit(f"{args.record}: not a spare record")
    user = {}
    for path, release in [(args.changes, args.release)] + args.also:
        with open(path) as stream:
            changes = list(csv.reader(stream, delimiter="\t"))
        if not changes or changes[0] != ["kind", "name"]:
            sys.exit(f"{path}: not a change record")
        for kind, name in changes[1:]:
            if kind != "spare":
                continue
            if name in user:
                sys.exit(f"{path}: spare {name} is used by release {user[name]} already")
            user[name] = release
    used = set(user)
    spares = {row[0] for row in rows[1:] if row[7] in ("gate", "flop")}
    unknown = sorted(used - spares)
    if unknown:
        sys.exit("used but not spare gates or flops of the record: " + ", ".join(unknown))

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(HEADER + ["used_by"])
        for row in rows[1:]:
            writer.writerow(row + [user.get(row[0], "-")])
    for release in dict.fromkeys(user.values()):
        count = sum(1 for name in user if user[name] == release)
        print(f"spare map: {count} of {len(spares)} spare gates and flops used by release {release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
