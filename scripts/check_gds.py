#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

import cell_models

GATE_LAYER = kdb.LayerInfo(7, 0)    # a kit cell drawn from its LEF alone has metal only
KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")


def read_def(path):
    """Returns the DEF's database units, die polygon and the masters of its components."""
    dbu = None
    die = None
    masters = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = list(zip(values[0::2], values[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
    if dbu is None or die is None or not in_components:
        raise ValueError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    polygon = kdb.DPolygon([kdb.DPoint(x / dbu, y / dbu) for x, y in die])
    return polygon, masters


def report(name, faults, summary):
    if faults:
        print(f"FAIL {name}: {faults[0]}")
        for fault in faults[1:20]:
            print(f"       {fault}")
        if len(faults) > 20:
            print(f"       and {len(faults) - 20} more")
        return 1
    print(f"PASS {name}: {summary}")
    return 0


def check(gds_path, def_path, top_name, memories):
    try:
        die, masters = read_def(def_path)
        layout = kdb.Layout()
        layout.read(gds_path)
    except (OSError, RuntimeError, ValueError, IndexError) as error:
        print(f"FAIL cannot read: {error}")
        print(f"check_gds: FAIL (cannot read) on {gds_path}")
        return 1
    failed = 0

    # TOP CELL
    tops = sorted(cell.name for cell in layout.top_cells())
    faults = []
    if top_name not in tops:
        faults.append(f"{', '.join(tops) or 'none'}, not {top_name}")
    elif len(tops) > 1:
        faults.append(f"{len(tops)} top cells ({', '.join(tops)}), {top_name} must be the only one")
    failed += report("top cell", faults, f"{top_name}, the only one")
    if top_name not in tops:
        print(f"check_gds: FAIL ({failed} failed) on {gds_path}")
        return 1
    top = layout.cell(top_name)
    below = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}

    # KIT CELLS
    # Every master of the DEF must be a cell under the top, and every kit cell must carry the
    # kit's own layout, which has gate shapes.
    faults = []
    gate = layout.find_layer(GATE_LAYER)
    kit_cells = sorted(name for name in below if KIT_CELL.fullmatch(name))
    for name in sorted(set(masters) - set(below)):
        faults.append(f"master {name} of the DEF is not in the GDS")
    for name in kit_cells:
        if gate is None or below[name].shapes(gate).is_empty():
            faults.append(f"cell {name} has no gate shapes, so the kit's layout of it is not merged")
    for name in sorted(set(below) - set(kit_cells) - set(memories)):
        if below[name].is_empty():
            faults.append(f"cell {name} is empty")
    failed += report("cell layouts", faults, f"{len(kit_cells)} kit cells with their layouts, "
                     f"{len(below) - len(kit_cells) - len(memories)} via cells, every master of the DEF present")

    # MEMORIES
    # Their layouts come from the chip, so each is an empty cell of the right name.
    faults = []
    for name in memories:
        cell = below.get(name)
        if cell is None:
            faults.append(f"{name} is not under {top_name}")
        elif not cell.is_empty() or cell.child_cells():
            faults.append(f"{name} holds shapes or cells, it must be empty")
    shown = ", ".join(f"{name} ({masters.get(name, 0)} placed)" for name in memories)
    failed += report("memories", faults, f"{shown} present as empty cells")

    # OUTLINE
    faults = []
    bound = top.dbbox()
    die_bound = die.bbox()
    if bound != die_bound:
        faults.append(f"bounding box {bound}, the DEF die's is {die_bound}")
    notch = kdb.Region(die_bound.to_itype(layout.dbu)) - kdb.Region(die.to_itype(layout.dbu))
    for layer in layout.layer_indexes():
        shapes = kdb.Region(top.begin_shapes_rec_overlapping(layer, notch.bbox())) & notch
        if not shapes.is_empty():
            faults.append(f"shapes on {layout.get_info(layer)} in the notch, "
                          f"{shapes.area() * layout.dbu * layout.dbu:.3f} um2 within {shapes.bbox().to_dtype(layout.dbu)}")
    failed += report("outline", faults, f"bounding box {bound.width():.3f} x {bound.height():.3f} um from "
                     f"({bound.left:.3f}, {bound.bottom:.3f}), nothing in the notch")

    verdict = "FAIL" if failed else "PASS"
    print(f"check_gds: {verdict} ({failed} failed) on {gds_path}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Reads back the block's merged GDS against its final DEF.")
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--top", default="cobija_bf")
    parser.add_argument("--memory", action="append", default=[], help="memory cell that must be empty")
    parser.add_argument("--expect-fail", metavar="FILE",
                        help="pass only if the check fails with every line of FILE in its output")
    arguments = parser.parse_args()
    run = lambda: check(arguments.gds, arguments.layout, arguments.top, arguments.memory)
    if arguments.expect_fail:
        return cell_models.expect_failure(run, os.path.abspath(arguments.expect_fail))
    return run()


if __name__ == "__main__":
    sys.exit(main())
