#!/usr/bin/env python3
# ============================================================================
# si_spef.py : early and late parasitics with crosstalk, from sign-off's
# ============================================================================
# The bounding case of the timing with crosstalk (doc/plan.rst, section 11).
# Sign-off's extraction grounds a net's couplings at their value, so its
# capacitance C already counts each coupling once. For each net:
#
#   r = coupled / total   in the layout tool's extraction with its pairs
#                         kept (tests/noise/net_couplings.tcl)
#   q = C_fill / C_plain  in the layout tool's extractions of the level
#                         with its metal fill and without it, as
#                         make fill-timing extracts them
#
#   late  C x (q + r)     every coupling counted twice and the fill's part
#   early C x (q - r)     every coupling counted at none, the fill's part kept
#
# Each capacitance of the net's sign-off SPEF, its total and every node, is
# scaled by the factor, so that the coupling lies along the net as its
# capacitance does; resistances stay. The files keep sign-off's units and
# name map. A net that sign-off gives wire capacitance and the coupling table
# lacks stops the run, as does any line that cannot be read.
# --slews gives the refined method: each named neighbour's coupling counts
# with the weight min(1, t_victim / t_aggressor), where t_victim is the
# victim's slowest transition on the late side and t_aggressor the
# neighbour's fastest edge on the early side, both from a run of the
# bounding case (tests/noise/si_timing.tcl, FLOW_SLEWS), which bounds them:
# an aggressor slower than the victim moves only that part of its swing
# while the victim switches. Coupling that the extraction does not name,
# and a neighbour without a timed edge, keep the weight 1.
# --plant-nets names nets whose coupled share is set to --plant-share: the
# check of the check, a layout whose nets' neighbours lie next to them.
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch  # noqa: E402  (its check that sign-off's SPEF is of this layout)


def fail(message):
    print(f"si_spef: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


# Each net's total capacitance of a SPEF, in fF, by its plain name.
def spef_totals(path):
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[scale.upper()]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}: cannot read {line.strip()}")
                key = fields[1]
                totals[plain(names.get(key, key))] = float(fields[2])
            elif in_map and line.startswith('*'):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
    if unit is None:
        fail(f"{path} has no *C_UNIT")
    if not totals:
        fail(f"{path} has no *D_NET")
    return {name: value * unit for name, value in totals.items()}


def read_slews(paths):
    slowest = {}
    fastest = {}
    for path in paths:
        for line in open(path):
            if line.startswith('#') or line.startswith('net\t'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                fail(f"{path}: cannot read the line {line.strip()[:80]}")
            name = plain(fields[0])
            if fields[1] != '-':
                slowest[name] = max(slowest.get(name, 0.0), float(fields[1]))
            if fields[2] != '-':
                value = float(fields[2])
                fastest[name] = min(fastest.get(name, value), value)
    if not slowest:
        fail(f"{' '.join(paths)} give no slew")
    return slowest, fastest


def read_couplings(path, slews):
    shares = {}
    weighted = {'all': 0.0, 'kept': 0.0}
    with open(path) as table:
        for line in table:
            if line.startswith('#') or line.startswith('net\t'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6 or fields[4] not in ('0', '1'):
                fail(f"{path}: cannot read the line {line.strip()[:80]}")
            name = plain(fields[0])
            total, coupled, unnamed = (float(value) for value in fields[1:4])
            counted = coupled + unnamed
            if slews is not None:
                slowest, fastest = slews
                victim = slowest.get(name)
                counted = unnamed
                named = 0.0
                for item in fields[5].split():
                    other, _, farads = item.rpartition(':')
                    if not other:
                        fail(f"{path}: cannot read the neighbour {item} of {name}")
                    farads = float(farads)
                    named += farads
                    edge = fastest.get(plain(other))
                    if victim is None or edge is None or edge <= 0.0:
                        counted += farads
                    else:
                        counted += farads * min(1.0, victim / edge)
                counted += max(coupled - named, 0.0)
                weighted['all'] += coupled + unnamed
                weighted['kept'] += counted
            shares[name] = (counted / total if total > 0.0 else 0.0, fields[4] == '1')
    if not shares:
        fail(f"{path} lists no net")
    return shares, weighted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spef', required=True, help="sign-off's SPEF of the level at the corner")
    parser.add_argument('--signoff-report', required=True, help="the sign-off run's report.json")
    parser.add_argument('--def', dest='definition', required=True, help='the routed DEF that sign-off read')
    parser.add_argument('--couplings', required=True, help='tests/noise/net_couplings.tcl table')
    parser.add_argument('--plain', required=True, help="the layout tool's extraction without fill")
    parser.add_argument('--fill', required=True, help="the layout tool's extraction with fill")
    parser.add_argument('--early', required=True)
    parser.add_argument('--late', required=True)
    parser.add_argument('--slews', nargs='+', help='tests/noise/si_timing.tcl slew tables of the bounding case')
    parser.add_argument('--plant-nets', help='file of net names whose coupled share is planted')
    parser.add_argument('--plant-share', type=float, default=0.9)
    parser.add_argument('--nets', choices=['all', 'clock', 'data', 'none'], default='all',
                        help='the nets whose couplings count; the others keep sign-off\'s capacitance and the fill')
    parser.add_argument('--label', required=True)
    arguments = parser.parse_args()

    glitch.check_layout(arguments.signoff_report, arguments.definition)
    slews = read_slews(arguments.slews) if arguments.slews else None
    shares, weighted = read_couplings(arguments.couplings, slews)
    without = spef_totals(arguments.plain)
    with_fill = spef_totals(arguments.fill)
    planted = set()
    if arguments.plant_nets:
        planted = {plain(line.split()[0]) for line in open(arguments.plant_nets) if line.strip() and not line.startswith('#')}
        if not planted:
            fail(f"{arguments.plant_nets} names no net")

    names = {}
    in_map = False
    section = None
    factors = None
    counted = {'nets': 0, 'coupled': 0, 'no_wire': 0, 'planted': 0}
    largest = (0.0, '')
    sums = {'signoff': 0.0, 'early': 0.0, 'late': 0.0}
    unit = None
    with open(arguments.spef) as source, open(arguments.early, 'w') as early, open(arguments.late, 'w') as late:
        for line in source:
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[scale.upper()]
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{arguments.spef}: cannot read {line.strip()}")
                key, total = fields[1], float(fields[2])
                name = plain(names.get(key, key))
                entry = shares.get(name)
                if entry is None:
                    if total > 0.0:
                        fail(f"{arguments.label}: {name} has {total} of wire in sign-off's SPEF and no line in {arguments.couplings}")
                    entry = (0.0, False)
                    counted['no_wire'] += 1
                share, is_clock = entry
                if arguments.nets == 'none' or arguments.nets == 'clock' and not is_clock or arguments.nets == 'data' and is_clock:
                    share = 0.0
                if name in planted:
                    share = arguments.plant_share
                    counted['planted'] += 1
                fill = 1.0
                if name in without and name in with_fill and without[name] > 0.0:
                    fill = with_fill[name] / without[name]
                elif total > 0.0 and name not in without:
                    fail(f"{arguments.label}: {name} is missing from {arguments.plain}")
                factors = (max(fill - share, 0.0), fill + share)
                counted['nets'] += 1
                if share > 0.0:
                    counted['coupled'] += 1
                if share > largest[0]:
                    largest = (share, name)
                sums['signoff'] += total
                sums['early'] += total * factors[0]
                sums['late'] += total * factors[1]
                early.write(f"*D_NET {key} {total * factors[0]:.6g}\n")
                late.write(f"*D_NET {key} {total * factors[1]:.6g}\n")
                section = None
                continue
            elif in_map and line.startswith('*'):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            stripped = line.strip()
            if factors is not None:
                if stripped in ('*CONN', '*CAP', '*RES'):
                    section = stripped
                elif stripped == '*END':
                    section = None
                    factors = None
                elif section == '*CAP' and stripped:
                    fields = stripped.split()
                    if len(fields) not in (3, 4) or not re.fullmatch(r'[-+0-9.eE]+', fields[-1]):
                        fail(f"{arguments.spef}: cannot read the capacitance line {stripped}")
                    value = float(fields[-1])
                    head = ' '.join(fields[:-1])
                    early.write(f"{head} {value * factors[0]:.6g}\n")
                    late.write(f"{head} {value * factors[1]:.6g}\n")
                    continue
            early.write(line)
            late.write(line)
    if unit is None or counted['nets'] == 0:
        fail(f"{arguments.spef} has no *C_UNIT or no *D_NET")
    if planted and counted['planted'] != len(planted):
        fail(f"{len(planted) - counted['planted']} planted nets are not in {arguments.spef}")
    method = 'bounding case'
    if slews is not None:
        method = f"refined, {weighted['kept'] / max(weighted['all'], 1e-12):.3f} of the coupling kept"
    print(f"si_spef: {arguments.label}: {method}; {arguments.nets} nets coupled; {counted['nets']} nets, {counted['coupled']} coupled, "
          f"{counted['no_wire']} without wire, {counted['planted']} planted; "
          f"wire capacitance {sums['signoff'] * unit / 1000.0:.2f} pF, early {sums['early'] * unit / 1000.0:.2f}, "
          f"late {sums['late'] * unit / 1000.0:.2f}; largest coupled share {largest[0]:.3f} ({largest[1]})")


if __name__ == '__main__':
    main()
