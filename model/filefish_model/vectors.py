"""Testbench vector cases and their file formats."""

import os

import numpy as np

from . import channel, fixed, scenes

CHANNELS = (
    {"scene": "plate_low_sun", "mirror": False},
    {"scene": "headlights_night", "mirror": False},
    {"scene": "neutral_highlight", "mirror": False},
    {"scene": "plate_low_sun", "mirror": True},
)

BASIC_K = (2, 0, 4, 1)
SWITCH_K = (0, 4, 1, 3, 2)
EXPOSURE_SCALE = (1.0, 0.5, 1.5, 0.75, 1.25)

# Frame states in the fourth column of chN_frames.txt. A frame in which the
# sensor stops or its lanes lose sync is compared up to the fault, but its
# statistics are incomplete, so it gives no new curves and no exposure pair.
# A broken frame lost one long half line at the receiver. The two lines of
# that quad row go out blank, every other line as in a live frame, and its
# statistics are incomplete as well.
LOST = 0
LIVE = 1
STOP = 2
UNLOCK = 3
BROKEN = 4

CASES = {
    "basic": {"frames": 4, "about": "constant k, a different one per channel"},
    "kswitch": {"frames": 5, "about": "k changes every frame (0, 4, 1, 3, 2 from a per-channel start)"},
    "dropout": {"frames": 5, "about": "sensor 1 stops in the middle frame and restarts in its blanking"},
    "lock": {"frames": 5, "about": "sensor 1 loses lane sync in the middle frame, clock running"},
    "exposure": {"frames": 5, "about": "frame 0 starts away from the scene's times, the loop takes over"},
}


def frame_plan(case, index, frames, geom):
    """(k, state) of every frame of one channel."""
    if case not in CASES:
        raise ValueError("unknown case %r" % case)
    plan = []
    for frame in range(frames):
        k = BASIC_K[index]
        state = LIVE
        if case == "kswitch":
            k = SWITCH_K[(frame + index) % len(SWITCH_K)]
        elif case == "dropout" and index == 1 and frame == frames // 2:
            state = STOP
        elif case == "lock" and index == 1 and frame == frames // 2:
            state = UNLOCK
        plan.append((k, state))
    return plan


def initial_times(case, index, geom):
    """(t_long, t_short) that the sensor applies to frame 0."""
    scene = scenes.load(CHANNELS[index]["scene"])
    t_long, t_short = scenes.exposure_times(scene, 0)
    if case == "exposure":
        scale = EXPOSURE_SCALE[(index + 1) % len(EXPOSURE_SCALE)]
        t_long = max(1, min(16 * geom.vtotal, int(round(t_long * scale))))
        t_short = max(1, min(0xFFFF, int(round(t_short / scale))))
    return t_long, t_short


def partial_frame(result, frame, geom):
    """Output of a frame cut by a fault, merged and tone-mapped as a live frame would be.

    Its ghost_count covers the whole rendered frame.
    """
    regs = fixed.REGISTERS
    local = bool(regs["TONE_CTRL"] & 1)
    table = result.get("g", fixed.G_DEFAULT)
    noise_table = result.get("n", fixed.N_DEFAULT)
    on = result.get("ghost_on", True)
    lt_long = fixed.log_time(frame.t_long)
    lt_short = fixed.log_time(frame.t_short)
    x = fixed.merge(frame.zl, frame.zs, table, lt_long, lt_short, noise_table, on)
    ghost_count = 0
    if on:
        ghost_count = int(np.count_nonzero(fixed.ghost(frame.zl, frame.zs, table, lt_long, lt_short,
                                                       noise_table)))
    luma = fixed.quad_luma(x)
    detail = fixed.tone_map_detail(x, luma, result["curves"], regs, geom, local)
    return dict(result, out=detail["out"], x=x, clamp_count=detail["clamp_count"], ghost_count=ghost_count)


def run_channel(case, index, frames, geom, plan=None):
    """Frame inputs and model results of one channel with exposure control in the loop.

    Frame f + 1 is rendered with the pair the model builds from frame f when
    frame f is live, and with frame f's own pair otherwise. plan, a (k, state)
    per frame, replaces the case's own.
    """
    setup = CHANNELS[index]
    scene = scenes.load(setup["scene"])
    if plan is None:
        plan = frame_plan(case, index, frames, geom)
    inputs = []
    results = []

    def source():
        t_long, t_short = initial_times(case, index, geom)
        for frame, (k, state) in enumerate(plan):
            if frame > 0:
                t_long, t_short = results[-1]["exposure"]
            seed = 7919 * (index + 1) + frame
            zl, zs, _ = scenes.render_frame(scene, geom, frame, k, t_long, t_short, seed, setup["mirror"])
            inputs.append(channel.FrameInput(zl, zs, k, t_long, t_short, state == LIVE))
            yield inputs[-1]

    for result in channel.run(source(), geom, fixed):
        state = plan[len(results)][1]
        if state in (STOP, UNLOCK, BROKEN):
            result = partial_frame(result, inputs[-1], geom)
        result["state"] = state
        results.append(result)
    return inputs, results


def _hex_lines(values, digits):
    values = np.asarray(values, dtype=np.int64).ravel()
    if values.size and (values.min() < 0 or values.max() >= 16 ** digits):
        raise ValueError("value out of range for %d hex digits" % digits)
    if digits <= 3:
        table = np.array(["%0*x" % (digits, v) for v in range(16 ** digits)])
        return "\n".join(table[values]) + "\n"
    return "".join("%0*x\n" % (digits, v) for v in values.tolist())


def write_channel(directory, index, inputs, results, geom):
    prefix = os.path.join(directory, "ch%d_" % index)
    with open(prefix + "frames.txt", "w") as handle:
        for frame, result in zip(inputs, results):
            handle.write("%x %x %x %x\n" % (frame.k, frame.t_long, frame.t_short, result["state"]))

    blank = np.zeros((geom.height, geom.width), dtype=np.int64)
    with open(prefix + "raw.hex", "w") as raw, open(prefix + "lograd.hex", "w") as lograd, \
            open(prefix + "out.hex", "w") as out:
        for frame, result in zip(inputs, results):
            raw.write(_hex_lines(frame.zl, 3))
            raw.write(_hex_lines(frame.zs, 3))
            lograd.write(_hex_lines(result["x"] if result["x"] is not None else blank, 5))
            out.write(_hex_lines(result["out"], 3))


def state_string(results):
    return "".join(str(result["state"]) for result in results)


def write_case(directory, case, frames, geom):
    os.makedirs(directory, exist_ok=True)
    summary = []
    for index, setup in enumerate(CHANNELS):
        inputs, results = run_channel(case, index, frames, geom)
        write_channel(directory, index, inputs, results, geom)
        summary.append((index, setup, inputs, results))

    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("geometry %s %d x %d, %d x %d tiles\n"
                     % (geom.name, geom.width, geom.height, geom.tiles_x, geom.tiles_y))
        handle.write("case %s: %s, %d frames\n" % (case, CASES[case]["about"], frames))
        handle.write("cases %s\n" % " ".join(sorted(CASES)))
        for index, setup, inputs, results in summary:
            handle.write("ch%d scene %s%s\n" % (index, setup["scene"], " mirrored" if setup["mirror"] else ""))
            for number, (frame, result) in enumerate(zip(inputs, results)):
                handle.write("  frame %d k %d t_long %d t_short %d state %d clamped %d ghost %d next exposure %d %d\n"
                             % (number, frame.k, frame.t_long, frame.t_short, result["state"],
                                result["clamp_count"], result["ghost_count"], result["exposure"][0],
                                result["exposure"][1]))
    return summary


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//") or not text:
                continue
            if len(text) != digits:
                raise ValueError("%s line %d: %r is not %d hex digits" % (path, number, text, digits))
            values.append(int(text, 16))
    return np.array(values, dtype=np.int64)


def read_frames(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError("%s line %d: expected k t_long t_short state" % (path, number))
            rows.append(tuple(int(field, 16) for field in fields))
    return rows
