# GDS of a routed level, from its DEF and the GDS of every cell and macro it places.
# Run as: klayout -zz -rd def_file=... -rd lefs="a.lef b.lef" -rd gds="x.gds y.gds" -rd layer_map=... -rd top=... -rd out=... -r flow/stream.py

import sys

import pya

lefs = lefs.split()
gds_files = gds.split()

# DEF with the kit's layer map
# The LEFs are named by absolute path, since KLayout looks for relative ones from the DEF's folder.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lefs
config.produce_cell_outlines = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# Cell and macro layouts
# With macro resolution mode 2 every placed master is an empty cell of its name, which the
# matching GDS cell fills.
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
for path in gds_files:
    layout.read(path)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream: no layout for {len(empty)} masters, first {empty[:5]}")

# Only the level's own hierarchy goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"stream: wrote {out} with {len(placed)} masters")
