"""Runs the sign-off DRC deck on one window around a metal-only ECO, in the base GDS and in the
trial's, and fails on every marker that the trial has and the base has not.

Sign-off checks a sample of the die's windows, which need not hold the change.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PLANT_LAYER = 20  # M2 in the platform's layer map


def clip(gds, box, top, path, plant=False):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"{gds} has no cell {top}")
    window = layout.cell(layout.clip(cell.cell_index(), db.DBox(*box)))
    if plant:
        # The square goes where no M2 lies within 0.05 um, so that it cannot merge into a wire or a rail.
        layer = layout.layer(PLANT_LAYER, 0)
        taken = db.Region(window.begin_shapes_rec(layer))
        spot = None
        step = 0.02
        x = box[0] + 0.5
        while spot is None and x < box[2] - 0.5:
            y = box[1] + 0.5
            while y < box[3] - 0.5:
                probe = db.Region(db.DBox(x - 0.05, y - 0.05, x + 0.07, y + 0.07).to_itype(layout.dbu))
                if (probe & taken).is_empty():
                    spot = (x, y)
                    break
                y += step
            x += step
        if spot is None:
            sys.exit("no free spot for the planted square in the window")
        x, y = spot
        window.shapes(layer).insert(db.DBox(x, y, x + 0.02, y + 0.02))
    cell.name = top + "_full"
    window.name = top
    options = db.SaveLayoutOptions()
    options.select_cell(window.cell_index())
    layout.write(path, options)


def markers(klayout, deck, gds, top, report, log):
    # The deck reads and writes its files from its own folder, so every path is made absolute.
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={top}", "-rd", f"topcell={top}", "-rd", "thr=1", "-rd", "threads=1",
               "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as stream:
        if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"the deck stopped on {gds}, see {log}")
    if not os.path.exists(report):
        sys.exit(f"the deck wrote no report for {gds}")
    found = Counter()
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        found[(category, values)] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("trial_gds")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--area", required=True, help="wiring report that gives the changed area")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the changed area")
    parser.add_argument("--top", default="cobija_bf")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", action="store_true",
                        help="bad case: a 20 nm M2 square in the middle of the trial's window")
    args = parser.parse_args()

    with open(args.area) as stream:
        found = re.search(r"^changed area um: (\S+) (\S+) (\S+) (\S+)$", stream.read(), re.M)
    if not found:
        sys.exit(f"{args.area} gives no changed area")
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    box = (x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin)
    print("window um: " + " ".join(f"{value:.3f}" for value in box))

    os.makedirs(args.out, exist_ok=True)
    results = {}
    for kind, gds in (("base", args.base_gds), ("trial", args.trial_gds)):
        window = os.path.join(args.out, f"{kind}_window.gds")
        clip(gds, box, args.top, window, plant=args.plant and kind == "trial")
        results[kind] = markers(args.klayout, args.deck, window, args.top, os.path.join(args.out, f"{kind}.lyrdb"),
                                os.path.join(args.out, f"{kind}.log"))
        print(f"{kind}: {sum(results[kind].values())} marker(s)")
    new = results["trial"] - results["base"]
    gone = results["base"] - results["trial"]
    for (category, values), number in sorted(new.items()):
        print(f"FAIL new marker {category}: {values}")
    by_rule = Counter(category for category, _ in gone.elements())
    for category, number in sorted(by_rule.items()):
        print(f"gone: {number} marker(s) of {category}")
    if new:
        print(f"FAIL {sum(new.values())} marker(s) that the base has not")
        return 1
    print("PASS no marker that the base has not")
    return 0


if __name__ == "__main__":
    sys.exit(main())
