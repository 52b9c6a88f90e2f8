# GDS merge

import os
import sys

import klayout.db as db

# Read the platform's technology for its layer map and LEF/DEF options
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config

# Name every LEF and the layer map by full path, because the technology's own paths count from the DEF's folder
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH"]), config.map_file)

# Take each cell's layout from the kit's GDS in place of its LEF abstract
config.macro_layout_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
config.macro_resolution_mode = 2

print(f"stream: reading {os.environ['DEF']}", flush=True)
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Stop on a placed cell that found no layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, such as {empty[:5]}")

# Write the design's cell and its children only
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(os.environ["GDS"], save)
print(f"stream: wrote {os.environ['GDS']} with top cell {top.name}", flush=True)
