# ============================================================================
# fill.py : metal and TopMetal fill of a streamed layout
# ============================================================================
# The kit's density rules (SG13G2 layout rules, Mn.j, Mn.k, MFil.h, MFil.k,
# TM1.c and TM2.c) ask each metal for 35 to 60% of the die (25 to 70% on the
# TopMetal layers) and 25 to 75% of every 800 x 800 um window. Routing alone
# gives the partition 14 to 35% on Metal1 to Metal5 and 6% on TopMetal1.
#
# Fill is drawn on each layer's filler datatype as plain boxes in the
# design's own top cell, never as cells, so that the layout still holds the
# same cell instances as the database. Timing is extracted from the database
# and does not see the fill: each box keeps a halo from every drawn shape of
# its layer, wider than the rule's least space (MFil.c, 0.42 um), to keep
# its coupling to signal wires small.
#
# A box is placed only where it fits whole inside the free area, on a grid
# fixed to the cell's origin, so the same layout always gives the same fill.
# ============================================================================

import argparse
import sys

import klayout.db as db


# Layer numbers of the kit's layer map: (drawn, pin) datatypes are 0 and 2,
# the filler datatype is 22 and the no-fill marker 23.
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWN, PIN, FILLER, NOFILL = 0, 2, 22, 23
BOUNDARY = (189, 4)

# Metal1 to Metal5: the free area, 0.5 um from drawn metal (MFil.c asks
# 0.42 um), is cut into tiles of at most 4.4 um on a 5 um grid (MFil.a2
# allows 5 um), 0.6 um apart. Parts of a piece narrower than 1 um (MFil.a1)
# are cut off; a piece that is then still narrower than 1 um anywhere, or
# nearer than 0.6 um to another piece (MFil.b asks 0.42 um), or smaller
# than 2 um2, is dropped.
METAL_HALO = 0.5
METAL_TILE = 4.4
METAL_PITCH = 5.0
METAL_WIDTH = 1.0
METAL_SPACE = 0.6
METAL_AREA = 2.0
# Metal5 runs free over the SRAMs, where 4.4 um tiles would take it past
# Mn.k's 60%: its tiles are 3.5 um, 49% of the free area.
TILE_OF_LAYER = {"Metal5": 3.5}
# TopMetal1 and TopMetal2: boxes of 5 x 10 um, 3.05 um apart, 3 um from
# drawn metal (TM1Fil.c, TM2Fil.c), each placed only where it fits whole.
BOXES = {"width": 5.0, "height": 10.0, "pitch_x": 8.05, "pitch_y": 13.05, "halo": 3.0}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Add metal fill to a streamed layout, in its top cell.")
    parser.add_argument("--gds", required=True, help="streamed layout without fill")
    parser.add_argument("--top", required=True, help="design's top cell")
    parser.add_argument("--out", required=True, help="layout with fill to write")
    parser.add_argument("--layers", required=True, help="layers to fill, such as 'Metal1 Metal2 TopMetal1'")
    parser.add_argument("--edge", type=float, default=1.0,
                        help="um kept free inside the outline, so that fill never meets a neighbour's shapes")
    parser.add_argument("--skip-cells", default="",
                        help="cells whose area holds no fill below --skip-above, and whose shapes are not read")
    parser.add_argument("--skip-above", default="Metal4",
                        help="last layer that stays clear over the skipped cells")
    parser.add_argument("--blocks", default="",
                        help="cells filled in their own layout: no fill over them on any layer but --blocks-open")
    parser.add_argument("--blocks-open", default="",
                        help="layers that the blocks leave to this level, filled over them")
    parser.add_argument("--keep-out", default="",
                        help="CORNER:SIZE, such as north-east:300: a square of SIZE um at that corner "
                             "of the boundary that holds no fill on any layer")
    parser.add_argument("--report", required=True, help="text file of the fill per layer")
    return parser.parse_args()


def layer_index(layout, number, datatype):
    return layout.layer(number, datatype)


def flat_region(layout, top, index, skipped):
    iterator = db.RecursiveShapeIterator(layout, top, index)
    if skipped:
        iterator.unselect_cells(skipped)
    region = db.Region(iterator)
    region.merge()
    return region


def instance_outlines(layout, top, names):
    """Boxes, in the top cell's frame, of every instance of the named cells; each name must have one."""
    boxes = db.Region()
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"fill: no cell {name} in the layout")
        found = 0
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                boxes.insert(instance.bbox())
                found += 1
        if found == 0:
            sys.exit(f"fill: no instance of {name} in {top.name}")
    return boxes


def grid_boxes(area, width, height, pitch_x, pitch_y, shift_x=0, shift_y=0):
    """Every box of a grid fixed to the origin (shifted by shift_x, shift_y) within the bounding box of area, in database units."""
    bbox = area.bbox()
    x_first = ((bbox.left - shift_x) // pitch_x) * pitch_x + shift_x
    y_first = ((bbox.bottom - shift_y) // pitch_y) * pitch_y + shift_y
    row = db.Region()
    x = x_first
    while x + width <= bbox.right:
        row.insert(db.Box(x, 0, x + width, height))
        x += pitch_x
    candidates = db.Region()
    y = y_first
    while y + height <= bbox.top:
        candidates += row.moved(0, y)
        y += pitch_y
    return candidates


def metal_fill(name, free, dbu):
    """Tiles of the free area, with every piece that breaks a width, space or area rule dropped."""
    to_dbu = lambda value: round(value / dbu)
    tile = to_dbu(TILE_OF_LAYER.get(name, METAL_TILE))
    pitch = to_dbu(METAL_PITCH)
    pieces = free & grid_boxes(free, tile, tile, pitch, pitch)
    half = to_dbu(METAL_WIDTH) // 2
    pieces = (pieces.sized(-half).sized(half) & pieces).merged()
    pieces = pieces.with_area(round(METAL_AREA / dbu / dbu), None, False)
    faults = pieces.width_check(to_dbu(METAL_WIDTH)).polygons(1)
    faults += pieces.space_check(to_dbu(METAL_SPACE)).polygons(1)
    dropped = pieces.interacting(faults)
    pieces -= dropped
    left = pieces.width_check(to_dbu(METAL_WIDTH)).count() + pieces.space_check(to_dbu(METAL_SPACE)).count()
    if left:
        sys.exit(f"fill: {name}: {left} width or space faults remain after dropping pieces")
    return pieces, dropped.count()


def box_fill(free, dbu):
    """Whole boxes of the TopMetal pattern that fit inside the free area."""
    to_dbu = lambda value: round(value / dbu)
    candidates = grid_boxes(free, to_dbu(BOXES["width"]), to_dbu(BOXES["height"]),
                            to_dbu(BOXES["pitch_x"]), to_dbu(BOXES["pitch_y"]))
    return candidates.inside(free)


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"fill: no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu
    to_dbu = lambda value: round(value / dbu)

    layers = arguments.layers.split()
    for name in layers:
        if name not in LAYERS:
            sys.exit(f"fill: unknown layer {name}")
    order = list(LAYERS)

    # The outline: the design's boundary (prBoundary, which the stream takes
    # from the database's die area), not the extent of its shapes, which
    # the supply rails' via stacks pass.
    boundary = db.Region(top.shapes(layer_index(layout, *BOUNDARY)))
    if boundary.is_empty():
        sys.exit(f"fill: {arguments.top} has no boundary shape on {BOUNDARY[0]}/{BOUNDARY[1]}")
    outline = db.Region(boundary.bbox()).sized(-to_dbu(arguments.edge))

    skip_names = arguments.skip_cells.split()
    skip_boxes = instance_outlines(layout, top, skip_names)
    block_names = arguments.blocks.split()
    block_boxes = instance_outlines(layout, top, block_names)
    block_open = arguments.blocks_open.split()

    keep_out = db.Region()
    if arguments.keep_out:
        corner, size = arguments.keep_out.split(":")
        size = to_dbu(float(size))
        edges = boundary.bbox()
        if corner not in ("north-east", "north-west", "south-east", "south-west"):
            sys.exit(f"fill: unknown corner {corner}")
        y0 = edges.top - size if corner.startswith("north") else edges.bottom
        x0 = edges.right - size if corner.endswith("east") else edges.left
        keep_out.insert(db.Box(x0, y0, x0 + size, y0 + size))

    # Cells whose shapes are not read: skipped macros and blocks, whose areas
    # are cleared on the layers concerned.
    unread = [layout.cell(name).cell_index() for name in skip_names + block_names]

    lines = [f"# fill of {arguments.top}: written by flow/common/fill.py from {arguments.gds}",
             "# drawn_% counts the shapes read here: a skipped cell's or block's own are left out",
             "# layer       pieces    fill_um2   drawn_%  filled_%   dropped"]
    area = boundary.area() * dbu * dbu
    for name in layers:
        number = LAYERS[name]
        top_metal = name.startswith("TopMetal")
        halo = to_dbu(BOXES["halo"] if top_metal else METAL_HALO)
        drawn = flat_region(layout, top, layer_index(layout, number, DRAWN), unread)
        drawn += flat_region(layout, top, layer_index(layout, number, PIN), unread)
        drawn.merge()
        blocked = drawn.sized(halo)
        blocked += flat_region(layout, top, layer_index(layout, number, NOFILL), unread)
        blocked += keep_out
        if order.index(name) <= order.index(arguments.skip_above):
            blocked += skip_boxes.sized(halo)
        if name not in block_open:
            blocked += block_boxes.sized(halo)
        free = outline - blocked
        if top_metal:
            boxes, dropped = box_fill(free, dbu), 0
        else:
            boxes, dropped = metal_fill(name, free, dbu)
        top.shapes(layer_index(layout, number, FILLER)).insert(boxes)
        fill_area = boxes.area() * dbu * dbu
        drawn_area = drawn.area() * dbu * dbu
        lines.append(f"{name:<10} {boxes.count():>9} {fill_area:>11.0f} {100 * drawn_area / area:>9.2f} "
                     f"{100 * (drawn_area + fill_area) / area:>9.2f} {dropped:>9}")
        print(lines[-1], flush=True)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
