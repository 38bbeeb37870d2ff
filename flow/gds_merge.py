# Run by KLayout in batch mode, with these variables given by -rd:
# design, def_file, lef_files, gds_files, allow_empty, out_file, tech_file.
import re
import sys

import pya

# DEF AND ITS LEFS
# The LEF files are given by absolute path, so that no via or cell depends
# on where the DEF was written.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells that stand in for LEF masters are emptied, to be filled from the GDS
# files. The vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# A later file replaces a cell of the same name, so that a partition's copy
# of a standard cell does not add its shapes a second time.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, gds_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# CHECKS
# Only the memories, which have no layout, may stay empty.
errors = 0
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if empty_allowed.match(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file} with {merged.cells()} cells")
