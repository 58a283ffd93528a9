#!/usr/bin/env python3
# ============================================================================
# layout_gate.py : the layout gate on the figures of each level's routed stage
# ============================================================================
# Reads the figures files of flow/common/gate_figures.tcl (a line "ITEM VALUE"
# each) and the open items of signoff/pending, and fails with one line a
# miss on:
#   - worst setup or hold slack under 0 in either mode at any corner timed,
#   - a router violation, or an unrouted net,
# unless signoff/pending holds the row LEVEL:layout-gate:ITEM whose reason
# states the measured figure as the file writes it (e.g. -0.012, or 3). It
# fails too on a missing file, a missing, repeated or unreadable line, a
# file of another design, and a layout-gate row that is repeated, names no
# level or item of the gate, states another figure, or stands under an item
# that does not fail. Rows with other keys are sign-off's, and are left to it.
# Exit 0 when every miss is listed, 1 otherwise.

import argparse
import re
import sys

CHECK = "layout-gate"
SLACKS = [
    "setup_func_slow", "hold_func_slow", "hold_func_fast",
    "setup_shift_slow", "hold_shift_slow", "hold_shift_fast",
]
COUNTS = ["router_violations", "unrouted_nets"]
ITEMS = SLACKS + COUNTS
SLACK_TEXT = re.compile(r"^-?\d+\.\d+$")
COUNT_TEXT = re.compile(r"^\d+$")


def read_figures(level, path, problems):
    """The figures of one level as {item: text}, or None where unreadable."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{level}: no figures file {path} ({error.strerror})")
        return None
    figures = {}
    given = set()
    design = []
    good = True
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        where = f"{level}: {path} line {number}"
        if len(words) != 2:
            given.add(words[0])
            problems.append(f"{where}: cannot read '{text}'")
            good = False
            continue
        key, value = words
        if key in given and key in ITEMS:
            problems.append(f"{where}: {key} given twice")
            good = False
            continue
        given.add(key)
        if key == "design":
            design.append(value)
        elif key == "stage":
            pass
        elif key not in ITEMS:
            problems.append(f"{where}: unknown item '{key}'")
            good = False
        elif not (SLACK_TEXT if key in SLACKS else COUNT_TEXT).match(value):
            problems.append(f"{where}: cannot read the figure of {key}: '{value}'")
            good = False
        else:
            figures[key] = value
    if not design or any(name != level for name in design):
        problems.append(f"{level}: {path} is not the figures of {level} (design {' '.join(design) or 'missing'})")
        good = False
    for item in ITEMS:
        if item not in given:
            problems.append(f"{level}: {path} has no line {item}")
            good = False
    return figures if good else None


def misses_of(figures):
    """Items of one level that fail, with their figures."""
    misses = {}
    for item in SLACKS:
        if float(figures[item]) < 0:
            misses[item] = figures[item]
    for item in COUNTS:
        if int(figures[item]) > 0:
            misses[item] = figures[item]
    return misses


def read_rows(path, problems):
    """The layout gate's rows of the pending list, {(level, item): reason}."""
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"no pending list {path} ({error.strerror})")
        return rows
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != CHECK:
            continue
        where = f"{path} line {number}"
        if len(parts) != 3 or not parts[0] or not parts[2]:
            problems.append(f"{where}: row {key} is not LEVEL:{CHECK}:ITEM")
            continue
        if (parts[0], parts[2]) in rows:
            problems.append(f"{where}: row {key} given twice")
            continue
        rows[(parts[0], parts[2])] = reason.strip()
    return rows


def states(reason, figure):
    """Whether the reason gives the figure as a number of its own."""
    return re.search(r"(?<![\w.+-])" + re.escape(figure) + r"(?![\w.])", reason) is not None


def main():
    parser = argparse.ArgumentParser(description="The layout gate on the figures of each level's routed stage.")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="a level and its figures file")
    parser.add_argument("--pending", required=True, help="the pending list (signoff/pending)")
    args = parser.parse_args()

    problems = []
    listed = []
    rows = read_rows(args.pending, problems)
    levels = {}
    for level, path in args.level:
        figures = read_figures(level, path, problems)
        levels[level] = figures
        if figures is not None:
            print(f"{CHECK}: {level} " + ", ".join(f"{item} {figures[item]}" for item in ITEMS))

    for level, figures in levels.items():
        if figures is None:
            continue
        for item, figure in misses_of(figures).items():
            unit = " ns, under 0" if item in SLACKS else ""
            reason = rows.get((level, item))
            key = f"{level}:{CHECK}:{item}"
            if reason is None:
                problems.append(f"{level}: {item} {figure}{unit}, and {args.pending} has no row {key}")
            elif not states(reason, figure):
                problems.append(f"{level}: {item} {figure}{unit}, and the row {key} does not state {figure}")
            else:
                listed.append(f"{level}: {item} {figure}{unit} (listed)")

    for (level, item), reason in rows.items():
        key = f"{level}:{CHECK}:{item}"
        if level not in levels or item not in ITEMS:
            problems.append(f"the row {key} names no level or item of the gate")
        elif levels[level] is not None and item not in misses_of(levels[level]):
            problems.append(f"the row {key} stands under an item that does not fail "
                            f"({item} {levels[level][item]}): remove it")

    for line in listed:
        print(f"{CHECK}: {line}")
    for line in problems:
        print(f"{CHECK}: FAIL {line}")
    if problems:
        return 1
    print(f"{CHECK}: pass" + (f", {len(listed)} listed misses" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
