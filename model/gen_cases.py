#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writer of the top-level bench vectors
# ============================================================================
"""Bench vectors of the top-level testbench, one pair of files a run.

<run>.in.hex holds one 5-digit hex value a line, bits [19:17] giving the kind:
0 a word ([16] tlast, [15:0] tdata), 1 an acq_rst_n pulse alone, 2 an rst_n
pulse alone, 3 a drain (wait for every expected word before the matching
drain marker), 4 a wait of [15:0] core cycles with tvalid low, 5 res_tready held low from
here ([0] = 0) or driven by the bench again ([0] = 1), 6 an rst_n and acq_rst_n pulse
together, both released at the same instant.
<run>.out.hex holds one 10-digit hex value a line, bits [39:36] giving the
kind: 0 an output word ([32] tlast, [31:0] tdata), 1 a drain marker.
Lines that start with // are comments.

Runs (the bench's +test=NAME):

    workload      Hann window, weight, four frames of one scene, readout
    throughput    four frames back to back, no readout
    config        window, weight, reference reset and readout between frames
    backpressure  three frames and a readout, res_tready dropped by the bench
    acq_reset     acq_rst_n in frame, weight, window and discarded packets, then
                  both resets together in a frame
    core_reset    rst_n during a frame's processing (twice: once while the
                  partitions read the raw frame), in mid-packet, and with the
                  result FIFO full
    ref_reset     scene A, reference reset, scene B with drifts of 24 and 20 rows,
                  then weight 256 with shift 10
    saturation    weight 0xFFFF on bright frames, accumulator and slice clamp
    malformed     short and long packets of every type, unknown type, error count
    window_max    window entries at, below and above 0x7FFF, then a Tukey window
    full_fifo     res_tready held low from reset: eleven records fill the result
                  FIFO and the port register, then a readout waits for room
    band_limited  after rst_n and a reference reset, a clean scene band-limited to
                  0.2 cycles a pixel, then the same scene moved by (3, -2) pixels
                  circularly: the drift (48, -32) in 1/16 pixel

Drifts are in pixels, with frame(y, x) = scene(y - dy, x - dx); the first
frame after a reset or reference reset has no reference.

The inputs of the runs are fixed: the generator writes <run>.in.hex only
where it is missing, and stops if an existing one holds other stimulus lines
than it generates. It always writes <run>.out.hex, whose header lists the
records.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import fie_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

DRAIN = [(fie_model.KIND_DRAIN,)]
ACQ_RESET = [(fie_model.KIND_ACQ_RESET,)]
CORE_RESET = [(fie_model.KIND_CORE_RESET,)]
READY_HOLD = [(fie_model.KIND_READY, 0)]
READY_FREE = [(fie_model.KIND_READY, 1)]
BOTH_RESET = [(fie_model.KIND_BOTH_RESET,)]


# The readout packet of the full_fifo run arrives while the engine still has
# up to two frames to process (about 16,100 cycles each at SPC = 1).
FULL_FIFO_WAIT_CYCLES = 40000


def wait(cycles):
    return [(fie_model.KIND_WAIT, cycles)]


class Run:
    def __init__(self, name):
        self.name = name
        self.events = []
        self.notes = []
        self.frames = 0
        self.expect = None

    def add(self, events):
        self.events += events

    def frame(self, scene, dy, dx, **options):
        image = fie_model.texture(scene, dy, dx, noise_seed=1000 * scene + self.frames, **options)
        self.notes.append("frame packet %d: scene %d, drift (%+.4f, %+.4f) pixel" % (self.frames, scene, dy, dx))
        self.frames += 1
        return fie_model.frame_packet(image)

    def note(self, text):
        self.notes.append(text)


# ============================================================================
# Runs
# ============================================================================

def workload():
    run = Run("workload")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    for dy, dx in [(0, 0), (1.5, -2.25), (-3.3, 0.7), (2.0, 4.6)]:
        run.add(run.frame(1, dy, dx))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    return run


def throughput():
    run = Run("throughput")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    for dy, dx in [(0, 0), (-0.75, 1.25), (2.5, -1.0), (-4.125, -3.5)]:
        run.add(run.frame(2, dy, dx))
    run.add(DRAIN)
    return run


def config():
    run = Run("config")
    dim = {"level": 16000, "contrast": 6000}
    run.add(run.frame(3, 0, 0, **dim))
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(run.frame(3, 1.25, -0.5, **dim))
    run.add(fie_model.weight_packet(3, 2))
    run.add(fie_model.ref_reset_packet())
    run.add(run.frame(3, -2.0, 3.75, **dim))
    run.add(fie_model.readout_packet())
    run.add(run.frame(3, 0.5, 5.0, **dim))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    run.note("frame 0 defaults; window applies from frame 1; weight and reference reset from frame 2")
    return run


def backpressure():
    run = Run("backpressure")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(8, 5))
    for dy, dx in [(0, 0), (3.0, 2.5), (-1.6875, -6.0)]:
        run.add(run.frame(4, dy, dx))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    return run


def acq_reset():
    run = Run("acq_reset")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    run.add(run.frame(5, 0, 0))
    run.add(DRAIN)
    interrupted = run.frame(5, 7.0, 7.0)
    run.add(interrupted[:2049])
    run.add(ACQ_RESET)
    run.note("frame packet 1 is cut by acq_rst_n after 2,048 pixels and dropped without an error")
    run.add(fie_model.weight_packet(16, 6))
    run.add(fie_model.weight_packet(5, 2)[:2])
    run.add(ACQ_RESET)
    run.note("a weight packet cut after its weight word leaves the pending weight 16 in place")
    run.add(fie_model.window_packet(fie_model.tukey_window(0.5))[:30])
    run.add(ACQ_RESET)
    run.note("a window packet cut after 29 entries is dropped and leaves the active window")
    run.add([(fie_model.KIND_WORD, 0x6000, False)] + [(fie_model.KIND_WORD, 0x0100 + n, False) for n in range(6)])
    run.add(ACQ_RESET)
    run.note("a packet of unknown type 6, one error, is cut by acq_rst_n while it is discarded")
    cut = run.frame(5, 3.0, -1.0)
    run.add(cut[:1201])
    run.add(BOTH_RESET)
    run.note("frame packet 2 is cut after 1,200 pixels by rst_n and acq_rst_n, released together:")
    run.note("it is dropped, the engine returns to its defaults, and the next word is a header")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    run.add(run.frame(5, 1.75, -2.5))
    run.add(run.frame(5, -0.25, 3.0))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    return run


def core_reset():
    run = Run("core_reset")
    dim = {"level": 16000, "contrast": 6000}
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(4, 0))
    run.add(run.frame(6, 0, 0, **dim))
    run.add(run.frame(6, 2.25, -1.5, **dim))
    run.add(DRAIN)
    run.add(run.frame(6, -3.0, 0.5, **dim))
    run.add(wait(1500))
    run.add(CORE_RESET)
    run.note("frame packet 2 is lost: rst_n 1,500 cycles after its last word")
    run.add(run.frame(6, 0.75, -2.0, **dim))
    run.add(wait(500))
    run.add(CORE_RESET)
    run.note("frame packet 3 is lost: rst_n 500 cycles after its last word, while the partitions still read it from the raw frame SRAM")
    run.note("frame packets 4 and 5 run with the defaults: flat window, weight 1, shift 0, sticky bit clear")
    run.add(run.frame(6, 1.0, 1.0, **dim))
    run.add(run.frame(6, -0.5, 4.25, **dim))
    run.add(DRAIN)
    interrupted = run.frame(6, 5.0, 5.0, **dim)
    run.add(interrupted[:1500])
    run.add(CORE_RESET)
    run.add(interrupted[1500:])
    run.note("frame packet 6 is cut by rst_n after 1,499 pixels; its remaining words are sent and discarded")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(run.frame(6, 0, 0, **dim))
    run.add(run.frame(6, 2.75, -3.25, **dim))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    run.add(READY_HOLD)
    run.add(run.frame(6, 1.5, -0.75, **dim))
    run.add(fie_model.readout_packet())
    run.add(wait(fie_model.HELD_RECORD_CYCLES))
    run.add(CORE_RESET)
    run.add(READY_FREE)
    run.note("with res_tready held low, frame packet 9's record and the start of a readout fill the result FIFO, and rst_n discards them")
    run.add(run.frame(6, 0, 0, **dim))
    run.add(run.frame(6, -1.25, 2.0, **dim))
    run.add(DRAIN)
    return run


def ref_reset():
    run = Run("ref_reset")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    run.add(run.frame(7, 0, 0))
    run.add(run.frame(7, 2.5, -1.25))
    run.add(fie_model.ref_reset_packet())
    run.add(run.frame(8, 0, 0))
    run.add(run.frame(8, -4.0, 3.5))
    run.add(run.frame(8, -24.0, 1.5))
    run.add(run.frame(8, 20.0, -2.5))
    run.add(fie_model.weight_packet(256, 10))
    run.add(run.frame(8, 1.0, 0.5))
    run.add(run.frame(8, -2.5, 1.75))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    run.note("scene 7 then, after the reference reset, scene 8")
    run.note("the peaks of frames 4 and 5 lie in partitions 2 and 1; in each, one shift destination has no source row")
    run.note("weight 256 with shift 10 from frame 6: a shift of 8 or more whose slice stays below 0xFFFF")
    return run


def saturation():
    run = Run("saturation")
    bright = {"level": 60000, "contrast": 5000}
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(1, 2))
    run.add(run.frame(9, 0, 0, **bright))
    run.add(fie_model.weight_packet(0xFFFF, 8))
    run.add(run.frame(9, 1.0, -1.0, **bright))
    run.add(run.frame(9, -0.5, 2.0, **bright))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    run.note("frame 0 unclamped; the slice clamps from frame 1, the accumulator from frame 2")
    return run


def malformed():
    run = Run("malformed")
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    run.add(run.frame(10, 0, 0))
    run.add(DRAIN)

    short = run.frame(10, 9.0, 9.0)
    run.add(short[:1044] + [(fie_model.KIND_WORD, short[1044][1], True)])
    run.note("frame packet 1 is short: tlast on pixel 1044, one error; u_part1 has taken five raw words,")
    run.note("an odd count, so the next frame's words take the other entries of its write buffer")
    run.add(run.frame(10, 1.5, -0.75))
    run.add(DRAIN)

    long = run.frame(10, 9.0, 9.0)
    run.add(long[:-1] + [(fie_model.KIND_WORD, long[-1][1], False), (fie_model.KIND_WORD, 0x1234, False), (fie_model.KIND_WORD, 0x5678, True)])
    run.note("frame packet 3 is long: two words after its last pixel, one error")
    run.add([(fie_model.KIND_WORD, 0x7ABC, False), (fie_model.KIND_WORD, 0x0001, False), (fie_model.KIND_WORD, 0x0002, True)])
    run.note("unknown type 7, three words, one error")
    run.add(fie_model.window_packet([0x2000] * 64))
    run.add(fie_model.window_packet([0x4000] * 20)[:-1] + [(fie_model.KIND_WORD, 0x4000, True)])
    run.note("window packet of 20 entries: one error, and the pending flat 0x2000 window is discarded")
    run.add(fie_model.weight_packet(12, 6))
    run.add(fie_model.weight_packet(3, 2)[:-1] + [(fie_model.KIND_WORD, 2, False), (fie_model.KIND_WORD, 0, True)])
    run.note("weight 12 then a long weight packet of weight 3: one error, and the pending weight 12 stays")
    run.add(fie_model.weight_packet(7, 1)[:1] + [(fie_model.KIND_WORD, 7, True)])
    run.add([(fie_model.KIND_WORD, 0x4000, False), (fie_model.KIND_WORD, 0x0000, True)])
    run.add([(fie_model.KIND_WORD, 0x5000, False), (fie_model.KIND_WORD, 0x0000, True)])
    run.note("short weight packet, long reference reset and long readout packets: three errors, none applied")
    run.add(fie_model.window_packet(fie_model.tukey_window(0.5))[:-1] + [(fie_model.KIND_WORD, 0x7FFF, False), (fie_model.KIND_WORD, 0x7FFF, True)])
    run.note("window packet of 65 entries: one error, not applied")
    run.add(run.frame(10, -2.0, 2.5))
    run.add(DRAIN)

    run.add([(fie_model.KIND_WORD, 0xF000, True)] * 260)
    run.note("260 one-word packets of type 15: the error count saturates at 255")
    run.add(run.frame(10, 0.25, 4.0))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    return run


def window_max():
    run = Run("window_max")
    run.add(fie_model.weight_packet(16, 6))
    run.add(fie_model.window_packet([0x7FFF] * 64))
    run.add(run.frame(11, 0, 0))
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(run.frame(11, 1.25, -2.0))
    above = [0x8000 + 0x1111 * (n % 8) if value >= 0x6000 else value for n, value in enumerate(fie_model.hann_window())]
    run.add(fie_model.window_packet(above))
    run.add(run.frame(11, -3.5, 0.75))
    run.add(fie_model.window_packet(fie_model.tukey_window(0.5)))
    run.add(run.frame(11, 0.5, 2.25))
    run.add(fie_model.readout_packet())
    run.add(DRAIN)
    run.note("window 0: all 0x7FFF; window 1: Hann, peak 0x7FFF; window 2: Hann with entries >= 0x6000 set to 0x8000 .. 0xFFFF")
    run.note("window 3: Tukey 0.5, whose even entries (such as entry 14) tell bit 0 of each active entry from a stuck 1")
    return run


def full_fifo():
    run = Run("full_fifo")
    run.add(READY_HOLD)
    run.add(fie_model.window_packet(fie_model.hann_window()))
    run.add(fie_model.weight_packet(16, 6))
    for n in range(11):
        run.add(run.frame(12, 0.5 * (n % 4), -0.75 * (n % 3)))
    run.add(fie_model.readout_packet())
    run.add(wait(FULL_FIFO_WAIT_CYCLES))
    run.add(READY_FREE)
    run.add(DRAIN)
    run.note("res_tready is held low from reset: the records of the eleven frames fill the 32-word result FIFO")
    run.note("and the port register, so the readout finds no room and waits until res_tready rises,")
    run.note("%d cycles after the readout packet, when the engine has finished the last two frames" % FULL_FIFO_WAIT_CYCLES)
    return run


# With the default window, a frame band-limited to 0.2 cycles a pixel leaves about 1,340 bins
# above the band whose rounding residues give a cross-power of 1 or 2; the whitening floor
# (specification, section 2.4, step 2) keeps them from the correlation.
BAND_LIMITED_DRIFT = (3, -2)
BAND_LIMITED_TOLERANCE = 1


def band_limited():
    run = Run("band_limited")
    scene = fie_model.band_limited(12, 0.2)
    moved = np.roll(scene, BAND_LIMITED_DRIFT, axis=(0, 1))
    run.add(CORE_RESET)
    run.add(fie_model.ref_reset_packet())
    run.add(fie_model.frame_packet(scene))
    run.add(fie_model.frame_packet(moved))
    run.add(DRAIN)
    run.frames = 2
    run.note("frame packet 0: scene 12, band-limited to 0.2 cycles a pixel, pixels 2,000 .. 60,000, no noise")
    run.note("frame packet 1: scene 12 moved circularly by (+3, -2) pixels, B(y, x) = A((y - 3) mod 64, (x + 2) mod 64)")
    run.note("rst_n, then a reference reset: the flat window 0x7FFF, weight 1, shift 0")
    run.expect = (1, 16 * BAND_LIMITED_DRIFT[0], 16 * BAND_LIMITED_DRIFT[1], BAND_LIMITED_TOLERANCE)
    return run


RUNS = [workload, throughput, config, backpressure, acq_reset, core_reset, ref_reset, saturation, malformed, window_max,
        full_fifo, band_limited]


# ============================================================================
# Files
# ============================================================================

def header(run, what, records=()):
    lines = [
        "// %s.%s.hex : %s of the %s run" % (run.name, what, "stimulus" if what == "in" else "expected output", run.name),
        "// Generated by model/gen_cases.py from fixed seeds. Do not edit: rerun the generator.",
    ]
    return lines + ["// " + text for text in run.notes + list(records)]


def stimulus_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def check_expectation(run, engine):
    if run.expect is None:
        return
    index, dy, dx, tolerance = run.expect
    record = engine.records[index]
    if abs(record["dy"] - dy) > tolerance or abs(record["dx"] - dx) > tolerance:
        sys.exit("%s: record %d gives dy %+d dx %+d, expected %+d %+d within %d (1/16 pixel)" % (
            run.name, index, record["dy"], record["dx"], dy, dx, tolerance))


def write(run, directory):
    engine = fie_model.simulate(run.events)
    check_expectation(run, engine)
    records = []
    for record in engine.records:
        if not record["lost"]:
            records.append("record %d: dy %+d dx %+d (1/16 pixel), peak %d, ref_valid %d, sticky %d, errors %d" % (
                record["number"], record["dy"], record["dx"], record["peak"], record["ref_valid"], record["sticky"], record["errors"]))

    stimulus = ["%05x" % fie_model.encode_event(event) for event in run.events]
    input_path = os.path.join(directory, "%s.in.hex" % run.name)
    if os.path.exists(input_path):
        if stimulus_lines(input_path) != stimulus:
            sys.exit("%s: the stimulus lines differ from the generated ones; the inputs are fixed" % input_path)
    else:
        with open(input_path, "w") as handle:
            handle.write("\n".join(header(run, "in") + stimulus) + "\n")

    outputs = header(run, "out", records) + ["%010x" % fie_model.encode_output(output) for output in engine.outputs]
    with open(os.path.join(directory, "%s.out.hex" % run.name), "w") as handle:
        handle.write("\n".join(outputs) + "\n")

    words = sum(1 for event in run.events if event[0] == fie_model.KIND_WORD)
    return words, run.frames, len(engine.outputs)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else CASES
    os.makedirs(directory, exist_ok=True)
    total = 0
    for make in RUNS:
        run = make()
        words, frames, outputs = write(run, directory)
        total += frames
        print("%-13s %6d input words %3d frame packets %6d output lines" % (run.name, words, frames, outputs))
    print("%-13s %6s %18d frame packets" % ("total", "", total))


if __name__ == "__main__":
    main()
