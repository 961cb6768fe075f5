#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

DIE_LAYER = kdb.LayerInfo(235, 0)
M1 = kdb.LayerInfo(19, 0)
M4 = kdb.LayerInfo(40, 0)


def read_small_def(path):
    text = open(path).read()
    die = [int(value) / 1000 for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*);", text, re.M).group(1))]
    components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;", text, re.M)
    return die, [(master, int(x) / 1000, int(y) / 1000) for _, master, x, y in components]


# The layout that check_gds.py passes: the die outline, a kit cell with its own layout and an
# empty memory, in the places of small.def.
def build(kit_path, die, components):
    kit = kdb.Layout()
    kit.read(kit_path)
    layout = kdb.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("cobija_bf")
    points = [kdb.DPoint(x, y) for x, y in zip(die[0::2], die[1::2])]
    top.shapes(layout.layer(DIE_LAYER)).insert(kdb.DPolygon(points))
    for master, x, y in components:
        cell = layout.cell(master) or layout.create_cell(master)
        if kit.cell(master):
            cell.copy_tree(kit.cell(master))
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))
    return layout


def other_top(layout):
    layout.top_cell().name = "cobija_bf_old"


def two_tops(layout):
    spare = layout.create_cell("spare")
    spare.shapes(layout.layer(M4)).insert(kdb.DBox(0, 0, 1, 1))


def lef_only(layout):
    cell = layout.cell("INVx1_ASAP7_75t_R")
    keep = layout.layer(M1)
    for layer in layout.layer_indexes():
        if layer != keep:
            cell.clear(layer)


def drawn_memory(layout):
    layout.cell("fakeram_256x64").shapes(layout.layer(M4)).insert(kdb.DBox(0, 0, 2, 2))


def notch_shape(layout):
    layout.cell("cobija_bf").shapes(layout.layer(M4)).insert(kdb.DBox(30, 30, 31, 31))


CASES = [other_top, two_tops, lef_only, drawn_memory, notch_shape]


def main():
    parser = argparse.ArgumentParser(description="Writes the small good GDS of small.def and its bad copies.")
    parser.add_argument("kit", help="GDS of the kit cells (RVT)")
    parser.add_argument("out", help="folder for the layouts")
    parser.add_argument("--def", dest="layout", default=os.path.join(os.path.dirname(__file__), "small.def"))
    arguments = parser.parse_args()
    die, components = read_small_def(arguments.layout)
    os.makedirs(arguments.out, exist_ok=True)
    build(arguments.kit, die, components).write(os.path.join(arguments.out, "good.gds"))
    for case in CASES:
        layout = build(arguments.kit, die, components)
        case(layout)
        layout.write(os.path.join(arguments.out, f"{case.__name__}.gds"))
    print(f"wrote good.gds and {len(CASES)} bad layouts into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
