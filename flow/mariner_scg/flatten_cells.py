import re
import sys

import pya


# KLayout reads sys.exit with a message as success, so failures exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)

# input_file, output_file, top and pattern come from -rd. The seal ring and
# the fill go into the design's top cell as plain shapes, because the layout
# check takes no cell there that the database does not hold.
layout = pya.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {input_file}")

flattened = 0
for instance in list(top_cell.each_inst()):
    if re.fullmatch(pattern, instance.cell.name):
        instance.flatten()
        flattened += 1
for cell in list(layout.top_cells()):
    if cell.name != top and re.fullmatch(pattern, cell.name):
        cell.prune_cell()
if flattened == 0:
    fail(f"no instance of {pattern} in {top}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("top cells other than " + top + ": " + " ".join(tops))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
print(f"wrote {output_file}, {flattened} instances of {pattern} flattened")
