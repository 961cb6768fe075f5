"""Runs the sign-off DRC deck on the windows around a metal-only ECO's changed shapes, in the base GDS
and in the trial's, and fails on every marker that the trial has and the base has not.

Sign-off checks a sample of the die's windows, which need not hold the change. The windows are the
changed shapes grown by a margin, and every layer of both layouts is cut to them the same way, so
the markers that the cut makes at the windows' edges are the same in both. The bad case plants a
square in the window of the first changed shape, which alone is cut.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PLANT_LAYER = 20  # M2 in the platform's layer map


def windows(path, margin, dbu, first=False):
    """Region of the changed shapes' boxes, each grown by the margin, or of the first box alone."""
    region = db.Region()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            values = line.split()
            if len(values) != 4:
                sys.exit(f"{path}:{number}: not a box: {line.strip()}")
            x0, y0, x1, y1 = (round(float(value) / dbu) for value in values)
            region.insert(db.Box(x0, y0, x1, y1).enlarged(1, 1))
            if first:
                break
    if region.is_empty():
        sys.exit(f"{path} holds no changed shape")
    return region.sized(round(margin / dbu)).merged()


def cut(gds, mask_um, margin, top, path, plant=False, only_first=False):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"{gds} has no cell {top}")
    mask = windows(mask_um, margin, layout.dbu, first=only_first)
    result = db.Layout()
    result.dbu = layout.dbu
    window = result.create_cell(top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(db.RecursiveShapeIterator(layout, cell, index, mask, False)) & mask
        if not shapes.is_empty():
            window.shapes(result.layer(info)).insert(shapes)
    if plant:
        # The square goes inside a window where no M2 lies within 0.05 um, so that it cannot merge
        # into a wire or a rail.
        layer = result.layer(PLANT_LAYER, 0)
        taken = db.Region(window.shapes(layer))
        inner = mask.sized(round(-0.5 / result.dbu))
        box = inner.bbox()
        step = round(0.02 / result.dbu)
        spot = None
        x = box.left
        while spot is None and x < box.right:
            y = box.bottom
            while y < box.top:
                probe = db.Region(db.Box(x - 50, y - 50, x + 70, y + 70))
                if (probe - inner).is_empty() and (probe & taken).is_empty():
                    spot = (x, y)
                    break
                y += step
            x += step
        if spot is None:
            sys.exit("no free spot for the planted square in the windows")
        x, y = spot
        window.shapes(layer).insert(db.Box(x, y, x + 20, y + 20))
        print(f"planted M2 square at {x * result.dbu:.3f} {y * result.dbu:.3f}")
    result.write(path)
    return mask.area() * layout.dbu * layout.dbu


def markers(klayout, deck, gds, top, report, log, threads):
    # The deck reads and writes its files from its own folder, so every path is made absolute.
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={top}", "-rd", f"topcell={top}", "-rd", f"thr={threads}", "-rd", f"threads={threads}",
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
    parser.add_argument("--boxes", required=True, help="the changed shapes' boxes in um, one a line")
    parser.add_argument("--margin", type=float, default=1.0, help="um around each changed shape")
    parser.add_argument("--top", default="cobija_bf")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", action="store_true",
                        help="bad case: a 20 nm M2 square in the window of the first changed shape, the only one cut")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    results = {}
    for kind, gds in (("base", args.base_gds), ("trial", args.trial_gds)):
        window = os.path.join(args.out, f"{kind}_windows.gds")
        area = cut(gds, args.boxes, args.margin, args.top, window, plant=args.plant and kind == "trial",
                   only_first=args.plant)
        print(f"{kind} windows: {area:.1f} um2 within {args.margin} um of the changed shapes")
        results[kind] = markers(args.klayout, args.deck, window, args.top, os.path.join(args.out, f"{kind}.lyrdb"),
                                os.path.join(args.out, f"{kind}.log"), args.threads)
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
