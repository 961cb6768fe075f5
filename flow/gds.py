import os
import re
import sys

import pya

# INPUTS
# Given by -rd on the command line: def_file, gds_file, top, tech_file, lef_files, cell_gds and
# allow_empty (a regular expression for cells without a layout, such as the memories).
lefs = lef_files.split()
layouts = cell_gds.split()
empty_allowed = re.compile(allow_empty) if allow_empty else None

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file names its LEF relative to the DEF's folder, so every LEF is given by its
# full path here; a DEF read without them loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# Cells drawn from LEF are emptied and filled from the kit's GDS; via cells of the DEF stay.
drawn = set()
for path in layouts:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name in drawn or (empty_allowed and empty_allowed.fullmatch(cell.name)):
        cell.clear()

for path in layouts:
    layout.read(path)

# CHECKS
faults = 0
used = set()
for index in top_cell.called_cells():
    used.add(index)
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name)):
        print(f"cell {cell.name} has no layout")
        faults += 1
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# OUTPUT
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
print(f"wrote {gds_file}: {len(used)} cells under {top}, {faults} without a layout")
sys.exit(1 if faults else 0)
