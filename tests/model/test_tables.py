import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np

from filefish_model import fixed, vectors

GEN = os.path.join(ROOT, "rtl", "gen")


class TableTest(unittest.TestCase):
    def test_generated_files_are_current(self):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_tables.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_check_mode_catches_a_stale_file(self):
        import tempfile
        with tempfile.TemporaryDirectory() as scratch:
            script = os.path.join(ROOT, "model", "gen_tables.py")
            subprocess.run([sys.executable, script, "--out", scratch], check=True, capture_output=True)
            path = os.path.join(scratch, "exp_dif.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[5] = "000\n"
            with open(path, "w") as handle:
                handle.writelines(lines)
            result = subprocess.run([sys.executable, script, "--out", scratch, "--check"],
                                    capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("exp_dif.hex", result.stdout)

    def test_file_sizes_and_widths(self):
        for name, entries, digits in (("g_default.hex", 1024, 5), ("n_default.hex", 1024, 5), ("log_tbl.hex", 65, 4),
                                      ("exp_tbl.hex", 256, 5), ("exp_dif.hex", 256, 3),
                                      ("sp_tbl.hex", 257, 4)):
            values = vectors.read_hex(os.path.join(GEN, name), digits)
            self.assertEqual(len(values), entries, name)

    def test_table_contents(self):
        self.assertEqual(fixed.LOG_TBL[0], 0)
        self.assertEqual(fixed.LOG_TBL[64], 8192)
        self.assertEqual(fixed.SP_TBL[0], 8192)
        self.assertEqual(fixed.SP_TBL[256], 0)
        self.assertEqual(fixed.EXP_TBL[0], 1 << 17)
        self.assertEqual(fixed.EXP_TBL[256], 1 << 18)
        self.assertLess(fixed.EXP_TBL[255], 1 << 18)
        self.assertLessEqual(fixed.EXP_DIF.max(), 709)
        self.assertTrue(np.all(np.diff(fixed.SP_TBL) <= 0))

    def test_default_response_table(self):
        g = fixed.G_DEFAULT
        self.assertEqual(g[0], g[1])
        self.assertEqual(g[1023], 28 * 8192)
        self.assertTrue(np.all(np.diff(g[1:]) > 0))
        self.assertLess(g.max(), 1 << 18)
        self.assertGreaterEqual(g.min(), 0)


if __name__ == "__main__":
    unittest.main()
