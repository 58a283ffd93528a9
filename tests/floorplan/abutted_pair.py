# ============================================================================
# abutted_pair.py : two partitions abutted at the north seam
# ============================================================================
"""Builds the layout of u_part2 and u_part3 as the top places them, abutted
at their inner (R0 east) edges, for a DRC run of the seam; and counts the
markers of that run's report near the seam.

    abutted_pair.py pair --gds PART.gds --lef PART.lef --out PAIR.gds [--gap UM]
    abutted_pair.py markers --run FOLDER --layout PAIR.gds --seam X [--within UM]
        [--allow RULE CELL REASON]...

The pair: u_part2 MX with its lower-left corner at (0, Y), u_part3 R180 with
its lower-left corner at (w + gap, Y), so that both inner edges lie on
x = w at gap 0. The width w and height h are the abstract's SIZE, the box
the top places; the GDS box is larger, as the rails and straps reach past
the cell boundary."""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

PAIR_CELL = "fie_pair"
BOUNDARY = (189, 4)


# ----------------------------------------------------------------------------
# Pair
# ----------------------------------------------------------------------------
def macro_size(lef, macro):
    """SIZE of MACRO in the LEF, in um."""
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
            break
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE of {macro} in {lef}")


def build_pair(arguments):
    width, height = macro_size(arguments.lef, arguments.cell)
    layout = db.Layout()
    layout.read(arguments.gds)
    part = layout.cell(arguments.cell)
    if part is None:
        print(f"abutted pair: FAIL, no cell {arguments.cell} in {arguments.gds}")
        return 1
    if layout.cell(PAIR_CELL) is not None:
        print(f"abutted pair: FAIL, {arguments.gds} already holds a cell {PAIR_CELL}")
        return 1

    # the cell boundary, where drawn, must be the abstract's box
    boundary_layer = layout.find_layer(*BOUNDARY)
    if boundary_layer is not None:
        drawn = part.dbbox_per_layer(boundary_layer)
        expected = db.DBox(0, 0, width, height)
        if not drawn.empty() and drawn != expected:
            print(f"abutted pair: FAIL, boundary {drawn} of {arguments.cell} is not the LEF's SIZE {expected}")
            return 1

    # MX and R180, both placed by their lower-left corner
    bottom = arguments.y
    west = db.DTrans(db.DTrans.M0, db.DVector(0, bottom + height))
    east = db.DTrans(db.DTrans.R180, db.DVector(2 * width + arguments.gap, bottom + height))
    pair = layout.create_cell(PAIR_CELL)
    for placement in (west, east):
        pair.insert(db.DCellInstArray(part.cell_index(), placement))

    layout.write(arguments.out)
    seam = width
    print(f"abutted pair: {arguments.cell} {width:.3f} x {height:.3f} um (LEF SIZE), "
          f"u_part2 MX at (0, {bottom:.3f}), u_part3 R180 at ({width + arguments.gap:.3f}, {bottom:.3f}), "
          f"gap {arguments.gap:.3f} um, seam x = {seam:.3f} um")
    print(f"abutted pair: {PAIR_CELL} box {pair.dbbox()}, written to {arguments.out}")
    return 0


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
# The kit's runner logs a table that stopped and goes on without it, so each
# table's own log must say that it completed.
def read_run(folder):
    """The report of a run of the kit's runner, after its logs are checked."""
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    runner = [log for log in logs if os.path.basename(log).startswith("drc_run_")]
    tables = [log for log in logs if log not in runner]
    if not runner or not tables:
        raise ValueError(f"no runner or table logs in {folder}")
    for log in runner:
        if "generated an exception" in open(log, errors="replace").read():
            raise ValueError(f"a table stopped, see {log}")
    for log in tables:
        if "completed in" not in open(log, errors="replace").read():
            raise ValueError(f"{log} did not complete")
    reports = glob.glob(os.path.join(folder, "*_full.lyrdb")) or glob.glob(os.path.join(folder, "*.lyrdb"))
    if len(reports) != 1:
        raise ValueError(f"{len(reports)} reports in {folder}, one expected")
    return reports[0], len(tables)


# A report of the deep mode holds a marker of a repeated cell once, in the
# cell's frame, with one sample placement; so the marker is taken at every
# placement of that cell in the layout.
class Placements:
    def __init__(self, layout_path, database):
        self.layout = db.Layout()
        self.layout.read(layout_path)
        self.top = self.layout.top_cell()
        self.database = database
        self.found = {}

    def of_cell(self, name):
        """Every transformation from the named cell to the top."""
        if name not in self.found:
            cell = self.layout.cell(name)
            if name == self.top.name:
                self.found[name] = [db.DCplxTrans()]
            elif cell is None:
                self.found[name] = []
            else:
                iterator = db.RecursiveInstanceIterator(self.layout, self.top)
                iterator.targets = [cell.cell_index()]
                self.found[name] = [db.DCplxTrans(iterator.dtrans() * iterator.inst_dtrans()) for _ in iterator.each()]
        return self.found[name]

    def of_item(self, item):
        """Every transformation of a marker to the top; the report's own
        references where the layout has no such cell."""
        cell = self.database.cell_by_id(item.cell_id())
        name = cell.name()
        if name.endswith(":org"):
            name = name[:-len(":org")]
        found = self.of_cell(name)
        if found:
            return found
        return self.by_reference(item.cell_id())

    def by_reference(self, cell_id):
        cell = self.database.cell_by_id(cell_id)
        found = []
        for reference in cell.each_reference():
            for above in self.by_reference(reference.parent_cell_id):
                found.append(above * reference.trans)
        return found or [db.DCplxTrans()]

    def boxes(self, name):
        """Boxes of every placement of the named cell."""
        cell = self.layout.cell(name)
        return [] if cell is None else [cell.dbbox().transformed(trans) for trans in self.of_cell(name)]


def value_box(value):
    for test, shape in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                        ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            box = getattr(value, shape)()
            return box if shape == "box" else box.bbox()
    return None


def seam_distance(box, seam):
    if box.left <= seam <= box.right:
        return 0.0
    return min(abs(box.left - seam), abs(box.right - seam))


def count_markers(arguments):
    try:
        report, tables = read_run(arguments.run)
        database = rdb.ReportDatabase("")
        database.load(report)
        placements = Placements(arguments.layout, database)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"seam markers: FAIL, cannot read the run in {arguments.run}: {error}")
        return 1
    allowed = {(rule, cell): reason for rule, cell, reason in arguments.allow}
    macros = {cell: placements.boxes(cell) for _, cell in allowed}

    rules = {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = category.name().strip("'")
        boxes = []
        for value in item.each_value():
            box = value_box(value)
            if box is not None:
                boxes.extend(box.transformed(trans) for trans in placements.of_item(item))
        entry = rules.setdefault(rule, {"description": category.description, "seam": [], "allowed": 0, "other": []})
        if not boxes:
            entry["other"].append(None)
            continue
        nearest = min(boxes, key=lambda box: seam_distance(box, arguments.seam))
        if seam_distance(nearest, arguments.seam) <= arguments.within:
            entry["seam"].append(nearest)
            continue
        # allowed only inside a placement of the named cell
        inside = [cell for (name, cell) in allowed if name == rule
                  and all(any(macro.contains(box.p1) and macro.contains(box.p2) for macro in macros[cell]) for box in boxes)]
        if inside:
            entry["allowed"] += 1
        else:
            entry["other"].append(nearest)

    seam = sum(len(entry["seam"]) for entry in rules.values())
    allowed_count = sum(entry["allowed"] for entry in rules.values())
    other = sum(len(entry["other"]) for entry in rules.values())
    total = seam + allowed_count + other
    print(f"report: {os.path.relpath(report)}, {tables} table runs")
    print(f"markers: {total} in total, {seam} within {arguments.within:g} um of the seam x = {arguments.seam:.3f} um, "
          f"{allowed_count} allowed elsewhere, {other} others elsewhere")
    for rule in sorted(rules):
        entry = rules[rule]
        print(f"rule {rule}: {len(entry['seam'])} at the seam, {entry['allowed']} allowed, "
              f"{len(entry['other'])} others; {entry['description']}")
        for where, boxes in (("seam", entry["seam"]), ("other", entry["other"])):
            for box in boxes[:arguments.show]:
                print(f"  {where} marker at {'no shape' if box is None else f'({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})'}")
            if len(boxes) > arguments.show:
                print(f"  and {len(boxes) - arguments.show} more {where} markers")
    for (rule, cell), reason in sorted(allowed.items()):
        print(f"allowed: {rule} inside {cell} ({len(macros[cell])} placements): {reason}")

    if seam or other:
        print(f"seam markers: FAIL, {seam} at the seam, {other} elsewhere not allowed")
        return 1
    print("seam markers: PASS, no marker at the seam and none elsewhere but those allowed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)

    pair = commands.add_parser("pair", help="write the abutted pair's GDS")
    pair.add_argument("--gds", required=True, help="partition GDS")
    pair.add_argument("--lef", required=True, help="partition abstract, for its SIZE")
    pair.add_argument("--cell", default="fie_part", help="partition cell")
    pair.add_argument("--gap", type=float, default=0.0, help="gap at the seam, um; negative overlaps")
    pair.add_argument("--y", type=float, default=0.0, help="south edge of both, um")
    pair.add_argument("--out", required=True, help="pair GDS to write")

    markers = commands.add_parser("markers", help="count a DRC run's markers near the seam")
    markers.add_argument("--run", required=True, help="run folder of the kit's DRC runner")
    markers.add_argument("--layout", required=True, help="the pair GDS that the run checked")
    markers.add_argument("--seam", type=float, required=True, help="x of the seam, um")
    markers.add_argument("--within", type=float, default=5.0, help="distance from the seam, um")
    markers.add_argument("--show", type=int, default=10, help="markers listed for each rule")
    markers.add_argument("--allow", nargs=3, action="append", default=[], metavar=("RULE", "CELL", "REASON"),
                         help="markers of RULE inside placements of CELL, away from the seam")

    arguments = parser.parse_args()
    if arguments.command == "pair":
        if abs(arguments.gap * 1000 - round(arguments.gap * 1000)) > 1e-6:
            print(f"abutted pair: FAIL, gap {arguments.gap} is off the 1 nm grid")
            return 1
        return build_pair(arguments)
    return count_markers(arguments)


if __name__ == "__main__":
    sys.exit(main())
