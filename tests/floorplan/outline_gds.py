# ============================================================================
# outline_gds.py : every shape of a level's GDS inside its abstract's outline
# ============================================================================
# The chip places the engine by its abstract, and the top places the
# partition by its abstract in four orientations, abutted at one seam: the
# outline that the abstract declares (ORIGIN and SIZE) must bound every
# shape that the GDS draws, on every layer, wells, implants and fill
# included. This check reads the streamed and filled layout flat and fails
# on any shape of any layer that reaches past that outline, and on a GDS
# whose boundary shape differs from it. Text is not a shape and is not read.
#
# --add LAYER draws one 1 x 1 um box of that layer across the middle of the
# outline's north edge before the check, as the bad input that the check
# must fail on.
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

BOUNDARY = (189, 4)
NAMED = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
         "TopMetal2": 134, "NWell": 31}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fail on any shape of a GDS past its abstract's outline.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract, whose ORIGIN and SIZE give the outline")
    parser.add_argument("--add", default="", help="a layer to draw a box of across the north edge first (bad input)")
    return parser.parse_args()


def read_outline(path, macro):
    """The abstract's outline in microns: (x0, y0, x1, y1)."""
    origin = (0.0, 0.0)
    size = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = len(words) > 1 and words[1] == macro
            elif inside and words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif inside and words[0] == "SIZE":
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    sys.exit(f"outline: unparsed SIZE line in {path}: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        sys.exit(f"outline: no SIZE of MACRO {macro} in {path}")
    # LEF's ORIGIN moves the cell's shapes by that much: the outline lies at
    # (0, 0) in the placed abstract, at -ORIGIN in the cell's own frame.
    return (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"outline: no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu

    x0, y0, x1, y1 = read_outline(arguments.lef, arguments.top)
    outline = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    failures = 0
    boundary_index = layout.find_layer(*BOUNDARY)
    if boundary_index is None or top.shapes(boundary_index).is_empty():
        print(f"outline: FAIL, {arguments.top} has no boundary shape")
        failures += 1
    else:
        boundary = db.Region(top.shapes(boundary_index)).bbox()
        if boundary != outline:
            print(f"outline: FAIL, the boundary {boundary.to_s()} differs from the abstract's {outline.to_s()} (dbu)")
            failures += 1

    if arguments.add:
        if arguments.add not in NAMED:
            sys.exit(f"outline: unknown layer {arguments.add}")
        middle = (outline.left + outline.right) // 2
        half = round(0.5 / dbu)
        top.shapes(layout.layer(NAMED[arguments.add], 0)).insert(
            db.Box(middle - half, outline.top - half, middle + half, outline.top + half))

    # Only shapes that overlap a strip round the outline can reach past it,
    # so the layout is searched there alone; each strip reaches as far as
    # the layout's own extent.
    extent = top.bbox() + outline
    strips = [
        db.Box(extent.left, extent.bottom, outline.left, extent.top),
        db.Box(outline.right, extent.bottom, extent.right, extent.top),
        db.Box(extent.left, extent.bottom, extent.right, outline.bottom),
        db.Box(extent.left, outline.top, extent.right, extent.top),
    ]
    inside = db.Region(outline)
    checked = 0
    past = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        checked += 1
        shapes = db.Region()
        for strip in strips:
            if strip.empty() or strip.width() == 0 or strip.height() == 0:
                continue
            iterator = db.RecursiveShapeIterator(layout, top, index, strip, True)
            # text is not a shape: only polygons, boxes and paths are read
            iterator.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
            shapes += db.Region(iterator)
        if shapes.is_empty():
            continue
        outside = shapes - inside
        if outside.is_empty():
            continue
        past += 1
        box = outside.bbox()
        reach = max(outline.left - box.left, box.right - outline.right,
                    outline.bottom - box.bottom, box.top - outline.top, 0)
        sides = []
        if box.left < outline.left:
            sides.append("west")
        if box.right > outline.right:
            sides.append("east")
        if box.bottom < outline.bottom:
            sides.append("south")
        if box.top > outline.top:
            sides.append("north")
        print(f"outline: FAIL, layer {info.layer}/{info.datatype}: {outside.count()} pieces, "
              f"{outside.area() * dbu * dbu:.3f} um2 past the {', '.join(sides)} edge, up to {reach * dbu:.3f} um")
    failures += past
    print(f"outline: {arguments.top} {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um at "
          f"({outline.left * dbu:.2f}, {outline.bottom * dbu:.2f}), {checked} layers read, {past} with shapes past it")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
