# ============================================================================
# spice_kit.py : ngspice runs on the installed kit
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

KIT = "ihp-sg13g2"
CELL_NETLIST = "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
MODEL_LIBRARY = "libs.tech/ngspice/models/cornerMOSlv.lib"
SPICE_INIT = "libs.tech/ngspice/.spiceinit"

# The kit's slow and fast low-voltage MOS corners: name, section of
# cornerMOSlv.lib, supply in V, temperature in C.
CORNERS = (
    ("slow", "mos_ss", 1.08, 125),
    ("fast", "mos_ff", 1.32, -40),
)

PARALLEL_DECKS = 4


class Failure(Exception):
    """A deck, a measurement or a value a report needs is missing or wrong."""


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
def parse_arguments(description, work_help, bad_help):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--work", help=work_help)
    parser.add_argument("--bad", action="store_true", help=bad_help)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------
def check_kit():
    """Kit directory and ngspice version."""
    if shutil.which("ngspice") is None:
        raise Failure("ngspice not found")
    version = subprocess.run(["ngspice", "--version"], capture_output=True, text=True).stdout
    match = re.search(r"(ngspice-\S+)", version)
    if match is None:
        raise Failure("ngspice --version not readable")

    # Kit files
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT not set")
    kit = os.path.join(os.environ["PDK_ROOT"], KIT)
    for relative in (CELL_NETLIST, MODEL_LIBRARY, SPICE_INIT):
        if not os.path.isfile(os.path.join(kit, relative)):
            raise Failure(f"$PDK_ROOT/{KIT}/{relative} not found")
    return kit, match.group(1)


def kit_lines(version):
    """Report header lines for the cells, models and corners."""
    sections = ", ".join(f"{section} ({name}, {supply:.2f} V, {temperature} C)"
                         for name, section, supply, temperature in CORNERS)
    return [
        f"# cells: $PDK_ROOT/{KIT}/{CELL_NETLIST}",
        f"# models: $PDK_ROOT/{KIT}/{MODEL_LIBRARY}, sections {sections}; {version}",
    ]


# ----------------------------------------------------------------------------
# Work directory
# ----------------------------------------------------------------------------
def work_directory(path, prefix, kit):
    """The given directory, kept, or a temporary one when path is empty.
    Either gets the kit's .spiceinit, which ngspice reads from its working
    directory."""
    if path:
        work = os.path.abspath(path)
        os.makedirs(work, exist_ok=True)
        scratch = None
    else:
        scratch = tempfile.TemporaryDirectory(prefix=prefix)
        work = scratch.name
    shutil.copy(os.path.join(kit, SPICE_INIT), os.path.join(work, ".spiceinit"))
    return work, scratch


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
def run_ngspice(text, stem, work, timeout, label):
    """Writes stem.sp, runs it in batch mode and keeps the log as stem.log."""
    with open(os.path.join(work, stem + ".sp"), "w") as handle:
        handle.write(text)

    # Batch run
    environment = dict(os.environ, PDK=KIT)
    try:
        result = subprocess.run(["ngspice", "-b", stem + ".sp"], cwd=work, env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: ngspice ran past {timeout} s")

    # Log
    log = result.stdout + result.stderr
    with open(os.path.join(work, stem + ".log"), "w") as handle:
        handle.write(log)
    return result, log


def run_decks(jobs, run, script, scratch):
    """run(job) for every job, PARALLEL_DECKS at a time; results in job order.
    Every failing job is listed before the whole run fails."""
    results = [None] * len(jobs)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL_DECKS) as pool:
        futures = {pool.submit(run, job): index for index, job in enumerate(jobs)}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Failure as failure:
                failures.append(str(failure))

    # Failures
    if failures:
        for failure in sorted(failures):
            print(f"{script}: error: {failure}", file=sys.stderr)
        if scratch is not None:
            print(f"{script}: rerun with --work DIR to keep the decks and logs", file=sys.stderr)
        raise Failure(f"{len(failures)} of {len(jobs)} decks failed")
    return results


# ----------------------------------------------------------------------------
# Exit status
# ----------------------------------------------------------------------------
def run_script(script, main):
    """main()'s exit status; a Failure is reported and gives status 1."""
    try:
        return main()
    except Failure as failure:
        print(f"{script}: error: {failure}", file=sys.stderr)
        return 1
