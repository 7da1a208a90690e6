#!/usr/bin/env python3
"""Model vectors for the testbench cases that write_vectors.py does not offer."""

import argparse
import os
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(GEOMETRIES), default="short")
    parser.add_argument("--case", choices=("basic", "kswitch", "dropout4", "lock4", "held"), required=True)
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

    summary = vectors.write_case(args.out, model_case, args.frames, geom)
    for index, setup, inputs, results in summary:
        k = "".join(str(frame.k) for frame in inputs)
        print("ch%d %-18s k %s state %s" % (index, setup["scene"], k, vectors.state_string(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
