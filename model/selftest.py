#!/usr/bin/env python3
# ============================================================================
# selftest.py : checks of the reference model against known answers
# ============================================================================

import json
import math
import os
import random
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fie_arith
import fie_model

SIXTEENTH = 1.0 / 16

# Tolerances in pixels, set from 160 random drifts a class on this texture with noise
# (worst seen: pairs 0.10, sequences 0.16, large 0.27). The Hann low-pass leaves a
# parabolic-fit bias of up to 0.053 pixel, the fit rounds to 1/32 pixel, and the
# bilinear shift blurs the accumulated reference.
TOLERANCE_INTEGER = 1 * SIXTEENTH
TOLERANCE_PAIR = 2 * SIXTEENTH
TOLERANCE_SEQUENCE = 3 * SIXTEENTH
TOLERANCE_LARGE = 5 * SIXTEENTH

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    results["passed" if condition else "failed"] += 1
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, "  (" + detail + ")" if detail else ""))


# ============================================================================
# Arithmetic against floating point
# ============================================================================

def random_disc(generator, radius, count):
    points = []
    while len(points) < count:
        re = generator.randint(-radius, radius)
        im = generator.randint(-radius, radius)
        if re * re + im * im <= radius * radius:
            points.append((re, im))
    return points


def check_fft():
    generator = random.Random(1)
    for inverse in (False, True):
        worst = 0.0
        for trial in range(200):
            radius = generator.choice([300, 4000, 32767])
            x = random_disc(generator, radius, 64)
            y = fie_arith.fft64(x, inverse)
            z = np.array([complex(re, im) for re, im in x])
            expected = np.fft.ifft(z) if inverse else np.fft.fft(z) / 64
            for k in range(64):
                worst = max(worst, abs(y[k][0] - expected[k].real), abs(y[k][1] - expected[k].imag))
        name = "inverse" if inverse else "forward"
        print("     fft64 %s: max error %.3f LSB against numpy" % (name, worst))
        check("fft64 %s within 3 LSB of numpy" % name, worst <= 3.0, "%.3f" % worst)

    impulse = [(0, 0)] * 64
    impulse[0] = (6400, 0)
    check("fft64 of an impulse is flat", fie_arith.fft64(impulse, False) == [(100, 0)] * 64)


def check_twiddle():
    check("twiddle W(64, 16) forward is -j", fie_arith.twiddle(64, 16, False) == (0, -16384))
    check("twiddle W(16, 2) inverse", fie_arith.twiddle(16, 2, True) == (11585, 11585))


def check_whiten():
    generator = random.Random(2)
    worst_magnitude = 0.0
    worst_angle = 0.0
    for trial in range(20000):
        radius = generator.choice([20, 3000, 32767])
        F = tuple(generator.randint(-radius, radius) for _ in range(2))
        R = tuple(generator.randint(-radius, radius) for _ in range(2))
        product = complex(*F) * complex(*R).conjugate()
        if abs(product) < 4096:
            continue
        w = fie_arith.whiten(F, R, 1)
        worst_magnitude = max(worst_magnitude, abs(abs(complex(*w)) - 16384))
        error = math.remainder(math.atan2(w[1], w[0]) - math.atan2(product.imag, product.real), 2 * math.pi)
        worst_angle = max(worst_angle, abs(math.degrees(error)))
    print("     whiten: magnitude within %.2f of 16384, angle within %.3f degrees" % (worst_magnitude, worst_angle))
    check("whiten magnitude 16384 +- 16", worst_magnitude <= 16)
    check("whiten angle within 0.2 degree", worst_angle <= 0.2)
    check("whiten zero product", fie_arith.whiten((0, 0), (5, 7), 1) == (0, 0))
    check("whiten floor: max(|Pr|, |Pi|) of 2 gives W = 0", fie_arith.whiten((1, 1), (1, 1), 1) == (0, 0) and fie_arith.whiten((1, -1), (0, 2), 1) == (0, 0))
    check("whiten floor: max(|Pr|, |Pi|) of 3 gives a unit W", all(abs(abs(complex(*fie_arith.whiten(F, R, 1))) - 16384) <= 16 for F, R in (((3, 0), (1, 0)), ((0, 1), (3, 0)))))
    check("whiten without reference", fie_arith.whiten((5, 7), (5, 7), 0) == (0, 0))
    check("whiten of -1 is -16384", abs(fie_arith.whiten((-3000, 0), (3000, 0), 1)[0] + 16384) <= 4)


def check_small_functions():
    check("fit_axis symmetric", fie_arith.fit_axis(100, 200, 100) == 0)
    check("fit_axis half step", fie_arith.fit_axis(0, 100, 100) == 8)
    check("fit_axis minus half step", fie_arith.fit_axis(100, 100, 0) == -8)
    check("fit_axis flat", fie_arith.fit_axis(5, 5, 5) == 0)

    c = [[0] * 64 for _ in range(64)]
    c[40][3] = 9
    c[10][50] = 9
    check("peak tie goes to lowest index", fie_arith.peak(c) == (10, 50))

    image = [[64 * r + col for col in range(64)] for r in range(64)]
    check("bilinear integer shift", fie_arith.bilinear(image, 5, 6, 16 * 2, -16 * 3) == 64 * 7 + 3)
    check("bilinear half pixel", fie_arith.bilinear(image, 5, 6, 8, 8) == ((64 * 5 + 6) * 256 + 65 * 128 + 128) >> 8)
    check("bilinear outside is zero", fie_arith.bilinear(image, 63, 63, 16, 16) == 0)

    check("acc_update saturates", fie_arith.acc_update(0xFFFFFFF0, 1, 0xFFFF, 1) == (0xFFFFFFFF, True))
    check("acc_update overwrites without reference", fie_arith.acc_update(12345, 3, 2, 0) == (6, False))
    check("slice_of saturates", fie_arith.slice_of(0x20000, 1) == (0xFFFF, True))
    check("slice_of shift", fie_arith.slice_of(0x20000, 2) == (0x8000, False))


# ============================================================================
# Vector model against the scalar functions
# ============================================================================

def scalar_forward(image, window):
    rows = [fie_arith.fft64([(fie_arith.win_unsigned(image[y][n], window[n]), 0) for n in range(64)], False) for y in range(64)]
    columns = [fie_arith.fft64([fie_arith.win_signed(rows[y][x], window[y]) for y in range(64)], False) for x in range(64)]
    return [[columns[x][ky] for x in range(64)] for ky in range(64)]


def scalar_frame(image, window, reference, acc, weight, shift):
    ref_valid = reference is not None
    F = scalar_forward(image, window)
    W = [[fie_arith.whiten(F[ky][kx], reference[ky][kx] if ref_valid else (0, 0), ref_valid) for kx in range(64)] for ky in range(64)]
    columns = [fie_arith.fft64([fie_arith.win_signed(W[ky][x], window[(ky + 32) % 64]) for ky in range(64)], True) for x in range(64)]
    B = [[columns[x][y] for x in range(64)] for y in range(64)]
    C = [fie_arith.fft64([fie_arith.win_signed(B[y][kx], window[(kx + 32) % 64]) for kx in range(64)], True) for y in range(64)]
    c = [[C[y][x][0] for x in range(64)] for y in range(64)]
    dy, dx, v0 = fie_arith.drift(c, ref_valid)

    new_acc = [[0] * 64 for _ in range(64)]
    slice_image = [[0] * 64 for _ in range(64)]
    saturated = False
    for r in range(64):
        for col in range(64):
            value, over = fie_arith.acc_update(acc[r][col] if ref_valid else 0, fie_arith.bilinear(image, r, col, dy, dx), weight, ref_valid)
            new_acc[r][col] = value
            slice_image[r][col], clipped = fie_arith.slice_of(value, shift)
            saturated = saturated or over or clipped
    return (dy, dx, v0), new_acc, scalar_forward(slice_image, window), saturated


def check_vector_model():
    generator = np.random.default_rng(3)
    re = generator.integers(-20000, 20000, (40, 64))
    im = generator.integers(-20000, 20000, (40, 64))
    for inverse in (False, True):
        vector_re, vector_im = fie_model.fft_rows(re, im, inverse)
        same = all(list(zip(vector_re[k].tolist(), vector_im[k].tolist())) == fie_arith.fft64(list(zip(re[k].tolist(), im[k].tolist())), inverse) for k in range(40))
        check("vector FFT equals fft64 (%s)" % ("inverse" if inverse else "forward"), same)

    values = generator.integers(-32768, 32768, (4, 3000))
    values[:, :20] = 0
    values[0, 20:40] = -32768
    w_re, w_im = fie_model.whiten(values[0], values[1], values[2], values[3], True)
    same = all((int(w_re[k]), int(w_im[k])) == fie_arith.whiten((int(values[0, k]), int(values[1, k])), (int(values[2, k]), int(values[3, k])), 1) for k in range(3000))
    check("vector whiten equals whiten", same)

    window = fie_model.hann_window()
    core = fie_model.Core()
    core.window = np.array(window, dtype=np.int64)
    core.weight = 300
    core.shift = 2
    reference = None
    acc = None
    for index, drift in enumerate([(0, 0), (2.3, -1.6)]):
        image = fie_model.texture(5, drift[0], drift[1], noise_seed=index)
        result = core.frame(image)
        measured, acc, reference, saturated = scalar_frame(image.tolist(), window, reference, acc, core.weight, core.shift)
        same = (result["dy"], result["dx"], result["peak"]) == measured and core.acc.tolist() == acc
        same = same and [[(int(core.ref_re[y, x]), int(core.ref_im[y, x])) for x in range(64)] for y in range(64)] == reference
        same = same and result["sticky"] == saturated
        check("frame %d of the vector model equals the scalar frame" % index, same, "drift %s" % (measured,))


# ============================================================================
# Drift measurement through the packet engine
# ============================================================================

def run_frames(window, drifts, seed, weight=1, shift=2, pairs=False):
    events = fie_model.window_packet(window) + fie_model.weight_packet(weight, shift)
    for index, drift in enumerate(drifts):
        if pairs and index > 0:
            events += fie_model.ref_reset_packet()
            events += fie_model.frame_packet(fie_model.texture(seed, 0, 0, noise_seed=100 + index))
        events += fie_model.frame_packet(fie_model.texture(seed, drift[0], drift[1], noise_seed=index))
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    if pairs:
        records = [records[0]] + records[2::2]
    return records


def check_drifts(name, records, drifts, tolerance):
    check("%s: first frame has no reference and zero drift" % name, records[0]["ref_valid"] == 0 and records[0]["dy"] == 0 and records[0]["dx"] == 0)
    worst = 0.0
    for record, truth in zip(records[1:], drifts[1:]):
        measured = (record["dy"] / 16, record["dx"] / 16)
        errors = [abs(measured[axis] - truth[axis]) for axis in range(2)]
        worst = max(worst, *errors)
        signs = all(abs(truth[axis]) < 0.25 or (measured[axis] > 0) == (truth[axis] > 0) for axis in range(2))
        check("%s: drift (%+.4f, %+.4f) measured (%+.4f, %+.4f)" % (name, truth[0], truth[1], measured[0], measured[1]),
              record["ref_valid"] == 1 and max(errors) <= tolerance and signs, "error %.4f, tolerance %.4f" % (max(errors), tolerance))
    print("     %s: max error %.4f pixel" % (name, worst))


def check_band_limited():
    # clean scenes band-limited to 0.1 and 0.2 cycles a pixel, moved circularly by (3, -2)
    # pixels, after a reference reset with the default window: exact in 1/16 pixel
    for band in (0.1, 0.2):
        for seed in (31, 32):
            scene = fie_model.band_limited(seed, band)
            moved = np.roll(scene, (3, -2), axis=(0, 1))
            events = fie_model.ref_reset_packet() + fie_model.frame_packet(scene) + fie_model.frame_packet(moved)
            record = fie_model.simulate(events).records[-1]
            check("band-limited %.1f, scene %d: drift (+3, -2) measured (%+.4f, %+.4f)" % (band, seed, record["dy"] / 16, record["dx"] / 16),
                  (record["dy"], record["dx"]) == (48, -32))


def check_drift_cases():
    hann = fie_model.hann_window()
    flat = fie_model.tukey_window(0.5)

    drifts = [(0, 0), (3, -5), (-7, 2), (0, 11), (-12, -9)]
    check_drifts("integer", run_frames(hann, drifts, 21), drifts, TOLERANCE_INTEGER)

    drifts = [(0, 0), (0.5, 0.25), (-1.75, 2.375), (3.3, -4.6), (-6.8, -0.9), (7.125, 5.5625), (0.0625, -0.1875), (-2.5, -2.5), (5.9, 3.1)]
    check_drifts("sub-pixel pairs", run_frames(hann, drifts, 22, pairs=True), drifts, TOLERANCE_PAIR)

    drifts = [(0, 0), (1.3, -2.7), (-3.45, 0.6), (4.8, 4.2), (-0.35, -5.9)]
    check_drifts("sub-pixel sequence", run_frames(hann, drifts, 23, shift=3), drifts, TOLERANCE_SEQUENCE)

    drifts = [(0, 0), (30, 1.25), (-30, -0.5), (0.75, 30), (-1.5, -30), (29.5, -2.0), (-2.25, -29.75)]
    check_drifts("large pairs", run_frames(flat, drifts, 24, pairs=True), drifts, TOLERANCE_LARGE)


# ============================================================================
# Packet rules
# ============================================================================

def small_frame(seed):
    return fie_model.frame_packet(fie_model.texture(seed, 0, 0, noise_seed=seed))


def check_packets():
    drain = [(fie_model.KIND_DRAIN,)]
    frame = small_frame(1)

    events = frame + drain + frame[:100] + [(0, 7, True)] + (frame[:-1] + [(0, 5, False), (0, 5, True)]) + [(0, 0x7003, False), (0, 1, True)]
    events += fie_model.window_packet([0] * 10)[:-1] + [(0, 0, True)] + frame + drain
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    check("malformed packets counted", [r["errors"] for r in records] == [0, 4], str([r["errors"] for r in records]))

    events = frame + drain + frame[:2000] + [(fie_model.KIND_ACQ_RESET,)] + frame + drain
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    check("acquisition reset drops the packet without error", [(r["number"], r["errors"], r["ref_valid"]) for r in records] == [(0, 0, 0), (1, 0, 1)])

    events = frame + drain + frame[:2000] + [(fie_model.KIND_CORE_RESET,)] + frame[2000:] + small_frame(2) + drain
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    check("core reset discards the rest of the packet", [(r["number"], r["errors"], r["ref_valid"]) for r in records] == [(0, 0, 0), (0, 0, 0)])

    events = frame + drain + frame + [(fie_model.KIND_WAIT, 1500), (fie_model.KIND_CORE_RESET,)] + frame + drain
    engine = fie_model.simulate(events)
    check("core reset loses the frame in processing", [r["number"] for r in fie_model.decode_records(engine.outputs)] == [0, 0])

    try:
        fie_model.simulate(frame + frame[:1] + [(0, 0xF000, True)])
        guarded = False
    except fie_model.ModelError:
        guarded = True
    check("model refuses a timing-dependent error count", guarded)

    events = frame + frame + fie_model.ref_reset_packet() + frame + fie_model.readout_packet() + drain
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    check("reference reset clears the flag", [r.get("ref_valid") for r in records[:3]] == [0, 1, 0])
    image = fie_model.texture(1, 0, 0, noise_seed=1)
    check("readout after an overwrite holds one frame", records[3]["readout"] == image.reshape(-1).tolist())

    long_weight = fie_model.weight_packet(9, 0)[:-1] + [(fie_model.KIND_WORD, 0, False), (fie_model.KIND_WORD, 0, True)]
    events = fie_model.weight_packet(5, 0) + long_weight + frame + fie_model.readout_packet() + drain
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    check("a dropped weight packet leaves the pending weight", records[0]["errors"] == 1 and records[1]["readout"] == (5 * image).reshape(-1).tolist())

    events = fie_model.weight_packet(0xFFFF, 0) + frame + frame + drain
    records = fie_model.decode_records(fie_model.simulate(events).outputs)
    check("saturation is sticky", [r["sticky"] for r in records] == [1, 1])

    plain = fie_model.decode_records(fie_model.simulate(frame + frame + drain).outputs)
    clamped = fie_model.decode_records(fie_model.simulate(fie_model.window_packet([0xFFFF] * 64) + frame + frame + drain).outputs)
    check("window entries above 0x7FFF read as 0x7FFF", plain == clamped)


# ============================================================================
# Committed bench vectors
# ============================================================================

def hex_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def check_vectors():
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = sorted(name[:-len(".in.hex")] for name in os.listdir(cases) if name.endswith(".in.hex")) if os.path.isdir(cases) else []
    design = os.path.join(os.path.dirname(cases), os.pardir, "designs", "fie_top.json")
    with open(design) as channel:
        runs = sorted(re.search(r"\+test=(\S+)", plusargs).group(1) for plusargs in json.load(channel)["bench"]["plusargs"])
    check("bench vectors present", names == runs, "%d runs, the bench lists %d" % (len(names), len(runs)))
    for name in names:
        engine = fie_model.simulate(fie_model.decode_events(hex_lines(os.path.join(cases, name + ".in.hex"))))
        expected = hex_lines(os.path.join(cases, name + ".out.hex"))
        check("vectors of %s agree with the model" % name, ["%010x" % fie_model.encode_output(output) for output in engine.outputs] == expected)


def main():
    check_fft()
    check_twiddle()
    check_whiten()
    check_small_functions()
    check_vector_model()
    check_drift_cases()
    check_band_limited()
    check_packets()
    check_vectors()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
