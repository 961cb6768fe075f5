#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate netlist or DEF; fails above the limit."""
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"^\s*([A-Za-z0-9_]+)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = open(args.layout).read()
        masters = def_masters(text) if args.layout.endswith(".def") else verilog_masters(text)
    except (OSError, ValueError) as error:
        print(f"slvt_share: {args.layout}: {error}")
        return 2

    counts = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not NO_LOGIC.match(master):
            counts[FLAVOUR[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {args.layout}: no standard cells found")
        return 2

    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} slvt_share {share:.1f}% of {total} cells (at most {args.max:g}%): {mix}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
