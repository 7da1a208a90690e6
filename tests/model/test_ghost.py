import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np

from filefish_model import channel, fixed, floatmodel, scenes

TOP = (1 << 18) - 1
LOW = 1 << 15


# Reference of the ghost rule and of the release 1.0 merge
def logs(zl, zs, g, lt_long, lt_short):
    return np.maximum(0, g[zl] - lt_long), np.maximum(0, g[zs] - lt_short)


def reference_ghost(zl, zs, ll, ls, n, fault=""):
    zl = np.asarray(zl)
    zs = np.asarray(zs)
    n = np.asarray(n)
    if fault == "rounded":
        n = np.floor(n + 0.5)
    nl = n[zl]
    ns = n[zs]

    # Bound of each sign
    bound_long = nl + np.mod(ns, LOW)
    bound_short = ns + np.mod(nl, LOW)
    if fault in ("symmetric", "whole_sum"):
        bound_long = bound_short = nl + ns
    elif fault == "low_only":
        bound_long = bound_short = np.mod(nl, LOW) + np.mod(ns, LOW)
    elif fault == "swapped":
        bound_long, bound_short = bound_short, bound_long
    if fault in ("symmetric", "sat_old"):
        bound_short = np.where(zs == 1023, nl, bound_short)
    if fault == "black_whole":
        bound_long = np.where(zs == 0, nl + ns, bound_long)
    if fault == "black_no_n0":
        bound_long = np.where(zs == 0, nl, bound_long)

    above = np.greater_equal if fault == "ge" else np.greater
    long_above = above(ll, ls + bound_long) & ((zs != 1023) | (fault == "sat_two_sided"))
    short_above = above(ls, ll + bound_short) & ((zs != 0) | (fault == "black_two_sided"))
    if fault == "one_sided":
        short_above &= (zs == 0) | (zs == 1023)
    inside_long = ((zl > 0) & (zl < 1023)) | (fault == "long_clipped")
    return inside_long & (long_above | short_above)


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
        return reference_ghost(zl, zs, ll, ls, n, self.fault)

    def merge(self, zl, zs, g, lt_long, lt_short, n=None, on=True):
        zl = np.asarray(zl)
        zs = np.asarray(zs)
        ll, ls = logs(zl, zs, np.asarray(g), lt_long, lt_short)
        release = (reference_release_float if self.floating else reference_release)(zl, zs, ll, ls)
        if n is None or (not on and self.fault != "off_ignored"):
            return release
        ghost = reference_ghost(zl, zs, ll, ls, n, self.fault)
        return np.where(ghost, ll if self.fault == "x_long" else ls, release)


# Directed cases
def with_high_bits(rng, low):
    """Entries with the given low 15 bits and random nonzero high bits where they fit."""
    top = (TOP - low) // LOW
    return low + LOW * np.maximum(np.minimum(top, 1), np.floor(rng.random(size=low.shape) * (top + 1))).astype(np.int64)


def inside_cases(g, lt_long, lt_short, rng):
    """Every inside code once, in pairs at the bound, one past it or one below it.
    The leading code's whole entry plus the other code's low bits make up the
    bound, and the other code's high bits are random."""
    codes = rng.permutation(np.arange(1, 1023))
    zl, zs = codes[0::2], codes[1::2]
    ll, ls = logs(zl, zs, g, lt_long, lt_short)
    gap = np.abs(ll - ls)
    kind = np.where(gap == 0, 0, rng.integers(0, 3, size=gap.shape))
    total = gap + np.choose(kind, (0, -1, 1))
    low = np.maximum(0, total - TOP) + np.floor(rng.random(size=total.shape)
                                                 * (np.minimum(LOW - 1, total) - np.maximum(0, total - TOP) + 1))
    low = low.astype(np.int64)
    long_leads = ll > ls
    lead = np.where(long_leads, zl, zs)
    other = np.where(long_leads, zs, zl)
    n = rng.integers(0, TOP + 1, size=1024)
    n[other] = with_high_bits(rng, low)
    n[lead] = total - low
    return zl, zs, n, kind == 1


def clipped_short_cases(g, lt_long, lt_short, rng, short_code, n_short):
    """Every inside long code against a clipped short code. Where the bound can be
    set, a saturated short's is N[1023] + V[zL] and a black short's N[zL] + V[0]."""
    zl = np.arange(1, 1023)
    zs = np.full_like(zl, short_code)
    ll, ls = logs(zl, zs, g, lt_long, lt_short)
    n = rng.integers(0, TOP + 1, size=1024)
    n[short_code] = n_short
    kind = rng.integers(0, 3, size=zl.shape)
    delta = np.choose(kind, (0, -1, 1))
    if short_code == 1023:
        allowed = ls > ll
        low = ls - ll - n_short + delta
        settable = allowed & (low >= 0) & (low < LOW)
        n[zl] = np.where(settable, with_high_bits(rng, np.clip(low, 0, LOW - 1)), 0)
        ghost = settable & (kind == 1) | allowed & (low >= LOW)
    else:
        allowed = ll > ls
        whole = ll - ls - n_short % LOW + delta
        settable = allowed & (whole >= 0)
        n[zl] = np.where(settable, whole, 0)
        ghost = settable & (kind == 1)
    n[zl] = np.where(allowed, n[zl], 0)
    return zl, zs, n, ghost


class Directed:
    """A g table and an N table set code by code. With lT = 0, l = g."""

    def __init__(self):
        self.g = np.array(fixed.G_DEFAULT, dtype=np.int64)
        self.n = np.zeros(1024, dtype=np.int64)
        self.next = 1
        self.zl, self.zs, self.ghost = [], [], []

    def code(self, g, n):
        assert 0 <= g <= TOP and 0 <= n <= TOP and self.next < 1023
        code = self.next
        self.g[code], self.n[code] = g, n
        self.next += 1
        return code

    def pair(self, g_long, n_long, g_short, n_short, ghost):
        self.zl.append(self.code(g_long, n_long))
        self.zs.append(self.code(g_short, n_short))
        self.ghost.append(ghost)

    def against(self, short_code, g_long, n_long, ghost):
        self.zl.append(self.code(g_long, n_long))
        self.zs.append(short_code)
        self.ghost.append(ghost)

    def arrays(self):
        return np.array(self.zl), np.array(self.zs), np.array(self.ghost)


def asymmetric_cases():
    """A short entry of 17.5 stops with 1.5 stops in its low bits, beside long
    entries of 2.2 stops and of 9.25 stops with 1.25 below. The long above the
    short is decided by V[zS], the short above the long by the whole N[zS]."""
    table = Directed()
    n_short = 4 * LOW + 12288
    for n_long in (18000, 2 * LOW + 10240):
        for past in (0, 1):
            bound = n_long + n_short % LOW
            table.pair(90000 + bound + past, n_long, 90000, n_short, bool(past))
            bound = n_short + n_long % LOW
            table.pair(40000, n_long, 40000 + bound + past, n_short, bool(past))
    return table


def clipped_bound_cases():
    """Saturated and black shorts at their bound, one past it, and in the sign
    that each does not test."""
    table = Directed()
    g_top, n_top = 150000, 2 * LOW + 6000
    table.g[1023], table.n[1023] = g_top, n_top
    for n_long in (3 * LOW + 4000, 3000):
        for past in (0, 1):
            table.against(1023, g_top - n_top - n_long % LOW - past, n_long, bool(past))
    for g_long in (g_top + n_top % LOW, g_top + n_top % LOW + 1, TOP):
        table.against(1023, g_long, 0, False)

    g_zero, n_zero = 120000, 3 * LOW + 900
    table.g[0], table.n[0] = g_zero, n_zero
    for n_long in (2 * LOW + 3000, 5000):
        for past in (0, 1):
            table.against(0, g_zero + n_long + n_zero % LOW + past, n_long, bool(past))
    for g_long in (g_zero - n_zero, g_zero - n_zero - 1, 1):
        table.against(0, g_long, 0, False)
    return table


def largest_cases():
    """Entries of 2^18 - 1 give the largest bound, 294,910. Bounds of 262,143 and
    262,142 meet the largest difference at and one past it."""
    table = Directed()
    table.g[1023], table.n[1023] = TOP, TOP
    table.g[0], table.n[0] = 0, TOP
    table.pair(TOP, TOP, 0, TOP, False)
    table.pair(0, TOP, TOP, TOP, False)
    table.pair(TOP, TOP, 230000, TOP, False)
    for n_lead, ghost in ((7 * LOW, False), (7 * LOW - 1, True), (7 * LOW + 1, False)):
        table.pair(TOP, n_lead, 0, LOW - 1, ghost)
        table.pair(0, LOW - 1, TOP, n_lead, ghost)
    table.against(1023, 0, TOP, False)
    table.against(1023, 0, 0, False)
    table.against(0, TOP, TOP, False)
    table.against(0, TOP, 7 * LOW, False)
    table.against(0, TOP, 7 * LOW - 1, True)
    return table


class Checks:
    """Each check returns a list of failures, so that a faulty model can be shown to fail it."""

    def __init__(self, model, floating):
        self.model = model
        self.floating = floating
        self.g = self.cast(fixed.G_DEFAULT)

    def cast(self, values):
        return np.asarray(values).astype(np.float64 if self.floating else np.int64)

    def differ(self, got, want):
        if self.floating:
            return np.abs(got - want) > 1e-9 * np.maximum(1.0, np.abs(want))
        return got != want

    def compare(self, what, zl, zs, n, expected, lt_long, lt_short, g=None):
        g = self.g if g is None else self.cast(g)
        failures = []
        got = np.asarray(self.model.ghost(zl, zs, g, lt_long, lt_short, n), dtype=bool)
        wrong = np.flatnonzero(got != expected)
        if wrong.size:
            i = wrong[0]
            failures.append("%s: %d of %d decisions wrong, first zl %d zs %d gives %s"
                            % (what, wrong.size, len(zl), zl[i], zs[i], bool(got[i])))
        ll, ls = logs(zl, zs, g, lt_long, lt_short)
        release = (reference_release_float if self.floating else reference_release)(zl, zs, ll, ls)
        x = np.asarray(self.model.merge(zl, zs, g, lt_long, lt_short, n=n, on=True))
        wrong = np.flatnonzero(self.differ(x, np.where(expected, ls, release)))
        if wrong.size:
            failures.append("%s: merge with the test on differs on %d pixels" % (what, wrong.size))
        return failures

    def inside(self, seed):
        rng = np.random.default_rng(seed)
        lt = (20000, 20000) if seed % 2 else (65536, 40000)
        zl, zs, n, past = inside_cases(self.g, lt[0], lt[1], rng)
        return self.compare("inside, seed %d" % seed, zl, zs, self.cast(n), past, *lt)

    def half_units(self):
        """Unrounded entries whose fractions cancel in the bound, so that rounding
        each entry first moves the bound by one."""
        if not self.floating:
            return []
        rng = np.random.default_rng(5)
        zl, zs, n, past = inside_cases(self.g, 20000, 20000, rng)
        ll, ls = logs(zl, zs, self.g, 20000, 20000)
        lead = np.where(ll > ls, zl, zs)
        other = np.where(ll > ls, zs, zl)
        keep = n[other] % LOW >= 1
        n = n.astype(np.float64)
        n[lead[keep]] += 0.5
        n[other[keep]] -= 0.5
        return self.compare("inside, halves", zl[keep], zs[keep], n, past[keep], 20000, 20000)

    def directed(self, what, table):
        zl, zs, ghost = table.arrays()
        return self.compare(what, zl, zs, self.cast(table.n), ghost, 0, 0, g=table.g)

    def saturated(self, seed):
        rng = np.random.default_rng(seed)
        lt_short = 30000
        lt_long = self.g[512] - (self.g[1023] - lt_short)
        zl, zs, n, past = clipped_short_cases(self.g, lt_long, lt_short, rng, 1023, 1500)
        return self.compare("saturated short", zl, zs, self.cast(n), past, lt_long, lt_short)

    def black(self, seed):
        rng = np.random.default_rng(seed)
        lt_short = 10000
        lt_long = self.g[512] - (self.g[0] - lt_short)
        zl, zs, n, past = clipped_short_cases(self.g, lt_long, lt_short, rng, 0, 2 * LOW + 777)
        return self.compare("black short", zl, zs, self.cast(n), past, lt_long, lt_short)

    def clipped_long(self):
        zs = np.tile(np.arange(1024), 2)
        zl = np.repeat(np.array([0, 1023]), 1024)
        n = self.cast(np.zeros(1024))
        return self.compare("clipped long", zl, zs, n, np.zeros(zl.shape, dtype=bool), 10000, 10000)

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
        failures += self.half_units()
        failures += self.directed("asymmetric", asymmetric_cases())
        failures += self.directed("clipped bounds", clipped_bound_cases())
        failures += self.directed("largest", largest_cases())
        failures += self.saturated(6) + self.black(7) + self.clipped_long() + self.release()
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

        # Distance from the bound of the sign tested, in the float model, and
        # the most that the rounding of g, lt and N can move it
        ll, ls = logs(zl, zs, g_float, *lt_float)
        nl, ns = n_float[zl], n_float[zs]
        long_side = np.where(zs == 1023, False, np.where(zs == 0, True, ll >= ls))
        margin = np.where(long_side, ll - ls - nl - np.mod(ns, LOW), ls - ll - ns - np.mod(nl, LOW))
        entry_error = max(np.max(np.abs(n_fixed - n_float)),
                          np.max(np.abs(np.mod(n_fixed, LOW) - np.mod(n_float, LOW))))
        slack = (2 * np.max(np.abs(g_fixed - g_float)) + abs(lt[0] - lt_float[0]) + abs(lt[1] - lt_float[1])
                 + 2 * entry_error + 1)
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


def channel_failures(results, frames, states, tables, fault=""):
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
        ghost = reference_ghost(zl, zs, ll, ls, np.asarray(tables[index]), fault) & states[index]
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

        # So must the single-bound rule on the default table in frame 0
        self.assertTrue(any(failure.startswith("frame 0:")
                            for failure in channel_failures(results, frames, on, self.tables(), "symmetric")))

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


class FixedGhostTest(unittest.TestCase):
    def test_rule(self):
        self.assertEqual(Checks(fixed, floating=False).all(), [])


class FloatGhostTest(unittest.TestCase):
    def test_rule_with_unrounded_entries(self):
        self.assertEqual(Checks(floatmodel, floating=True).all(), [])


class AgreementTest(unittest.TestCase):
    def test_decisions_agree_away_from_the_bound(self):
        self.assertEqual(disagreement_failures(floatmodel.ghost), [])


class PlantedFaultTest(unittest.TestCase):
    """The checks above must fail on the reference with one rule changed."""

    caught = {
        "ge": ("inside", "asymmetric", "clipped bounds", "largest", "saturated short", "black short"),
        "one_sided": ("inside", "asymmetric", "largest"),
        "symmetric": ("inside", "asymmetric", "clipped bounds", "saturated short", "black short"),
        "whole_sum": ("inside", "asymmetric"),
        "low_only": ("asymmetric", "clipped bounds", "largest"),
        "swapped": ("inside", "asymmetric"),
        "sat_old": ("clipped bounds", "saturated short"),
        "sat_two_sided": ("clipped bounds", "saturated short"),
        "black_whole": ("clipped bounds", "black short"),
        "black_no_n0": ("clipped bounds", "black short"),
        "black_two_sided": ("clipped bounds",),
        "long_clipped": ("clipped long",),
        "off_ignored": ("on=False",),
        "x_long": ("inside", "asymmetric", "clipped bounds"),
    }

    def test_reference_passes(self):
        self.assertEqual(Checks(Reference("", False), floating=False).all(), [])
        self.assertEqual(Checks(Reference("", True), floating=True).all(), [])

    def test_faults_fail(self):
        for floating in (False, True):
            for fault, places in self.caught.items():
                failures = Checks(Reference(fault, floating), floating).all()
                for place in places:
                    self.assertTrue(any(f.startswith(place) for f in failures),
                                    "%s (float %s) not caught in %s: %s" % (fault, floating, place, failures))

    def test_rounded_entries_fail_the_float_checks(self):
        failures = Checks(Reference("rounded", True), floating=True).all()
        self.assertTrue(any(f.startswith("inside, halves") for f in failures), failures)

    def test_one_sided_float_disagrees(self):
        def one_sided(zl, zs, g, lt_long, lt_short, n):
            return Reference("one_sided", True).ghost(zl, zs, g, lt_long, lt_short, n)
        self.assertNotEqual(disagreement_failures(one_sided, ratios=((1024, 64),)), [])


if __name__ == "__main__":
    unittest.main()
