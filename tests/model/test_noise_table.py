import math
import os
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np

from filefish_model import fixed, floatmodel, noise

SCRIPT = os.path.join(ROOT, "model", "noise_table.py")
N_HEX = os.path.join(ROOT, "rtl", "gen", "n_default.hex")
G_HEX = os.path.join(ROOT, "rtl", "gen", "g_default.hex")

TOP = (1 << 18) - 1
STOP = 8192
LOW = 1 << 15

# Default table figures of the Noise table section: code, N[z]
DEFAULT_ENTRIES = ((0, 8552), (1, 145535), (2, 19550), (4, 9345), (16, 3524), (64, 1579),
                   (256, 741), (512, 504), (1022, 335), (1023, 334))


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT] + list(arguments), capture_output=True, text=True)


def data_lines(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if not line.startswith("//")]


# Packing of the two bounds
def reference_entry(above, below):
    """Unrounded entry from the bound above (A) and the bound below (B)."""
    if below >= LOW - 0.5:
        raise ValueError("B of 4 stops")
    if max(above, below) < LOW - 0.5:
        return max(above, below)
    return below + LOW * math.ceil((above - below) / LOW)


def packing_failures(pack, above, below):
    """Entries of pack against the rule, unrounded and rounded, and the two
    readings that the rule promises: V is B and N is A or less than 4 stops above."""
    above = np.asarray(above, dtype=np.float64)
    below = np.asarray(below, dtype=np.float64)
    try:
        got = np.asarray(pack(above, below), dtype=np.float64)
    except ValueError as error:
        return ["refused: %s" % error]
    want = np.array([reference_entry(a, b) for a, b in zip(above, below)])
    failures = []
    wrong = np.flatnonzero(np.abs(got - want) > 1e-6)
    if wrong.size:
        i = wrong[0]
        failures.append("%d entries differ, first A %.2f B %.2f gives %.2f, not %.2f"
                        % (wrong.size, above[i], below[i], got[i], want[i]))
    rounded = np.floor(got + 0.5).astype(np.int64)
    second = np.maximum(above, below) >= LOW - 0.5
    low = np.where(second, np.floor(below + 0.5), np.floor(np.maximum(above, below) + 0.5))
    wrong = np.flatnonzero(rounded % LOW != low)
    if wrong.size:
        failures.append("%d rounded entries lose B in their low bits, first A %.2f B %.2f gives %d"
                        % (wrong.size, above[wrong[0]], below[wrong[0]], rounded[wrong[0]]))
    wrong = np.flatnonzero((got < above) | (second & (got - above >= LOW)))
    if wrong.size:
        failures.append("%d entries fall below A or 4 stops past it, first A %.2f gives %.2f"
                        % (wrong.size, above[wrong[0]], got[wrong[0]]))
    return failures


def refusal_failures(pack):
    """B of 4 stops (32,767.5 and up) must be refused and B just under it packed."""
    failures = []
    for below in (LOW - 0.5, LOW, 5.0 * STOP):
        try:
            pack(np.array([0.0, 20.0 * STOP]), np.array([0.0, below]))
            failures.append("B of %.1f was packed" % below)
        except ValueError:
            pass
    try:
        pack(np.array([0.0, 20.0 * STOP]), np.array([0.0, LOW - 0.51]))
    except ValueError as error:
        failures.append("B of %.2f was refused: %s" % (LOW - 0.51, error))
    return failures


# Directed pairs (A, B): both below 4 stops either way round, 32,767.5 on either
# side, A a whole number of 4-stop steps above B, and the nominal code 1
DIRECTED = np.array([
    (1000.0, 3000.0), (3000.0, 1000.0), (0.0, 0.0), (2500.0, 2500.0),
    (LOW - 0.51, 0.0), (LOW - 0.5, 0.0), (LOW - 0.5, 100.0), (LOW - 0.4, 100.0), (LOW - 0.51, LOW - 0.51),
    (LOW + 1000.0, 1000.0), (LOW + 1000.5, 1000.0), (2.0 * LOW, 1000.0), (40000.0, LOW - 0.51),
    (14.644 * STOP, 14463.0), (31.0 * STOP, 3.5 * STOP), (7.0 * LOW, 0.0),
])


def random_bounds(seed):
    rng = np.random.default_rng(seed)
    below = rng.uniform(0.0, LOW - 0.5, 4000)
    above = np.where(rng.random(4000) < 0.5, rng.uniform(0.0, LOW, 4000), rng.uniform(0.0, 7.0 * LOW, 4000))
    return above, below


def nominal_bounds(fitted):
    """A and B of every code as the table generator hands them to pack."""
    with mock.patch.object(noise, "pack", wraps=noise.pack) as spy:
        table = noise.thresholds(fitted=fitted)
    above, below = spy.call_args[0]
    return np.asarray(above), np.asarray(below), table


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
    wrong = np.flatnonzero(np.abs(n_fixed % LOW - np.mod(n_float, LOW)) > 0.5)
    if wrong.size:
        failures.append("%d entries change their low bits by more than rounding, first %d: %d against %r"
                        % (wrong.size, wrong[0], n_fixed[wrong[0]], n_float[wrong[0]]))
    return failures


def hex_failures(path, table):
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
    differ = np.flatnonzero(values != np.asarray(table))
    return ["entry %d is %d, the model's %d" % (i, values[i], table[i]) for i in differ[:5]]


class PackingTest(unittest.TestCase):
    def test_directed_bounds(self):
        self.assertEqual(packing_failures(noise.pack, DIRECTED[:, 0], DIRECTED[:, 1]), [])
        self.assertEqual(np.floor(noise.pack(DIRECTED[13:14, 0], DIRECTED[13:14, 1]) + 0.5)[0], 145535)

    def test_random_bounds(self):
        for seed in (1, 2):
            self.assertEqual(packing_failures(noise.pack, *random_bounds(seed)), [])

    def test_refusal(self):
        self.assertEqual(refusal_failures(noise.pack), [])

    def test_checks_catch_wrong_packing(self):
        # the single bound, a raise that stops short of A, a first form up to
        # 32,768 and a packer that never refuses
        larger = lambda above, below: np.maximum(above, below)
        floor_raise = lambda above, below: np.where(
            np.maximum(above, below) < LOW - 0.5, np.maximum(above, below),
            below + LOW * np.floor((above - below) / LOW))
        first_to_32768 = lambda above, below: np.where(
            np.maximum(above, below) < LOW, np.maximum(above, below),
            below + LOW * np.ceil((above - below) / LOW))
        for bad in (larger, floor_raise, first_to_32768):
            self.assertNotEqual(packing_failures(bad, DIRECTED[:, 0], DIRECTED[:, 1]), [])
        self.assertNotEqual(packing_failures(larger, *random_bounds(1)), [])
        self.assertNotEqual(refusal_failures(larger), [])

    def test_script_refuses_a_sensor_with_b_of_4_stops(self):
        with tempfile.TemporaryDirectory() as scratch:
            out = os.path.join(scratch, "n.hex")
            result = run("--full-well", "3000", "--read-noise", "12", "--out", out)
            self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
            self.assertIn("code 1 can read 4.11 stops below its true level", result.stderr)
            self.assertFalse(os.path.exists(out))


class NominalTableTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.above, cls.below, cls.table = nominal_bounds(noise.knee_sensor())

    def test_bounds_of_the_nominal_sensor(self):
        self.assertEqual(self.above[0], 0.0)
        self.assertEqual(self.below[1023], 0.0)
        self.assertAlmostEqual(self.above[1] / STOP, 14.64, delta=0.005)
        self.assertAlmostEqual(self.below[1] / STOP, 1.77, delta=0.005)
        second = np.flatnonzero(np.maximum(self.above, self.below) >= LOW - 0.5)
        self.assertEqual(list(second), [1])

    def test_table_is_the_packed_bounds(self):
        self.assertEqual(packing_failures(lambda above, below: self.table, self.above, self.below), [])
        self.assertNotEqual(packing_failures(lambda above, below: np.maximum(self.above, self.below),
                                             self.above, self.below), [])

    def test_default_entries(self):
        for code, entry in DEFAULT_ENTRIES:
            self.assertEqual(fixed.N_DEFAULT[code], entry, "N[%d]" % code)
        self.assertAlmostEqual(fixed.N_DEFAULT[1] / STOP, 17.77, delta=0.005)
        self.assertAlmostEqual((fixed.N_DEFAULT[1] % LOW) / STOP, 1.77, delta=0.005)

    def test_largest_b_of_a_noisy_sensor(self):
        _, below, _ = nominal_bounds(noise.knee_sensor(full_well=4000.0, read_noise=10.0))
        self.assertEqual(int(np.argmax(below)), 1)
        self.assertAlmostEqual(below.max() / STOP, 3.55, delta=0.005)


class DefaultTableTest(unittest.TestCase):
    def test_shapes_and_rounding(self):
        self.assertIsInstance(fixed.N_DEFAULT, np.ndarray)
        self.assertIsInstance(floatmodel.N_DEFAULT, np.ndarray)
        self.assertEqual(rounding_failures(fixed.N_DEFAULT, floatmodel.N_DEFAULT), [])

    def test_rounding_check_catches_a_floor_and_a_lost_low_part(self):
        n_float = np.asarray(floatmodel.N_DEFAULT)
        self.assertNotEqual(rounding_failures(np.floor(n_float).astype(np.int64), n_float), [])
        shifted = n_float.copy()
        shifted[1] = fixed.N_DEFAULT[1] - fixed.N_DEFAULT[1] % LOW - 0.3
        self.assertTrue(any("low bits" in failure for failure in rounding_failures(fixed.N_DEFAULT, shifted)))

    def test_hex_file(self):
        self.assertEqual(hex_failures(N_HEX, fixed.N_DEFAULT), [])

    def test_hex_check_catches_a_changed_entry(self):
        with open(N_HEX) as handle:
            lines = handle.readlines()
        lines[300] = "%05x\n" % ((int(lines[300], 16) + 1) & TOP)
        with tempfile.TemporaryDirectory() as scratch:
            path = os.path.join(scratch, "n_default.hex")
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertEqual(len(hex_failures(path, fixed.N_DEFAULT)), 1)
            with open(path, "w") as handle:
                handle.writelines(lines[:-1])
            self.assertEqual(hex_failures(path, fixed.N_DEFAULT), ["1023 entries"])


class NoiseTableTest(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.out = os.path.join(self.scratch.name, "n.hex")

    def tearDown(self):
        self.scratch.cleanup()

    def write_g(self, lines):
        path = os.path.join(self.scratch.name, "g.hex")
        with open(path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        return path

    def refused(self, result, message):
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn(message, result.stderr)
        self.assertFalse(os.path.exists(self.out), "a file was written despite the error")

    # Nominal figures
    def test_nominal_figures_give_the_default_table(self):
        result = run("--full-well", "10000", "--read-noise", "2.5", "--out", self.out)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.out) as handle:
            written = handle.read().splitlines()
        self.assertEqual(len(written), 1024)
        self.assertEqual(written, data_lines(N_HEX))
        self.assertIn("    1    145535   17.766", result.stdout)

    def test_default_g_file_stays_within_two_codes_of_the_default(self):
        result = run("--g", G_HEX, "--full-well", "10000", "--read-noise", "2.5", "--out", self.out)
        self.assertEqual(result.returncode, 0, result.stderr)
        values = np.array([int(line, 16) for line in data_lines(self.out)])
        self.assertLessEqual(int(np.abs(values - fixed.N_DEFAULT).max()), 2)

    def test_sensor_figures_reach_the_table(self):
        nominal = noise.thresholds()
        noisier = noise.thresholds(fitted=noise.knee_sensor(read_noise=5.0))
        smaller = noise.thresholds(fitted=noise.knee_sensor(full_well=5000.0))
        self.assertTrue(np.all(noisier[2:] >= nominal[2:]))
        self.assertTrue(np.all(smaller[2:] >= nominal[2:]))
        self.assertGreater(noisier[16], 1.05 * nominal[16])
        self.assertGreater(smaller[16], 1.1 * nominal[16])

    # Bad inputs
    def test_short_g_file_is_refused(self):
        path = self.write_g(data_lines(G_HEX)[:1023])
        self.refused(run("--g", path, "--full-well", "10000", "--read-noise", "2.5", "--out", self.out),
                     "has 1023 entries, not 1024")

    def test_negative_read_noise_is_refused(self):
        self.refused(run("--full-well", "10000", "--read-noise", "-2.5", "--out", self.out),
                     "read noise must be a positive number")

    def test_g_line_that_is_not_hex_is_refused(self):
        lines = data_lines(G_HEX)
        lines[7] = "1g2z0"
        path = self.write_g(lines)
        self.refused(run("--g", path, "--gain", "7.8", "--read-noise", "2.5", "--out", self.out),
                     "line 8 is not a hex number")

    def test_g_that_does_not_rise_is_refused(self):
        lines = data_lines(G_HEX)
        lines[500] = lines[499]
        path = self.write_g(lines)
        self.refused(run("--g", path, "--gain", "7.8", "--read-noise", "2.5", "--out", self.out),
                     "g must rise from code 1 to 1023")

    def test_missing_scale_is_refused(self):
        self.refused(run("--read-noise", "2.5", "--out", self.out), "--full-well --gain is required")

    def test_negative_gain_is_refused(self):
        self.refused(run("--gain", "-7.8", "--read-noise", "2.5", "--out", self.out), "gain must be a positive number")


if __name__ == "__main__":
    unittest.main()
