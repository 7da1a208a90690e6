#!/usr/bin/env python3
"""Write expected-output vectors of one case for the top-level testbench."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from filefish_model import fixed, vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(fixed.GEOMETRIES), default="short")
    parser.add_argument("--case", choices=sorted(vectors.CASES), required=True)
    parser.add_argument("--frames", type=int, help="default: the case's own frame count")
    parser.add_argument("--out", required=True, help="output directory")
    args = parser.parse_args()

    frames = args.frames or vectors.CASES[args.case]["frames"]
    if frames < 1:
        parser.error("--frames must be at least 1")
    if args.case in ("dropout", "lock") and frames < 3:
        parser.error("%s needs at least three frames" % args.case)
    geom = fixed.GEOMETRIES[args.geometry]

    start = time.time()
    summary = vectors.write_case(args.out, args.case, frames, geom)
    for index, setup, inputs, results in summary:
        k = "".join(str(frame.k) for frame in inputs)
        print("ch%d %-18s k %s state %s" % (index, setup["scene"], k, vectors.state_string(results)))
    print("wrote %s case %s, %d frames, %s geometry in %.1f s"
          % (args.out, args.case, frames, geom.name, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
