"""One channel over a frame sequence, with the frame-to-frame curve rules."""

from typing import NamedTuple

import numpy as np

from . import fixed


class FrameInput(NamedTuple):
    zl: np.ndarray
    zs: np.ndarray
    k: int
    t_long: int
    t_short: int
    live: bool


def schedule(on, index, state):
    """Test state of frame index under an on schedule (see run)."""
    if on is None:
        return True
    if isinstance(on, dict):
        return bool(on.get(index, state))
    if isinstance(on, (bool, np.bool_)):
        return bool(on)
    return bool(on[index])


def run(frames, geom, model=fixed, regs=None, g=None, g_swaps=None, n=None, n_swaps=None, on=None):
    """Yield one result dict per input frame.

    Frame f is tone-mapped with the curves built from frame f-1 if that frame was
    live, and with the curves in use before otherwise. The curves after reset come
    from the default statistics registers. A frame that is not live gives zero output
    and no statistics.

    g_swaps maps a frame index to the response table that is swapped in at that
    frame's start, live or not, as a host table load does. n_swaps does the same
    for the noise table of the ghost test. Each result holds the tables its frame
    was merged with.

    on is the ghost test state per frame: None (on in every frame, as after reset),
    a bool for every frame, a sequence with one entry per frame, or a dict that maps
    a frame index to the state taken at that frame's start and kept after it.
    """
    regs = dict(fixed.REGISTERS if regs is None else regs)
    local = bool(regs["TONE_CTRL"] & 1)
    table = model.G_DEFAULT if g is None else g
    noise_table = model.N_DEFAULT if n is None else n
    swaps = {} if g_swaps is None else g_swaps
    noise_swaps = {} if n_swaps is None else n_swaps
    curves = model.default_curves(regs, geom, local)
    ghost_on = True

    for index, frame in enumerate(frames):
        table = swaps.get(index, table)
        noise_table = noise_swaps.get(index, noise_table)
        ghost_on = schedule(on, index, ghost_on)
        if not frame.live:
            blank = np.zeros((geom.height, geom.width), dtype=np.uint16)
            yield {"live": False, "out": blank, "x": None, "luma": None, "curves": curves,
                   "clamp_count": 0, "stats": None, "exposure": (frame.t_long, frame.t_short),
                   "g": table, "n": noise_table, "ghost_on": ghost_on, "ghost_count": 0}
            continue

        lt_long = model.log_time(frame.t_long)
        lt_short = model.log_time(frame.t_short)
        x = model.merge(frame.zl, frame.zs, table, lt_long, lt_short, noise_table, ghost_on)
        ghost_count = 0
        if ghost_on:
            ghost_count = int(np.count_nonzero(model.ghost(frame.zl, frame.zs, table, lt_long, lt_short,
                                                           noise_table)))
        luma = model.quad_luma(x)
        detail = model.tone_map_detail(x, luma, curves, regs, geom, local)
        stats = model.frame_stats(x, luma, frame.zl, frame.zs, geom)
        exposure = model.exposure_update(stats, frame.t_long, frame.t_short, regs, geom)
        yield {"live": True, "out": detail["out"], "o": detail["o"], "lout": detail["lout"],
               "x": x, "luma": luma, "curves": curves, "clamp_count": detail["clamp_count"],
               "stats": stats, "exposure": exposure, "g": table, "n": noise_table,
               "ghost_on": ghost_on, "ghost_count": ghost_count}
        curves = model.build_curves(stats, regs, geom, local)
