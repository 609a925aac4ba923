import re
import sys

import pya


# KLayout reads sys.exit with a message as success, so failures exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


# input_file, output_file, top and pattern come from -rd, and fill_files may
# name further layouts of the same design. The seal ring and the fill go into
# the design's top cell as plain shapes, because the layout check takes no
# cell there that the database does not hold.
FILL_DATATYPE = 22


def flatten(layout, top_cell):
    """Moves the shapes of every matching cell into the top cell in one pass a
    layer, then drops the cell with its instances, which is far faster than
    flattening the kit's hundreds of thousands of fill instances one by one."""
    count = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top_cell.cell_index() or not re.fullmatch(pattern, cell.name):
            continue
        count += sum(1 for _ in cell.each_parent_inst())
        for index in layout.layer_indexes():
            if cell.bbox(index).empty():
                continue
            shapes = top_cell.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells([cell.cell_index()])
            top_cell.shapes(index).insert(pya.Region(shapes))
            top_cell.shapes(index).insert(pya.Texts(shapes))
        layout.delete_cell(cell.cell_index())
    return count


layout = pya.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input_file}")
flattened = flatten(layout, top_cell)

# Fill made apart from the same input, layer by layer, is taken from those
# layouts' top cells.
others = fill_files.split() if "fill_files" in globals() else []
for path in others:
    other = pya.Layout()
    other.read(path)
    other_top = other.cell(top)
    if other_top is None:
        fail(f"no cell {top} in {path}")
    flattened += flatten(other, other_top)
    for index in other.layer_indexes():
        info = other.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        # Layers that this layout fills already came from the same input.
        target = layout.layer(info.layer, info.datatype)
        if top_cell.shapes(target).is_empty():
            top_cell.shapes(target).insert(other_top.shapes(index))

if flattened == 0:
    fail(f"no instance of {pattern} in {top}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("top cells other than " + top + ": " + " ".join(tops))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
print(f"wrote {output_file}, {flattened} instances of {pattern} flattened")
