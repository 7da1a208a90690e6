#!/usr/bin/env python3
"""Ghost rejection figures on rendered scenes at the smallest and largest exposure ratios."""

import argparse
import copy
import math
import multiprocessing
import os
import struct
import sys
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from filefish_model import channel, fixed, scenes, sensor, vectors

GHOST_SCENES = ("plate_approach_day", "headlight_crossing_night")
CROP_SCENE = "plate_approach_day"
DETECT_TARGET = 0.95
STILL_LIMIT = 0.001
Z_MAX = sensor.Z_MAX

# A moving lamp's glare reaches every pixel, so a pixel whose radiance changes by less
# than 1% between the two samples counts as unmoved.
UNMOVED_TOLERANCE = 0.01


# Exposure ratio survey
def closed_loop(task):
    """Exposure pairs of one scene with the builder in the loop, as vectors.run_channel runs it.

    The scene's first frames are replayed in a cycle, so the builder settles on the content
    that the accuracy run and the figures see rather than on a road the vehicle has left.
    """
    name, geom_name, frames, cycle = task
    geom = fixed.GEOMETRIES[geom_name]
    scene = scenes.load(name)
    pairs = []
    results = []

    def source():
        t_long, t_short = scenes.exposure_times(scene, 0)
        for frame in range(frames):
            if frame > 0:
                t_long, t_short = results[-1]["exposure"]
            zl, zs, _ = scenes.render_frame(scene, geom, frame % cycle, frame % 5, t_long, t_short,
                                            3000 + frame)
            pairs.append((t_long, t_short))
            yield channel.FrameInput(zl, zs, frame % 5, t_long, t_short, True)

    for result in channel.run(source(), geom, fixed):
        results.append(result)
    return name, pairs


def survey(names, geom, frames, cycle, tail, workers):
    with multiprocessing.Pool(min(workers, len(names))) as pool:
        runs = pool.map(closed_loop, [(name, geom.name, frames, cycle) for name in names])
    rows = []
    for name, pairs in runs:
        settled = pairs[-tail:]
        ratios = [t_long / t_short for t_long, t_short in settled]
        chosen = [t_long / t_short for t_long, t_short in pairs[1:]]
        rows.append({
            "scene": name,
            "start": pairs[0],
            "final": pairs[-1],
            "settled_min": min(ratios),
            "settled_max": max(ratios),
            "moves": sum(1 for a, b in zip(settled, settled[1:]) if a != b),
            "transient_min": min(chosen),
            "transient_max": max(chosen),
            "pairs": pairs,
        })
    return rows


def pair_at(ratio, settled, limit):
    """Exposure pair of the given ratio about the geometric mean of the scene's settled pair."""
    middle = math.sqrt(settled[0] * settled[1])
    t_long = int(min(limit, round(middle * math.sqrt(ratio))))
    t_short = max(1, int(round(t_long / ratio)))
    return t_long, t_short


# Rendering
def still_copy(scene):
    still = copy.deepcopy(scene)
    for layer in still["layers"]:
        layer["motion"] = [0.0, 0.0]
    return still


def noise_free(radiance, exposure):
    """Code of the mean charge of an exposure, as sensor.expose would give without noise."""
    mean = np.minimum(radiance * max(int(exposure), 1) * sensor.FULL_WELL, 4.0 * sensor.FULL_WELL)
    code = np.floor(Z_MAX * sensor.response(mean / sensor.FULL_WELL) + 0.5)
    return np.clip(code, 0, Z_MAX).astype(np.int64)


def render(scene, geom, frame, k, t_long, t_short, seed):
    """Noisy codes from the renderer and the noise-free codes of the same radiance."""
    zl, zs, _ = scenes.render_frame(scene, geom, frame, k, t_long, t_short, seed)

    # Same sample times as scenes.render_frame
    start = frame * geom.vtotal + np.arange(geom.height, dtype=np.float64)
    long_radiance, _ = scenes.radiance(scene, geom, start - t_long / 32.0)
    short_radiance, _ = scenes.radiance(scene, geom, start + k - t_short / 32.0)
    return {
        "zl": zl, "zs": zs,
        "zl_free": noise_free(long_radiance, t_long),
        "zs_free": noise_free(short_radiance, t_short),
        "moved": ~np.isclose(long_radiance, short_radiance, rtol=UNMOVED_TOLERANCE, atol=0.0),
    }


def inside(z):
    return (z > 0) & (z < Z_MAX)


# Detection and still-pixel figures
def noise_free_disagreement(zl, zs, g, lt_long, lt_short, n):
    """Pixels whose noise-free exposures differ by more than twice their threshold.

    A clipped short code counts by its bound, so only a difference in the direction that
    the bound allows is a disagreement. A clipped long code is left out.
    """
    ll = np.maximum(0, g[zl] - lt_long)
    ls = np.maximum(0, g[zs] - lt_short)
    kind = observed_kind(zl, zs)
    direction = np.where(kind == "saturated", -1, np.where(kind == "black", 1, np.where(ll >= ls, 1, -1)))
    threshold = signed_threshold(zl, zs, n, direction)
    difference = direction * (ll - ls)
    eligible = (kind != "long clipped") & (difference > 2 * threshold)
    return eligible, kind, direction, difference, threshold


def signed_threshold(zl, zs, n, direction):
    long_bound, short_bound = fixed.ghost_bounds(zl, zs, n)
    return np.where(direction > 0, long_bound, short_bound)


def observed_kind(zl, zs):
    kind = np.full(zl.shape, "long clipped", dtype="<U12")
    kind[inside(zl) & inside(zs)] = "inside"
    kind[inside(zl) & (zs == Z_MAX)] = "saturated"
    kind[inside(zl) & (zs == 0)] = "black"
    return kind


def measure(scene, geom, pair, frames, n, seed):
    g = fixed.G_DEFAULT
    t_long, t_short = pair
    lt_long = fixed.log_time(t_long)
    lt_short = fixed.log_time(t_short)
    still_scene = still_copy(scene)
    totals = {"eligible": 0, "replaced": 0, "still": 0, "still_replaced": 0,
              "unmoved": 0, "unmoved_replaced": 0, "kinds": {}}
    misses = []

    for frame in frames:
        k = (2 * frame) % 5
        frame_seed = seed + 101 * frame
        moving = render(scene, geom, frame, k, t_long, t_short, frame_seed)
        zl, zs = moving["zl"], moving["zs"]
        ghost = fixed.ghost(zl, zs, g, lt_long, lt_short, n)

        eligible, kind, direction, difference, threshold = noise_free_disagreement(
            moving["zl_free"], moving["zs_free"], g, lt_long, lt_short, n)
        totals["eligible"] += int(eligible.sum())
        totals["replaced"] += int((eligible & ghost).sum())
        for name in ("inside", "saturated", "black"):
            chosen = eligible & (kind == name)
            entry = totals["kinds"].setdefault(name, [0, 0])
            entry[0] += int(chosen.sum())
            entry[1] += int((chosen & ghost).sum())

        # Missed pixels as the test saw them
        missed = eligible & ~ghost
        ll = np.maximum(0, g[zl] - lt_long)
        ls = np.maximum(0, g[zs] - lt_short)
        seen = observed_kind(zl, zs)
        seen_direction = np.where(seen == "saturated", -1, np.where(seen == "black", 1, direction))
        seen_threshold = signed_threshold(zl, zs, n, seen_direction)
        short_of = (seen_threshold - seen_direction * (ll - ls)) / 8192.0
        misses.append({
            "zl_free": moving["zl_free"][missed], "zs_free": moving["zs_free"][missed],
            "free_kind": kind[missed], "seen_kind": seen[missed],
            "margin": difference[missed] / np.maximum(1, threshold[missed]),
            "short_of": np.where(seen[missed] == "long clipped", np.nan, short_of[missed]),
        })

        # Still pixels with weight in both exposures
        weighted = inside(zl) & inside(zs)
        unmoved = weighted & ~moving["moved"]
        totals["unmoved"] += int(unmoved.sum())
        totals["unmoved_replaced"] += int((unmoved & ghost).sum())
        still = render(still_scene, geom, frame, k, t_long, t_short, frame_seed)
        weighted = inside(still["zl"]) & inside(still["zs"])
        replaced = fixed.ghost(still["zl"], still["zs"], g, lt_long, lt_short, n)
        totals["still"] += int(weighted.sum())
        totals["still_replaced"] += int((weighted & replaced).sum())

    totals["misses"] = {key: np.concatenate([item[key] for item in misses]) for key in misses[0]}
    return totals


def fraction(part, whole):
    return part / whole if whole else float("nan")


def miss_breakdown(misses):
    """Missed pixels by noise-free and observed case, with their codes and distances to the threshold."""
    lines = []
    keys = np.char.add(np.char.add(misses["free_kind"], " / "), misses["seen_kind"])
    for key in sorted(set(keys.tolist()), key=lambda key: -np.count_nonzero(keys == key)):
        chosen = keys == key
        zl = misses["zl_free"][chosen]
        zs = misses["zs_free"][chosen]
        margin = misses["margin"][chosen]
        line = ("    %-26s %7d  zL %d..%d (median %d), zS %d..%d (median %d), difference %.2f..%.2f "
                "times the threshold"
                % (key, chosen.sum(), zl.min(), zl.max(), np.median(zl), zs.min(), zs.max(),
                   np.median(zs), margin.min(), margin.max()))
        short_of = misses["short_of"][chosen]
        if np.isfinite(short_of).any():
            line += ", observed %.3f..%.3f stop (median %.3f) short of the threshold" % (
                np.nanmin(short_of), np.nanmax(short_of), np.nanmedian(short_of))
        lines.append(line)
    return lines


# Plate crop
def write_png(path, image, comment):
    """8-bit greyscale PNG with a text chunk."""
    height, width = image.shape

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("ascii")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def plate_centre(scene, geom, frame):
    """Pixel position of the plate text in a frame, with the rolling shutter's lean."""
    for layer in scene["layers"]:
        for item in layer["objects"]:
            if item["shape"] == "text":
                motion = layer.get("motion", [0.0, 0.0])
                box = item["box"]
                y = (0.5 * (box[1] + box[3]) + motion[1] * frame) * geom.height
                y /= 1.0 - motion[1] * geom.height / geom.vtotal
                x = (0.5 * (box[0] + box[2]) + motion[0] * (frame + y / geom.vtotal)) * geom.width
                return int(round(x)), int(round(y))
    raise ValueError("scene %s has no plate text" % scene["name"])


def plate_crop(scene, geom, pair, n, frame, seed, size):
    t_long, t_short = pair
    k = (2 * frame) % 5
    moving = render(scene, geom, frame, k, t_long, t_short, seed + 101 * frame)
    lt_long = fixed.log_time(t_long)
    lt_short = fixed.log_time(t_short)
    release = fixed.merge(moving["zl"], moving["zs"], fixed.G_DEFAULT, lt_long, lt_short)
    rejected = fixed.merge(moving["zl"], moving["zs"], fixed.G_DEFAULT, lt_long, lt_short, n=n)
    replaced = fixed.ghost(moving["zl"], moving["zs"], fixed.G_DEFAULT, lt_long, lt_short, n)

    # Crop on even rows and columns, so quads stay whole
    centre_x, centre_y = plate_centre(scene, geom, frame)
    width, height = size
    left = max(0, min(geom.width - width, centre_x - width // 2)) & ~1
    top = max(0, min(geom.height - height, centre_y - height // 2)) & ~1
    window = (slice(top, top + height), slice(left, left + width))
    lumas = [fixed.quad_luma(image[window]).astype(np.float64) for image in (release, rejected)]

    # Log radiance to 8 bits over the release crop's 0.5 to 99.5 percentiles
    low, high = np.percentile(lumas[0], [0.5, 99.5])
    scaled = [np.clip(np.round(255 * (luma - low) / max(high - low, 1.0)), 0, 255) for luma in lumas]
    scaled = [np.repeat(np.repeat(image, 2, axis=0), 2, axis=1) for image in scaled]
    gap = np.full((scaled[0].shape[0], 4), 255.0)
    picture = np.hstack([scaled[0], gap, scaled[1]])
    return picture, {"left": left, "top": top, "width": width, "height": height,
                     "low": low / 8192.0, "high": high / 8192.0,
                     "replaced": int(replaced[window].sum()), "frame": frame, "k": k}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", choices=sorted(fixed.GEOMETRIES), default="full")
    parser.add_argument("--survey-frames", type=int, default=90)
    parser.add_argument("--cycle", type=int, default=6, help="scene frames replayed in the survey")
    parser.add_argument("--settled", type=int, default=12, help="last frames of the survey taken as settled")
    parser.add_argument("--ratios", type=float, nargs="+", metavar="RATIO",
                        help="skip the survey and use these exposure ratios about each scene's own times")
    parser.add_argument("--frames", type=int, default=3, help="frames per scene and ratio")
    parser.add_argument("--n-file", help="N table (rtl/gen/n_default.hex format) instead of the model's default")
    parser.add_argument("--seed", type=int, default=20000)
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--out", help="directory for report.txt and plate_crop.png")
    args = parser.parse_args()

    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    geom = fixed.GEOMETRIES[args.geometry]
    limit = min(65535, 16 * geom.vtotal)
    failures = []
    if args.n_file:
        n = vectors.read_hex(args.n_file, 5)
        if n.size != 1024:
            say("FAIL %s holds %d entries, 1024 expected" % (args.n_file, n.size))
            return 1
        say("N table %s" % args.n_file)
    else:
        n = np.asarray(fixed.N_DEFAULT, dtype=np.int64)
        say("N table fixed.N_DEFAULT")
    say("geometry %s (%d x %d), exposure limit %d" % (geom.name, geom.width, geom.height, limit))

    # Ratio survey
    names = scenes.scene_names()
    missing = [name for name in GHOST_SCENES if name not in names]
    if missing:
        say("FAIL ghost scenes missing: " + " ".join(missing))
        return 1
    if args.ratios:
        ratios = args.ratios
        centre = {name: scenes.exposure_times(scenes.load(name), 0) for name in GHOST_SCENES}
        say("ratios given on the command line: %s, pairs about each scene's own exposure times"
            % ", ".join("%.2f" % ratio for ratio in ratios))
    else:
        start = time.time()
        rows = survey(names, geom, args.survey_frames, args.cycle, args.settled, args.workers)
        say("exposure survey: %d frames per scene in the closed loop, scene frames 0 to %d repeated, "
            "settled = last %d (%.0f s)" % (args.survey_frames, args.cycle - 1, args.settled, time.time() - start))
        say("  %-26s %-13s %-13s %-17s %-6s %s" % ("scene", "start", "final", "settled ratio", "moves",
                                                   "builder's ratios over the run"))
        for row in rows:
            say("  %-26s %-13s %-13s %6.2f .. %-7.2f %-6d %.2f .. %.2f"
                % (row["scene"], "%d/%d" % row["start"], "%d/%d" % row["final"], row["settled_min"],
                   row["settled_max"], row["moves"], row["transient_min"], row["transient_max"]))
        ratios = [min(row["settled_min"] for row in rows), max(row["settled_max"] for row in rows)]
        say("  settled range %.2f .. %.2f" % tuple(ratios))
        centre = {row["scene"]: row["final"] for row in rows}

    # Figures per scene and ratio
    say("")
    say("figures: %d frames per scene and ratio, k = 0, 2, 4" % args.frames)
    say("  %-26s %7s %-12s %-28s %-28s %s" % ("scene", "ratio", "pair", "detected (>= 95%)",
                                              "still replaced (<= 0.1%)", "unmoved parts replaced"))
    misses = {}
    for name in GHOST_SCENES:
        scene = scenes.load(name)
        for number, ratio in enumerate(ratios):
            pair = pair_at(ratio, centre[name], limit)
            totals = measure(scene, geom, pair, range(args.frames), n, args.seed + 1000 * number)
            detected = fraction(totals["replaced"], totals["eligible"])
            still = fraction(totals["still_replaced"], totals["still"])
            unmoved = fraction(totals["unmoved_replaced"], totals["unmoved"])
            say("  %-26s %7.2f %-12s %8d / %-8d %8.3f%%  %7d / %-9d %7.4f%%  %6d / %-9d %7.4f%%"
                % (name, ratio, "%d/%d" % pair, totals["replaced"], totals["eligible"], 100 * detected,
                   totals["still_replaced"], totals["still"], 100 * still,
                   totals["unmoved_replaced"], totals["unmoved"], 100 * unmoved))
            for kind, (count, hit) in sorted(totals["kinds"].items()):
                if count:
                    say("      noise-free %-9s %8d / %-8d %8.3f%%" % (kind, hit, count, 100 * fraction(hit, count)))
            label = "%s at ratio %.2f" % (name, ratio)
            if totals["eligible"] == 0:
                failures.append("%s: no pixel differs by twice its threshold, detection not measured" % label)
            elif detected < DETECT_TARGET:
                failures.append("%s: %.3f%% detected" % (label, 100 * detected))
            if totals["still"] == 0:
                failures.append("%s: no still pixel with weight in both exposures" % label)
            elif still > STILL_LIMIT:
                failures.append("%s: %.4f%% of still pixels replaced" % (label, 100 * still))
            if totals["unmoved"] and unmoved > STILL_LIMIT:
                failures.append("%s: %.4f%% of unmoved pixels replaced" % (label, 100 * unmoved))
            misses[label] = totals["misses"]

    say("")
    say("missed pixels by noise-free case / observed case, noise-free codes")
    for label, items in misses.items():
        say("  %s: %d missed" % (label, items["margin"].size))
        if items["margin"].size:
            for line in miss_breakdown(items):
                say(line)

    # Plate crop
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        scene = scenes.load(CROP_SCENE)
        high = max(ratios)
        pair = pair_at(high, centre[CROP_SCENE], limit)
        size = (352, 128) if geom.name == "full" else (96, 48)
        picture, crop = plate_crop(scene, geom, pair, n, 1, args.seed + 1000, size)
        path = os.path.join(args.out, "plate_crop.png")
        write_png(path, picture, "generated by model/ghost_figures.py: %s frame %d, ratio %.2f (%d/%d), "
                  "quad luma, release 1.0 merge left, ghost rejection right" % (CROP_SCENE, crop["frame"], high,
                                                                                 pair[0], pair[1]))
        say("")
        say("plate crop %s: %s frame %d (k %d), pair %d/%d, pixels x %d..%d y %d..%d, %d replaced, "
            "quad luma %.2f..%.2f stops to 0..255, doubled"
            % (path, CROP_SCENE, crop["frame"], crop["k"], pair[0], pair[1], crop["left"],
               crop["left"] + crop["width"] - 1, crop["top"], crop["top"] + crop["height"] - 1,
               crop["replaced"], crop["low"], crop["high"]))

    for failure in failures:
        say("FAIL " + failure)
    say("PASS" if not failures else "FAIL")
    if args.out:
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
