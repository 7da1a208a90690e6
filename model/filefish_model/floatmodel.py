"""Floating-point version of the pixel path, in the U5.13 scale but unquantized."""

import math

import numpy as np

from . import fixed, noise, sensor

ONE_STOP = 8192.0
G_DEFAULT = 8192.0 * sensor.log_exposure(np.arange(1024))
N_DEFAULT = noise.thresholds()


def log_time(time):
    return ONE_STOP * math.log2(max(int(time) & 0xFFFF, 1))


def exposure_logs(zl, zs, g, lt_long, lt_short):
    g = np.asarray(g, dtype=np.float64)
    zl = np.asarray(zl, dtype=np.int64)
    zs = np.asarray(zs, dtype=np.int64)
    return zl, zs, np.maximum(0.0, g[zl] - lt_long), np.maximum(0.0, g[zs] - lt_short)


def ghost(zl, zs, g, lt_long, lt_short, n):
    zl, zs, ll, ls = exposure_logs(zl, zs, g, lt_long, lt_short)
    mask = fixed.ghost_test(zl, zs, ll, ls, np.asarray(n, dtype=np.float64))
    return bool(mask) if np.ndim(zl) == 0 else mask


def merge(zl, zs, g, lt_long, lt_short, n=None, on=True):
    zl, zs, ll, ls = exposure_logs(zl, zs, g, lt_long, lt_short)
    wl = np.where(zl <= 511, zl, 1023 - zl).astype(np.float64)
    ws = np.where(zs <= 511, zs, 1023 - zs).astype(np.float64)

    x = ll + (ls - ll) * ws / np.maximum(wl + ws, 1.0)
    pick_long = (ws == 0) & (zl != 1023)
    x = np.where(wl == 0, np.where(pick_long, ll, ls), x)
    if n is not None and on:
        x = np.where(fixed.ghost_test(zl, zs, ll, ls, np.asarray(n, dtype=np.float64)), ls, x)
    return x


def quad_luma(x):
    return 0.5 * (x[0::2, 1::2] + x[1::2, 0::2])


def frame_stats(x, luma, zl, zs, geom):
    stats = fixed.exposure_counts(zl, zs)
    rows = 1 << geom.tile_qy_log2
    cols = 1 << geom.tile_qx_log2
    blocks = luma.reshape(geom.tiles_y, rows, geom.tiles_x, cols)
    stats.update({
        "Lsum": float(luma.sum()),
        "Lcount": int(luma.size),
        "Lav": float(luma.mean()),
        "Lmin": float(luma.min()),
        "Lmax": float(luma.max()),
        "means": blocks.mean(axis=(1, 3)).reshape(-1),
    })
    return stats


def default_stats(regs, geom):
    stats = fixed.default_stats(regs, geom)
    stats["means"] = stats["means"].astype(np.float64)
    return stats


class GlobalCurve:
    def __init__(self, lav, lmin, lmax, regs):
        self.regs = regs
        self.lav = lav
        f2 = 2.0 * (2.0 * lav - lmin - lmax) * ONE_STOP / (lmax - lmin)
        self.c = ONE_STOP * math.log2(0.18) + f2
        self.hmin = float(self.h(self.cal(lmin)))
        self.hmax = float(self.h(self.cal(lmax)))
        self.den = max(2048.0, self.hmax - self.hmin)

    def cal(self, x):
        return np.asarray(x, dtype=np.float64) - self.lav + self.c

    def h(self, y):
        t = float(self.regs["TAU_LOG"])
        return ONE_STOP * np.logaddexp2(np.asarray(y) / ONE_STOP, t / ONE_STOP)

    def __call__(self, x):
        out_min = self.regs["OUT_MIN"]
        out_max = self.regs["OUT_MAX"]
        c = np.clip(self.h(self.cal(x)) - self.hmin, 0.0, self.den)
        return np.minimum(16383.0, out_min + c / self.den * (out_max - out_min))


def knot_positions(lmin, lmax):
    if lmax - lmin < ONE_STOP:
        lmax = lmin + ONE_STOP
    shift = 14
    for candidate in range(8, 15):
        if (31 << candidate) >= lmax - lmin:
            shift = candidate
            break
    return lmin, lmax, shift


def tile_shift(means, lav, regs, local):
    p = np.asarray(means, dtype=np.float64) - lav
    if not local:
        return np.zeros_like(p)
    ramp = regs["DELTA_LO"] + (p - regs["KNEE_LO"]) * regs["DELTA_SLOPE"] / 65536.0
    return np.where(p <= regs["KNEE_LO"], float(regs["DELTA_LO"]),
                    np.where(p >= regs["KNEE_HI"], float(regs["DELTA_HI"]), ramp))


def build_curves(stats, regs, geom, local):
    lav = float(stats["Lav"])
    base, lmax, shift = knot_positions(float(stats["Lmin"]), float(stats["Lmax"]))
    curve = GlobalCurve(lav, base, lmax, regs)
    positions = base + np.arange(32) * float(1 << shift)

    means = np.asarray(stats["means"], dtype=np.float64).copy()
    delta = tile_shift(means, lav, regs, local)
    knots = curve(positions[None, :] + delta[:, None])
    return {"base": base, "shift": shift, "knots": knots, "means": means}


def default_curves(regs, geom, local):
    return build_curves(default_stats(regs, geom), regs, geom, local)


def quad_neighbors(geom):
    """Tile index and real bilinear weight (sum 1) of the four neighbors of every quad."""
    tiles, weights = fixed.quad_neighbors(geom)
    return tiles, weights / 16384.0


def curve_lookup(knots, tile, luma, base, shift):
    step = float(1 << shift)
    u = np.asarray(luma, dtype=np.float64) - base
    position = u / step
    j = np.floor(position).astype(np.int64)
    jc = np.clip(j, 0, 30)
    k0 = knots[tile, jc]
    k1 = knots[tile, jc + 1]
    v = k0 + (k1 - k0) * (position - jc)
    v = np.where(j >= 31, knots[tile, 31], v)
    return np.where(u <= 0, knots[tile, 0], v)


def intensity_weight(luma, mean, regs, local):
    if not local:
        return np.ones(np.shape(luma))
    e = np.maximum(np.abs(luma - mean) - regs["IW_KNEE"], 0.0)
    q = e * regs["IW_SLOPE"] / 65536.0
    return np.maximum(regs["IW_MIN"], 256.0 - np.minimum(q, 256.0)) / 256.0


def blend(luma, curves, regs, geom, local):
    tiles, weights = quad_neighbors(geom)
    total = np.zeros_like(luma, dtype=np.float64)
    weight_sum = np.zeros_like(total)
    for n in range(4):
        a = weights[n] * intensity_weight(luma, curves["means"][tiles[n]], regs, local)
        total += a * curve_lookup(curves["knots"], tiles[n], luma, curves["base"], curves["shift"])
        weight_sum += a
    return total / weight_sum


def tone_map_detail(x, luma, curves, regs, geom, local):
    lout = blend(luma, curves, regs, geom, local)
    o = fixed.upsample(lout) / 4.0 * np.exp2((x - fixed.upsample(luma)) / ONE_STOP)
    rounded = np.floor(o + 0.5)
    return {"out": np.minimum(rounded, 4095).astype(np.uint16), "o": o, "lout": lout,
            "clamp_count": int(np.count_nonzero(rounded > 4095))}


def tone_map(x, luma, curves, regs, geom, local):
    detail = tone_map_detail(x, luma, curves, regs, geom, local)
    return detail["out"], detail["clamp_count"]


def exposure_update(stats, t_long, t_short, regs, geom):
    hist = stats["hist"]
    pixels = stats["pixels"]

    def step(numerator, denominator, sign):
        if denominator <= 0:
            return 0.0
        if numerator <= 0:
            return -sign * 1.0
        return max(-1.0, min(1.0, sign * math.log2(numerator / denominator / 0.8)))

    d_short = step(float(hist[1][:32].sum()), pixels - stats["dark"][1], 1)
    d_long = step(float(hist[0][32:].sum()), pixels - stats["sat"][0], -1)
    limit = min(65535, 16 * geom.vtotal)
    result = []
    for time, d in ((t_long, d_long), (t_short, d_short)):
        if abs(d) * ONE_STOP < regs["EXP_THRESH"]:
            result.append(int(time))
            continue
        value = max(0.0, math.log2(max(int(time), 1)) + d)
        result.append(max(1, min(limit, int(math.floor(2.0 ** value + 0.5)))))
    return tuple(result)
