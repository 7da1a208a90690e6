#!/usr/bin/env python3
"""Compare the bit-exact model with the floating-point model on rendered scenes."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from filefish_model import channel, check, fixed, floatmodel, scenes, sensor

TARGET = 0.99
GREEN_CLAMP_LIMIT = 0.001
GREEN_OFFSET_LIMIT = 1.0 / 32


def green_clipping(detail, neutral, geom):
    """Clamping of the green pixels of the neutral patch while the patch sits below the top knot.

    Isolated greens may clamp from noise, mostly the short exposure's share of the
    merge, so we bound the clamped fraction and the mean green offset from the luma.
    """
    quad_neutral = neutral[0::2, 0::2] & neutral[0::2, 1::2] & neutral[1::2, 0::2] & neutral[1::2, 1::2]
    region = fixed.upsample(quad_neutral) & (sensor.cfa_channel(geom.height, geom.width) == 1)
    if not region.any():
        raise check.Mismatch("neutral patch has no complete quad")
    greens = int(region.sum())
    clipped = int(np.count_nonzero(region & (detail["o"] > 4095)))
    offset = (detail["x"] - fixed.upsample(detail["luma"]))[region].mean() / 8192.0
    median_lout = float(np.median(fixed.upsample(detail["lout"])[region]))
    below_top = median_lout < 4 * 4095
    return {
        "greens": greens,
        "clipped": clipped,
        "offset": float(offset),
        "median_lout": median_lout,
        "max_green": int(detail["out"][region].max()),
        "median_green": float(np.median(detail["out"][region])),
        "pass": below_top and clipped <= GREEN_CLAMP_LIMIT * greens and abs(offset) < GREEN_OFFSET_LIMIT,
    }


def run_scene(name, geom, frames, seed):
    scene = scenes.load(name)
    inputs = []
    masks = []
    for frame in range(frames):
        k = frame % 5
        t_long, t_short = scenes.exposure_times(scene, frame)
        zl, zs, neutral = scenes.render_frame(scene, geom, frame, k, t_long, t_short, seed + frame)
        inputs.append(channel.FrameInput(zl, zs, k, t_long, t_short, True))
        masks.append(neutral)

    rows = []
    bit_exact = channel.run(inputs, geom, fixed)
    reference = channel.run(inputs, geom, floatmodel)
    for frame, (a, b) in enumerate(zip(bit_exact, reference)):
        share, worst = check.within_one_code(a["out"], b["out"])
        given = inputs[frame]
        ghost = fixed.ghost(given.zl, given.zs, a["g"], fixed.log_time(given.t_long),
                            fixed.log_time(given.t_short), a["n"])
        ghost_float = floatmodel.ghost(given.zl, given.zs, b["g"], floatmodel.log_time(given.t_long),
                                       floatmodel.log_time(given.t_short), b["n"])
        error = check.code_error(a["out"], b["out"])
        row = {
            "frame": frame,
            "share": share,
            "max_error": worst,
            "over_one": int(np.count_nonzero(error > 1)),
            "clamped": a["clamp_count"],
            "exposure": a["exposure"],
            "exposure_float": b["exposure"],
            "shift": a["curves"]["shift"],
            "ghost": a["ghost_count"],
            "ghost_float": b["ghost_count"],
            "ghost_differ": int(np.count_nonzero(ghost != ghost_float)) / ghost.size,
        }
        if masks[frame].any():
            row["green"] = green_clipping(a, masks[frame], geom)
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(fixed.GEOMETRIES), default="short")
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--scene", action="append", help="scene name (default: every scene)")
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--out", help="directory for a copy of the report (report.txt)")
    args = parser.parse_args()
    if args.frames < 2:
        parser.error("need at least two frames, so that built curves are used")

    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    geom = fixed.GEOMETRIES[args.geometry]
    names = args.scene or scenes.scene_names()
    if not names:
        say("FAIL no scenes found in " + scenes.SCENE_DIR)
        return 1

    failures = []
    green_checked = False
    say("geometry %s (%d x %d, %d x %d tiles), %d frames"
        % (geom.name, geom.width, geom.height, geom.tiles_x, geom.tiles_y, args.frames))
    for name in names:
        start = time.time()
        rows = run_scene(name, geom, args.frames, args.seed)
        total = sum(r["share"] for r in rows) / len(rows)
        worst = min(rows, key=lambda r: r["share"])
        say("scene %s (%.1f s)" % (name, time.time() - start))
        say("  frame   within-1  >1 px  max  clamped  shift   ghosts (float)  differ  next exposure (float)")
        for r in rows:
            say("  %5d  %8.4f%%  %5d  %3d  %7d  %5d  %7d %7d  %.4f%%  %s %s"
                % (r["frame"], 100 * r["share"], r["over_one"], r["max_error"], r["clamped"],
                   r["shift"], r["ghost"], r["ghost_float"], 100 * r["ghost_differ"],
                   r["exposure"], r["exposure_float"]))
        say("  overall %.4f%%, worst frame %d at %.4f%%, max error %d, ghost decisions differ on %.4f%% at most"
            % (100 * total, worst["frame"], 100 * worst["share"], max(r["max_error"] for r in rows),
               100 * max(r["ghost_differ"] for r in rows)))
        if worst["share"] < TARGET:
            failures.append("%s frame %d at %.3f%%" % (name, worst["frame"], 100 * worst["share"]))

        for r in rows:
            if "green" not in r:
                continue
            green_checked = True
            g = r["green"]
            say("  green frame %d: %d greens in the neutral patch, Lout median %.0f, green median %.0f "
                "max %d, offset %+.4f stop, %d clamped"
                % (r["frame"], g["greens"], g["median_lout"], g["median_green"], g["max_green"],
                   g["offset"], g["clipped"]))
            if not g["pass"]:
                failures.append("%s frame %d: green clips below the top knot" % (name, r["frame"]))

    if not green_checked:
        failures.append("no scene has a neutral patch, green clipping unchecked")
    for failure in failures:
        say("FAIL " + failure)
    say("PASS" if not failures else "FAIL")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
