import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np

from filefish_model import fixed, noise

SCRIPT = os.path.join(ROOT, "model", "noise_table.py")
N_HEX = os.path.join(ROOT, "rtl", "gen", "n_default.hex")
G_HEX = os.path.join(ROOT, "rtl", "gen", "g_default.hex")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT] + list(arguments), capture_output=True, text=True)


def data_lines(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if not line.startswith("//")]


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
        self.assertIn("    1    119962   14.644", result.stdout)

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
