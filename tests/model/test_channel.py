import os
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import numpy as np

from filefish_model import channel, check, fixed, scenes, vectors

import tb_vectors

GEOM = fixed.SHORT
REGS = fixed.REGISTERS


def sequence(live):
    scene = scenes.load("plate_low_sun")
    frames = []
    for frame, flag in enumerate(live):
        zl, zs, _ = scenes.render_frame(scene, GEOM, frame, 1, 1536, 16, 70 + frame)
        frames.append(channel.FrameInput(zl, zs, 1, 1536, 16, flag))
    return list(channel.run(frames, GEOM, fixed))


def same_curves(a, b):
    return (a["base"] == b["base"] and a["shift"] == b["shift"]
            and np.array_equal(a["knots"], b["knots"]) and np.array_equal(a["means"], b["means"]))


class FrameRuleTest(unittest.TestCase):
    def test_dropout_keeps_previous_curves(self):
        results = sequence([True, True, False, True, True])
        default = fixed.default_curves(REGS, GEOM, True)
        self.assertTrue(same_curves(results[0]["curves"], default))
        built = fixed.build_curves(results[1]["stats"], REGS, GEOM, True)
        self.assertTrue(same_curves(results[2]["curves"], built))
        self.assertTrue(same_curves(results[3]["curves"], built))
        self.assertFalse(same_curves(results[4]["curves"], built))
        self.assertEqual(int(results[2]["out"].max()), 0)
        self.assertIsNone(results[2]["stats"])

    def test_first_live_frame_uses_default_curves(self):
        results = sequence([False, True, True])
        self.assertTrue(same_curves(results[1]["curves"], fixed.default_curves(REGS, GEOM, True)))
        self.assertFalse(same_curves(results[2]["curves"], results[1]["curves"]))


class SceneTest(unittest.TestCase):
    def test_contrast_and_motion(self):
        for name in scenes.scene_names():
            scene = scenes.load(name)
            rows = np.arange(GEOM.height, dtype=np.float64)
            first, _ = scenes.radiance(scene, GEOM, rows)
            later, _ = scenes.radiance(scene, GEOM, rows + 2 * GEOM.vtotal)
            self.assertGreater(first.max() / first.min(), 10000, name)
            self.assertGreater(np.count_nonzero(np.abs(later / first - 1) > 0.5), 100, name)

    def test_green_is_brightest_on_neutral(self):
        gains = np.log2(fixed.sensor.CHANNEL_GAIN)
        mean = (gains[0] + 2 * gains[1] + gains[2]) / 4
        self.assertAlmostEqual(gains[1] - mean, 0.4, places=6)


class VectorTest(unittest.TestCase):
    def test_round_trip(self):
        with tempfile.TemporaryDirectory() as directory:
            summary = vectors.write_case(directory, "dropout", 3, GEOM)
            pixels = GEOM.width * GEOM.height
            outputs = []
            for index, setup, inputs, results in summary:
                prefix = os.path.join(directory, "ch%d_" % index)
                plan = vectors.read_frames(prefix + "frames.txt")
                self.assertEqual(plan, [(f.k, f.t_long, f.t_short, r["state"]) for f, r in zip(inputs, results)])
                raw = vectors.read_hex(prefix + "raw.hex", 3).reshape(3, 2, GEOM.height, GEOM.width)
                lograd = vectors.read_hex(prefix + "lograd.hex", 5).reshape(3, GEOM.height, GEOM.width)
                out = vectors.read_hex(prefix + "out.hex", 3).reshape(3, GEOM.height, GEOM.width)
                self.assertEqual(out.size, 3 * pixels)
                for frame, (given, result) in enumerate(zip(inputs, results)):
                    check.require_equal("raw long", given.zl, raw[frame, 0])
                    check.require_equal("raw short", given.zs, raw[frame, 1])
                    check.require_equal("out", result["out"], out[frame])
                    check.require_equal("lograd", result["x"], lograd[frame])
                    self.assertGreater(int(out[frame].max()), 0)
                outputs.append(out)
            self.assertEqual([p[3] for p in vectors.read_frames(os.path.join(directory, "ch1_frames.txt"))],
                             [vectors.LIVE, vectors.STOP, vectors.LIVE])
            for a in range(4):
                for b in range(a + 1, 4):
                    self.assertFalse(np.array_equal(outputs[a], outputs[b]), (a, b))
            with open(os.path.join(directory, "case.txt")) as handle:
                self.assertTrue(handle.readline().startswith("geometry short"))

    def test_exposure_loop(self):
        for case in ("basic", "dropout", "lock", "exposure"):
            for index in range(4):
                inputs, results = vectors.run_channel(case, index, 4, GEOM)
                self.assertEqual((inputs[0].t_long, inputs[0].t_short), vectors.initial_times(case, index, GEOM))
                for frame in range(1, 4):
                    before = inputs[frame - 1]
                    if results[frame - 1]["state"] == vectors.LIVE:
                        expect = fixed.exposure_update(results[frame - 1]["stats"], before.t_long,
                                                       before.t_short, REGS, GEOM)
                    else:
                        expect = (before.t_long, before.t_short)
                    self.assertEqual((inputs[frame].t_long, inputs[frame].t_short), expect, (case, index, frame))
        _, results = vectors.run_channel("basic", 0, 3, GEOM)
        self.assertNotEqual(results[0]["exposure"], results[1]["exposure"])

    def test_cut_frame(self):
        """A frame cut by a fault is compared as live but leaves curves and times alone."""
        for case, state in (("dropout", vectors.STOP), ("lock", vectors.UNLOCK)):
            inputs, results = vectors.run_channel(case, 1, 5, GEOM)
            self.assertEqual([r["state"] for r in results], [1, 1, state, 1, 1])
            cut = results[2]
            self.assertIsNone(cut["stats"])
            self.assertTrue(same_curves(cut["curves"], results[3]["curves"]))
            self.assertEqual((inputs[3].t_long, inputs[3].t_short), (inputs[2].t_long, inputs[2].t_short))
            live = list(channel.run([f._replace(live=True) for f in inputs[:3]], GEOM, fixed))
            check.require_equal("cut frame output", live[2]["out"], cut["out"])
            self.assertFalse(same_curves(live[2]["curves"], fixed.default_curves(REGS, GEOM, True)))

    def test_broken_frame(self):
        """tb_vectors.py bad_start blanks the quad row of slot 44 and keeps curves and times."""
        plan, rows = tb_vectors.plan_channel("bad_start", 0, 3, GEOM)
        self.assertEqual([state for _, state in plan], [vectors.LIVE, vectors.BROKEN, vectors.LIVE])
        self.assertEqual(rows, (44, 45))
        self.assertEqual(tb_vectors.plan_channel("bad_start", 2, 3, GEOM)[1], ())
        with tempfile.TemporaryDirectory() as directory:
            summary = tb_vectors.write_planned(directory, "bad_start", 3, GEOM)
            inputs, results = summary[0][2], summary[0][3]
            out = vectors.read_hex(os.path.join(directory, "ch0_out.hex"), 3).reshape(3, GEOM.height, GEOM.width)
        self.assertTrue(np.all(out[1, 44:46] == 0))
        self.assertTrue(np.any(out[1, 43] > 0))
        self.assertTrue(same_curves(results[1]["curves"], results[2]["curves"]))
        self.assertEqual((inputs[2].t_long, inputs[2].t_short), (inputs[1].t_long, inputs[1].t_short))
        live = list(channel.run([f._replace(live=True) for f in inputs[:2]], GEOM, fixed))
        check.require_equal("rows of the broken frame", live[1]["out"][:44], out[1, :44])

    def test_bad_pair_plan(self):
        """tb_vectors.py both_bad blanks the quad rows of long line S and short line S - k."""
        expected = {0: (3, (62, 63, 60, 61)), 1: (3, (12, 13, 10, 11)), 2: (4, (82, 83, 78, 79)),
                    3: (3, (56, 57, 54, 55))}
        for index, (k, rows) in expected.items():
            plan, planned_rows = tb_vectors.plan_channel("both_bad", index, 3, GEOM)
            self.assertEqual(plan, [(k, vectors.LIVE), (k, vectors.BROKEN), (k, vectors.LIVE)])
            self.assertEqual(planned_rows, rows)

    def test_reader_rejects_a_bad_line(self):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "bad.hex")
            with open(path, "w") as handle:
                handle.write("3ff\n12\n")
            with self.assertRaises(ValueError):
                vectors.read_hex(path, 3)

    def test_k_plans(self):
        basic = [vectors.frame_plan("basic", c, 4, GEOM)[0][0] for c in range(4)]
        self.assertEqual(len(set(basic)), 4)
        switch = [plan[0] for plan in vectors.frame_plan("kswitch", 0, 5, GEOM)]
        self.assertEqual(switch, [0, 4, 1, 3, 2])
        with self.assertRaises(ValueError):
            vectors.frame_plan("nothing", 0, 3, GEOM)


if __name__ == "__main__":
    unittest.main()
