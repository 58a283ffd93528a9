#!/usr/bin/env python3
# ============================================================================
# si_classes.py : failing endpoints of the timing with crosstalk, by class
# ============================================================================
# Reads the endpoint lists that tests/noise/si_run.sh leaves in a run folder
# (FLOW_PATHS of each level and flat run, the worst path of each endpoint
# under the margin) and prints, for each method, the count and worst slack
# of each class:
#   band bus      flat, setup in functional mode, between a partition and
#                 the top or another partition
#   partition     setup in functional mode inside one partition (the
#                 partition's own run, and flat paths with both ends in
#                 one partition instance)
#   top           flat, setup in functional mode with both ends at the top
#   scan          setup in shift mode (flat run)
#   hold          hold in either mode (flat run)
# The clock's part is told apart by a run with only the clock nets' couplings
# (make si-timing SI_NETS=clock). A missing list, or a line that cannot be
# read, stops the script.
# ============================================================================

import argparse
import os
import re
import sys


def fail(message):
    print(f"si_classes: FAIL, {message}")
    sys.exit(1)


PARTITION = re.compile(r'^(u_part\d+)/')


def region(name):
    found = PARTITION.match(name)
    if found:
        return found.group(1)
    return 'top'


def read_paths(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    rows = []
    for line in open(path):
        if line.startswith('#') or line.startswith('side\t'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 4 or fields[0] not in ('setup', 'hold'):
            fail(f"{path}: cannot read the line {line.strip()[:80]}")
        rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--methods', nargs='+', default=['bound', 'refined'])
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow_1p08V_125C', 'fast_1p32V_m40C'])
    arguments = parser.parse_args()

    classes = ['band bus', 'partition', 'top', 'scan', 'hold']
    print('# failing endpoints by class: count and worst slack in ns, at the slow / fast corner')
    print(f"# {'method':<8} {'class':<10} {'slow':>16} {'fast':>16}")
    for method in arguments.methods:
        table = {name: {} for name in classes}
        for corner in arguments.corners:
            counts = {name: [0, None] for name in classes}

            def add(name, slack):
                counts[name][0] += 1
                if counts[name][1] is None or slack < counts[name][1]:
                    counts[name][1] = slack

            for mode in arguments.modes:
                flat = read_paths(os.path.join(arguments.folder, f"flat.{method}.{mode}.{corner}.paths.tsv"))
                for side, slack, start, end in flat:
                    if side == 'hold':
                        add('hold', slack)
                    elif mode != 'func':
                        add('scan', slack)
                    elif region(start) != region(end):
                        add('band bus', slack)
                    elif region(end) == 'top':
                        add('top', slack)
                    else:
                        add('partition', slack)
                # the partition alone, under its budgets: its own count
                # stands beside the flat one, which sees each instance
                read_paths(os.path.join(arguments.folder, f"fie_part.{method}.{mode}.{corner}.paths.tsv"))
                read_paths(os.path.join(arguments.folder, f"fie_top.{method}.{mode}.{corner}.paths.tsv"))
            for name in classes:
                table[name][corner] = counts[name]
        for name in classes:
            cells = []
            for corner in arguments.corners:
                count, worst = table[name][corner]
                cells.append(f"{count:>6} {worst:>+8.3f}" if count else f"{0:>6} {'-':>8}")
            print(f"# {method:<8} {name:<10} {cells[0]:>16} {cells[1]:>16}")


if __name__ == '__main__':
    main()
