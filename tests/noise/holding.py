# ============================================================================
# holding.py : holding resistance of quiet-net drivers
# ============================================================================

import math
import os
import re
import sys
import time

from spice_kit import (CELL_NETLIST, CORNERS, KIT, MODEL_LIBRARY, Failure, check_kit, kit_lines,
                       parse_arguments, run_decks, run_ngspice, run_script, work_directory)

# Output pulled from its rail by these fractions of the supply.
DEVIATIONS = (0.1, 0.2, 0.3, 0.4, 0.5)
HOLDING_DEVIATION = 0.4

CLOCK_EDGE = 1e-9
EDGE_TIME = 50e-12
FORCE_START = 3e-9
STEP_TIME = 4e-9
RAMP_TIME = 0.2e-9
TIME_STEP = 10e-12
DECK_TIMEOUT = 60

# The current at the middle and at the end of each step must agree within
# this fraction, so that the reading is a DC value and not a transient.
SETTLE_TOLERANCE = 0.005

# At the rail the forcing source carries leakage only; more than this
# fraction of the first step's current means the output was not at the rail.
RAIL_TOLERANCE = 0.01

RISE = "rise"


# ----------------------------------------------------------------------------
# Held inputs
# ----------------------------------------------------------------------------
# Each returns the input levels that hold the output at the given level;
# RISE is a clock held low, then raised once before the output is forced.
def buffer_inputs(level):
    return {"A": level}


def inverter_inputs(level):
    return {"A": 1 - level}


def tie_inputs(level):
    return {}


def mux_inputs(level):
    return {"A0": level, "A1": level, "S": 0}


def nor_inputs(level):
    return {"A": 1 - level, "B_N": 1}


def gate_inputs(level):
    """Clock gate: the enable latched on the clock edge, clock then held high,
    so GCLK follows the latched enable."""
    return {"CLK": RISE, "GATE": level, "SCE": 0}


def flop_inputs(level):
    """Scan flop: D stored on the clock edge, clock then held high."""
    return {"CLK": RISE, "D": level, "RESET_B": 1, "SCD": level, "SCE": 0}


# Cell, output pin, held inputs, output levels measured.
DRIVERS = (
    [(f"sg13g2_buf_{size}", "X", buffer_inputs, (1, 0)) for size in (1, 2, 4, 8, 16)]
    + [(f"sg13g2_inv_{size}", "Y", inverter_inputs, (1, 0)) for size in (1, 2, 4, 8, 16)]
    + [(f"sg13g2_dlygate4sd{index}_1", "X", buffer_inputs, (1, 0)) for index in (1, 2, 3)]
    + [
        ("sg13g2_tiehi", "L_HI", tie_inputs, (1,)),
        ("sg13g2_tielo", "L_LO", tie_inputs, (0,)),
        ("sg13g2_slgcp_1", "GCLK", gate_inputs, (1, 0)),
        ("sg13g2_mux2_1", "X", mux_inputs, (1, 0)),
        ("sg13g2_mux2_2", "X", mux_inputs, (1, 0)),
        ("sg13g2_nor2b_1", "Y", nor_inputs, (1, 0)),
        ("sg13g2_sdfrbpq_1", "Q", flop_inputs, (1, 0)),
    ]
)

# A buffer size the library does not have.
BAD_DRIVER = ("sg13g2_buf_3", "X", buffer_inputs, (1, 0))

STATE_NAMES = {1: "high", 0: "low"}


# ----------------------------------------------------------------------------
# Cell netlists
# ----------------------------------------------------------------------------
def read_ports(path, wanted):
    """Port order of each wanted cell, from its .subckt line."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            fields = line.split()
            if len(fields) >= 2 and fields[0].lower() == ".subckt" and fields[1] in wanted:
                ports[fields[1]] = fields[2:]
    missing = sorted(set(wanted) - set(ports))
    if missing:
        raise Failure(f"no subcircuit {', '.join(missing)} in $PDK_ROOT/{KIT}/{CELL_NETLIST}")
    return ports


def check_driver(driver, ports):
    cell, output, inputs, levels = driver
    for level in levels:
        expected = {output, "VDD", "VSS"} | set(inputs(level))
        if set(ports) != expected or len(ports) != len(expected):
            raise Failure(f"{cell}: ports {' '.join(ports)} where {' '.join(sorted(expected))} expected")


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def step_times(index):
    """Middle and end of the flat part of step index; step 0 is the rail
    before the output is forced."""
    if index == 0:
        return None, FORCE_START - 0.1e-9
    begin = FORCE_START + (index - 1) * STEP_TIME + RAMP_TIME
    end = FORCE_START + index * STEP_TIME
    return (begin + end) / 2, end - 0.1e-9


def forced_level(level, deviation, supply):
    return supply * (1 - deviation) if level else supply * deviation


def measure_name(state, index, point):
    return f"i_{state}_{index}_{point}"


def build_deck(driver, corner, ports, kit):
    cell, output, inputs, levels = driver
    name, section, supply, temperature = corner
    stop = FORCE_START + len(DEVIATIONS) * STEP_TIME
    lines = [
        f"* holding resistance of {cell}/{output}, {name} corner",
        f".lib {os.path.join(kit, MODEL_LIBRARY)} {section}",
        f".include {os.path.join(kit, CELL_NETLIST)}",
        f".temp {temperature}",
        f"vdd vdd 0 {supply}",
        "vss vss 0 0",
    ]
    measures = []
    for level in levels:
        state = STATE_NAMES[level]
        held = inputs(level)

        # Cell instance
        nets = {output: f"out_{state}", "VDD": "vdd", "VSS": "vss"}
        nets.update({pin: f"{pin.lower()}_{state}" for pin in held})
        lines.append("")
        lines.append(f"x{state} {' '.join(nets[port] for port in ports)} {cell}")

        # Input sources
        for pin, value in held.items():
            if value == RISE:
                source = f"pwl(0 0 {CLOCK_EDGE} 0 {CLOCK_EDGE + EDGE_TIME} {supply})"
            else:
                source = f"{value * supply}"
            lines.append(f"v{pin.lower()}_{state} {pin.lower()}_{state} 0 {source}")

        # Forcing source
        rail = forced_level(level, 0, supply)
        points = [(0, rail), (FORCE_START, rail)]
        for index, deviation in enumerate(DEVIATIONS, start=1):
            target = forced_level(level, deviation, supply)
            points.append((FORCE_START + (index - 1) * STEP_TIME + RAMP_TIME, target))
            points.append((FORCE_START + index * STEP_TIME, target))
        pairs = " ".join(f"{moment:.4g} {value:.6g}" for moment, value in points)
        lines.append(f"vforce_{state} out_{state} 0 pwl({pairs})")

        # Measurements
        for index in range(len(DEVIATIONS) + 1):
            middle, end = step_times(index)
            for point, moment in (("mid", middle), ("end", end)):
                if moment is None:
                    continue
                measure = measure_name(state, index, point)
                measures.append(measure)
                lines.append(f".meas tran {measure} find i(vforce_{state}) at={moment:.4g}")

    lines += ["", f".tran {TIME_STEP:.4g} {stop:.4g}", ".end", ""]
    return "\n".join(lines), measures


def run_deck(driver, corner, ports, kit, work):
    cell = driver[0]
    label = f"{cell} {corner[0]}"
    text, measures = build_deck(driver, corner, ports, kit)
    result, log = run_ngspice(text, f"{cell}_{corner[0]}", work, DECK_TIMEOUT, label)

    # Run status
    if result.returncode != 0:
        raise Failure(f"{label}: ngspice exit {result.returncode}")
    errors = [line.strip() for line in log.splitlines() if re.search(r"\berror\b|\bfailed\b", line, re.I)]
    if errors:
        raise Failure(f"{label}: {errors[0]}")
    temperatures = set(re.findall(r"Doing analysis at TEMP = (\S+)", log))
    if len(temperatures) != 1 or abs(float(temperatures.pop()) - corner[3]) > 1e-6:
        raise Failure(f"{label}: analysis not run at {corner[3]} C")

    # Measured currents
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(i_\w+)\s*=\s*(\S+)", line.strip())
        if match is None:
            continue
        try:
            value = float(match.group(2))
        except ValueError:
            value = None
        if value is None or not math.isfinite(value):
            raise Failure(f"{label}: unreadable measurement '{line.strip()}'")
        values[match.group(1)] = value
    missing = [measure for measure in measures if measure not in values]
    if missing:
        raise Failure(f"{label}: {len(missing)} measurements missing, first {missing[0]}")
    return values


# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------
def resistances(driver, corner, values):
    """Secant resistance at each deviation, by state."""
    cell, output, inputs, levels = driver
    label = f"{cell} {corner[0]}"
    supply = corner[2]
    found = {}
    for level in levels:
        state = STATE_NAMES[level]

        # Current out of the cell into the forcing source
        currents = []
        for index in range(len(DEVIATIONS) + 1):
            end = values[measure_name(state, index, "end")]
            middle = values[measure_name(state, index, "mid")] if index > 0 else end
            if level == 0:
                middle, end = -middle, -end
            if index > 0 and abs(end - middle) > SETTLE_TOLERANCE * abs(end):
                raise Failure(f"{label} {state}: current not settled at {DEVIATIONS[index - 1]} of VDD "
                              f"({middle:.4e} A then {end:.4e} A)")
            currents.append(end)

        # Rail and direction checks
        if currents[1] <= 0:
            raise Failure(f"{label} {state}: current {currents[1]:.4e} A at {DEVIATIONS[0]} of VDD "
                          f"flows the wrong way; output not held {state}")
        if abs(currents[0]) > RAIL_TOLERANCE * currents[1]:
            raise Failure(f"{label} {state}: {currents[0]:.4e} A with the output at its rail; not held {state}")
        for index in range(2, len(currents)):
            if currents[index] <= currents[index - 1]:
                raise Failure(f"{label} {state}: current falls from {DEVIATIONS[index - 2]} to "
                              f"{DEVIATIONS[index - 1]} of VDD; the held state changed")

        found[state] = [deviation * supply / current for deviation, current in zip(DEVIATIONS, currents[1:])]
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(path, rows, version):
    fractions = " ".join(f"{deviation:.1f}" for deviation in DEVIATIONS)
    lines = ["# noise_holding.txt: generated by tests/noise/holding.py"] + kit_lines(version) + [
        "# inputs held so that the output sits at VDD (high) or at 0 (low); a voltage source on the output",
        f"#   pulls it from its rail by d = {fractions} of VDD, {STEP_TIME * 1e9:.0f} ns per step in a transient",
        "# R(d) = d * VDD / I(d) in ohm, the secant resistance; I(d) is the settled current at the step's end",
        "# max: the larger of high and low; holding_ohm: max at "
        f"{HOLDING_DEVIATION:.1f} of VDD; '-' where the cell has no such state",
        "# held inputs: buf, dlygate A = level; inv A = not level; mux2 A0 = A1 = level, S = 0;",
        "#   slgcp GATE = level, SCE = 0, CLK raised once then held high; sdfrbpq D = SCD = level,",
        "#   SCE = 0, RESET_B = 1, CLK raised once then held high",
        "",
    ]
    header = ["cell", "output", "corner", "vdd_v"]
    for prefix in ("r_high", "r_low", "r_max"):
        header += [f"{prefix}_{deviation:.1f}" for deviation in DEVIATIONS]
    header.append("holding_ohm")
    table = [header]
    for row in rows:
        entry = [row["cell"], row["output"], row["corner"], f"{row['supply']:.2f}"]
        for state in ("high", "low", "max"):
            values = row.get(state)
            entry += [f"{value:.0f}" for value in values] if values else ["-"] * len(DEVIATIONS)
        entry.append(f"{row['holding']:.0f}")
        table.append(entry)
    widths = [max(len(entry[column]) for entry in table) for column in range(len(header))]
    for entry in table:
        lines.append("  ".join(value.rjust(width) if column >= 3 else value.ljust(width)
                               for column, (value, width) in enumerate(zip(entry, widths))).rstrip())
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments("holding resistance of quiet-net drivers", "directory for decks and logs (kept)",
                                "also ask for a cell the library does not have")
    began = time.time()
    kit, version = check_kit()

    # Drivers against the netlists
    drivers = list(DRIVERS) + ([BAD_DRIVER] if arguments.bad else [])
    ports = read_ports(os.path.join(kit, CELL_NETLIST), {driver[0] for driver in drivers})
    for driver in drivers:
        check_driver(driver, ports[driver[0]])

    # Work directory
    work, scratch = work_directory(arguments.work, "holding_", kit)

    # Decks
    def measure_job(job):
        driver, corner = job
        return resistances(driver, corner, run_deck(driver, corner, ports[driver[0]], kit, work))

    jobs = [(driver, corner) for driver in drivers for corner in CORNERS]
    outcomes = run_decks(jobs, measure_job, "holding.py", scratch)
    results = {(driver[0], corner[0]): found for (driver, corner), found in zip(jobs, outcomes)}

    # Rows
    rows = []
    position = DEVIATIONS.index(HOLDING_DEVIATION)
    for driver in drivers:
        for corner in CORNERS:
            found = results[(driver[0], corner[0])]
            measured = [found[state] for state in ("high", "low") if state in found]
            if not measured:
                raise Failure(f"{driver[0]} {corner[0]}: no state measured")
            larger = [max(values) for values in zip(*measured)]
            rows.append({
                "cell": driver[0], "output": driver[1], "corner": corner[0], "supply": corner[2],
                "high": found.get("high"), "low": found.get("low"), "max": larger,
                "holding": larger[position],
            })

    # Report
    write_report(arguments.out, rows, version)
    if scratch is not None:
        scratch.cleanup()

    highest = max(rows, key=lambda row: row["holding"])
    print(f"holding.py: {len(jobs)} decks in {time.time() - began:.0f} s; highest holding resistance "
          f"{highest['holding']:.0f} ohm ({highest['cell']}, {highest['corner']}); written {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(run_script("holding.py", main))
