#!/usr/bin/env python3
"""Stimulus and expected results for the tone_map testbench, from the bit-exact model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from filefish_model import fixed  # noqa: E402

PRE_SLOTS = 8
POST_SLOTS = 3
U513_MAX = (1 << 18) - 1

# The tone map takes the flag of an even output line when its odd partner is
# 42 pixels in, so a later cut of that partner shows only in the end sync.
FLAG_TAKEN = 42

# Line kinds in blank.hex
LIVE, BLANK, CUT, CUT_LATE = 0, 1, 2, 3


def scene(geom, frame, rng):
    """Merged log radiance (U5.13) with a wide range, Bayer offsets, edges and odd patches."""
    h, w = geom.height, geom.width
    yy, xx = np.mgrid[0:h, 0:w].astype(np.float64)
    stops = 5.0 + 20.0 * xx / w + 3.0 * np.sin(yy / h * 5.0 + frame)

    # bright disc, dark block and a bar that moves from frame to frame
    disc = (xx - 0.7 * w) ** 2 + (yy - 0.3 * h) ** 2 < (0.12 * h) ** 2
    stops[disc] = 29.0
    stops[int(0.55 * h):int(0.8 * h), int(0.1 * w):int(0.35 * w)] = 2.5
    bar = (xx >= (0.2 + 0.13 * frame) * w) & (xx < (0.2 + 0.13 * frame) * w + w // 16)
    stops[bar] += 6.0

    # raw colour ratios of RGGB: green brightest
    stops[0::2, 0::2] -= 0.45
    stops[1::2, 1::2] -= 0.8
    stops += rng.normal(0.0, 0.05, size=stops.shape)
    x = np.clip(np.round(stops * 8192), 0, U513_MAX).astype(np.int64)

    # extremes: black, full scale and a checkerboard that drives d past 16 stops
    x[0:4, 0:w // 8] = 0
    x[h - 4:h, w - w // 8:w] = U513_MAX
    rows = slice(int(0.4 * h) & ~1, (int(0.4 * h) & ~1) + 6)
    cols = slice(w // 2, w // 2 + w // 16)
    checker = ((yy[rows, cols] + xx[rows, cols]) % 2).astype(bool)
    x[rows, cols] = np.where(checker, U513_MAX, 0)
    return x


def frame_curve_stats(x, geom):
    luma = fixed.quad_luma(x)
    return {
        "Lav": int(luma.sum()) // luma.size,
        "Lmin": int(luma.min()),
        "Lmax": int(luma.max()),
        "means": fixed.tile_sums(luma, geom) >> (geom.tile_qx_log2 + geom.tile_qy_log2),
    }


def synthetic_curves(geom, rng, base, shift):
    """Per-tile curves that need not be monotonic, with both ends of the knot range."""
    knots = np.sort(rng.integers(0, 16384, size=(geom.tiles, 32)), axis=1)
    knots[::5] = knots[::5, ::-1]
    knots[::7, 31] = 16383
    knots[::3, 0] = 0
    means = rng.integers(0, 1 << 18, size=geom.tiles)
    return {"base": base, "shift": shift, "knots": knots.astype(np.int64), "means": means}


def builder_writes(curves, geom):
    writes = []
    for tile in range(geom.tiles):
        for j in range(32):
            writes.append("w %d %d %d" % (tile, j, curves["knots"][tile][j]))
        writes.append("w %d 32 %d" % (tile, curves["means"][tile]))
    writes.append("p %d %d" % (curves["base"], curves["shift"]))
    return writes


def plan(geom, frames, rng, iw_min_steep):
    """Per-frame inputs, curves, registers, blank lines and the builder script."""
    xs = [scene(geom, f, rng) for f in range(frames)]
    regs_default = dict(fixed.REGISTERS)
    regs_steep = dict(regs_default, IW_KNEE=4096, IW_SLOPE=3000, IW_MIN=iw_min_steep)
    regs_floor = dict(regs_default, IW_KNEE=0, IW_SLOPE=65535, IW_MIN=1)

    # builder curves, then the same with a short knot step so that L <= B,
    # the interior and j >= 31 all occur
    local_a = fixed.build_curves(frame_curve_stats(xs[0], geom), regs_default, geom, True)
    local_b = fixed.build_curves(frame_curve_stats(xs[-1], geom), regs_default, geom, True)
    local_b["means"] = local_b["means"] + rng.integers(-40000, 40000, size=geom.tiles)
    local_b["means"] = np.clip(local_b["means"], 0, U513_MAX)
    local_b["base"], local_b["shift"] = 80000, 11
    wild = synthetic_curves(geom, rng, base=60000, shift=8)
    late = synthetic_curves(geom, rng, base=0, shift=12)

    # cuts: odd lines after and before the flag of their even partner, the gap
    # between the pixel flag and the header, and an even line
    cut_lines = [(31, geom.width // 2), (50, geom.width // 3), (67, 0), (81, FLAG_TAKEN + 4)]

    frame_plan = []
    script = ["at -1 %d 0" % (geom.vtotal - PRE_SLOTS), "reg 1 %d %d %d" % (
        regs_default["IW_KNEE"], regs_default["IW_SLOPE"], regs_default["IW_MIN"])]
    script += builder_writes(local_a, geom) + ["c", "pend 1"]

    for f in range(frames):
        step = f
        cuts = []
        if step == 0:
            curves, regs, local, blank = local_a, regs_default, True, []
        elif step == 1:
            curves, regs, local, blank = local_b, regs_steep, True, []
            cuts = cut_lines
        elif step == 2:
            curves, regs, local, blank = local_b, regs_floor, True, [21, 40, geom.height - 1]
        else:
            curves, regs, local, blank = wild, regs_default, False, []
        frame_plan.append({"x": xs[f], "curves": curves, "regs": regs, "local": local,
                           "blank": blank, "cuts": cuts})

        # The tone map copies its registers at the frame start, so a frame's registers are
        # written in the blanking before it.
        if f > 0:
            script.append("at %d %d 0" % (f - 1, geom.vtotal - 2))
            script.append("reg %d %d %d %d" % (int(local), regs["IW_KNEE"], regs["IW_SLOPE"],
                                                 regs["IW_MIN"]))
        script.append("at %d 0 0" % f)
        script.append("pend 0")
        nxt = f + 1
        if step == 0 and nxt < frames:
            # next curves written while this frame reads the front bank, then
            # writes and a parameter update that must be ignored while pending
            script.append("at %d 2 0" % f)
            script.append("gap 3")
            script += builder_writes(local_b, geom)
            script += ["w 0 40 12345", "w %d 0 999" % (geom.tiles + 8)]
            script += ["c", "pend 1", "gap 0", "w 0 0 16383", "w %d 32 0" % (geom.tiles - 1),
                       "p 1 15", "pend 1"]
        elif step == 2 and nxt < frames:
            script.append("at %d 5 0" % f)
            script += builder_writes(wild, geom) + ["c", "pend 1"]
        elif step == 3:
            # a commit two cycles before the next frame start is too young to swap
            script.append("at %d 3 0" % f)
            script.append("gap 1")
            script += builder_writes(late, geom)
            script.append("gap 0")
            script.append("at %d %d %d" % (f, geom.vtotal - 1, geom.htotal - 2))
            script += ["c", "pend 1"]
    script.append("end")
    return frame_plan, script


def cut_kind(line, start):
    return CUT_LATE if line % 2 == 1 and start >= FLAG_TAKEN else CUT


def expected(geom, frame_plan):
    """A blank or cut line blanks both lines of its pair, but a late cut of an
    odd line leaves its even partner as the tone map makes it from the zeros
    that the merge sends after the cut."""
    outs, quads, clamps = [], [], []
    for fp in frame_plan:
        x = fp["x"].copy()
        for line in fp["blank"]:
            x[line, :] = 0
        for line, start in fp["cuts"]:
            x[line, start:] = 0
        luma = fixed.quad_luma(x)
        detail = fixed.tone_map_detail(x, luma, fp["curves"], fp["regs"], geom, fp["local"])
        out = detail["out"].astype(np.int64)
        clamped = detail["o"] > 4095
        blanked = list(fp["blank"])
        blanked += [line for line, start in fp["cuts"] if cut_kind(line, start) == CUT]
        for line in blanked:
            rows = slice(line & ~1, (line & ~1) + 2)
            out[rows, :] = 0
            clamped[rows, :] = False
        for line, start in fp["cuts"]:
            out[line, :] = 0
            clamped[line, :] = False
        outs.append(out)
        quads.append(luma)
        clamps.append(int(np.count_nonzero(clamped)))
        fp["x_driven"] = x
    return outs, quads, clamps


def write_hex(path, values, digits):
    with open(path, "w") as f:
        f.write("\n".join(("%0" + str(digits) + "x") % int(v) for v in np.ravel(values)))
        f.write("\n")


def late_swaps_expected(frames):
    # Frame starts 1 to frames (the last one opens the trailing slots). Only
    # frames 0 and 2 commit in time, and only when a frame follows them.
    return sum(1 for f in range(1, frames + 1) if not ((f - 1) in (0, 2) and f < frames))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(fixed.GEOMETRIES), default="short")
    parser.add_argument("--frames", type=int, choices=(1, 2, 3, 4), default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iw-min", type=int, default=40,
                        help="IW_MIN of frame 1 (up to 511)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    geom = fixed.GEOMETRIES[args.geometry]
    rng = np.random.default_rng(args.seed)
    frame_plan, script = plan(geom, args.frames, rng, args.iw_min)
    outs, quads, clamps = expected(geom, frame_plan)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "pixels.hex"), [fp["x_driven"] for fp in frame_plan], 5)
    write_hex(os.path.join(args.out, "out.hex"), outs, 3)
    write_hex(os.path.join(args.out, "quad.hex"), quads, 5)
    write_hex(os.path.join(args.out, "clamp.hex"), clamps, 6)
    kind = np.zeros((args.frames, geom.vtotal), dtype=np.int64)
    cut_at = np.zeros((args.frames, geom.vtotal), dtype=np.int64)
    for f, fp in enumerate(frame_plan):
        kind[f, fp["blank"]] = BLANK
        for line, start in fp["cuts"]:
            kind[f, line] = cut_kind(line, start)
            cut_at[f, line] = start
    write_hex(os.path.join(args.out, "blank.hex"), kind, 1)
    write_hex(os.path.join(args.out, "cut.hex"), cut_at, 3)
    with open(os.path.join(args.out, "script.txt"), "w") as f:
        f.write("\n".join(script) + "\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as f:
        f.write("%d %d\n" % (late_swaps_expected(args.frames), 1 if args.frames == 4 else 0))
    print("%s: %d frames, %d clamped pixels, late swaps %d"
          % (geom.name, args.frames, sum(clamps), late_swaps_expected(args.frames)))


if __name__ == "__main__":
    main()
