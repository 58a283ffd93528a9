# ============================================================================
# margin.py : DC noise margins of quiet receiver pins
# ============================================================================

import os
import re
import sys
import time

from spice_kit import (CELL_NETLIST, CORNERS, KIT, MODEL_LIBRARY, Failure, check_kit, kit_lines,
                       parse_arguments, run_decks, run_ngspice, run_script, work_directory)

SWEEP_STEP = 0.001
SETTLE_TIME = 5e-9

# Slow against the cells' internal delays, so that the flip point is a
# quasi-static level.
RAMP_TIME = 200e-9
TIME_STEP = 0.1e-9
DECK_TIMEOUT = 120

# A node counts as held at its logic level within this fraction of the
# supply from the rail.
LEVEL_TOLERANCE = 0.1

QUIET_INPUTS = {"RESET_B": 1, "SCE": 0}


# ----------------------------------------------------------------------------
# Cell logic
# ----------------------------------------------------------------------------
def flop_levels(inputs, stored):
    """Scan flop with asynchronous reset: master latch open while CLK is low,
    slave open while CLK is high."""
    selected = inputs["SCD"] if inputs["SCE"] else inputs["D"]
    if not inputs["RESET_B"]:
        master = slave = 0
    elif inputs["CLK"]:
        master = slave = stored
    else:
        master, slave = selected, stored
    return {
        "SCEb": 1 - inputs["SCE"],
        "Db": 1 - selected,
        "Dbb": selected,
        "Dbbb": 1 - (selected & inputs["RESET_B"]),
        "clkneg": 1 - inputs["CLK"],
        "clkpos": inputs["CLK"],
        "net6": 1 - master,
        "net4": master,
        "net5": slave,
        "net2": 1 - slave,
        "Q": slave,
    }


def gate_levels(inputs, stored):
    """Clock gate: enable latch open while CLK is low, GCLK = CLK and enable."""
    request = inputs["SCE"] | inputs["GATE"]
    enable = stored if inputs["CLK"] else request
    return {
        "net1": 1 - request,
        "CLKb": 1 - inputs["CLK"],
        "CLKbb": inputs["CLK"],
        "net6": 1 - enable,
        "int_GATE": enable,
        "net5": 1 - (inputs["CLK"] & enable),
        "GCLK": inputs["CLK"] & enable,
    }


def buffer_levels(inputs, stored):
    return {"net1": 1 - inputs["A"], "X": inputs["A"]}


def inverter_levels(inputs, stored):
    return {"Y": 1 - inputs["A"]}


def delay_levels(inputs, stored):
    return {"net1": 1 - inputs["A"], "net2": inputs["A"], "net3": 1 - inputs["A"], "X": inputs["A"]}


# First stages are the nodes driven by the pin's own gates, read from the
# kit's netlists; flip nodes hold the cell's state or output.
FAMILIES = {
    "flop": {
        "levels": flop_levels,
        "stages": {"RESET_B": ("Dbbb", "net6", "net2"), "CLK": ("clkneg",), "SCE": ("SCEb", "Db")},
        "flip": ("net4", "Q"),
        "sequential": True,
    },
    "gate": {
        "levels": gate_levels,
        "stages": {"CLK": ("CLKb", "net5"), "SCE": ("net1",)},
        "flip": ("int_GATE", "GCLK"),
        "sequential": True,
    },
    "buffer": {"levels": buffer_levels, "stages": {"A": ("net1",)}, "flip": ("X",), "sequential": False},
    "inverter": {"levels": inverter_levels, "stages": {"A": ("Y",)}, "flip": ("Y",), "sequential": False},
    "delay": {"levels": delay_levels, "stages": {"A": ("net1",)}, "flip": ("X",), "sequential": False},
}

RECEIVERS = (
    [("sg13g2_sdfrbpq_1", "flop", pin) for pin in ("RESET_B", "CLK", "SCE")]
    + [("sg13g2_sdfrbpq_2", "flop", pin) for pin in ("RESET_B", "CLK", "SCE")]
    + [("sg13g2_slgcp_1", "gate", pin) for pin in ("CLK", "SCE")]
    + [(f"sg13g2_buf_{size}", "buffer", "A") for size in (1, 2, 4, 8, 16)]
    + [(f"sg13g2_inv_{size}", "inverter", "A") for size in (1, 2, 4, 8, 16)]
    + [(f"sg13g2_dlygate4sd{index}_1", "delay", "A") for index in (1, 2, 3)]
)


# ----------------------------------------------------------------------------
# Held states
# ----------------------------------------------------------------------------
def flop_states(pin):
    """(direction, inputs with the pin at its start rail, stored bit)."""
    normal = {"CLK": 0, "D": 0, "RESET_B": 1, "SCD": 0, "SCE": 0}
    if pin == "RESET_B":
        # D is 1 so that the master's reset gate switches as well.
        for clock in (0, 1):
            yield "up", {**normal, "RESET_B": 0, "CLK": clock, "D": 1}, 0
        for clock in (0, 1):
            for stored in (0, 1):
                yield "down", {**normal, "CLK": clock, "D": 1}, stored
    elif pin == "CLK":
        # D is opposite to the stored bit, so that a false edge is seen.
        for stored in (0, 1):
            yield "up", {**normal, "CLK": 0, "D": 1 - stored}, stored
            yield "down", {**normal, "CLK": 1, "D": 1 - stored}, stored
    elif pin == "SCE":
        # D and SCD differ, or the scan multiplexer never switches.
        for clock in (0, 1):
            for data, scan in ((0, 1), (1, 0)):
                yield "up", {**normal, "CLK": clock, "D": data, "SCD": scan}, data
                yield "down", {**normal, "CLK": clock, "D": data, "SCD": scan, "SCE": 1}, scan
    else:
        raise Failure(f"no held states defined for flop pin {pin}")


def gate_states(pin):
    normal = {"CLK": 0, "GATE": 0, "SCE": 0}
    if pin == "CLK":
        for enable in (0, 1):
            yield "up", {**normal, "GATE": enable}, None
            yield "down", {**normal, "CLK": 1, "GATE": 1 - enable}, enable
    elif pin == "SCE":
        # GATE is 0, or the enable gate never switches.
        for direction, level in (("up", 0), ("down", 1)):
            yield direction, {**normal, "SCE": level}, None
            for enable in (0, 1):
                yield direction, {**normal, "CLK": 1, "SCE": level}, enable
    else:
        raise Failure(f"no held states defined for clock gate pin {pin}")


def input_states(pin):
    yield "up", {pin: 0}, None
    yield "down", {pin: 1}, None


STATES = {
    "flop": flop_states,
    "gate": gate_states,
    "buffer": input_states,
    "inverter": input_states,
    "delay": input_states,
}


def state_label(family, pin, inputs, stored):
    shown = [f"{name}={level}" for name, level in sorted(inputs.items())
             if name != pin and QUIET_INPUTS.get(name) != level]
    if family == "flop":
        shown.append(f"Q={flop_levels(inputs, stored)['Q']}")
    elif family == "gate" and inputs["CLK"]:
        shown.append(f"enable={stored}")
    return " ".join(shown)


# ----------------------------------------------------------------------------
# Kit netlists
# ----------------------------------------------------------------------------
def read_cells(path, names):
    """Each named subcircuit's text, ports and transistor nets."""
    lines = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    cells = {}
    current = None
    for line in lines:
        tokens = line.split()
        if not tokens:
            continue
        keyword = tokens[0].lower()
        if keyword == ".subckt" and len(tokens) > 1 and tokens[1] in names:
            current = {"text": [line], "ports": tokens[2:], "nets": set()}
            cells[tokens[1]] = current
        elif current is not None:
            current["text"].append(line)
            if keyword[0] in "xm" and len(tokens) > 5:
                current["nets"].update(tokens[1:5])
            if keyword == ".ends":
                current = None
    missing = sorted(set(names) - set(cells))
    if missing:
        raise Failure(f"{', '.join(missing)} not in $PDK_ROOT/{KIT}/{CELL_NETLIST}")
    return cells


def check_case(case, cells):
    """Pins and nodes of a case against the cell's netlist."""
    cell = cells[case["cell"]]
    ports = cell["ports"]
    if case["pin"] not in ports:
        raise Failure(f"{case['cell']} has no pin {case['pin']} (pins: {' '.join(ports)})")
    for name in case["inputs"]:
        if name not in ports:
            raise Failure(f"{case['cell']} has no input pin {name}")
    for node in set(case["stages"]) | set(case["flip"]) | set(case["levels"]):
        if node not in ports and node not in cell["nets"]:
            raise Failure(f"{case['cell']} has no node {node}")


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def probe(node, ports):
    return f"v({node.lower()})" if node in ports else f"v(x1.{node.lower()})"


def build_deck(case, corner, ports, model_path):
    name, section, supply, temperature = corner
    start = supply if case["direction"] == "down" else 0.0
    end = supply - start
    step = -SWEEP_STEP if case["direction"] == "down" else SWEEP_STEP
    pin = case["pin"]
    lines = [
        f"* {case['cell']} {pin} {case['direction']}, {name}: {case['label']}",
        f".lib {model_path} {section}",
        ".include cells.sp",
        f".temp {temperature}",
        f"vvdd vdd 0 {supply}",
        "vvss vss 0 0",
    ]
    for port, level in sorted(case["inputs"].items()):
        if port != pin:
            lines.append(f"v{port.lower()} {port.lower()} 0 {level * supply}")
    ramp_end = SETTLE_TIME + RAMP_TIME
    lines.append(f"vsweep {pin.lower()} 0 dc {start} pwl(0 {start} {SETTLE_TIME} {start} {ramp_end} {end})")
    lines.append("x1 " + " ".join(port.lower() for port in ports) + f" {case['cell']}")

    # Start state
    # From a zero guess Newton iteration does not converge and ngspice falls
    # back to gmin stepping, which ignores a partial nodeset and may settle
    # in either latch state. Every named node is set, so that the first point
    # converges directly.
    settings = " ".join(f"{probe(node, ports)}={level * supply}" for node, level in sorted(case["levels"].items()))
    lines += [f".nodeset {settings}", f".ic {settings}"]

    held = sorted(case["levels"])
    dc_nodes = [pin] + sorted(set(case["stages"]) | set(case["flip"]) | set(held))
    lines += [
        ".control",
        "set wr_vecnames",
        "set wr_singlescale",
        f"dc vsweep {start} {end} {step}",
        f"wrdata {case['name']}_dc.txt " + " ".join(probe(node, ports) for node in dc_nodes),
    ]
    tran_nodes = []
    if case["sequential"]:
        tran_nodes = [pin] + sorted(set(case["flip"]) | set(held))
        lines += [
            f"tran {TIME_STEP} {ramp_end} 0 {TIME_STEP}",
            f"wrdata {case['name']}_tran.txt " + " ".join(probe(node, ports) for node in tran_nodes),
        ]
    lines += [".endc", ".end", ""]
    return "\n".join(lines), dc_nodes, tran_nodes


def read_table(path, nodes, ports):
    """Columns of a wrdata file by node, scale first."""
    if not os.path.isfile(path):
        raise Failure(f"no data in {os.path.basename(path)}")
    rows = open(path).read().split("\n")
    header = rows[0].split()
    expected = [probe(node, ports) for node in nodes]
    if header[1:] != expected:
        raise Failure(f"{os.path.basename(path)}: columns {header[1:]} where {expected} expected")
    columns = [[] for _ in header]
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split()
        if not fields:
            continue
        if len(fields) != len(header):
            raise Failure(f"{os.path.basename(path)} line {number}: {len(fields)} fields, {len(header)} expected")
        try:
            values = [float(field) for field in fields]
        except ValueError:
            raise Failure(f"{os.path.basename(path)} line {number}: unreadable value in '{row.strip()}'")
        for column, value in zip(columns, values):
            column.append(value)
    if len(columns[0]) < 2:
        raise Failure(f"{os.path.basename(path)}: fewer than two points")
    table = {"scale": columns[0]}
    table.update(zip(nodes, columns[1:]))
    return table


def run_deck(case, corner, ports, model_path, work):
    text, dc_nodes, tran_nodes = build_deck(case, corner, ports, model_path)
    for leftover in (case["name"] + "_dc.txt", case["name"] + "_tran.txt"):
        if os.path.exists(os.path.join(work, leftover)):
            os.remove(os.path.join(work, leftover))
    result, log = run_ngspice(text, case["name"], work, DECK_TIMEOUT, case["name"])
    errors = [line.strip() for line in log.splitlines() if re.search(r"\berror\b", line, re.I)]
    if result.returncode != 0 or errors:
        first = f": {errors[0]}" if errors else ""
        raise Failure(f"{case['name']}: ngspice exit {result.returncode}{first}")
    dc = read_table(os.path.join(work, case["name"] + "_dc.txt"), dc_nodes, ports)
    tran = read_table(os.path.join(work, case["name"] + "_tran.txt"), tran_nodes, ports) if tran_nodes else None
    return dc, tran


# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
def check_held(case, table, row, supply, analysis):
    """Every named node at its logic level at the start of a sweep or ramp."""
    for node, level in case["levels"].items():
        value = table[node][row]
        if abs(value - level * supply) > LEVEL_TOLERANCE * supply:
            raise Failure(f"{case['name']}: {node} at {value:.3f} V at the start of the {analysis}, "
                          f"{level * supply:.3f} V expected")


def check_sweep(case, table, supply):
    start = supply if case["direction"] == "down" else 0.0
    sweep = table[case["pin"]]
    if abs(sweep[0] - start) > SWEEP_STEP / 2 or abs(sweep[-1] - (supply - start)) > SWEEP_STEP / 2:
        raise Failure(f"{case['name']}: DC sweep covers {sweep[0]:.3f} to {sweep[-1]:.3f} V, not rail to rail")


def unity_gain_point(sweep, values):
    """Input level where |dV/dVin| first reaches 1 from the start rail, or
    None when the node never does. The slope sign is not used: the scan
    multiplexer is a non-inverting stage in one of its data states."""
    previous = None
    for index in range(len(sweep) - 1):
        step = sweep[index + 1] - sweep[index]
        if step == 0:
            raise Failure("repeated point in a DC sweep")
        gain = abs((values[index + 1] - values[index]) / step)
        middle = (sweep[index] + sweep[index + 1]) / 2
        if gain >= 1:
            if previous is None:
                raise Failure("gain at or above 1 at the start rail")
            prior_middle, prior_gain = previous
            return prior_middle + (1 - prior_gain) / (gain - prior_gain) * (middle - prior_middle)
        previous = (middle, gain)
    return None


def first_crossing(sweep, values, threshold, begin=0):
    """Sweep level where a node first crosses the threshold after row
    begin, or None."""
    side = values[begin] > threshold
    for index in range(begin, len(values) - 1):
        if (values[index + 1] > threshold) != side:
            fraction = (threshold - values[index]) / (values[index + 1] - values[index])
            return sweep[index] + fraction * (sweep[index + 1] - sweep[index])
    return None


def earliest(levels, direction):
    found = [level for level in levels if level is not None]
    if not found:
        return None
    return max(found) if direction == "down" else min(found)


def measure(case, corner, dc, tran):
    supply = corner[2]
    check_sweep(case, dc, supply)
    check_held(case, dc, 0, supply, "DC sweep")
    sweep = dc[case["pin"]]

    # Unity gain points
    points = {}
    for node in case["stages"]:
        try:
            point = unity_gain_point(sweep, dc[node])
        except Failure as failure:
            raise Failure(f"{case['name']}: {node}: {failure}")
        if point is not None:
            points[node] = point
    if not points:
        raise Failure(f"{case['name']}: no first-stage node ({' '.join(case['stages'])}) reaches unity gain")

    # Flip point
    if tran is None:
        flip = earliest([first_crossing(sweep, dc[node], supply / 2) for node in case["flip"]], case["direction"])
    else:
        times = tran["scale"]
        if times[-1] < (SETTLE_TIME + RAMP_TIME) * (1 - 1e-6):
            raise Failure(f"{case['name']}: transient stopped at {times[-1]:.3e} s")
        settled = max(index for index, moment in enumerate(times) if moment <= SETTLE_TIME)
        check_held(case, tran, settled, supply, "ramp")
        for node in case["flip"]:
            if first_crossing(times[:settled + 1], tran[node][:settled + 1], supply / 2) is not None:
                raise Failure(f"{case['name']}: {node} moved before the ramp")
        flip = earliest([first_crossing(tran[case["pin"]], tran[node], supply / 2, settled)
                         for node in case["flip"]], case["direction"])
    return points, flip


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def make_cases(bad):
    """One case per receiver, held state and corner; the swept port is the
    pin itself except in the deliberate error."""
    receivers = [(cell, family, pin, pin) for cell, family, pin in RECEIVERS]
    if bad:
        # Deliberate error
        receivers.append(("sg13g2_sdfrbpq_1", "flop", "RESET_B", "RESET"))
    cases = []
    for cell, family, pin, swept in receivers:
        description = FAMILIES[family]
        for index, (direction, logic, stored) in enumerate(STATES[family](pin)):
            inputs = {(swept if name == pin else name): level for name, level in logic.items()}
            for corner in CORNERS:
                cases.append({
                    "name": f"{cell}_{swept}_{corner[0]}_{direction}_{index}".lower(),
                    "cell": cell,
                    "pin": swept,
                    "corner": corner,
                    "direction": direction,
                    "inputs": inputs,
                    "levels": description["levels"](logic, stored),
                    "stages": description["stages"][pin],
                    "flip": description["flip"],
                    "sequential": description["sequential"],
                    "label": state_label(family, pin, logic, stored) if description["sequential"] else "",
                })
    return cases


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def summarise(cases, results):
    rows = []
    keys = []
    for case in cases:
        key = (case["cell"], case["pin"], case["corner"])
        if key not in keys:
            keys.append(key)
    for cell, pin, corner in keys:
        group = [case for case in cases if (case["cell"], case["pin"], case["corner"]) == (cell, pin, corner)]
        supply = corner[2]
        row = {"cell": cell, "pin": pin, "corner": corner[0], "supply": supply}
        for direction, side, key in (("up", "low", "vil"), ("down", "high", "vih")):
            points = []
            flips = []
            for case in group:
                if case["direction"] != direction:
                    continue
                measured, flip = results[case["name"]]
                points += [(level, node, case["label"]) for node, level in measured.items()]
                if flip is not None:
                    flips.append(flip)
            if not points:
                raise Failure(f"{cell}/{pin} {corner[0]}: no {direction} sweep measured")
            if not flips:
                raise Failure(f"{cell}/{pin} {corner[0]}: no flip in any {direction} case")
            pick = max if direction == "down" else min
            level, node, label = pick(points)
            row[key] = level
            row[f"stage_{side}"] = f"{node} ({label})" if label else node
            row[f"flip_{side}"] = pick(flips)
        row["margin_low"] = row["vil"] / supply
        row["margin_high"] = (supply - row["vih"]) / supply
        row["conservative"] = row["vil"] <= row["flip_low"] and row["vih"] >= row["flip_high"]
        rows.append(row)
    return rows


def write_cases(path, cases, results):
    """Each case's unity-gain points and flip point, kept beside the decks."""
    lines = []
    for case in cases:
        points, flip = results[case["name"]]
        measured = " ".join(f"{node}={level:.4f}" for node, level in sorted(points.items()))
        flipped = f"{flip:.4f}" if flip is not None else "no flip"
        lines.append(f"{case['name']}  [{case['label']}]  unity gain: {measured}  flip: {flipped}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, rows, version):
    lines = ["# noise_margin.txt: generated by tests/noise/margin.py"] + kit_lines(version) + [
        "# VIL, VIH: pin level where a first-stage node's DC transfer reaches |slope| = 1, sweeping",
        f"#   from 0 V up (lowest over the held states) and from VDD down (highest); {SWEEP_STEP * 1e3:.0f} mV steps",
        "# first-stage nodes by pin:",
    ]
    for family, description in FAMILIES.items():
        names = " ".join(dict.fromkeys(cell for cell, member, pin in RECEIVERS if member == family))
        nodes = "; ".join(f"{pin} {' '.join(stage)}" for pin, stage in description["stages"].items())
        lines.append(f"#   {names}: {nodes}")
    lines += [
        "# NML = VIL / VDD, NMH = (VDD - VIH) / VDD",
        "# flip low, flip high: pin level where the cell's output or state crosses VDD/2, lowest from 0 V,",
        f"#   highest from VDD; a {RAMP_TIME * 1e9:.0f} ns ramp for the flops (master latch output net4, Q) and the",
        "#   clock gate (latched enable int_GATE, GCLK), the DC sweep for the others (X, Y)",
        "# check: ok when VIL <= flip low and VIH >= flip high",
        "# stage low, stage high: node setting VIL and VIH and its held state: the other inputs (RESET_B=1,",
        "#   SCE=0 unless shown), the stored bit Q of a flop, the latched enable of the clock gate",
        "",
    ]
    header = ("cell", "pin", "corner", "VDD", "VIL", "VIH", "NML", "NMH", "flip low", "flip high", "check",
              "stage low", "stage high")
    table = [header]
    for row in rows:
        table.append((
            row["cell"], row["pin"], row["corner"], f"{row['supply']:.3f}",
            f"{row['vil']:.3f}", f"{row['vih']:.3f}",
            f"{row['margin_low']:.3f}", f"{row['margin_high']:.3f}",
            f"{row['flip_low']:.3f}", f"{row['flip_high']:.3f}",
            "ok" if row["conservative"] else "FAIL",
            row["stage_low"], row["stage_high"],
        ))
    widths = [max(len(entry[column]) for entry in table) for column in range(len(header))]
    for entry in table:
        lines.append("  ".join(value.ljust(width) for value, width in zip(entry, widths)).rstrip())

    # Least margin
    least = min(
        [(row["margin_low"], row, "low") for row in rows] + [(row["margin_high"], row, "high") for row in rows],
        key=lambda item: item[0])
    margin, row, side = least
    summary = f"least margin: {margin:.3f} of the supply ({row['cell']}/{row['pin']}, {row['corner']}, {side})"
    lines += ["", summary, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments("DC noise margins of quiet receiver pins", "directory for decks and results (kept)",
                                "also sweep a pin the flop does not have")
    began = time.time()
    kit, version = check_kit()

    # Cases against the netlists
    cases = make_cases(arguments.bad)
    cells = read_cells(os.path.join(kit, CELL_NETLIST), {case["cell"] for case in cases})
    for case in cases:
        check_case(case, cells)

    # Work directory
    work, scratch = work_directory(arguments.work, "margin_", kit)
    with open(os.path.join(work, "cells.sp"), "w") as handle:
        for name in sorted(cells):
            handle.write("\n".join(cells[name]["text"]) + "\n\n")

    # Decks
    model_path = os.path.join(kit, MODEL_LIBRARY)

    def measure_case(case):
        dc, tran = run_deck(case, case["corner"], cells[case["cell"]]["ports"], model_path, work)
        return measure(case, case["corner"], dc, tran)

    measured = run_decks(cases, measure_case, "margin.py", scratch)
    results = {case["name"]: result for case, result in zip(cases, measured)}

    # Report
    write_cases(os.path.join(work, "cases.txt"), cases, results)
    rows = summarise(cases, results)
    summary = write_report(arguments.out, rows, version)
    if scratch is not None:
        scratch.cleanup()

    print(f"margin.py: {len(cases)} decks in {time.time() - began:.0f} s; {summary}")
    failing = [row for row in rows if not row["conservative"]]
    for row in failing:
        print(f"margin.py: error: {row['cell']}/{row['pin']} {row['corner']}: flip point inside the "
              f"unity-gain points", file=sys.stderr)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(run_script("margin.py", main))
