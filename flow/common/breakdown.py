# ============================================================================
# breakdown.py : cells, area and flops of each unit
# ============================================================================
"""Writes a table of each level's cells by unit (module instance) from the
listing of a synthesis that keeps the instances, beside the totals of the
flat netlist built with the same settings. SRAMs and partition boxes are
listed apart from the logic."""

import argparse
import re
import sys


def natural(text):
    """Sort key: numbers inside names compare by value."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def module_name(name):
    """The module of the text, without the suffixes of its variants."""
    return re.sub(r"(__[0-9a-f]{8})?(\$.*)?$", "", name)


def read_flat(folder):
    """Totals of the flat netlist: cells, area, registers and cells by kind,
    from the totals that synthesis writes beside it (flat.totals.txt)."""
    kinds = {}
    total = None
    registers = None
    for line in open(f"{folder}/flat.totals.txt"):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cells" and len(fields) == 3:
            total = (int(fields[1]), float(fields[2]))
        elif fields[0] == "registers" and len(fields) == 2:
            registers = int(fields[1])
        elif fields[0] == "kind" and len(fields) == 4:
            kinds[fields[1]] = (int(fields[2]), float(fields[3]))
        else:
            sys.exit(f"breakdown: cannot read {folder}/flat.totals.txt: {line.strip()}")
    if total is None or registers is None:
        sys.exit(f"breakdown: no totals of cells or registers in {folder}/flat.totals.txt")
    return total, registers, kinds


def read_units(folder):
    """Instances (path to module) and cells (name, kind, area, register)."""
    instances = {}
    cells = []
    for line in open(f"{folder}/kept.units.txt"):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            instances[fields[1]] = fields[2]
        elif fields[0] == "cell":
            cells.append((fields[1], fields[2], float(fields[3]), fields[4] == "1"))
    return instances, cells


def owner(name, instances):
    """The innermost instance that holds a cell, by the longest prefix of its
    name that ends at a / or a dot; "" for the level itself."""
    best = ""
    for cut in re.finditer(r"[/.]", name):
        prefix = name[:cut.start()]
        if prefix in instances:
            best = prefix
    return best


def parent(path, instances):
    """The innermost instance above an instance; "" for the level itself."""
    return owner(path, instances)


class Figures:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.flops = 0
        self.flop_area = 0.0

    def add(self, area, register):
        self.cells += 1
        self.area += area
        if register:
            self.flops += 1
            self.flop_area += area

    def merge(self, other):
        self.cells += other.cells
        self.area += other.area
        self.flops += other.flops
        self.flop_area += other.flop_area


def table(header, rows):
    """Aligned text: first column left, the others right."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for i, value in enumerate(row):
            cells.append(str(value).ljust(widths[i]) if i < 2 else str(value).rjust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def figure_row(path, module, figures, logic_area):
    share = 100.0 * figures.area / logic_area if logic_area else 0.0
    return [path, module, f"{figures.cells:,}", f"{figures.area:,.1f}", f"{figures.flops:,}",
            f"{figures.flop_area:,.1f}", f"{share:.2f}%"]


def level_report(level, folder, spc, macros, boxes):
    (flat_cells, flat_area), flat_registers, kinds = read_flat(folder)
    instances, cells = read_units(folder)

    own = {"": Figures()}
    for path in instances:
        own[path] = Figures()
    apart = []
    for name, kind, area, register in cells:
        if kind in macros or kind in boxes:
            apart.append((name, kind, area))
            continue
        own[owner(name, instances)].add(area, register)

    logic = Figures()
    for figures in own.values():
        logic.merge(figures)

    # all cells under an instance, its sub-units included
    under = {path: Figures() for path in own}
    for path, figures in own.items():
        step = path
        while True:
            under[step].merge(figures)
            if step == "":
                break
            step = parent(step, instances)

    flat_apart = sum(count for kind, (count, _) in kinds.items() if kind in macros or kind in boxes)
    flat_apart_area = sum(area for kind, (_, area) in kinds.items() if kind in macros or kind in boxes)
    flat_logic_cells = flat_cells - flat_apart
    flat_logic_area = flat_area - flat_apart_area
    units_apart_area = sum(area for _, _, area in apart)


    out = []
    title = f"{level} at FIE_SPC={spc}"
    out += [title, "=" * len(title), ""]
    out.append("Totals of the flat netlist and of the run that keeps the units; cells, area and "
               "flops are of the logic, without the macros and black boxes (apart):")
    out.append("")
    totals = [
        ["Flat netlist", "", f"{flat_logic_cells:,}", f"{flat_logic_area:,.1f}", f"{flat_registers:,}",
         f"{len(apart):,}", f"{flat_area:,.1f}"],
        ["Units run", "", f"{logic.cells:,}", f"{logic.area:,.1f}", f"{logic.flops:,}",
         f"{len(apart):,}", f"{logic.area + units_apart_area:,.1f}"],
    ]
    out += table(["Netlist", "", "Cells", "Area um2", "Flops", "Apart", "With apart um2"], totals)
    out.append("")
    out.append(f"The units run has {logic.cells - flat_logic_cells:+,} cells "
               f"({100.0 * (logic.cells - flat_logic_cells) / flat_logic_cells:+.2f}%) and "
               f"{logic.area - flat_logic_area:+,.1f} um2 "
               f"({100.0 * (logic.area - flat_logic_area) / flat_logic_area:+.2f}%) of logic "
               f"against the flat netlist, "
               + ("and the same flops." if logic.flops == flat_registers
                  else f"and {logic.flops - flat_registers:+,} flops."))
    flattened = sorted(path for path, module in instances.items() if module == "flattened")
    if flattened:
        out.append(f"Flattened units ({', '.join(flattened)}) keep their registers by name; "
                   f"their gates count under the unit above.")
    out.append("")

    out.append("Own cells of each unit (sub-units apart); the rows add up to the units run's "
               "logic, and the share is of its area:")
    out.append("")
    rows = []
    for path in sorted(own, key=natural):
        module = level if path == "" else module_name(instances[path])
        rows.append(figure_row(path or "(level)", module, own[path], logic.area))
    rows.append(figure_row("Total", "", logic, logic.area))
    out += table(["Unit", "Module", "Cells", "Area um2", "Flops", "Flop um2", "Share"], rows)
    out.append("")

    composite = [path for path in own if path and any(parent(other, instances) == path for other in own if other)]
    if composite:
        out.append("Units with sub-units, all cells under each:")
        out.append("")
        rows = [figure_row(path, module_name(instances[path]), under[path], logic.area)
                for path in sorted(composite, key=natural)]
        out += table(["Unit", "Module", "Cells", "Area um2", "Flops", "Flop um2", "Share"], rows)
        out.append("")

    if apart:
        out.append("Macros and black boxes, apart from the logic:")
        out.append("")
        rows = [[name, kind, f"{area:,.1f}"] for name, kind, area in sorted(apart, key=lambda a: natural(a[0]))]
        rows.append(["Total", "", f"{units_apart_area:,.1f}"])
        out += table(["Instance", "Cell", "Area um2"], rows)
        out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spc", required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--box", nargs="*", default=[])
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"# {line}" for line in args.header.split("\\n")]
    lines.append("")
    for name, folder in args.level:
        lines += level_report(name, folder, args.spc, set(args.macro), set(args.box))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
