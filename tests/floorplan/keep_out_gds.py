# ============================================================================
# keep_out_gds.py : nothing below TopMetal2 in the top's keep-out, in its GDS
# ============================================================================
# The floorplan check holds the database to the keep-out; the metal fill is
# drawn in the GDS alone, after the database. This check reads the streamed
# and filled layout, flat, and fails on any shape of any layer but
# TopMetal2 (and the boundary and text layers) that reaches into the
# keep-out's square at the given corner of the boundary.
#
# --add LAYER draws one 2 x 2 um box of that layer in the middle of the
# keep-out before the check, as the bad input that the check must fail on.
# ============================================================================

import argparse
import sys

import klayout.db as db

BOUNDARY = (189, 4)
# Layers that the keep-out allows: TopMetal2 (drawn, pin, filler, no-fill),
# the boundary and text.
ALLOWED = {134, 189, 63}
NAMED = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fail on any shape below TopMetal2 in a corner keep-out of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--keep-out", required=True, help="CORNER:SIZE, such as north-east:300")
    parser.add_argument("--add", default="", help="a layer to draw a box of in the keep-out first (bad input)")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"keep-out: no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu
    boundary_index = layout.find_layer(*BOUNDARY)
    if boundary_index is None or top.shapes(boundary_index).is_empty():
        sys.exit(f"keep-out: {arguments.top} has no boundary shape")
    edges = db.Region(top.shapes(boundary_index)).bbox()

    corner, size = arguments.keep_out.split(":")
    if corner not in ("north-east", "north-west", "south-east", "south-west"):
        sys.exit(f"keep-out: unknown corner {corner}")
    size = round(float(size) / dbu)
    y0 = edges.top - size if corner.startswith("north") else edges.bottom
    x0 = edges.right - size if corner.endswith("east") else edges.left
    keep_out = db.Box(x0, y0, x0 + size, y0 + size)

    if arguments.add:
        if arguments.add not in NAMED:
            sys.exit(f"keep-out: unknown layer {arguments.add}")
        centre = keep_out.center()
        half = round(1.0 / dbu)
        top.shapes(layout.layer(NAMED[arguments.add], 0)).insert(
            db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    inside = db.Region(keep_out)
    found = 0
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in ALLOWED:
            continue
        checked += 1
        iterator = db.RecursiveShapeIterator(layout, top, index, keep_out, True)
        shapes = db.Region(iterator) & inside
        if shapes.is_empty():
            continue
        found += 1
        box = shapes.bbox()
        print(f"keep-out: FAIL, layer {info.layer}/{info.datatype}: {shapes.count()} shapes, "
              f"{shapes.area() * dbu * dbu:.2f} um2 within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    print(f"keep-out: {corner} {size * dbu:.0f} x {size * dbu:.0f} um at ({x0 * dbu:.2f}, {y0 * dbu:.2f}), "
          f"{checked} layers read, {found} with shapes inside")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
