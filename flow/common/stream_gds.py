import os
import sys

import pya

# def_file, gds_file, top, tech_file, lef_files and cell_gds are given by -rd on the command line.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# PATHS
# The technology gives its map file and LEF files relative to the DEF's folder, which drops every
# via when the DEF lies elsewhere, so every path is given in full.
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layout_files = cell_gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# CELLS
# Every placed cell must come from the kit's layouts. An empty one would leave a hole that only
# the layout check would find later.
empty = set()
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))

layout.write(gds_file)
print(f"wrote {gds_file} with {len(list(top_cell.each_child_cell()))} cells")
