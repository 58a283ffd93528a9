#!/usr/bin/env python3
# ============================================================================
# budget_record.py : the budget record's table, before and after the rebudget
# ============================================================================
# Reads two tables written by make flat-timing (flow/fie_top/flat_timing.tcl):
# the run that the budgets were set from ("before") and the run on the layouts
# built with the new budgets ("after"). Writes one row for each mode, port
# group and partition instance: the budget of each run, the worst time used
# outside the instance, and the worst flat setup and hold slack of each run
# over both corners. Every input row must parse; any row that is missing or
# unreadable stops the script with an error.

import argparse
import csv
import sys

GROUPS = ["ctl", "sts", "win", "pix", "xin", "xout", "rst_n", "scan"]
INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def read_flat(path):
    """The rows of one flat run, keyed by mode, corner, instance, group, direction."""
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        key = (row["mode"], row["corner"], row["instance"], row["port_group"], row["direction"])
        if key in rows:
            sys.exit(f"budget_record: {path}: row {key} appears twice")
        rows[key] = row
    if not rows:
        sys.exit(f"budget_record: {path}: no rows")
    return rows


def number(text):
    """A figure, or None where the run timed no path ('none')."""
    if text == "none":
        return None
    return float(text)


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def show(value):
    return "none" if value is None else f"{value:.3f}"


def summary(rows, mode, instance, group, direction):
    """Budget, worst outside delay (slow corner) and worst slacks over both corners."""
    ordered = {}
    for corner in CORNERS:
        key = (mode, corner, instance, group, direction)
        if key not in rows:
            sys.exit(f"budget_record: no row for {key}")
        ordered[corner] = rows[key]
    high_low = {(ordered[c]["budget_max_ns"], ordered[c]["budget_min_ns"]) for c in CORNERS}
    if len(high_low) != 1:
        sys.exit(f"budget_record: budgets of {mode} {instance} {group} differ between corners")
    high, low = high_low.pop()
    setup = worst(number(ordered[c]["setup_slack_ns"]) for c in CORNERS)
    hold = worst(number(ordered[c]["hold_slack_ns"]) for c in CORNERS)
    outside = number(ordered["slow_1p08V_125C"]["outside_max_ns"])
    return f"{high}/{low}", outside, setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("BEFORE", "BEFORE_RUN", "AFTER", "AFTER_RUN"),
                        help="flat_timing.csv of the run the budgets came from and its name, then "
                             "that of the run on the layouts built with them; repeated, one a rebudget")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = ["mode", "port_group", "direction", "instance",
               "budget_before_ns", "outside_before_ns", "setup_before_ns", "hold_before_ns", "before_run",
               "budget_after_ns", "outside_after_ns", "setup_after_ns", "hold_after_ns", "after_run"]
    names = ", ".join(f"{pair[1]} (before) and {pair[3]} (after)" for pair in args.pair)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# budgets.csv: written by flow/fie_top/budget_record.py from flat runs {names}\n")
        handle.write("# budgets max/min in ns of outside time; outside at the slow corner; "
                     "slacks the worst of the slow and fast corners; none: no path timed\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        for before_path, before_run, after_path, after_run in args.pair:
            before = read_flat(before_path)
            after = read_flat(after_path)
            directions = {}
            for (mode, corner, instance, group, direction) in after:
                if group in GROUPS:
                    directions.setdefault(group, set()).add(direction)
            for mode in MODES:
                for group in GROUPS:
                    for direction in sorted(directions.get(group, ())):
                        for instance in INSTANCES:
                            old = summary(before, mode, instance, group, direction)
                            new = summary(after, mode, instance, group, direction)
                            writer.writerow([mode, group, direction, instance,
                                             old[0], show(old[1]), show(old[2]), show(old[3]), before_run,
                                             new[0], show(new[1]), show(new[2]), show(new[3]), after_run])
            for mode in MODES:
                for corner in CORNERS:
                    key = (mode, corner, "all", "all", "all")
                    if key not in after:
                        sys.exit(f"budget_record: {after_path}: no whole-design row for {mode} {corner}")
    print(f"budget_record: wrote {args.out}")


if __name__ == "__main__":
    main()
