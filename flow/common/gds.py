# ============================================================================
# gds.py : routed DEF merged with its cells' layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, then the cells' and blocks' LEFs")
    parser.add_argument("--cells", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Reading the DEF
# ----------------------------------------------------------------------------
# The technology file's layer map is found beside it, and the LEFs are given
# by full path: the technology file would look for them beside the DEF, and a
# DEF read without its vias' LEF loses them with only a warning. The design's
# own vias carry its name, so that a block's vias never meet the top's.
def def_options(technology_file, lefs, top):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    if not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(technology_file)), config.map_file)
    config.via_cellname_prefix = f"{top}_VIA_"
    return options


def read_design(arguments):
    layout = db.Layout()
    options = def_options(arguments.tech, arguments.lef.split(), arguments.top)
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    return layout, top


# ----------------------------------------------------------------------------
# Merging the cells
# ----------------------------------------------------------------------------
# The cells that the DEF reader drew from their LEF views are emptied and take
# their layout from the GDS files; a block's GDS brings the kit's cells again,
# which overwrite their equals.
def merge_cells(layout, top, gds_files):
    via_prefix = f"{top.name}_VIA_"
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
            cell.clear()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files:
        layout.read(path, options)


def empty_cells(layout, top, allowed):
    pattern = re.compile(allowed) if allowed else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (pattern and pattern.fullmatch(cell.name)):
            empty.append(cell.name)
    return sorted(empty)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    layout, top = read_design(arguments)
    merge_cells(layout, top, arguments.cells.split())

    empty = empty_cells(layout, top, arguments.allow_empty)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)

    cells = len(list(top.called_cells()))
    box = top.dbbox()
    print(f"gds: {arguments.out}, {cells} cells under {top.name}, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
