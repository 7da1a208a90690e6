#!/usr/bin/env python3
"""Model vectors for the testbench cases that write_vectors.py does not offer."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from filefish_model import fixed, vectors

# Full line length with short frames
WIDE = fixed.Geometry("wide", 2048, 96, 2200, 120, 16, 6, 6, 3)
GEOMETRIES = {"short": fixed.SHORT, "wide": WIDE, "full": fixed.FULL}

# The model's own k cycle never steps from 4 to 0, so we use one in which
# both 0 -> 4 and 4 -> 0 occur on most channels within three frames.
SWITCH_K = (0, 4, 0, 2, 4)

# The model drops channel 1. Giving it k = 4 puts the stop inside a trailing
# half line that the reader is about to merge.
DROPOUT4_K = (2, 4, 0, 1)

# Sensor 2 is held in reset from the blanking of frame 0 and misses frame 1.
# Its short time doubles in every frame, so a pair a frame late shows.
HELD_CHANNEL = 2
HELD_FRAME = 1


def held_plan(plan):
    """frame_plan of the basic case, with the held sensor's frame lost."""
    def frame_plan(case, index, frames, geom):
        frames_plan = plan("basic", index, frames, geom)
        if index == HELD_CHANNEL and frames > HELD_FRAME:
            frames_plan[HELD_FRAME] = (frames_plan[HELD_FRAME][0], vectors.LOST)
        return frames_plan
    return frame_plan


# bad_start: in frame 1 each sensor breaks the start sync of one long half
# line, on channels 0 and 1 in active slot 44 and on channels 2 and 3 in the
# blanking slots HEIGHT and HEIGHT + 2 (run_top.sh gives the bench the same
# slots). Only an active slot costs lines, the two of its quad row.
# stats_incomplete breaks active slots 9, 50 and HEIGHT - 1 on channels 0 to
# 2, and channel 3 sends every start sync whole.
BAD_START_FRAME = 1


def bad_start_slots(case, geom):
    if case == "stats_incomplete":
        return (9, 50, geom.height - 1, None)
    return (44, 44, geom.height, geom.height + 2)


# both_bad: in frame 1 each sensor spoils the long and the short half line of
# one active slot, so long line S and short line S - k never reach the pool
# and both quad rows go out blank. Channel 2 keeps its k of 4, the others run
# at k = 3 (run_top.sh gives the bench the same slots).
BOTH_BAD_K = (3, 3, 4, 3)
BOTH_BAD_SLOTS = (63, 13, 83, 57)


def quad_row(line):
    return (line & ~1, (line & ~1) + 1)


# bad_ev: in frame 1 each sensor flips one bit of the start sync XY in five
# half lines (run_top.sh gives the bench the same +bad_xyC lists). A bad
# active half line costs the lines of its quad row.
BAD_EV = ("20L0E,102L0V,47S0E,70L1E,106L0P5",
          "33L0V,104L0E,110S0V,108L2V,58L0P3",
          "77L0E,98L0V,30S0V,50L3E,112S0P2",
          "12L0V,100L0E,114S0E,88S1V,40L0P4")

# bad_ev_move: sensors 0 to 2 flip one XY bit in the long half line of the
# last blanking slot of frame 0, and frame 1 of every sensor starts moved,
# so their receivers drop lock at its start and lose the whole frame.
BAD_EV_MOVE = ("119L0E", "119L1E", "119L0V", "")
DROPPED_FRAME = 1


def bad_xy_items(items, k):
    """(slot, line) of each item of a +bad_xyC list."""
    spoiled = []
    for item in filter(None, items.split(",")):
        match = re.fullmatch(r"(\d+)([LS])([0-3])(E|V|P[2-5])", item)
        if not match:
            raise ValueError("bad XY item %r" % item)
        slot = int(match.group(1))
        spoiled.append((slot, slot - k if match.group(2) == "S" else slot))
    return spoiled


# chan_cut: in frame 1 RESET_CTRL cuts channels 0 to 2 and the sensor of
# channel 3 loses lane sync, and each channel is back for frame 2
CUT_FRAME = 1


def plan_channel(case, index, frames, geom):
    """(k, state) of every frame, and the rows that frame 1 loses."""
    plan = [(vectors.BASIC_K[index], vectors.LIVE) for _ in range(frames)]
    rows = ()
    if case in ("bad_start", "stats_incomplete") and frames > BAD_START_FRAME:
        slot = bad_start_slots(case, geom)[index]
        if slot is not None and slot < geom.height:
            plan[BAD_START_FRAME] = (plan[BAD_START_FRAME][0], vectors.BROKEN)
            rows = quad_row(slot)
    if case == "both_bad" and frames > BAD_START_FRAME:
        k = BOTH_BAD_K[index]
        plan = [(k, vectors.LIVE) for _ in range(frames)]
        plan[BAD_START_FRAME] = (k, vectors.BROKEN)
        slot = BOTH_BAD_SLOTS[index]
        rows = quad_row(slot) + quad_row(slot - k)
    if case == "bad_ev" and frames > BAD_START_FRAME:
        k = plan[BAD_START_FRAME][0]
        lines = [line for _, line in bad_xy_items(BAD_EV[index], k) if 0 <= line < geom.height]
        if lines:
            plan[BAD_START_FRAME] = (k, vectors.BROKEN)
            rows = tuple(row for line in lines for row in quad_row(line))
    if case == "bad_ev_move" and frames > DROPPED_FRAME:
        if any(slot == geom.vtotal - 1 for slot, _ in bad_xy_items(BAD_EV_MOVE[index], 0)):
            plan[DROPPED_FRAME] = (plan[DROPPED_FRAME][0], vectors.UNLOCK)
    if case == "chan_cut" and frames > CUT_FRAME:
        plan[CUT_FRAME] = (plan[CUT_FRAME][0], vectors.UNLOCK)
    return plan, rows


def write_planned(directory, case, frames, geom):
    os.makedirs(directory, exist_ok=True)
    summary = []
    for index, setup in enumerate(vectors.CHANNELS):
        plan, rows = plan_channel(case, index, frames, geom)
        inputs, results = vectors.run_channel("basic", index, frames, geom, plan)
        for result in results:
            if result["state"] == vectors.BROKEN:
                for row in rows:
                    result["out"][row, :] = 0
                    result["x"][row, :] = 0
        vectors.write_channel(directory, index, inputs, results, geom)
        summary.append((index, setup, inputs, results))

    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("geometry %s %d x %d\n" % (geom.name, geom.width, geom.height))
        handle.write("case %s, %d frames\n" % (case, frames))
        for index, setup, inputs, results in summary:
            for number, (frame, result) in enumerate(zip(inputs, results)):
                handle.write("ch%d frame %d k %d t_long %d t_short %d state %d next exposure %d %d\n"
                             % (index, number, frame.k, frame.t_long, frame.t_short, result["state"],
                                result["exposure"][0], result["exposure"][1]))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(GEOMETRIES), default="short")
    parser.add_argument("--case", choices=("basic", "kswitch", "dropout4", "lock4", "held", "bad_start",
                                          "both_bad", "stats_incomplete", "chan_cut", "bad_ev", "bad_ev_move"),
                        required=True)
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    geom = GEOMETRIES[args.geometry]
    model_case = args.case
    vectors.SWITCH_K = SWITCH_K
    if args.case in ("dropout4", "lock4"):
        vectors.BASIC_K = DROPOUT4_K
        model_case = "dropout" if args.case == "dropout4" else "lock"
    if args.case == "held":
        vectors.CASES["held"] = {"frames": 7, "about": "sensor %d held in reset over frame %d"
                                 % (HELD_CHANNEL, HELD_FRAME)}
        vectors.frame_plan = held_plan(vectors.frame_plan)

    if args.case in ("bad_start", "both_bad", "stats_incomplete", "chan_cut", "bad_ev", "bad_ev_move"):
        summary = write_planned(args.out, args.case, args.frames, geom)
    else:
        summary = vectors.write_case(args.out, model_case, args.frames, geom)
    for index, setup, inputs, results in summary:
        k = "".join(str(frame.k) for frame in inputs)
        print("ch%d %-18s k %s state %s" % (index, setup["scene"], k, vectors.state_string(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
