"""Bit-exact model of the merge, statistics, curve builder and tone map."""

import math
from typing import NamedTuple

import numpy as np

from . import noise, sensor


class Geometry(NamedTuple):
    name: str
    width: int
    height: int
    htotal: int
    vtotal: int
    tiles_x: int
    tiles_y: int
    tile_qx_log2: int
    tile_qy_log2: int

    @property
    def tiles(self):
        return self.tiles_x * self.tiles_y


FULL = Geometry("full", 2048, 1536, 2200, 1600, 16, 12, 6, 6)
SHORT = Geometry("short", 256, 96, 400, 120, 8, 6, 4, 3)
GEOMETRIES = {"full": FULL, "short": SHORT}

REGISTERS = {
    "TONE_CTRL": 1,
    "IW_KNEE": 8192,
    "IW_SLOPE": 960,
    "IW_MIN": 16,
    "TAU_LOG": -35405,
    "OUT_MIN": 0,
    "OUT_MAX": 16380,
    "KNEE_LO": -24576,
    "KNEE_HI": 24576,
    "DELTA_LO": 8192,
    "DELTA_HI": -4096,
    "DELTA_SLOPE": -16384,
    "DEF_LAV": 131072,
    "DEF_LMIN": 65536,
    "DEF_LMAX": 196608,
    "EXP_THRESH": 512,
}

LOG2_018 = -20266
LOG2_08 = -2637
ONE_STOP = 8192


def _round(value):
    return int(math.floor(value + 0.5))


# Tables
LOG_TBL = np.array([_round(8192 * math.log2(1 + i / 64)) for i in range(65)], dtype=np.int64)
SP_TBL = np.array([_round(8192 * math.log2(1 + 2 ** (-i / 16))) for i in range(257)], dtype=np.int64)
EXP_TBL = np.array([_round(2 ** 17 * 2 ** (i / 256)) for i in range(257)], dtype=np.int64)
EXP_DIF = EXP_TBL[1:] - EXP_TBL[:-1]
G_DEFAULT = sensor.default_g_table()
N_DEFAULT = np.floor(noise.thresholds() + 0.5).astype(np.int64)


def _scalar_or_array(value, like):
    if np.ndim(like) == 0:
        return int(value)
    return value


def msb_index(n):
    """Index of the most significant one of positive integers."""
    _, exponent = np.frexp(np.asarray(n, dtype=np.float64))
    return exponent.astype(np.int64) - 1


def log2_int(n):
    """log2 of a positive integer in U5.13. Integers wider than 16 bits keep the 15 bits below the leading one."""
    n = np.asarray(n, dtype=np.int64)
    e = msb_index(n)
    m = np.where(e <= 15, n << np.maximum(15 - e, 0), n >> np.maximum(e - 15, 0)) & 0x7FFF
    i = m >> 9
    r = m & 0x1FF
    lo = LOG_TBL[i]
    hi = LOG_TBL[i + 1]
    return (e << 13) + lo + (((hi - lo) * r) >> 9)


def log2_fx(time):
    t = np.asarray(time, dtype=np.int64) & 0xFFFF
    t = np.where(t == 0, 1, t)
    return _scalar_or_array(log2_int(t), time)


def log_time(time):
    return int(log2_fx(time))


def exp2_fx(value):
    """2^(value / 8192) rounded to an integer, for value >= 0 (U5.13 in, integer out)."""
    value = int(value)
    di = value >> 13
    df = value & 8191
    i = df >> 5
    r = df & 31
    m = int(EXP_TBL[i]) + ((int(EXP_DIF[i]) * r + 16) >> 5)
    return ((m << di) + (1 << 16)) >> 17


def hat(z):
    z = np.asarray(z, dtype=np.int64)
    return _scalar_or_array(np.where(z <= 511, z, 1023 - z), z)


def hat_printed(z):
    """Hat weight as printed, with the doubled upper branch."""
    z = np.asarray(z, dtype=np.int64)
    return _scalar_or_array(np.where(z <= 511, z, 2 * (1023 - z)), z)


# Radiance merge
def exposure_logs(zl, zs, g, lt_long, lt_short):
    g = np.asarray(g, dtype=np.int64)
    zl = np.asarray(zl, dtype=np.int64)
    zs = np.asarray(zs, dtype=np.int64)
    return zl, zs, np.maximum(0, g[zl] - int(lt_long)), np.maximum(0, g[zs] - int(lt_short))


def ghost_bounds(zl, zs, n):
    """Thresholds of the two signs: long above short, and short above long."""
    n = np.asarray(n)
    nl = n[zl]
    ns = n[zs]
    return nl + noise.low_part(ns), ns + noise.low_part(nl)


def ghost_test(zl, zs, ll, ls, n):
    """Ghost mask of the per-exposure log radiances, for integer or float operands alike."""
    long_bound, short_bound = ghost_bounds(zl, zs, n)
    inside_long = (zl > 0) & (zl < 1023)
    long_above = (ll > ls + long_bound) & (zs != 1023)
    short_above = (ls > ll + short_bound) & (zs != 0)
    return inside_long & (long_above | short_above)


def ghost(zl, zs, g, lt_long, lt_short, n):
    zl, zs, ll, ls = exposure_logs(zl, zs, g, lt_long, lt_short)
    mask = ghost_test(zl, zs, ll, ls, np.asarray(n, dtype=np.int64))
    return bool(mask) if np.ndim(zl) == 0 else mask


def merge(zl, zs, g, lt_long, lt_short, n=None, on=True):
    zl, zs, ll, ls = exposure_logs(zl, zs, g, lt_long, lt_short)
    wl = np.where(zl <= 511, zl, 1023 - zl)
    ws = np.where(zs <= 511, zs, 1023 - zs)

    a = (ws << 16) // np.maximum(wl + ws, 1)
    x = ll + (((ls - ll) * a + 32768) >> 16)

    # zero-weight rule
    pick_long = (ws == 0) & (zl != 1023)
    x = np.where(wl == 0, np.where(pick_long, ll, ls), x)

    if n is not None and on:
        x = np.where(ghost_test(zl, zs, ll, ls, np.asarray(n, dtype=np.int64)), ls, x)
    return _scalar_or_array(x, zl)


def capture_word(x):
    """U5.11 capture and statistics word of a U5.13 value."""
    return np.minimum(65535, (np.asarray(x, dtype=np.int64) + 2) >> 2)


def quad_luma(x):
    x = np.asarray(x, dtype=np.int64)
    return (x[0::2, 1::2] + x[1::2, 0::2] + 1) >> 1


# Statistics
def tile_sums(luma, geom):
    rows = 1 << geom.tile_qy_log2
    cols = 1 << geom.tile_qx_log2
    blocks = luma.reshape(geom.tiles_y, rows, geom.tiles_x, cols)
    return blocks.sum(axis=(1, 3), dtype=np.int64).reshape(-1)


def exposure_counts(zl, zs):
    """Histograms, dark and saturated counts of both exposures."""
    hist = []
    dark = []
    sat = []
    for z in (zl, zs):
        z = np.asarray(z, dtype=np.int64).ravel()
        hist.append(np.bincount(z >> 4, minlength=64).astype(np.int64))
        dark.append(int(np.count_nonzero(z == 0)))
        sat.append(int(np.count_nonzero(z == 1023)))
    return {"hist": np.array(hist), "dark": dark, "sat": sat, "pixels": int(np.size(zl))}


def frame_stats(x, luma, zl, zs, geom):
    luma = np.asarray(luma, dtype=np.int64)
    lsum = int(luma.sum(dtype=np.int64))
    lcount = int(luma.size)
    stats = {
        "Lsum": lsum,
        "Lcount": lcount,
        "Lav": lsum // lcount,
        "Lmin": int(luma.min()),
        "Lmax": int(luma.max()),
        "means": tile_sums(luma, geom) >> (geom.tile_qx_log2 + geom.tile_qy_log2),
    }
    stats.update(exposure_counts(zl, zs))
    return stats


def default_stats(regs, geom):
    return {
        "Lav": regs["DEF_LAV"],
        "Lmin": regs["DEF_LMIN"],
        "Lmax": regs["DEF_LMAX"],
        "means": np.full(geom.tiles, regs["DEF_LAV"], dtype=np.int64),
    }


# Curve builder
def softplus(d):
    d = np.asarray(d, dtype=np.int64)
    i = d >> 9
    r = d & 511
    ic = np.minimum(i, 255)
    lo = SP_TBL[ic]
    hi = SP_TBL[ic + 1]
    return np.where(i >= 256, 0, lo + (((hi - lo) * r) >> 9))


class GlobalCurve:
    def __init__(self, lav, lmin, lmax, regs):
        self.regs = regs
        self.lav = lav
        f2 = (2 * (2 * lav - lmin - lmax) * 8192) // (lmax - lmin)
        self.c = LOG2_018 + f2
        self.hmin = int(self.h(self.cal(lmin)))
        self.hmax = int(self.h(self.cal(lmax)))
        self.den = max(2048, self.hmax - self.hmin)
        self.recip = (1 << 34) // self.den

    def cal(self, x):
        return np.asarray(x, dtype=np.int64) - self.lav + self.c

    def h(self, y):
        t = self.regs["TAU_LOG"]
        y = np.asarray(y, dtype=np.int64)
        return np.maximum(y, t) + softplus(np.abs(y - t))

    def __call__(self, x):
        out_min = self.regs["OUT_MIN"]
        out_max = self.regs["OUT_MAX"]
        c = np.clip(self.h(self.cal(x)) - self.hmin, 0, self.den)
        cn = (c * self.recip) >> 18
        return np.minimum(16383, out_min + ((cn * (out_max - out_min) + 32768) >> 16))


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
    p = np.asarray(means, dtype=np.int64) - lav
    if not local:
        return np.zeros_like(p)
    ramp = regs["DELTA_LO"] + (((p - regs["KNEE_LO"]) * regs["DELTA_SLOPE"]) >> 16)
    return np.where(p <= regs["KNEE_LO"], regs["DELTA_LO"],
                    np.where(p >= regs["KNEE_HI"], regs["DELTA_HI"], ramp))


def build_curves(stats, regs, geom, local):
    lav = int(stats["Lav"])
    base, lmax, shift = knot_positions(int(stats["Lmin"]), int(stats["Lmax"]))
    curve = GlobalCurve(lav, base, lmax, regs)
    positions = base + (np.arange(32, dtype=np.int64) << shift)

    means = np.asarray(stats["means"], dtype=np.int64).copy()
    delta = tile_shift(means, lav, regs, local)
    knots = curve(positions[None, :] + delta[:, None])
    return {"base": base, "shift": shift, "knots": knots.astype(np.int64), "means": means}


def default_curves(regs, geom, local):
    return build_curves(default_stats(regs, geom), regs, geom, local)


# Tone map
def neighbors(q, tiles, size_log2):
    size = 1 << size_log2
    u = np.asarray(q, dtype=np.int64) - size // 2
    low = u < 0
    high = ~low & ((u >> size_log2) >= tiles - 1)
    edge = low | high
    t0 = np.where(low, 0, np.where(high, tiles - 1, u >> size_log2))
    t1 = np.where(edge, t0, t0 + 1)
    w1 = np.where(edge, 0, (2 * (u & (size - 1)) + 1) << (6 - size_log2))
    return t0, t1, 128 - w1, w1


def quad_neighbors(geom):
    """Tile index and distance weight of the four neighbors of every quad (UL, UR, LL, LR)."""
    qx = np.arange(geom.width // 2)
    qy = np.arange(geom.height // 2)
    tx0, tx1, wx0, wx1 = neighbors(qx, geom.tiles_x, geom.tile_qx_log2)
    ty0, ty1, wy0, wy1 = neighbors(qy, geom.tiles_y, geom.tile_qy_log2)
    tiles = []
    weights = []
    for ty, wy in ((ty0, wy0), (ty1, wy1)):
        for tx, wx in ((tx0, wx0), (tx1, wx1)):
            tiles.append(ty[:, None] * geom.tiles_x + tx[None, :])
            weights.append(wy[:, None] * wx[None, :])
    return np.array(tiles), np.array(weights)


def curve_lookup(knots, tile, luma, base, shift):
    knots = np.asarray(knots, dtype=np.int64)
    u = np.asarray(luma, dtype=np.int64) - base
    j = u >> shift
    jc = np.clip(j, 0, 30)
    k0 = knots[tile, jc]
    k1 = knots[tile, jc + 1]
    v = k0 + (((k1 - k0) * (u & ((1 << shift) - 1)) + (1 << (shift - 1))) >> shift)
    v = np.where(j >= 31, knots[tile, 31], v)
    return np.where(u <= 0, knots[tile, 0], v)


def intensity_weight(luma, mean, regs, local):
    if not local:
        return np.full(np.shape(luma), 256, dtype=np.int64)
    dd = np.abs(np.asarray(luma, dtype=np.int64) - mean)
    e = np.minimum(np.maximum(dd - regs["IW_KNEE"], 0), 131071)
    q = (e * regs["IW_SLOPE"]) >> 16
    return np.maximum(regs["IW_MIN"], 256 - np.minimum(q, 256))


def blend(luma, curves, regs, geom, local):
    """Quad output level Lout (U12.2) and the normalization sums."""
    luma = np.asarray(luma, dtype=np.int64)
    tiles, weights = quad_neighbors(geom)
    means = np.asarray(curves["means"], dtype=np.int64)
    total = np.zeros_like(luma)
    weight_sum = np.zeros_like(luma)
    for n in range(4):
        wi = intensity_weight(luma, means[tiles[n]], regs, local)
        a = (weights[n] * wi) >> 7
        v = curve_lookup(curves["knots"], tiles[n], luma, curves["base"], curves["shift"])
        total += a * v
        weight_sum += a
    lout = (total + (weight_sum >> 1)) // weight_sum
    return lout, total, weight_sum


def upsample(quads):
    return np.repeat(np.repeat(quads, 2, axis=0), 2, axis=1)


def gain(lout, d):
    """Unclamped output o = Lout * 2^(d / 8192) / 4, rounded, for d within +-16 stops."""
    d = np.clip(np.asarray(d, dtype=np.int64), -131072, 131071)
    di = d >> 13
    df = d & 8191
    i = df >> 5
    r = df & 31
    m = EXP_TBL[i] + ((EXP_DIF[i] * r + 16) >> 5)
    sh = 19 - di
    return (np.asarray(lout, dtype=np.int64) * m + (np.int64(1) << (sh - 1))) >> sh


def tone_map_detail(x, luma, curves, regs, geom, local):
    x = np.asarray(x, dtype=np.int64)
    luma = np.asarray(luma, dtype=np.int64)
    lout, _, weight_sum = blend(luma, curves, regs, geom, local)
    o = gain(upsample(lout), x - upsample(luma))
    return {"out": np.minimum(o, 4095).astype(np.uint16), "o": o, "lout": lout,
            "weight_sum": weight_sum, "clamp_count": int(np.count_nonzero(o > 4095))}


def tone_map(x, luma, curves, regs, geom, local):
    detail = tone_map_detail(x, luma, curves, regs, geom, local)
    return detail["out"], detail["clamp_count"]


# Exposure control
def exposure_step(numerator, denominator, sign):
    """Signed log2 step (U5.13) towards 80% of the pixels in the watched half, within one stop."""
    if denominator <= 0:
        return 0
    if numerator <= 0:
        return -sign * ONE_STOP
    d = int(log2_int(numerator)) - int(log2_int(denominator)) - LOG2_08
    return max(-ONE_STOP, min(ONE_STOP, sign * d))


def exposure_update(stats, t_long, t_short, regs, geom):
    """Next (t_long, t_short) in 1/16 line units, from one frame's histograms."""
    hist = stats["hist"]
    pixels = stats["pixels"]
    d_short = exposure_step(int(hist[1][:32].sum()), pixels - stats["dark"][1], 1)
    d_long = exposure_step(int(hist[0][32:].sum()), pixels - stats["sat"][0], -1)
    limit = min(65535, 16 * geom.vtotal)
    result = []
    for time, d in ((t_long, d_long), (t_short, d_short)):
        if abs(d) < regs["EXP_THRESH"]:
            result.append(int(time))
            continue
        value = max(0, int(log2_fx(time)) + d)
        result.append(max(1, min(limit, exp2_fx(value))))
    return tuple(result)
