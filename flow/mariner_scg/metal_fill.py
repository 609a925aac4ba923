import argparse
import multiprocessing
import os
import re
import sys
import tempfile
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db


UM = 1000

# LAYERS
# Metal layer and the width of the cuts between its fill shapes, in nm.
# Metal2 gets the narrowest cuts and so the most fill, because inside the
# partitions its free area lies mostly in narrow channels between wires and
# via pads. Wider cuts keep the other layers near 50%, well clear of the 60%
# global maximum.
METALS = {"Metal1": (8, 1200), "Metal2": (10, 420), "Metal3": (30, 1200), "Metal4": (50, 1200),
          "Metal5": (67, 1200)}
FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
TRANS = 26
NO_METAL_FILL = 160

# RULES
# Kit fill rules: MFil.a1 (width 1 um), MFil.a2 (at most 5 um), MFil.b (0.42
# between fill shapes), MFil.c (0.42 to metal) and MnFil.d (1 um to TRANS).
SPACE_TO_METAL = 420
FILL_SPACE = 420
HALF_WIDTH = 500
TRANS_SPACE = 1000
SEAL_MARGIN = 2 * UM

# The free area of each layer is cut on a grid of this pitch, so that no
# fill shape exceeds 5 um. Bands are a whole number of grid cells high and
# start on a cut line, so fill of neighbouring bands is a cut apart.
PITCH = 4600
BAND_HEIGHT = 46 * PITCH
HALO = 5 * UM

# Pad cells and bond pads are kept free of fill over their whole outline.
# SRAM macros are too dense inside to be read shape by shape, so each blocks
# its own outline on the layers that it uses.
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler\d).*|bondpad_.*")
BLOCK_CELLS = re.compile(r"RM_IHPSG13_.*")

layout = None
top_cell = None
inner = None


def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


def load(path, top):
    global layout, top_cell
    layout = db.Layout()
    layout.read(path)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"no cell {top} in {path}")


def layer_indexes(number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def shapes_in(indexes, box, skipped):
    region = db.Region()
    for index in indexes:
        shapes = top_cell.begin_shapes_rec_overlapping(index, box)
        if skipped:
            shapes.unselect_cells(skipped)
        region.insert(shapes)
    return region


def instance_boxes(pattern, box, index=None):
    """Outlines in top cell coordinates of every instance of a cell whose
    name matches, or its extent on one layer if an index is given."""
    boxes = db.Region()
    targets = [cell.cell_index() for cell in layout.each_cell() if pattern.fullmatch(cell.name)]
    if not targets:
        return boxes
    instances = top_cell.begin_instances_rec_overlapping(box)
    instances.targets = targets
    for instance in instances.each():
        cell = layout.cell(instance.inst_cell().cell_index())
        outline = cell.bbox() if index is None else cell.bbox(index)
        if not outline.empty():
            boxes.insert(outline.transformed(instance.trans() * instance.inst_trans()))
    return boxes


def grid_cuts(box, width):
    origin = top_cell.bbox().p1
    cuts = db.Region()
    first_x = origin.x + (box.left - origin.x) // PITCH * PITCH
    for x in range(first_x, box.right + PITCH, PITCH):
        cuts.insert(db.Box(x - width // 2, box.bottom - PITCH, x + width - width // 2, box.top + PITCH))
    first_y = origin.y + (box.bottom - origin.y) // PITCH * PITCH
    for y in range(first_y, box.top + PITCH, PITCH):
        cuts.insert(db.Box(box.left - PITCH, y - width // 2, box.right + PITCH, y + width - width // 2))
    return cuts


def opening(region):
    return region.sized(-HALF_WIDTH).sized(HALF_WIDTH)


def fill_band(job):
    band, output = job
    started = time.time()
    halo = band.enlarged(HALO, HALO)
    skipped = [cell.cell_index() for cell in layout.each_cell()
               if PAD_CELLS.fullmatch(cell.name) or BLOCK_CELLS.fullmatch(cell.name)]

    # Area open to fill on every layer
    area = inner & db.Region(band)
    area -= instance_boxes(PAD_CELLS, halo).sized(SPACE_TO_METAL)
    area -= shapes_in(layer_indexes(TRANS), halo, []).sized(TRANS_SPACE)
    area -= shapes_in(layer_indexes(NO_METAL_FILL), halo, [])

    result = db.Layout()
    result.dbu = layout.dbu
    band_cell = result.create_cell("fill")
    for name, (number, cut) in METALS.items():
        indexes = layer_indexes(number)
        free = area - shapes_in(indexes, halo, skipped).sized(SPACE_TO_METAL)
        for index in indexes:
            free -= instance_boxes(BLOCK_CELLS, halo, index).sized(SPACE_TO_METAL)

        # Pieces at least 1 um wide in every grid cell. Opening the cut
        # pieces again drops slivers that a cut left at a channel's end.
        pieces = opening(opening(free) - grid_cuts(band, cut))

        # Where obstacles meet at a corner, two pieces can come closer than
        # FILL_SPACE. Such pieces are left out.
        flagged = pieces.space_check(FILL_SPACE).polygons(1)
        flagged += pieces.width_check(2 * HALF_WIDTH).polygons(1)
        band_cell.shapes(result.layer(number, FILL_DATATYPE)).insert(pieces.not_interacting(flagged))

    result.write(output)
    return output, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()

    global inner
    started = time.time()
    load(args.input, args.top)
    die = top_cell.bbox()

    # Fill stays inside the seal ring.
    seal = db.Region()
    for index in layer_indexes(EDGE_SEAL[0]):
        if layout.get_info(index).datatype == EDGE_SEAL[1]:
            seal.insert(top_cell.begin_shapes_rec(index))
    inner = seal.merged().holes().sized(-SEAL_MARGIN)
    if inner.is_empty():
        fail(f"no seal ring ({EDGE_SEAL[0]}/{EDGE_SEAL[1]}) in {args.input}")

    # BANDS
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.output))) as work_dir:
        jobs = []
        for number, y in enumerate(range(die.bottom, die.top, BAND_HEIGHT)):
            band = db.Box(die.left, y, die.right, min(y + BAND_HEIGHT, die.top))
            jobs.append((band, os.path.join(work_dir, f"band_{number}.oas")))
        # Workers fork from this process and so share the layout as read.
        # A worker that dies stops the run with BrokenProcessPool.
        context = multiprocessing.get_context("fork")
        with ProcessPoolExecutor(args.processes, mp_context=context) as pool:
            done = list(pool.map(fill_band, jobs))

        # FILL SHAPES
        for path, _ in done:
            band_layout = db.Layout()
            band_layout.read(path)
            band_cell = band_layout.cell("fill")
            for index in band_layout.layer_indexes():
                target = layout.layer(band_layout.get_info(index))
                top_cell.shapes(target).insert(band_cell.shapes(index))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)

    slowest = max(seconds for _, seconds in done)
    print(f"wrote {args.output} in {time.time() - started:.0f} s "
          f"({len(jobs)} bands on {args.processes} processes, slowest band {slowest:.0f} s)")
    for name, (number, _) in METALS.items():
        fill = db.Region(top_cell.shapes(layout.layer(number, FILL_DATATYPE)))
        print(f"{name}: {fill.count()} fill shapes, {100.0 * fill.area() / die.area():.2f}% of the die")


if __name__ == "__main__":
    main()
