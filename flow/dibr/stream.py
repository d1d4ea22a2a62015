import re
import sys

import pya

# values from klayout -rd: tech, lefs, def_file, cell_gds, block_gds, top, allow_empty, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# cells keep only the vias that the DEF reader made; their drawn layout comes from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# the block's GDS brings its own copies of the kit's cells, which replace the ones read
# above rather than doubling their shapes
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds.split():
    layout.read(path, block_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.name != top and cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print(f"stream: {out}, {result.cells()} cells")
