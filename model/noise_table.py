#!/usr/bin/env python3
"""Write the ghost test's noise table N for the sensor actually fitted, as the host loads it through N_DATA."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from filefish_model import noise, sensor

SUMMARY_CODES = (0, 1, 2, 4, 16, 64, 256, 512, 1022, 1023)


def read_g(path):
    """Entries of a g file, one hex value per line, with // comment lines allowed."""
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        raise ValueError("cannot read the g file: %s" % error)

    values = []
    for number, line in enumerate(text, 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            values.append(int(line, 16))
        except ValueError:
            raise ValueError("%s line %d is not a hex number: %r" % (path, number, line))
    if len(values) != sensor.Z_MAX + 1:
        raise ValueError("%s has %d entries, not %d" % (path, len(values), sensor.Z_MAX + 1))
    return np.array(values, dtype=np.int64)


def fitted_sensor(args):
    if args.g is None:
        full_well = args.full_well
        if full_well is None:
            noise.check_positive(gain=args.gain)
            full_well = args.gain * sensor.Z_MAX * (1.0 + sensor.KNEE)
        return noise.knee_sensor(full_well, args.read_noise)
    return noise.table_sensor(read_g(args.g), args.read_noise, args.full_well, args.gain)


def summary(fitted, table, args):
    lines = ["response      %s" % (args.g or "nominal soft knee"),
             "full well     %.1f electrons at code 1023" % fitted.top,
             "black         %.3f electrons at code 1" % fitted.lowest,
             "read noise    %.3f electrons rms" % fitted.read_noise,
             "m             %.2f, largest ratio %d" % (args.m, args.ratio),
             "",
             "    z      N[z]    stops   below"]
    lines += ["%5d  %8d  %7.3f  %6.3f" % (z, table[z], table[z] / 8192.0, noise.low_part(table[z]) / 8192.0)
              for z in SUMMARY_CODES]
    clipped = int(np.count_nonzero(table == noise.N_MAX))
    if clipped:
        lines.append("%d entries clipped at %d" % (clipped, noise.N_MAX))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    scale = parser.add_mutually_exclusive_group(required=True)
    scale.add_argument("--full-well", type=float, metavar="ELECTRONS",
                       help="charge at which the sensor reaches code 1023")
    scale.add_argument("--gain", type=float, metavar="ELECTRONS",
                       help="conversion gain near black, electrons per code")
    parser.add_argument("--read-noise", type=float, required=True, metavar="ELECTRONS",
                        help="read noise, electrons rms")
    parser.add_argument("--g", metavar="FILE",
                        help="the g table the host loads, 1,024 hex lines in U5.13 (default: the nominal soft knee)")
    parser.add_argument("--m", type=float, default=noise.M_DEFAULT,
                        help="multiple of the noise (default %(default)s)")
    parser.add_argument("--ratio", type=int, default=noise.RATIO_MAX,
                        help="largest exposure ratio the builder can set (default %(default)s)")
    parser.add_argument("--out", required=True, metavar="FILE", help="hex file to write")
    args = parser.parse_args(argv)

    try:
        noise.check_positive(m=args.m)
        if args.ratio < 1:
            raise ValueError("ratio must be at least 1, not %d" % args.ratio)
        fitted = fitted_sensor(args)
        raw = noise.thresholds(args.m, args.ratio, fitted)
    except ValueError as error:
        parser.error(str(error))

    # Figures far outside any real sensor can still reach here, so nothing malformed is written
    if raw.shape != (sensor.Z_MAX + 1,) or not np.all(np.isfinite(raw)) or raw.min() < 0:
        parser.error("the table came out malformed for these figures, so nothing was written")
    table = np.floor(raw + 0.5).astype(np.int64)

    try:
        with open(args.out, "w") as handle:
            handle.write("".join("%05x\n" % value for value in table))
    except OSError as error:
        parser.error("cannot write %s: %s" % (args.out, error))
    print(summary(fitted, table, args))
    print("wrote %s (%d entries)" % (args.out, table.size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
