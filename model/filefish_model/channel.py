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


def run(frames, geom, model=fixed, regs=None, g=None, g_swaps=None):
    """Yield one result dict per input frame.

    Frame f is tone-mapped with the curves built from frame f-1 if that frame was
    live, and with the curves in use before otherwise. The curves after reset come
    from the default statistics registers. A frame that is not live gives zero output
    and no statistics.

    g_swaps maps a frame index to the response table that is swapped in at that
    frame's start, live or not, as a host table load does. Each result holds the
    table its frame was merged with.
    """
    regs = dict(fixed.REGISTERS if regs is None else regs)
    local = bool(regs["TONE_CTRL"] & 1)
    table = model.G_DEFAULT if g is None else g
    swaps = {} if g_swaps is None else g_swaps
    curves = model.default_curves(regs, geom, local)

    for index, frame in enumerate(frames):
        table = swaps.get(index, table)
        if not frame.live:
            blank = np.zeros((geom.height, geom.width), dtype=np.uint16)
            yield {"live": False, "out": blank, "x": None, "luma": None, "curves": curves,
                   "clamp_count": 0, "stats": None, "exposure": (frame.t_long, frame.t_short),
                   "g": table}
            continue

        x = model.merge(frame.zl, frame.zs, table, model.log_time(frame.t_long),
                        model.log_time(frame.t_short))
        luma = model.quad_luma(x)
        detail = model.tone_map_detail(x, luma, curves, regs, geom, local)
        stats = model.frame_stats(x, luma, frame.zl, frame.zs, geom)
        exposure = model.exposure_update(stats, frame.t_long, frame.t_short, regs, geom)
        yield {"live": True, "out": detail["out"], "o": detail["o"], "lout": detail["lout"],
               "x": x, "luma": luma, "curves": curves, "clamp_count": detail["clamp_count"],
               "stats": stats, "exposure": exposure, "g": table}
        curves = model.build_curves(stats, regs, geom, local)
