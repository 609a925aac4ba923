import sys

import klayout.db as db


# KLayout reads sys.exit with a message as success, so failures exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


# input_file, output_file and top come from -rd. Activ and GatPoly fill go
# only where no cell stands, since the layout check takes no device layer over
# a cell: the core ring zone, the channels, and the band between the seal ring
# and the bond pads. The partitions bring their own fill.
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
NWELL = (31, 0)

UM = 1000
EDGE_MARGIN = 45 * UM        # inside the seal ring
CELL_MARGIN = 3 * UM         # beyond every cell outline and device shape

# A unit of 10 x 12 um holds two rows of two 3.4 um Activ squares, 1.6 um
# apart, and 1.1 um above them two GatPoly bars 1.4 um high and 5 and 3.4 um
# long. Bars are 0.8 um apart, also across units, and 1.1 um from the next
# unit's squares.
UNIT_X = 10 * UM
UNIT_Y = 12 * UM
ACTIV_TILES = [db.Box(0, 0, 3400, 3400), db.Box(5000, 0, 8400, 3400),
               db.Box(0, 5000, 3400, 8400), db.Box(5000, 5000, 8400, 8400)]
GATPOLY_TILES = [db.Box(0, 9500, 5000, 10900), db.Box(5800, 9500, 9200, 10900)]

layout = db.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input_file}")

die = top_cell.bbox()
inner = db.Region(die.enlarged(-EDGE_MARGIN, -EDGE_MARGIN))

# KEEP-OUTS
keep_out = db.Region()
for instance in top_cell.each_inst():
    keep_out.insert(instance.bbox())
for layer, datatype in (ACTIV, GATPOLY, NWELL):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        keep_out.insert(top_cell.shapes(index))
keep_out.merge()
free = inner - keep_out.sized(CELL_MARGIN)


def place(tiles, target):
    pattern = db.Region()
    for x in range(die.left, die.right, UNIT_X):
        for y in range(die.bottom, die.top, UNIT_Y):
            for tile in tiles:
                pattern.insert(tile.moved(x, y))
    placed = pattern.select_inside(free)
    top_cell.shapes(layout.layer(*target)).insert(placed)
    return placed


activ = place(ACTIV_TILES, ACTIV_FILL)
gatpoly = place(GATPOLY_TILES, GATPOLY_FILL)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
die_area = die.area()
print(f"wrote {output_file}: Activ fill {100.0 * activ.area() / die_area:.2f}% "
      f"and GatPoly fill {100.0 * gatpoly.area() / die_area:.2f}% of the die, "
      f"{100.0 * free.area() / die_area:.1f}% of the die free of cells")
