#!/usr/bin/env python3
"""Vectors of the host-port cases in which a channel's g table changes at a frame."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import numpy as np

from filefish_model import channel, fixed, scenes, vectors

WIDE = fixed.Geometry("wide", 2048, 96, 2200, 120, 16, 6, 6, 3)
GEOMETRIES = {"short": fixed.SHORT, "wide": WIDE, "full": fixed.FULL}

# Channel, the frame whose start takes the new table, and the model case
# that sets the frame states
CASES = {
    "gtable": {"channel": 2, "frame": 2, "plan": "basic",
               "about": "channel 2 takes a shifted g table at frame 2"},
    "gtable_dropout": {"channel": 1, "frame": 1, "plan": "dropout",
                       "about": "channel 1 takes a shifted g table at frame 1, then its sensor drops out"},
}


def shifted_table():
    """The default table a quarter stop up, with a ripple of up to 63 LSB so that every entry differs."""
    z = np.arange(1024, dtype=np.int64)
    return np.clip(fixed.G_DEFAULT + 2048 + (z * 37) % 64, 0, (1 << 18) - 1)


def run_channel(plan_case, index, frames, geom, swaps):
    """vectors.run_channel with g swaps, and a cut frame merged with the table then active."""
    setup = vectors.CHANNELS[index]
    scene = scenes.load(setup["scene"])
    plan = vectors.frame_plan(plan_case, index, frames, geom)
    regs = fixed.REGISTERS
    local = bool(regs["TONE_CTRL"] & 1)
    inputs = []
    results = []

    def source():
        t_long, t_short = vectors.initial_times(plan_case, index, geom)
        for frame, (k, state) in enumerate(plan):
            if frame > 0:
                t_long, t_short = results[-1]["exposure"]
            seed = 7919 * (index + 1) + frame
            zl, zs, _ = scenes.render_frame(scene, geom, frame, k, t_long, t_short, seed, setup["mirror"])
            inputs.append(channel.FrameInput(zl, zs, k, t_long, t_short, state == vectors.LIVE))
            yield inputs[-1]

    for result in channel.run(source(), geom, fixed, g_swaps=swaps):
        state = plan[len(results)][1]
        if state in (vectors.STOP, vectors.UNLOCK):
            frame = inputs[-1]
            x = fixed.merge(frame.zl, frame.zs, result["g"], fixed.log_time(frame.t_long),
                            fixed.log_time(frame.t_short), result["n"], result["ghost_on"])
            luma = fixed.quad_luma(x)
            detail = fixed.tone_map_detail(x, luma, result["curves"], regs, geom, local)
            result = dict(result, out=detail["out"], x=x, clamp_count=detail["clamp_count"])
        result["state"] = state
        results.append(result)
    return inputs, results


def write_case(directory, case, frames, geom):
    setup = CASES[case]
    if setup["frame"] >= frames:
        raise ValueError("case %s swaps at frame %d of %d" % (case, setup["frame"], frames))
    os.makedirs(directory, exist_ok=True)
    table = shifted_table()
    summary = []
    for index in range(4):
        swaps = {setup["frame"]: table} if index == setup["channel"] else None
        inputs, results = run_channel(setup["plan"], index, frames, geom, swaps)
        vectors.write_channel(directory, index, inputs, results, geom)
        summary.append((index, inputs, results))

    with open(os.path.join(directory, "ch%d_g.hex" % setup["channel"]), "w") as handle:
        handle.write("".join("%05x\n" % value for value in table.tolist()))
    with open(os.path.join(directory, "host.txt"), "w") as handle:
        handle.write("gtable %d %d\n" % (setup["channel"], setup["frame"]))
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("geometry %s %d x %d\n" % (geom.name, geom.width, geom.height))
        handle.write("case %s: %s, %d frames\n" % (case, setup["about"], frames))
        for index, inputs, results in summary:
            for number, (frame, result) in enumerate(zip(inputs, results)):
                handle.write("ch%d frame %d k %d t_long %d t_short %d state %d next exposure %d %d\n"
                             % (index, number, frame.k, frame.t_long, frame.t_short, result["state"],
                                result["exposure"][0], result["exposure"][1]))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(GEOMETRIES), default="short")
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    summary = write_case(args.out, args.case, args.frames, GEOMETRIES[args.geometry])
    for index, inputs, results in summary:
        print("ch%d k %s state %s" % (index, "".join(str(frame.k) for frame in inputs),
                                      vectors.state_string(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
