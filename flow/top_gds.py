import re
import sys

import pya

# Arguments come from klayout -rd: tech (the platform's .lyt), lefs and gds (space-separated lists), def_file, top,
# out, and optionally allow_empty, a pattern of cells that may stay without layout (the memories, which the kit
# ships as abstracts only).
# The LEF paths are given whole, because a .lyt's own paths count from the DEF's folder and a DEF streamed from
# elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells other than the top and the DEF's vias are emptied and filled again from the GDS files: the kit's cells
# first, then each partition's final layout, whose copies of the kit's cells replace the earlier ones unchanged.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    print(f"merging {path}")
    layout.read(path, stream_options)

# CHECKS
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
allowed = re.compile(globals().get("allow_empty", "") or "^$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and allowed.fullmatch(cell.name):
        print(f"WARNING: cell {cell.name} has no layout and is left empty")
    elif cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1

result.write(out)
print(f"{out}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
