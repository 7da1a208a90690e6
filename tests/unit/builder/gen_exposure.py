#!/usr/bin/env python3
"""Statistics banks and expected exposure pairs for tb_exposure.sv, from the bit-exact model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from filefish_model import fixed, scenes  # noqa: E402

SCENES = ("plate_low_sun", "headlights_night", "neutral_highlight")
PAIRS = ((1536, 16), (400, 40), (1920, 4), (64, 200), (1, 1), (0, 0))


def scene_bank(name, geom, frame, t_long, t_short, k, seed):
    scene = scenes.load(name)
    zl, zs, _ = scenes.render_frame(scene, geom, frame, k, t_long, t_short, seed)
    x = fixed.merge(zl, zs, fixed.G_DEFAULT, fixed.log_time(t_long), fixed.log_time(t_short))
    return fixed.frame_stats(x, fixed.quad_luma(x), zl, zs, geom)


def uniform_bank(geom, z, curve_stats):
    """Every pixel of both exposures at raw value z."""
    pixels = geom.width * geom.height
    hist = np.zeros((2, 64), dtype=np.int64)
    hist[:, z >> 4] = pixels
    count = pixels if z == 0 else 0
    sat = pixels if z == 1023 else 0
    return dict(curve_stats, hist=hist, dark=[count, count], sat=[sat, sat], pixels=pixels)


def random_bank(geom, rng, curve_stats):
    """Histograms of random shape with dark and saturated counts that fit them."""
    pixels = geom.width * geom.height
    hist = np.zeros((2, 64), dtype=np.int64)
    dark, sat = [], []
    for e in range(2):
        weights = rng.random(64) ** int(rng.integers(1, 6))
        weights[int(rng.integers(0, 64))] += rng.random() * 20
        counts = np.floor(weights / weights.sum() * pixels).astype(np.int64)
        counts[int(rng.integers(0, 64))] += pixels - int(counts.sum())
        hist[e] = counts
        dark.append(int(rng.integers(0, counts[0] + 1)))
        sat.append(int(rng.integers(0, counts[63] + 1)))
    return dict(curve_stats, hist=hist, dark=dark, sat=sat, pixels=pixels)


def steps(stats):
    hist = stats["hist"]
    pixels = stats["pixels"]
    d_short = fixed.exposure_step(int(hist[1][:32].sum()), pixels - stats["dark"][1], 1)
    d_long = fixed.exposure_step(int(hist[0][32:].sum()), pixels - stats["sat"][0], -1)
    return d_long, d_short


def cases_for(geom, rng):
    cases = []
    regs = dict(fixed.REGISTERS)
    curve_stats = scene_bank(SCENES[0], geom, 1, 1536, 16, 2, 3)

    def add(stats, t_long, t_short, threshold, note):
        regs["EXP_THRESH"] = threshold
        pair = fixed.exposure_update(stats, t_long, t_short, regs, geom)
        cases.append((stats, t_long, t_short, threshold, pair, note))

    # Rendered scenes at several pairs, fewer at full size to keep the run short
    full = geom.width > 1024
    for number, name in enumerate(SCENES[:1] if full else SCENES):
        for t_long, t_short in PAIRS[:2] if full else PAIRS[:4]:
            stats = scene_bank(name, geom, number + 1, t_long, t_short, number + 1, 17 + number)
            add(stats, t_long, t_short, 512, "scene %s" % name)

    # Thresholds on both sides of each step
    for number in range(4):
        stats = random_bank(geom, rng, curve_stats)
        for d in steps(stats):
            size = abs(d)
            for threshold in (size, size + 1):
                add(stats, 900 + 37 * number, 30 + number, threshold, "threshold %d, step %d" % (threshold, d))

    # All dark, all saturated, and a bank whose denominators are zero on both sides
    for z, note in ((0, "all dark"), (1023, "all saturated")):
        for t_long, t_short in PAIRS:
            add(uniform_bank(geom, z, curve_stats), t_long, t_short, 512, note)
    stats = uniform_bank(geom, 0, curve_stats)
    stats["sat"] = [stats["pixels"], stats["pixels"]]
    add(stats, 700, 20, 0, "zero denominators")

    # Random banks at extreme times and thresholds
    limit = min(65535, 16 * geom.vtotal)
    for number in range(12):
        stats = random_bank(geom, rng, curve_stats)
        t_long = int(rng.choice((0, 1, 2, limit - 1, limit, 0xFFFF, int(rng.integers(0, 0x10000)))))
        t_short = int(rng.choice((0, 1, 3, limit, 0xFFFF, int(rng.integers(0, 0x10000)))))
        threshold = int(rng.choice((0, 1, 512, 8192, 8193, 0xFFFF)))
        add(stats, t_long, t_short, threshold, "random")
    return cases


def bank_words(stats):
    words = {0: stats["Lav"], 1: stats["Lmin"], 2: stats["Lmax"]}
    for tile, mean in enumerate(stats["means"]):
        words[64 + tile] = int(mean)
    for e in range(2):
        for b in range(64):
            words[512 + 64 * e + b] = int(stats["hist"][e][b])
        words[640 + e] = int(stats["dark"][e])
        words[642 + e] = int(stats["sat"][e])
    return words


def write_cases(path, cases):
    with open(path, "w") as handle:
        handle.write("%d\n" % len(cases))
        for stats, t_long, t_short, threshold, pair, note in cases:
            words = bank_words(stats)
            handle.write("%d %d %d %d %d %d\n" % (t_long, t_short, threshold, pair[0], pair[1], len(words)))
            handle.write(" ".join("%d %d" % (address, value) for address, value in sorted(words.items())))
            handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(23)
    for tag, geom in (("short", fixed.SHORT), ("full", fixed.FULL)):
        cases = cases_for(geom, rng)
        write_cases(os.path.join(args.out, "exposure_%s.txt" % tag), cases)
        held = sum(1 for c in cases if c[4] == (c[1], c[2]))
        print("exposure_%s: %d cases, %d keep both times" % (tag, len(cases), held))
    return 0


if __name__ == "__main__":
    sys.exit(main())
