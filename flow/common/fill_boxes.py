# ============================================================================
# fill_boxes.py : the metal fill of a level's GDS, as a list of boxes
# ============================================================================
# The fill is drawn in the GDS alone (flow/common/fill.py), so the database,
# and every extraction made from it, lacks it. This script lists the filler
# shapes (datatype 22) of the level's own top cell, one line a box: the
# layer's name and the box in database units, which are the GDS's. The
# parasitics script (FLOW_FILL) draws them into a copy of the routed
# database before it extracts, so that the fill's effect on timing can be
# measured. A partition's fill lies in its own cell and is listed from its
# own GDS.
# ============================================================================

import argparse
import sys

import klayout.db as db

LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILLER = 22


def main():
    parser = argparse.ArgumentParser(description="List the filler boxes of a GDS's top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"fill_boxes: no cell {arguments.top} in {arguments.gds}")
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"fill_boxes: the GDS's unit is {layout.dbu} um, not 0.001")
    counts = {}
    with open(arguments.out, "w") as out:
        out.write(f"# {arguments.out}: written by flow/common/fill_boxes.py from {arguments.gds}\n")
        for number, name in LAYERS.items():
            index = layout.find_layer(number, FILLER)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                # a tile cut to its free area is a polygon with right
                # angles: it goes as the boxes of its horizontal strips
                if shape.is_box():
                    boxes = [shape.box]
                else:
                    pieces = shape.polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                    if not all(piece.is_box() for piece in pieces):
                        sys.exit(f"fill_boxes: a filler shape on {name} is not made of boxes: {shape}")
                    boxes = [piece.bbox() for piece in pieces]
                for box in boxes:
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    counts[name] = counts.get(name, 0) + 1
    if not counts:
        sys.exit(f"fill_boxes: {arguments.gds} holds no fill in {arguments.top}")
    print("fill_boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
