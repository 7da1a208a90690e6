import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np

from filefish_model import channel, fixed, floatmodel, scenes

TOP = (1 << 18) - 1
N_HEX = os.path.join(ROOT, "rtl", "gen", "n_default.hex")


# Reference of the ghost rule and of the release 1.0 merge
def logs(zl, zs, g, lt_long, lt_short):
    return np.maximum(0, g[zl] - lt_long), np.maximum(0, g[zs] - lt_short)


def reference_ghost(zl, zs, ll, ls, n, fault=""):
    zl = np.asarray(zl)
    zs = np.asarray(zs)
    nl = n[zl]
    ns = n[zs]
    above = np.greater_equal if fault == "ge" else np.greater
    inside_l = (zl > 0) & (zl < 1023)
    if fault == "long_clipped":
        inside_l = np.ones_like(inside_l)
    inside_s = (zs > 0) & (zs < 1023)

    both = above(ll, ls + nl + ns)
    if fault != "one_sided":
        both |= above(ls, ll + nl + ns)
    saturated = above(ls, ll + nl + ns) if fault == "sat_uses_ns" else above(ls, ll + nl)
    if fault == "sat_two_sided":
        saturated |= above(ll, ls + nl)
    black = above(ll, ls + nl) if fault == "black_no_n0" else above(ll, ls + nl + ns)

    return inside_l & np.where(inside_s, both, np.where(zs == 1023, saturated, black))


def hat(z):
    return np.where(z <= 511, z, 1023 - z)


def reference_release(zl, zs, ll, ls):
    wl = hat(zl)
    ws = hat(zs)
    a = (ws << 16) // np.maximum(wl + ws, 1)
    x = ll + (((ls - ll) * a + 32768) >> 16)
    return np.where(wl == 0, np.where((ws == 0) & (zl != 1023), ll, ls), x)


def reference_release_float(zl, zs, ll, ls):
    wl = hat(zl).astype(np.float64)
    ws = hat(zs).astype(np.float64)
    x = ll + (ls - ll) * ws / np.maximum(wl + ws, 1.0)
    return np.where(wl == 0, np.where((ws == 0) & (zl != 1023), ll, ls), x)


class Reference:
    """The reference as a model, with a fault, for the planted-fault checks."""

    def __init__(self, fault, floating):
        self.fault = fault
        self.floating = floating

    def ghost(self, zl, zs, g, lt_long, lt_short, n):
        ll, ls = logs(np.asarray(zl), np.asarray(zs), np.asarray(g), lt_long, lt_short)
        return reference_ghost(zl, zs, ll, ls, np.asarray(n), self.fault)

    def merge(self, zl, zs, g, lt_long, lt_short, n=None, on=True):
        zl = np.asarray(zl)
        zs = np.asarray(zs)
        ll, ls = logs(zl, zs, np.asarray(g), lt_long, lt_short)
        release = (reference_release_float if self.floating else reference_release)(zl, zs, ll, ls)
        if n is None or (not on and self.fault != "off_ignored"):
            return release
        ghost = reference_ghost(zl, zs, ll, ls, np.asarray(n), self.fault)
        return np.where(ghost, ll if self.fault == "x_long" else ls, release)


# Directed cases: every code used once per table, so each entry sets one bound
def inside_cases(g, lt_long, lt_short, rng):
    codes = rng.permutation(np.arange(1, 1023))
    zl, zs = codes[0::2], codes[1::2]
    ll, ls = logs(zl, zs, g, lt_long, lt_short)
    gap = np.abs(ll - ls)
    kind = np.where(gap == 0, 0, rng.integers(0, 3, size=gap.shape))
    total = gap + np.choose(kind, (0, -1, 1))
    n = rng.integers(0, 4096, size=1024).astype(g.dtype)
    low = np.maximum(0, total - TOP)
    high = np.minimum(total, TOP)
    first = low + np.floor(rng.random(size=total.shape) * (high - low + 1)).astype(np.int64)
    first = np.minimum(first, high)
    n[zl] = first
    n[zs] = total - first
    return zl, zs, n, kind == 1


def clipped_short_cases(g, lt_long, lt_short, rng, short_code, n_short):
    zl = np.arange(1, 1023)
    zs = np.full_like(zl, short_code)
    ll, ls = logs(zl, zs, g, lt_long, lt_short)
    gap = (ls - ll) if short_code == 1023 else (ll - ls - n_short)
    n = rng.integers(0, 4096, size=1024).astype(g.dtype)
    n[short_code] = n_short
    upper = gap >= 1
    kind = np.where(gap > 1, rng.integers(0, 3, size=gap.shape), 0)
    n[zl] = np.where(upper, gap + np.choose(kind, (0, -1, 1)), 0)
    return zl, zs, n, upper & (kind == 1), upper


def rounding_failures(n_fixed, n_float):
    failures = []
    if n_fixed.shape != (1024,) or n_float.shape != (1024,):
        return ["shapes %s and %s" % (n_fixed.shape, n_float.shape)]
    if n_fixed.dtype != np.int64 or n_float.dtype != np.float64:
        failures.append("types %s and %s" % (n_fixed.dtype, n_float.dtype))
    if n_fixed.min() < 0 or n_fixed.max() > TOP:
        failures.append("fixed entries from %d to %d" % (n_fixed.min(), n_fixed.max()))
    wrong = np.flatnonzero(n_fixed != np.floor(n_float + 0.5))
    if wrong.size:
        failures.append("%d entries are not the rounded float, first %d: %d against %r"
                        % (wrong.size, wrong[0], n_fixed[wrong[0]], n_float[wrong[0]]))
    return failures


def hex_failures(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return ["cannot read %s: %s" % (path, error)]
    if not lines or lines[0] != "// generated by model/gen_tables.py":
        return ["first line is not the generator line"]
    body = lines[1:]
    if len(body) != 1024:
        return ["%d entries" % len(body)]
    bad = [i for i, line in enumerate(body) if len(line) != 5 or any(c not in "0123456789abcdef" for c in line)]
    if bad:
        return ["entry %d is not five hex digits: %r" % (bad[0], body[bad[0]])]
    values = np.array([int(line, 16) for line in body])
    differ = np.flatnonzero(values != np.asarray(fixed.N_DEFAULT))
    return ["entry %d is %d, N_DEFAULT %d" % (i, values[i], fixed.N_DEFAULT[i]) for i in differ[:5]]


class Checks:
    """Each check returns a list of failures, so that a faulty model can be shown to fail it."""

    def __init__(self, model, floating):
        self.model = model
        self.floating = floating
        self.g = fixed.G_DEFAULT.astype(np.float64 if floating else np.int64)

    def differ(self, got, want):
        if self.floating:
            return np.abs(got - want) > 1e-9 * np.maximum(1.0, np.abs(want))
        return got != want

    def cast(self, n):
        return n.astype(np.float64) if self.floating else n.astype(np.int64)

    def compare(self, what, zl, zs, n, expected, lt_long, lt_short):
        failures = []
        got = np.asarray(self.model.ghost(zl, zs, self.g, lt_long, lt_short, n), dtype=bool)
        wrong = np.flatnonzero(got != expected)
        if wrong.size:
            i = wrong[0]
            failures.append("%s: %d of %d decisions wrong, first zl %d zs %d gives %s"
                            % (what, wrong.size, len(zl), zl[i], zs[i], bool(got[i])))
        ll, ls = logs(zl, zs, self.g, lt_long, lt_short)
        release = (reference_release_float if self.floating else reference_release)(zl, zs, ll, ls)
        x = np.asarray(self.model.merge(zl, zs, self.g, lt_long, lt_short, n=n, on=True))
        wrong = np.flatnonzero(self.differ(x, np.where(expected, ls, release)))
        if wrong.size:
            failures.append("%s: merge with the test on differs on %d pixels" % (what, wrong.size))
        return failures

    def inside(self, seed):
        rng = np.random.default_rng(seed)
        lt = (20000, 20000) if seed % 2 else (65536, 40000)
        zl, zs, n, past = inside_cases(self.g, lt[0], lt[1], rng)
        return self.compare("inside, seed %d" % seed, zl, zs, self.cast(n), past, *lt)

    def saturated(self, seed):
        rng = np.random.default_rng(seed)
        lt_short = 30000
        lt_long = self.g[512] - (self.g[1023] - lt_short)
        zl, zs, n, past, _ = clipped_short_cases(self.g, lt_long, lt_short, rng, 1023, TOP)
        return self.compare("saturated short", zl, zs, self.cast(n), past, lt_long, lt_short)

    def black(self, seed):
        rng = np.random.default_rng(seed)
        lt_short = 10000
        lt_long = self.g[512] - (self.g[0] - lt_short)
        zl, zs, n, past, _ = clipped_short_cases(self.g, lt_long, lt_short, rng, 0, 777)
        return self.compare("black short", zl, zs, self.cast(n), past, lt_long, lt_short)

    def clipped_long(self):
        zs = np.tile(np.arange(1024), 2)
        zl = np.repeat(np.array([0, 1023]), 1024)
        n = self.cast(np.zeros(1024))
        return self.compare("clipped long", zl, zs, n, np.zeros(zl.shape, dtype=bool), 10000, 10000)

    def half_units(self):
        """Float thresholds with halves that still add up exactly to the gap."""
        if not self.floating:
            return []
        rng = np.random.default_rng(5)
        zl, zs, n, past = inside_cases(self.g, 20000, 20000, rng)
        n = n.astype(np.float64)
        n[zl] += 0.5
        n[zs] -= 0.5
        keep = n[zs] >= 0
        return self.compare("inside, halves", zl[keep], zs[keep], n, past[keep], 20000, 20000)

    def release(self):
        failures = []
        rng = np.random.default_rng(3)
        zl = np.concatenate([np.repeat(np.arange(1024), 1024)[::7], rng.integers(0, 1024, 20000)])
        zs = np.concatenate([np.tile(np.arange(1024), 1024)[::7], rng.integers(0, 1024, 20000)])
        n = self.cast(np.zeros(1024))
        for lt in ((65536, 32768), (20000, 90000)):
            ll, ls = logs(zl, zs, self.g, *lt)
            want = (reference_release_float if self.floating else reference_release)(zl, zs, ll, ls)
            for label, kwargs in (("n=None", {"n": None}), ("on=False", {"n": n, "on": False})):
                x = np.asarray(self.model.merge(zl, zs, self.g, lt[0], lt[1], **kwargs))
                wrong = np.flatnonzero(self.differ(x, want))
                if wrong.size:
                    failures.append("%s differs from the release 1.0 merge on %d of %d pixels"
                                    % (label, wrong.size, zl.size))
        return failures

    def all(self):
        failures = []
        for seed in (1, 2, 3, 4):
            failures += self.inside(seed)
        failures += self.saturated(6) + self.black(7) + self.clipped_long() + self.half_units() + self.release()
        return failures


def disagreement_failures(float_ghost, ratios=((1024, 64), (2048, 16), (512, 512))):
    """Fixed and float decisions on every code pair, away from the bound."""
    failures = []
    zl = np.repeat(np.arange(1024), 1024)
    zs = np.tile(np.arange(1024), 1024)
    n_fixed = np.asarray(fixed.N_DEFAULT)
    n_float = np.asarray(floatmodel.N_DEFAULT)
    g_fixed = np.asarray(fixed.G_DEFAULT)
    g_float = np.asarray(floatmodel.G_DEFAULT)
    for t_long, t_short in ratios:
        lt = (fixed.log_time(t_long), fixed.log_time(t_short))
        lt_float = (floatmodel.log_time(t_long), floatmodel.log_time(t_short))
        got_fixed = np.asarray(fixed.ghost(zl, zs, g_fixed, lt[0], lt[1], n_fixed), dtype=bool)
        got_float = np.asarray(float_ghost(zl, zs, g_float, lt_float[0], lt_float[1], n_float), dtype=bool)

        # Distance from the bound in the float model, and the most that the
        # rounding of g, lt and N can move it
        ll, ls = logs(zl, zs, g_float, *lt_float)
        nl, ns = n_float[zl], n_float[zs]
        inside_s = (zs > 0) & (zs < 1023)
        margin = np.where(inside_s, np.abs(ll - ls) - nl - ns,
                          np.where(zs == 1023, ls - ll - nl, ll - ls - nl - ns))
        slack = (2 * np.max(np.abs(g_fixed - g_float)) + abs(lt[0] - lt_float[0]) + abs(lt[1] - lt_float[1])
                 + 2 * np.max(np.abs(n_fixed - n_float)) + 1)
        inside_l = (zl > 0) & (zl < 1023)
        away = ~inside_l | (np.abs(margin) > slack)
        differ = got_fixed != got_float
        if np.any(differ & away):
            i = np.flatnonzero(differ & away)[0]
            failures.append("ratio %d/%d: %d decisions differ away from the bound (slack %.1f), first zl %d zs %d"
                            % (t_long, t_short, np.count_nonzero(differ & away), slack, zl[i], zs[i]))
    return failures


def channel_frames(live):
    scene = scenes.load("plate_low_sun")
    frames = []
    for frame, flag in enumerate(live):
        zl, zs, _ = scenes.render_frame(scene, fixed.SHORT, frame, 1, 1536, 16, 40 + frame)
        frames.append(channel.FrameInput(zl, zs, 1, 1536, 16, flag))
    return frames


def channel_failures(results, frames, states, tables):
    """Per-frame test state, count and merged pixels of channel.run against the rule."""
    failures = []
    if len(results) != len(frames):
        return ["%d results for %d frames" % (len(results), len(frames))]
    for index, (result, frame) in enumerate(zip(results, frames)):
        if bool(result["ghost_on"]) != states[index]:
            failures.append("frame %d: ghost_on %s, expected %s" % (index, result["ghost_on"], states[index]))
        if not frame.live:
            if result["ghost_count"] != 0:
                failures.append("frame %d not live: ghost_count %d" % (index, result["ghost_count"]))
            continue
        zl = np.asarray(frame.zl, dtype=np.int64)
        zs = np.asarray(frame.zs, dtype=np.int64)
        ll, ls = logs(zl, zs, np.asarray(fixed.G_DEFAULT), fixed.log_time(frame.t_long),
                      fixed.log_time(frame.t_short))
        ghost = reference_ghost(zl, zs, ll, ls, np.asarray(tables[index])) & states[index]
        if result["ghost_count"] != int(np.count_nonzero(ghost)):
            failures.append("frame %d: ghost_count %d, expected %d"
                            % (index, result["ghost_count"], np.count_nonzero(ghost)))
        want = np.where(ghost, ls, reference_release(zl, zs, ll, ls))
        if not np.array_equal(np.asarray(result["x"]), want):
            failures.append("frame %d: merged pixels differ on %d" % (index, np.count_nonzero(result["x"] != want)))
    return failures


class ChannelTest(unittest.TestCase):
    """channel.run with an on schedule and a noise table swapped in at a frame start"""

    live = [True, True, True, False, True]
    zero = np.zeros(1024, dtype=np.int64)

    def tables(self):
        default = np.asarray(fixed.N_DEFAULT)
        return [default, default, self.zero, self.zero, self.zero]

    def test_sequence_schedule(self):
        frames = channel_frames(self.live)
        on = [True, False, True, True, True]
        results = list(channel.run(frames, fixed.SHORT, fixed, n_swaps={2: self.zero}, on=on))
        self.assertEqual(channel_failures(results, frames, on, self.tables()), [])
        self.assertGreater(results[2]["ghost_count"], 0)

        # A table swapped one frame late must be seen
        late = self.tables()
        late[2] = np.asarray(fixed.N_DEFAULT)
        self.assertNotEqual(channel_failures(results, frames, on, late), [])

    def test_dict_schedule_and_planted_errors(self):
        frames = channel_frames(self.live)
        states = [True, False, False, True, True]
        results = list(channel.run(frames, fixed.SHORT, fixed, n_swaps={2: self.zero}, on={1: False, 3: True}))
        self.assertEqual(channel_failures(results, frames, states, self.tables()), [])

        # The check must see a count off by one and a state one frame late
        wrong = [dict(result) for result in results]
        wrong[4]["ghost_count"] += 1
        self.assertEqual(len(channel_failures(wrong, frames, states, self.tables())), 1)
        late = [True, True, False, False, True]
        self.assertNotEqual(channel_failures(results, frames, late, self.tables()), [])


class NTableTest(unittest.TestCase):
    def test_shapes_and_rounding(self):
        self.assertIsInstance(fixed.N_DEFAULT, np.ndarray)
        self.assertIsInstance(floatmodel.N_DEFAULT, np.ndarray)
        self.assertEqual(rounding_failures(fixed.N_DEFAULT, floatmodel.N_DEFAULT), [])

    def test_rounding_check_catches_a_floor(self):
        n_float = np.asarray(floatmodel.N_DEFAULT)
        self.assertNotEqual(rounding_failures(np.floor(n_float).astype(np.int64), n_float), [])

    def test_hex_file(self):
        self.assertEqual(hex_failures(N_HEX), [])

    def test_hex_check_catches_a_changed_entry(self):
        with open(N_HEX) as handle:
            lines = handle.readlines()
        lines[300] = "%05x\n" % ((int(lines[300], 16) + 1) & TOP)
        with tempfile.TemporaryDirectory() as scratch:
            path = os.path.join(scratch, "n_default.hex")
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertEqual(len(hex_failures(path)), 1)
            with open(path, "w") as handle:
                handle.writelines(lines[:-1])
            self.assertEqual(hex_failures(path), ["1023 entries"])


class FixedGhostTest(unittest.TestCase):
    def test_rule(self):
        self.assertEqual(Checks(fixed, floating=False).all(), [])


class FloatGhostTest(unittest.TestCase):
    def test_rule(self):
        self.assertEqual(Checks(floatmodel, floating=True).all(), [])


class AgreementTest(unittest.TestCase):
    def test_decisions_agree_away_from_the_bound(self):
        self.assertEqual(disagreement_failures(floatmodel.ghost), [])


class PlantedFaultTest(unittest.TestCase):
    """The checks above must fail on the reference with one rule changed."""

    def test_reference_passes(self):
        self.assertEqual(Checks(Reference("", False), floating=False).all(), [])
        self.assertEqual(Checks(Reference("", True), floating=True).all(), [])

    def test_faults_fail(self):
        caught = {
            "ge": ("inside", "saturated short", "black short"),
            "one_sided": ("inside",),
            "sat_uses_ns": ("saturated short",),
            "sat_two_sided": ("saturated short",),
            "black_no_n0": ("black short",),
            "long_clipped": ("clipped long",),
            "off_ignored": ("on=False",),
            "x_long": ("inside",),
        }
        for floating in (False, True):
            for fault, places in caught.items():
                failures = Checks(Reference(fault, floating), floating).all()
                for place in places:
                    self.assertTrue(any(f.startswith(place) for f in failures),
                                    "%s (float %s) not caught in %s: %s" % (fault, floating, place, failures))

    def test_one_sided_float_disagrees(self):
        def one_sided(zl, zs, g, lt_long, lt_short, n):
            return Reference("one_sided", True).ghost(zl, zs, g, lt_long, lt_short, n)
        self.assertNotEqual(disagreement_failures(one_sided, ratios=((1024, 64),)), [])


if __name__ == "__main__":
    unittest.main()
