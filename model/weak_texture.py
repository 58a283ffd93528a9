#!/usr/bin/env python3
# ============================================================================
# weak_texture.py : drift error of the reference model on weakly textured scenes
# ============================================================================
"""Drift error of the reference model against the texture's bandwidth.

Each case runs the packet model from its defaults: an optional window packet, a
reference-reset packet, frame A and frame B. A is fie_model.band_limited: one
cosine of equal amplitude and random phase at every frequency up to the band
(0.1, 0.2 or 0.35 cycles a pixel), periodic on 64 x 64 and scaled linearly to
the pixel range of the contrast. B is A moved circularly by the drift, so that
the exact answer is the drift itself. Gaussian pixel noise of 0, 100 or 300 LSB
rms is added to both frames (independent draws), and the pixels are clamped to
0 .. 65535. The window is the default (all 0x7FFF) or the Hann window.

For each row the script prints the largest and the mean drift error over the
seeds and drifts, in pixels (the larger of the two axes' errors), and the count
of cases off by more than 1/16 pixel.

    python3 model/weak_texture.py                 the figures of the model as it is
    python3 model/weak_texture.py --floor 0       the same with W = 0 only for P = 0
    python3 model/weak_texture.py --residue       the rounding residue of the forward transform

With --residue the script prints, for clean scenes and the default window, the
values that the forward transform gives each part of a bin whose exact value
is 0, and max(|Pr|, |Pi|) of the cross-power of two such bins (the scene and
the scene moved by the drift): above the texture's band (scenes up to 0.1, 0.2
and 0.35 cycles a pixel, bins 0.02 above the band), and below it (scenes from
0.25 to 0.45 cycles a pixel, bins 0.02 below).
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fie_arith
import fie_model

BANDS = (0.1, 0.2, 0.35)
NOISES = (0, 100, 300)
CONTRASTS = ((2000, 60000), (28000, 36000), (31000, 33000))
DRIFTS = ((3, -2), (-6, 5))
SEEDS = (1, 2, 3)


def drift_error(scene, drift, noise, window, seed):
    moved = np.roll(scene, drift, axis=(0, 1))
    frames = []
    for index, image in enumerate((scene, moved)):
        draw = np.random.default_rng(1000 * seed + index).normal(0, noise, image.shape) if noise else 0
        frames.append(np.clip(np.rint(image + draw), 0, 65535).astype(np.int64))
    events = fie_model.window_packet(window) if window is not None else []
    events += fie_model.ref_reset_packet() + fie_model.frame_packet(frames[0]) + fie_model.frame_packet(frames[1])
    record = fie_model.simulate(events).records[-1]
    return max(abs(record["dy"] - 16 * drift[0]), abs(record["dx"] - 16 * drift[1])) / 16


def residue_counts(scenes, zero, drift):
    window = np.full(fie_model.SIZE, fie_model.WINDOW_MAX, dtype=np.int64)
    parts = {}
    products = {}
    for scene in scenes:
        f_re, f_im = fie_model.forward_2d(scene, window)
        g_re, g_im = fie_model.forward_2d(np.roll(scene, drift, axis=(0, 1)), window)
        for value in np.concatenate([f_re[zero], f_im[zero], g_re[zero], g_im[zero]]).tolist():
            parts[value] = parts.get(value, 0) + 1
        pr = g_re * f_re + g_im * f_im
        pi = g_im * f_re - g_re * f_im
        for value in np.maximum(np.abs(pr[zero]), np.abs(pi[zero])).tolist():
            products[value] = products.get(value, 0) + 1
    return parts, products


def residue():
    frequency = np.fft.fftfreq(fie_model.SIZE)
    radius = np.hypot(frequency[:, None], frequency[None, :])
    print("forward transform of clean scenes, default window: bins whose exact value is 0")
    cases = [("above %.2f" % band, [fie_model.band_limited(seed, band) for seed in range(1, 6)], radius > band + 0.02)
             for band in BANDS]
    cases.append(("below 0.25", [fie_model.band_limited(seed, 0.45, lowest=0.25) for seed in range(1, 21)], (radius > 0) & (radius <= 0.23)))
    for name, scenes, zero in cases:
        parts, products = residue_counts(scenes, zero, DRIFTS[0])
        print("%-11s %2d scenes, %4d bins a scene" % (name, len(scenes), int(zero.sum())))
        print("    part value: count       %s" % ", ".join("%+d: %d" % item for item in sorted(parts.items())))
        print("    max(|Pr|, |Pi|): count  %s" % ", ".join("%d: %d" % item for item in sorted(products.items())))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floor", type=int, default=fie_arith.WHITEN_FLOOR,
                        help="largest max(|Pr|, |Pi|) that gives W = 0 (default: the model's, %d)" % fie_arith.WHITEN_FLOOR)
    parser.add_argument("--residue", action="store_true", help="print the rounding residue of the forward transform")
    arguments = parser.parse_args()
    if arguments.residue:
        return residue()
    fie_arith.WHITEN_FLOOR = arguments.floor

    print("whitening floor: W = 0 for max(|Pr|, |Pi|) <= %d" % arguments.floor)
    print("%-13s %-5s %-6s %-5s %9s %9s %8s" % ("pixels", "band", "noise", "window", "max error", "mean", "> 1/16"))
    for low, high in CONTRASTS:
        scenes = {(band, seed): fie_model.band_limited(seed, band, low, high) for band in BANDS for seed in SEEDS}
        for band in BANDS:
            for noise in NOISES:
                for name, window in (("flat", None), ("hann", fie_model.hann_window())):
                    errors = [drift_error(scenes[(band, seed)], drift, noise, window, seed) for seed in SEEDS for drift in DRIFTS]
                    print("%-13s %-5s %-6d %-6s %9.4f %9.4f %5d/%d" % (
                        "%d..%d" % (low, high), band, noise, name, max(errors), np.mean(errors),
                        sum(error > 1 / 16 for error in errors), len(errors)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
