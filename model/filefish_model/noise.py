"""Noise thresholds N[z] of the ghost test, for the nominal or a fitted sensor."""

import functools
import math
from typing import NamedTuple

import numpy as np

from . import sensor

# Multiple of the noise, fixed by gen_tables.py --fit-m
M_DEFAULT = 2.75

# Largest exposure ratio the builder can set at full size: the long time at
# LIMIT = min(65535, 16 * VTOTAL) = 25,600 and the short time at 1.
RATIO_MAX = 25600

# A grid of 1/32 stop keeps N within 0.8 LSB of a grid four times finer
STEPS_PER_STOP = 32
N_MAX = (1 << 18) - 1

# The low 15 bits of an entry bound how far its code can read below the true
# level, so that bound must stay under 4 stops
LOW_BITS = 15
LOW_SPAN = 1 << LOW_BITS


class Sensor(NamedTuple):
    """Figures of one sensor, with charge in electrons and g on its U5.13 scale."""
    scale: float        # charge at relative exposure 1, where g reads LOG_OFFSET stops
    read_noise: float
    g: np.ndarray       # g(z) as the merge reads it, z = 0..1023
    edges: np.ndarray   # charge at which the code steps from z - 1 to z, z = 1..1023
    lowest: float       # charge at code 1
    top: float          # charge at code 1023


def knee_sensor(full_well=sensor.FULL_WELL, read_noise=sensor.READ_NOISE):
    """The renderer's soft-knee response, scaled to the given full well."""
    check_positive(full_well=full_well, read_noise=read_noise)
    full_well = float(full_well)
    z = np.arange(1, sensor.Z_MAX + 1, dtype=np.float64)
    return Sensor(full_well, float(read_noise), 8192.0 * sensor.log_exposure(np.arange(sensor.Z_MAX + 1)),
                  full_well * sensor.inverse_response((z - 0.5) / sensor.Z_MAX),
                  full_well * float(sensor.inverse_response(1.0 / sensor.Z_MAX)),
                  full_well * float(sensor.inverse_response(1.0)))


def table_sensor(g, read_noise, full_well=None, gain=None):
    """A sensor whose response is a host g table (1,024 entries in U5.13).

    The charge scale comes from the full well (charge at code 1023) or from the
    conversion gain near black (charge at code 1). Code 0 stands for no charge,
    whatever g[0] holds, and each code edge lies halfway between the charges of
    its two codes.
    """
    g = np.asarray(g)
    if g.shape != (sensor.Z_MAX + 1,):
        raise ValueError("g has %d entries, not %d" % (g.size, sensor.Z_MAX + 1))
    if g.min() < 0 or g.max() > N_MAX:
        raise ValueError("g entries must lie in 0..%d" % N_MAX)
    rise = np.diff(g[1:])
    if np.any(rise <= 0):
        z = int(np.flatnonzero(rise <= 0)[0]) + 2
        raise ValueError("g must rise from code 1 to 1023, but g[%d] = %d after g[%d] = %d"
                         % (z, g[z], z - 1, g[z - 1]))
    if (full_well is None) == (gain is None):
        raise ValueError("give exactly one of the full well and the conversion gain")
    check_positive(read_noise=read_noise, full_well=full_well, gain=gain)

    relative = np.exp2(g.astype(np.float64) / 8192.0 - sensor.LOG_OFFSET)
    relative[0] = 0.0
    scale = float(full_well) / relative[-1] if gain is None else float(gain) / relative[1]
    charge = scale * relative
    return Sensor(scale, float(read_noise), g.astype(np.float64), 0.5 * (charge[:-1] + charge[1:]),
                  float(charge[1]), float(charge[-1]))


def check_positive(**figures):
    for name, value in figures.items():
        if value is not None and not (math.isfinite(value) and value > 0):
            raise ValueError("%s must be a positive number, not %r" % (name.replace("_", " "), value))


NOMINAL = knee_sensor()


def tail(m):
    """One-sided Gaussian tail Q(m)."""
    return 0.5 * math.erfc(m / math.sqrt(2.0))


def _normal_cdf(x):
    # Complementary error function with a fractional error below 1.2e-7, since
    # numpy has none
    z = np.abs(x) / math.sqrt(2.0)
    t = 1.0 / (1.0 + 0.5 * z)
    poly = -z * z - 1.26551223 + t * (1.00002368 + t * (0.37409196 + t * (0.09678418 + t * (
        -0.18628806 + t * (0.27886807 + t * (-1.13520398 + t * (1.48851587 + t * (
            -0.82215223 + t * 0.17087277))))))))
    upper = 0.5 * t * np.exp(poly)
    return np.where(x >= 0, 1.0 - upper, upper)


def code_edges(fitted=NOMINAL):
    """Charge in electrons at which the code steps from z - 1 to z, for z = 1..1023."""
    return fitted.edges.copy()


def lowest_exposure(ratio=RATIO_MAX, fitted=NOMINAL):
    """Mean charge of a short pixel whose long pixel sits at code 1, at the given ratio."""
    return fitted.lowest / ratio


def charge_quantiles(mu, probabilities, read_noise=sensor.READ_NOISE):
    """Quantiles of Poisson(mu) electrons plus Gaussian read noise, one row per probability."""
    mu = np.asarray(mu, dtype=np.float64)
    sigma = read_noise

    # Poisson terms of every mu, flattened
    reach = 9.0 * np.sqrt(mu) + 12.0
    first = np.maximum(0, np.floor(mu - reach)).astype(np.int64)
    last = np.ceil(mu + reach).astype(np.int64)
    counts = last - first + 1
    owner = np.repeat(np.arange(mu.size), counts)
    starts = np.concatenate(([0], np.cumsum(counts)[:-1]))
    n = (np.arange(counts.sum()) - np.repeat(starts, counts) + first[owner]).astype(np.float64)
    log_factorial = np.array([math.lgamma(k + 1.0) for k in range(int(last.max()) + 1)])
    weight = np.exp(n * np.log(mu[owner]) - mu[owner] - log_factorial[n.astype(np.int64)])

    def cdf(e):
        return np.add.reduceat(weight * _normal_cdf((e[owner] - n) / sigma), starts)

    rows = []
    for probability in probabilities:
        low = first - 10.0 * sigma
        high = last + 10.0 * sigma
        for _ in range(48):
            middle = 0.5 * (low + high)
            below = cdf(middle) < probability
            low = np.where(below, middle, low)
            high = np.where(below, high, middle)
        rows.append(0.5 * (low + high))
    return np.array(rows)


def exposure_log(mu, fitted=NOMINAL):
    """log2 of a mean charge in U5.13, on the scale of g."""
    return 8192.0 * (np.log2(np.asarray(mu) / fitted.scale) + sensor.LOG_OFFSET)


@functools.lru_cache(maxsize=None)
def _nominal_table(m, ratio):
    return _table(m, ratio, NOMINAL)


def _table(m, ratio, fitted):
    p = tail(m)
    low_mu = lowest_exposure(ratio, fitted)
    steps = int(math.ceil(math.log2(2.0 * fitted.top / low_mu) * STEPS_PER_STOP))
    log_mu = math.log2(low_mu) + np.arange(steps + 1) / STEPS_PER_STOP
    lower, upper = charge_quantiles(np.exp2(log_mu), (p, 1.0 - p), fitted.read_noise)

    # Range of mu in whose central interval each code lies. Code z is in the
    # interval of mu when the upper quantile reaches its lower edge and the
    # lower quantile stays below its upper edge.
    edges = fitted.edges
    enter = np.interp(np.concatenate(([-np.inf], edges)), upper, log_mu)
    leave = np.interp(np.concatenate((edges, [np.inf])), lower, log_mu)

    g = fitted.g
    over = g - exposure_log(np.exp2(enter), fitted)
    under = exposure_log(np.exp2(leave), fitted) - g

    # A black code bounds the exposure from above and a saturated one from below,
    # so each keeps only the side that can make a still pixel a ghost.
    over[0] = 0.0
    under[-1] = 0.0
    return pack(np.maximum(over, 0.0), np.maximum(under, 0.0))


def pack(over, under):
    """Table entries from how far each code can read above and below the true level.

    An entry is the bound above, and its low 15 bits the bound below. Where both
    are under 4 stops the entry is the larger of the two; otherwise the bound
    above is raised to the next value whose low 15 bits equal the bound below.
    """
    worst = int(np.argmax(under))
    if under[worst] >= LOW_SPAN - 0.5:
        raise ValueError("code %d can read %.2f stops below its true level, beyond the %d stops "
                         "that the low bits of N carry" % (worst, under[worst] / 8192.0, LOW_SPAN // 8192))
    larger = np.maximum(over, under)
    raised = under + LOW_SPAN * np.ceil((over - under) / LOW_SPAN)
    table = np.where(larger < LOW_SPAN - 0.5, larger, raised)
    worst = int(np.argmax(table))
    if table[worst] >= N_MAX + 0.5:
        raise ValueError("code %d needs an entry of %.2f stops, beyond the %d stops of N"
                         % (worst, table[worst] / 8192.0, (N_MAX + 1) // 8192))
    return table


def low_part(table):
    """Bound below of each entry, for integer or unrounded tables alike."""
    return np.mod(table, LOW_SPAN)


def thresholds(m=M_DEFAULT, ratio=RATIO_MAX, fitted=None):
    """Unrounded N[z] in U5.13 units, z = 0..1023, for the nominal sensor unless one is given."""
    if fitted is None:
        return _nominal_table(float(m), int(ratio)).copy()
    return _table(float(m), int(ratio), fitted)


def still_ramp(pixels, ratio, rng, t_long=RATIO_MAX):
    """Raw codes of a still log-uniform radiance ramp over every long code with weight."""
    t_short = max(1, int(round(t_long / ratio)))
    edges = code_edges()
    low = edges[0] / sensor.FULL_WELL / t_long
    high = edges[-1] / sensor.FULL_WELL / t_long
    radiance = np.exp(rng.uniform(math.log(low), math.log(high), pixels))
    return sensor.expose(radiance, t_long, rng), sensor.expose(radiance, t_short, rng), t_long, t_short
