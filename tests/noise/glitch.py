# ============================================================================
# glitch.py : crosstalk glitch peaks on reset, clock and scan-enable nets
# ============================================================================

import argparse
import hashlib
import heapq
import json
import math
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"glitch: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty and holding resistance
# ----------------------------------------------------------------------------
# Each cell's input pin capacitances, in pF
def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n  cell \((\w+)\) \{', text)]
    if not starts:
        fail(f"{path}: no cell read")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        pins = {}
        for pin in re.finditer(r'\n    pin \((\w+)\) \{(.*?)\n    \}', text[start:end], re.S):
            found = re.search(r'\n\s*capacitance : ([0-9.eE+-]+);', pin.group(2))
            if found:
                pins[pin.group(1)] = float(found.group(1))
        cells[name] = pins
    return cells


# The holding resistance of each driver at the corner, in ohms: the larger
# of its high and low secant values at 0.4 of the supply (runs/noise_holding.txt).
def read_holding(path, corner):
    holding = {}
    header = None
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}: cannot read the line {line.strip()[:60]}")
        row = dict(zip(header, fields))
        if row['corner'] == corner:
            holding[row['cell']] = float(row['holding_ohm'])
    if not holding:
        fail(f"{path} has no cell at the corner {corner}")
    return holding


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
# The nets asked for: their pins, total capacitance and resistor network.
def read_spef(path, wanted):
    names = {}
    reverse = {}
    unit = None
    nets = {}
    with open(path) as spef:
        section = None
        net = None
        for line in spef:
            line = line.strip()
            if not line:
                continue
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[scale.upper()]
                continue
            if line == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and not line.startswith('*D_NET') and ' ' in line and line[1].isdigit():
                    key, value = line.split(' ', 1)
                    names[key] = value
                    continue
                section = None
                reverse = {value.replace('\\', ''): key for key, value in names.items()}
                missing = [name for name in wanted if name.replace('\\', '') not in reverse]
                if missing:
                    fail(f"{path} has no net {missing[0]} ({len(missing)} missing)")
                wanted_keys = {reverse[name.replace('\\', '')]: name for name in wanted}
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                net = None
                if key in wanted_keys:
                    net = {'total': float(total), 'pins': [], 'edges': [], 'driver': None}
                    nets[wanted_keys[key]] = net
                continue
            if net is None:
                continue
            if line in ('*CONN', '*CAP', '*RES'):
                section = line
                continue
            if line == '*END':
                net = None
                continue
            fields = line.split()
            if section == '*CONN':
                kind, node, direction = fields[0], fields[1], fields[2]
                cell = fields[fields.index('*D') + 1] if '*D' in fields else None
                net['pins'].append((kind, node, direction, cell))
                if (kind == '*I' and direction == 'O') or (kind == '*P' and direction == 'I'):
                    net['driver'] = (kind, node, cell)
            elif section == '*RES':
                net['edges'].append((fields[1], fields[2], float(fields[3])))
    if unit is None:
        fail(f"{path} has no *C_UNIT")
    for name, net in nets.items():
        net['total'] *= unit
    if len(nets) != len(wanted):
        fail(f"{path}: {len(wanted) - len(nets)} nets asked for have no *D_NET")
    return nets, names


# resistance from the driver's node to every node, in ohms
def path_resistance(net):
    graph = defaultdict(list)
    for first, second, ohms in net['edges']:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
    start = net['driver'][1]
    reach = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > reach.get(node, math.inf):
            continue
        for other, step in graph[node]:
            if ohms + step < reach.get(other, math.inf):
                reach[other] = ohms + step
                heapq.heappush(queue, (ohms + step, other))
    return reach


# Sign-off's parasitics belong to the layout that its run read: the DEF
# whose SHA-256 its report.json gives, under the DEF's path from the
# project's root, or from an ECO's folder (eco/eco.mk), whose sign-off
# also names the released DEF that the ECO starts from.
def check_layout(report, definition):
    inputs = json.load(open(report)).get('inputs', {})
    recorded = [value for key, value in inputs.items() if key.endswith('/' + definition)]
    if not recorded:
        recorded = [value for key, value in inputs.items() if key == definition]
    if len(recorded) != 1:
        fail(f"{report} names no single SHA-256 of {definition}")
    current = hashlib.sha256(open(definition, 'rb').read()).hexdigest()
    if current != recorded[0]:
        fail(f"the parasitics are of another layout: {definition} is {current}, sign-off read {recorded[0]}")


# ----------------------------------------------------------------------------
# Couplings
# ----------------------------------------------------------------------------
def read_couplings(path):
    rows = []
    capture = None
    for line in open(path):
        found = re.match(r'# capture: period ([0-9.]+) ns, earliest register clock (-?[0-9.]+) ns', line)
        if found:
            capture = (float(found.group(1)), float(found.group(2)))
            continue
        if line.startswith('#') or line.startswith('net\t'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 8:
            fail(f"{path}: cannot read the line {line.strip()[:80]}")
        aggressors = []
        for item in fields[7].split():
            parts = item.rsplit(':', 3)
            if len(parts) != 4:
                fail(f"{path}: cannot read the aggressor {item} of {fields[0]}")
            name, farads, edge, arrival = parts
            values = []
            for value in (edge, arrival):
                if value in ('-', 'static'):
                    values.append(value)
                elif re.fullmatch(r'-?[0-9.]+(e[+-]?[0-9]+)?', value):
                    values.append(float(value))
                else:
                    fail(f"{path}: cannot read the aggressor {item} of {fields[0]}")
            aggressors.append((name, float(farads), values[0], values[1]))
        rows.append({
            'net': fields[0], 'classes': fields[1], 'tree': fields[2], 'driver': fields[3],
            'total': float(fields[4]), 'coupled': float(fields[5]), 'unnamed': float(fields[6]),
            'aggressors': aggressors,
        })
    if not rows:
        fail(f"{path} lists no net")
    if capture is None:
        fail(f"{path} gives no capture line")
    return rows, capture


# ----------------------------------------------------------------------------
# Peak
# ----------------------------------------------------------------------------
# A quiet victim of total capacitance C, held through resistance R, with an
# aggressor ramp of transition t across coupling Cc: the peak is
# Cc/C * (tau/t) * (1 - exp(-t/tau)) of the swing, tau = R*C. Every aggressor
# switches at once and the same way; R is the driver's holding resistance and
# the whole wire path to the pin, with all of C at the pin.
def peak_share(coupling, total, tau, edge):
    if tau <= 0.0:
        return 0.0
    if edge <= 0.0:
        return coupling / total
    return coupling / total * (tau / edge) * (1.0 - math.exp(-edge / tau))


# A scan enable is sampled at the clock edge alone: a glitch from an
# aggressor that has ended its edge by the setup window of the earliest
# capture decays by exp(-gap/tau) until then. Resets and clocks act at any
# time and take the whole peak.
def decay_share(tau, gap):
    if gap <= 0.0 or tau <= 0.0:
        return 1.0
    return math.exp(-gap / tau)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--couplings', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--signoff-report')
    parser.add_argument('--def', dest='definition')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--holding', required=True)
    parser.add_argument('--corner', required=True, choices=['slow', 'fast'])
    parser.add_argument('--port-driver', default='sg13g2_buf_4')
    parser.add_argument('--setup-window', type=float, default=0.5)
    parser.add_argument('--no-window', action='store_true')
    parser.add_argument('--threshold', type=float, required=True)
    parser.add_argument('--label', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--top', type=int, default=15)
    arguments = parser.parse_args()

    if arguments.signoff_report:
        if not arguments.definition:
            fail("--signoff-report needs --def")
        check_layout(arguments.signoff_report, arguments.definition)
    cells = read_liberty(arguments.liberty)
    holdings = read_holding(arguments.holding, arguments.corner)
    rows, (period, earliest_clock) = read_couplings(arguments.couplings)
    capture = period + earliest_clock - arguments.setup_window
    nets, _ = read_spef(arguments.spef, [row['net'] for row in rows])

    # A tie cell's net never switches and is no aggressor. Every other net is,
    # resets and scan enables too, since they switch at reset and between
    # shift and capture. An aggressor whose driver the timer does not know,
    # or an ideal clock port (an edge of 0), takes the fastest edge of the
    # whole design, and one with no arrival switches at the capture edge.
    positive = [edge for row in rows for _, _, edge, _ in row['aggressors'] if isinstance(edge, float) and edge > 0.0]
    if not positive:
        fail(f"{arguments.couplings} gives no aggressor edge")
    design_fastest = min(positive)
    # Nets of one tree switch together and the same way: they are no
    # aggressors to each other.
    trees = {row['net'].replace('\\', ''): row['tree'] for row in rows}
    for row in rows:
        moving = []
        for name, farads, edge, arrival in row['aggressors']:
            if edge == 'static' or trees.get(name.replace('\\', '')) == row['tree']:
                continue
            edge = edge if isinstance(edge, float) and edge > 0.0 else design_fastest
            arrival = arrival if isinstance(arrival, float) else capture
            moving.append((name, farads, edge, arrival))
        row['aggressors'] = moving

    results = []
    for row in rows:
        net = nets[row['net']]
        if net['driver'] is None:
            fail(f"{row['net']} has no driver in {arguments.spef}")
        kind, _, cell = net['driver']
        if kind == '*P':
            cell = arguments.port_driver
        if cell not in holdings:
            fail(f"{row['net']}: no holding resistance of {cell} in {arguments.holding}")
        holding = holdings[cell]

        pin_load = 0.0
        receivers = []
        for pin_kind, node, direction, pin_cell in net['pins']:
            if pin_kind == '*I' and direction == 'I':
                pin = node.split(':')[-1]
                if pin_cell in cells and pin in cells[pin_cell]:
                    pin_load += cells[pin_cell][pin] * 1000.0
                receivers.append(node)
            elif pin_kind == '*P' and direction == 'O':
                receivers.append(node)
        if not receivers:
            fail(f"{row['net']} has no receiver in {arguments.spef}")

        # The coupled share follows sign-off's wire capacitance at this corner.
        wire = net['total']
        if row['total'] <= 0.0:
            scale = 0.0
        else:
            scale = wire / row['total']
        total = wire + pin_load
        edges = [edge for _, _, edge, _ in row['aggressors']]
        fastest = min(edges) if edges else design_fastest
        latest = max([arrival for _, _, _, arrival in row['aggressors']], default=capture)
        windowed = row['classes'] == 'scan_enable' and not arguments.no_window

        reach = path_resistance(net)
        worst = (0.0, None, 0.0)
        for node in receivers:
            if node not in reach:
                fail(f"{row['net']}: {node} is not joined to the driver in {arguments.spef}")
            tau = (holding + reach[node]) * total * 1e-6
            parts = [(farads, edge, arrival) for _, farads, edge, arrival in row['aggressors']]
            if row['unnamed'] > 0.0:
                parts.append((row['unnamed'], fastest, latest))
            share = 0.0
            for farads, edge, arrival in parts:
                bump = peak_share(farads * scale, total, tau, edge)
                if windowed:
                    bump *= decay_share(tau, capture - arrival - edge)
                share += bump
            if share > worst[0]:
                worst = (share, node, reach[node])
        results.append((worst[0], row, cell, holding, total, scale, worst, fastest))

    results.sort(key=lambda item: -item[0])
    over = [item for item in results if item[0] > arguments.threshold]

    with open(arguments.table, 'w') as table:
        table.write(f"# glitch: written by tests/noise/glitch.py, {arguments.label}\n")
        table.write("net\tclass\tdriver\tholding_ohm\ttotal_ff\tcoupled_ff\tfastest_edge_ns\tworst_pin\tpath_ohm\tpeak\tverdict\n")
        for share, row, cell, holding, total, scale, worst, fastest in results:
            coupled = (row['coupled'] + row['unnamed']) * scale
            verdict = 'OVER' if share > arguments.threshold else 'ok'
            table.write(f"{row['net']}\t{row['classes']}\t{row['driver']}\t{holding:.0f}\t{total:.1f}\t{coupled:.1f}\t"
                        f"{fastest if fastest is not None else '-'}\t{worst[1]}\t{worst[2]:.0f}\t{share:.3f}\t{verdict}\n")

    worst_share, worst_row = results[0][0], results[0][1]
    print(f"glitch: {arguments.label}: {len(results)} nets, worst {worst_row['net']} ({worst_row['classes']}) "
          f"at {worst_share:.3f} of the supply, {len(over)} over {arguments.threshold:.3f}")
    for share, row, cell, holding, total, scale, worst, fastest in results[:arguments.top]:
        print(f"  {share:.3f}  {row['net']}  {row['classes']}  {cell} {holding:.0f} ohm  {total:.1f} fF  path {worst[2]:.0f} ohm")
    if over:
        print(f"glitch: FAIL, {arguments.label}: {len(over)} nets over {arguments.threshold:.3f} of the supply")
        sys.exit(1)
    print(f"glitch: PASS, {arguments.label}: every net under {arguments.threshold:.3f} of the supply")


if __name__ == '__main__':
    main()
