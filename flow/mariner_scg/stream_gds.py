import os
import sys

import pya


# KLayout reads sys.exit with a message as success, so failures exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)

# def_file, gds_file, top, tech_file, lef_files and cell_gds come from -rd.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# The technology names its map file relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning, so every path
# is given in full.
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layout_files = cell_gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# Every placed cell needs its layout: the kit's cells, pads and bond pads,
# and the partitions' own GDS, which holds their SRAMs.
empty = set()
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
if empty:
    fail("cells without layout: " + " ".join(sorted(empty)))

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("top cells other than " + top + ": " + " ".join(tops))

layout.write(gds_file)
print(f"wrote {gds_file}, {len(list(top_cell.each_child_cell()))} cells")
