#!/usr/bin/env python3
"""Line and branch coverage and mutant verdicts by RTL unit, from a sign-off output folder."""
import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

BRANCH_LINE_KINDS = {"case", "elsif", "else", "if"}


def fail(message):
    print(f"bench_figures: {message}", file=sys.stderr)
    sys.exit(1)


# COVERAGE POINTS
# Points of every run are merged, and instances of a module count once, as in sign-off.
def read_points(folder):
    files = sorted(glob.glob(os.path.join(folder, "coverage", "line0", "*.dat")))
    if not files:
        fail(f"no coverage data under {folder}/coverage/line0")
    hits = {}
    for name in files:
        with open(name, encoding="latin-1") as handle:
            header = handle.readline()
            if not header.startswith("# SystemC::Coverage"):
                fail(f"{name}: unknown format")
            for number, line in enumerate(handle, 2):
                if not line.startswith("C '"):
                    fail(f"{name}:{number}: unparsed line")
                key, _, count = line[3:].rstrip("\n").rpartition("' ")
                fields = dict(item.split("\x02", 1) for item in key.split("\x01") if item)
                if not {"f", "l", "page"} <= fields.keys() or not count.isdigit():
                    fail(f"{name}:{number}: unparsed point")
                path = fields["f"]
                if "/rtl/" not in path:
                    continue
                page = fields["page"].split("/")[0]
                kind = fields.get("o", "")
                if page == "v_branch" or kind in BRANCH_LINE_KINDS:
                    group = "branches"
                elif page == "v_line":
                    group = "lines"
                else:
                    continue
                point = (os.path.basename(path), int(fields["l"]), fields.get("n", ""), page, kind)
                hits[(group, point)] = hits.get((group, point), 0) + int(count)
    return hits


# MUTANTS
def read_mutants(folder):
    name = os.path.join(folder, "mutants", "mutants.csv")
    if not os.path.isfile(name):
        fail(f"missing {name}")
    verdicts = collections.defaultdict(collections.Counter)
    with open(name, newline="") as handle:
        for row in csv.DictReader(handle):
            match = re.match(r"(?:\S*/)?rtl/(\w+)\.v:\d+:", row.get("change", ""))
            if not match or not row.get("verdict"):
                fail(f"{name}: unparsed row {row.get('number')}")
            verdicts[match.group(1)][row["verdict"]] += 1
    return verdicts


def signoff_totals(folder):
    name = os.path.join(folder, "report.json")
    if not os.path.isfile(name):
        fail(f"missing {name}")
    checks = json.load(open(name))["checks"]
    if "coverage" not in checks:
        fail(f"{name} has no coverage check")
    totals = {}
    for item in checks["coverage"]["items"]:
        match = re.search(r"(\d+) of (\d+) covered", item["text"])
        if item["name"] in ("lines", "branches") and match:
            totals[item["name"]] = (int(match.group(1)), int(match.group(2)))
    if "branches" not in totals:
        fail(f"{name}: no branch figure in the coverage check")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of a run with coverage and mutants")
    arguments = parser.parse_args()

    hits = read_points(arguments.folder)
    verdicts = read_mutants(arguments.folder)
    totals = signoff_totals(arguments.folder)

    table = collections.defaultdict(lambda: collections.Counter())
    for (group, point), count in hits.items():
        unit = point[0].rsplit(".", 1)[0]
        table[unit][group] += 1
        table[unit][group + "_hit"] += count > 0
    branches = sum(row["branches"] for row in table.values())
    branches_hit = sum(row["branches_hit"] for row in table.values())

    # The branch points must add up to sign-off's own count, or the split by unit is not its figure.
    if (branches_hit, branches) != totals["branches"]:
        fail(f"branch points {branches_hit} of {branches} differ from sign-off's "
             f"{totals['branches'][0]} of {totals['branches'][1]}")

    header = f"{'unit':<14} {'line points':>12} {'branches':>10} {'mutants':>8} {'caught':>7} {'equiv':>6} {'other':>6}"
    print(header)
    for unit in sorted(set(table) | set(verdicts)):
        row = table[unit]
        mutants = verdicts[unit]
        drawn = sum(mutants.values())
        other = drawn - mutants["caught"] - mutants["equivalent"]
        lines = f"{row['lines_hit']}/{row['lines']}"
        branch = f"{row['branches_hit']}/{row['branches']}"
        print(f"{unit:<14} {lines:>12} {branch:>10} {drawn:>8} {mutants['caught']:>7} "
              f"{mutants['equivalent']:>6} {other:>6}")
    survivors = {unit: count for unit, counter in verdicts.items()
                 for verdict, count in counter.items() if verdict not in ("caught", "equivalent")}
    print(f"branch points {branches_hit} of {branches}, as sign-off counts them")
    if "lines" in totals:
        print(f"sign-off lines {totals['lines'][0]} of {totals['lines'][1]}")
    print(f"units with mutants not caught or proved: {survivors or 'none'}")


if __name__ == "__main__":
    main()
