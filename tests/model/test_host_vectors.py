import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import numpy as np

from filefish_model import channel, fixed, scenes, vectors

import host_vectors

GEOM = fixed.SHORT


def inputs(live):
    scene = scenes.load("plate_low_sun")
    frames = []
    for frame, flag in enumerate(live):
        zl, zs, _ = scenes.render_frame(scene, GEOM, frame, 1, 1536, 16, 90 + frame)
        frames.append(channel.FrameInput(zl, zs, 1, 1536, 16, flag))
    return frames


class TableSwapTest(unittest.TestCase):
    def test_no_swap_is_the_old_run(self):
        frames = inputs([True, True, True])
        old = list(channel.run(frames, GEOM, fixed))
        new = list(channel.run(frames, GEOM, fixed, g_swaps={}))
        for a, b in zip(old, new):
            self.assertTrue(np.array_equal(a["out"], b["out"]))
            self.assertTrue(np.array_equal(a["x"], b["x"]))

    def test_swap_takes_effect_at_its_frame(self):
        frames = inputs([True, True, True])
        table = host_vectors.shifted_table()
        plain = list(channel.run(frames, GEOM, fixed))
        swapped = list(channel.run(frames, GEOM, fixed, g_swaps={1: table}))
        self.assertTrue(np.array_equal(plain[0]["x"], swapped[0]["x"]))
        self.assertTrue(np.array_equal(swapped[1]["x"], fixed.merge(
            frames[1].zl, frames[1].zs, table, fixed.log_time(1536), fixed.log_time(16), fixed.N_DEFAULT)))
        self.assertFalse(np.array_equal(plain[1]["x"], swapped[1]["x"]))
        self.assertIs(swapped[2]["g"], table)

    def test_swap_in_a_lost_frame_stays(self):
        frames = inputs([True, False, True])
        table = host_vectors.shifted_table()
        results = list(channel.run(frames, GEOM, fixed, g_swaps={1: table}))
        self.assertIs(results[1]["g"], table)
        self.assertTrue(np.array_equal(results[2]["x"], fixed.merge(
            frames[2].zl, frames[2].zs, table, fixed.log_time(1536), fixed.log_time(16), fixed.N_DEFAULT)))

    def test_every_entry_differs(self):
        table = host_vectors.shifted_table()
        self.assertEqual(table.shape, (1024,))
        self.assertTrue(np.all(table != fixed.G_DEFAULT))
        self.assertLess(int(table.max()), 1 << 18)


class CaseFileTest(unittest.TestCase):
    def test_gtable_dropout_files(self):
        with tempfile.TemporaryDirectory() as directory:
            host_vectors.write_case(directory, "gtable_dropout", 3, GEOM)
            with open(os.path.join(directory, "host.txt")) as handle:
                self.assertEqual(handle.read(), "gtable 1 1\n")
            table = vectors.read_hex(os.path.join(directory, "ch1_g.hex"), 5)
            self.assertTrue(np.array_equal(table, host_vectors.shifted_table()))
            rows = vectors.read_frames(os.path.join(directory, "ch1_frames.txt"))
            self.assertEqual([row[3] for row in rows], [vectors.LIVE, vectors.STOP, vectors.LIVE])
            lograd = vectors.read_hex(os.path.join(directory, "ch1_lograd.hex"), 5)
            self.assertEqual(lograd.size, 3 * GEOM.width * GEOM.height)

            # The cut frame is merged with the new table, the other channels as in the model case
            inputs_1, results_1 = vectors.run_channel("dropout", 1, 3, GEOM)
            cut = fixed.merge(inputs_1[1].zl, inputs_1[1].zs, table, fixed.log_time(inputs_1[1].t_long),
                              fixed.log_time(inputs_1[1].t_short), fixed.N_DEFAULT)
            self.assertFalse(np.array_equal(cut, results_1[1]["x"]))
            frame_1 = lograd.reshape(3, -1)[1]
            frame_0 = lograd.reshape(3, -1)[0]
            self.assertTrue(np.array_equal(frame_0, results_1[0]["x"].ravel()))
            self.assertTrue(np.array_equal(frame_1, cut.ravel()))
            out_0 = vectors.read_hex(os.path.join(directory, "ch0_out.hex"), 3)
            _, results_0 = vectors.run_channel("dropout", 0, 3, GEOM)
            self.assertTrue(np.array_equal(out_0, np.concatenate([r["out"].ravel() for r in results_0])))

    def test_swap_after_the_last_frame_is_refused(self):
        with tempfile.TemporaryDirectory() as directory:
            with self.assertRaises(ValueError):
                host_vectors.write_case(directory, "gtable", 2, GEOM)


if __name__ == "__main__":
    unittest.main()
