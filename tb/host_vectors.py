#!/usr/bin/env python3
"""Vectors of the host-port cases in which a channel's g table, N table or ghost test state changes at a frame."""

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


def run_channel(plan_case, index, frames, geom, swaps, setup=None, n_swaps=None, on=None):
    """vectors.run_channel with g and N swaps and a ghost test schedule, and a cut frame
    merged with the tables and test state then active."""
    setup = vectors.CHANNELS[index] if setup is None else setup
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

    for result in channel.run(source(), geom, fixed, g_swaps=swaps, n_swaps=n_swaps, on=on):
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


# Ghost rejection cases
# Every channel films the fast passing car, mirrored on channels 1 and 3, so
# that each frame has a few hundred replaced pixels. "on" maps a frame to the
# test state taken at its start, "table" the frame from which the loaded N
# table is in the EBR, and "min_frames" the frames the host's plan needs.
GHOST_SCENE = "passing_car_fast"
DEFAULT_TABLE = 0
LOADED_TABLE = 1

GHOST_CASES = {
    "ghost_motion": {"plan": "basic", "channel": -1, "on": None, "table": None, "min_frames": 3,
                     "about": "fast motion on every channel, test on with the default table"},
    "ntable": {"plan": "basic", "channel": 2, "on": {1: False, 3: True, 4: False, 5: True}, "table": 3,
               "min_frames": 7,
               "about": "channel 2: test off at frame 1, a loaded table on at frame 3, off at 4 and on at 5"},
    "ntable_rst_n": {"plan": "basic", "channel": 2, "on": {0: False, 3: True}, "table": 3, "min_frames": 4,
                     "about": "channel 2: test off from frame 0, rst_n in a load, its commit ignored, "
                              "a whole load on at frame 3 of the restart"},
    "ntable_rst_chan": {"plan": "lock", "channel": 1, "on": {2: False, 6: True}, "table": 6, "min_frames": 7,
                        "about": "channel 1: test off at frame 2, rst_chan in a load in frame 3, "
                                 "its commit ignored, a whole load on at frame 6"},
    "ghost_dropout": {"plan": "dropout", "channel": -1, "on": None, "table": None, "min_frames": 5,
                      "about": "fast motion, test on, sensor 1 stops in the middle frame"},
}


def loaded_noise_table():
    """The default N at five eighths, with a ripple of up to 15 LSB so that every entry differs."""
    z = np.arange(1024, dtype=np.int64)
    return np.clip(fixed.N_DEFAULT * 5 // 8 + (z * 37) % 16, 0, (1 << 18) - 1)


def default_ghosts(frame, result):
    """Pixels that the default table would replace in a frame, test on."""
    return int(np.count_nonzero(fixed.ghost(frame.zl, frame.zs, result["g"], fixed.log_time(frame.t_long),
                                            fixed.log_time(frame.t_short), fixed.N_DEFAULT)))


def write_ghost_case(directory, case, frames, geom):
    setup = GHOST_CASES[case]
    if frames < setup["min_frames"]:
        raise ValueError("case %s needs %d frames, %d given" % (case, setup["min_frames"], frames))
    os.makedirs(directory, exist_ok=True)
    table = loaded_noise_table()
    summary = []
    rows = []
    for index in range(4):
        scene = {"scene": GHOST_SCENE, "mirror": index % 2 == 1}
        loading = index == setup["channel"]
        n_swaps = {setup["table"]: table} if loading and setup["table"] is not None else None
        on = setup["on"] if loading else None
        inputs, results = run_channel(setup["plan"], index, frames, geom, None, scene, n_swaps, on)
        vectors.write_channel(directory, index, inputs, results, geom)
        summary.append((index, inputs, results))

        for number, (frame, result) in enumerate(zip(inputs, results)):
            state = result["state"]
            which = LOADED_TABLE if result["n"] is table else DEFAULT_TABLE
            rows.append("%d %d %d %d %d %d\n" % (index, number, int(result["ghost_on"]), which,
                                                  result["ghost_count"], state))

            # Each decision the host can get wrong must show at the pins
            if state != vectors.LIVE:
                continue
            if result["ghost_count"] < 100 and result["ghost_on"]:
                raise ValueError("ch%d frame %d replaces only %d pixels" % (index, number, result["ghost_count"]))
            if not result["ghost_on"] and default_ghosts(frame, result) < 100:
                raise ValueError("ch%d frame %d, test off, would replace only %d pixels"
                                 % (index, number, default_ghosts(frame, result)))
            if which == LOADED_TABLE and result["ghost_on"] and \
                    abs(default_ghosts(frame, result) - result["ghost_count"]) < 20:
                raise ValueError("ch%d frame %d: the loaded table changes too few decisions" % (index, number))

    with open(os.path.join(directory, "n_table.hex"), "w") as handle:
        handle.write("".join("%05x\n" % value for value in table.tolist()))
    with open(os.path.join(directory, "ghost.txt"), "w") as handle:
        handle.write("".join(rows))
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("geometry %s %d x %d\n" % (geom.name, geom.width, geom.height))
        handle.write("case %s: %s, %d frames\n" % (case, setup["about"], frames))
        handle.write("columns of ghost.txt: channel frame on table count state\n")
        for index, inputs, results in summary:
            for number, (frame, result) in enumerate(zip(inputs, results)):
                handle.write("ch%d frame %d k %d t_long %d t_short %d state %d ghost %d %d next exposure %d %d\n"
                             % (index, number, frame.k, frame.t_long, frame.t_short, result["state"],
                                int(result["ghost_on"]), result["ghost_count"], result["exposure"][0],
                                result["exposure"][1]))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(GEOMETRIES), default="short")
    parser.add_argument("--case", choices=sorted(CASES) + sorted(GHOST_CASES), required=True)
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.case in GHOST_CASES:
        summary = write_ghost_case(args.out, args.case, args.frames, GEOMETRIES[args.geometry])
    else:
        summary = write_case(args.out, args.case, args.frames, GEOMETRIES[args.geometry])
    for index, inputs, results in summary:
        print("ch%d k %s state %s" % (index, "".join(str(frame.k) for frame in inputs),
                                      vectors.state_string(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
