#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : equivalence of a layout netlist to the RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
    None: "stopped at the time-out",
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--blackbox", default="")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", default="")
    parser.add_argument("--remove-port", default="")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--result", required=True)
    return parser.parse_args()


def run(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        process = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    return process.returncode


def tail(path, lines=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


# ----------------------------------------------------------------------------
# Netlist copy without the removed output ports
# ----------------------------------------------------------------------------
# Each removed port leaves the module's port list and is declared as a wire,
# so the cells that drove it still load a net.
def strip_ports(source, target, top, ports):
    with open(source) as handle:
        text = handle.read()

    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"eqcheck_job: no module {top} in {source}")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_job: {top} in {source} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[: match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def main():
    options = parse_arguments()
    result = os.path.realpath(options.result)
    if os.path.exists(result):
        os.remove(result)

    # eqcheck refuses paths through a link and inputs in its own folder
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    # ------------------------------------------------------------------------
    # Reference
    # ------------------------------------------------------------------------
    libraries = [os.path.realpath(path) for path in options.lib.split()]
    removed = options.remove_port.split()
    command = ["gatesyn", "ref", "--top", options.top, "--threads", str(options.threads)]
    for library in libraries:
        command += ["--lib", library]
    for box in options.blackbox.split():
        command += ["--blackbox", box]
    for port in removed:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(folder, "ref.findings")]
    command += options.rtl.split()
    if run(command, os.path.join(folder, "ref.log")) != 0:
        print(tail(os.path.join(folder, "ref.log")))
        sys.exit("eqcheck_job: the reference was not written")

    # ------------------------------------------------------------------------
    # Candidate and hints
    # ------------------------------------------------------------------------
    strip_ports(options.netlist, os.path.join(inputs, "net.v"), options.top, removed)
    shutil.copytree(os.path.realpath(options.stages), os.path.join(inputs, "stages"))

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------
    # with several clocks eqcheck needs its guard against pulses turned off
    clocks = options.clock.split()
    control_rule = "on" if len(clocks) == 1 else "off"
    holds = [item.split("=") for item in options.hold.split()]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        f"control_rule: {control_rule}",
        f"constants: {yaml_map(holds)}",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # ------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------
    # The wall budget ends the search; the time-out only guards against a hang.
    start = time.time()
    try:
        code = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "run.log"),
                   cwd=folder, timeout=options.wall + 300)
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.time() - start

    # a pass needs exit 0 and the report's own verdict
    verdict = "no report"
    report = os.path.join(folder, "report.json")
    if os.path.exists(report):
        with open(report) as handle:
            verdict = json.load(handle).get("verdict", "no verdict")

    meaning = EXIT_MEANING.get(code, "unknown exit")
    line = f"{options.top}: eqcheck exit {code}, {meaning}, {verdict}, {seconds:.0f} s"
    # the outcome in the flow's own words, which the Makefile reads
    outcome = meaning
    if code == 0 and verdict != "EQUIVALENT":
        outcome = "no verdict of equivalence in the report"
    print(f"equivalence {options.top}: {outcome}", flush=True)
    if code != 0 or verdict != "EQUIVALENT":
        print(tail(os.path.join(folder, "run.log")))
        sys.exit(f"FAIL {line} ({folder})")
    with open(result, "w") as handle:
        handle.write(f"PASS {line}\n")
    print(f"PASS {line}")


if __name__ == "__main__":
    main()
