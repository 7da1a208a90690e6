filefish-hdr specification
==========================

filefish-hdr takes four 2048 x 1536 Bayer sensors, each sending a long and a
short exposure line-interleaved, and produces four 12-bit tone-mapped Bayer
streams for the host. Each channel merges its two exposures into log radiance,
collects statistics, and tone-maps with curves that a shared builder makes from
the previous frame. A trigger capture keeps eight log-radiance frames of one
channel in SDRAM for the host to read over QSPI.

This document is the reference for the RTL, the bit-exact model and the
testbench. Ports, registers and link formats are in the interface
specification (``interface.rst``). Pins and clocks are in ``pins.rst`` and
``clocks.rst``.


Frame geometry
--------------

Every figure below is a parameter of the RTL and of the model. The product
uses the full set. The short set exists so that the top-level testbench can run
several frames in minutes; it keeps every structure of the full design.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Short
     - Meaning
   * - ``WIDTH``
     - 2048
     - 256
     - active pixels per line
   * - ``HEIGHT``
     - 1536
     - 96
     - active lines per frame
   * - ``HTOTAL``
     - 2200
     - 400
     - clk_pix cycles per line (one line of each exposure)
   * - ``VTOTAL``
     - 1600
     - 120
     - line slots per frame
   * - ``TILES_X`` x ``TILES_Y``
     - 16 x 12
     - 8 x 6
     - tile grid
   * - ``TILE_QX_LOG2``, ``TILE_QY_LOG2``
     - 6, 6
     - 4, 3
     - tile size in quads (a quad is 2 x 2 pixels)

The tile grid must cover the frame exactly, so ``TILES_X << (TILE_QX_LOG2+1)``
equals ``WIDTH`` and ``TILES_Y << (TILE_QY_LOG2+1)`` equals ``HEIGHT``.

A line is ``HTOTAL`` pixel clocks (20.833 us at full size). In one line the
sensor sends one half line of the leading (long) exposure and then one half
line of the trailing (short) exposure. The sensor's line slot ``n`` carries
long line ``n`` and short line ``n - k``, where the offset ``k`` is 0 to 4 and
fixed within a frame. Slots ``HEIGHT`` to ``VTOTAL - 1`` are vertical blanking
for the long exposure. The short exposure's blanking is shifted by ``k``.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - raw pixel ``z``
     - unsigned 10 bits
     - 0 is black, 1023 is saturated
   * - log radiance in the pixel path
     - U5.13, 18 bits
     - one LSB is 1/8192 stop
   * - log radiance captured in SDRAM
     - U5.11, 16 bits
     - ``min(65535, (x + 2) >> 2)`` of the U5.13 value
   * - exposure time ``T``
     - unsigned 16 bits
     - units of 1/16 line (1.302 us at full size), 0 read as 1
   * - response table ``g[z]``
     - U5.13, 1,024 entries
     - log2 of relative exposure plus 28 stops
   * - curve knot
     - U12.2, 14 bits
     - display code times four
   * - output pixel
     - unsigned 12 bits
     - clamped to 4095

We carry U5.13 in the pixel path because one U5.11 step is 1.39 output codes
near full scale. Rounding the pixel, the quad luma, the knots and the output
in series at U5.11 leaves about 17% of bright pixels more than one code off
the floating-point result. At U5.13 each rounding costs at most 0.17 code.

All shifts of signed values are arithmetic (floor). Integer division ``//``
is floor division of non-negative operands unless stated.


Radiance merge
--------------

The merge follows the weighted average of Debevec's method as used in *Smart
camera design for realtime high dynamic range imaging*, Section III-C
(equation 3), in log2 instead of ln, over the two exposures of each pixel.

Exposure log time
~~~~~~~~~~~~~~~~~

Each exposure's applied time ``T`` comes in the line header. The merge latches
``T`` from the header of the exposure's first active line (frame start flag)
and uses it for the whole frame of that exposure. Its log is ``lt =
log2_fx(T)`` in U5.13::

    e   = index of the most significant one of T        (0..15)
    m   = (T << (15 - e)) & 0x7fff                      (15-bit fraction)
    i   = m >> 9 ;  r = m & 0x1ff
    lt  = (e << 13) + LOG_TBL[i] + (((LOG_TBL[i+1] - LOG_TBL[i]) * r) >> 9)

    LOG_TBL[i] = round(8192 * log2(1 + i/64)),  i = 0..64   (LOG_TBL[64] = 8192)

The table has 65 entries. The interpolation reads between -1.8 and +0.5 LSB
from the exact log, a constant offset per frame that the merge does not notice.

Per-exposure log radiance
~~~~~~~~~~~~~~~~~~~~~~~~~

For each exposure ``j`` (L long, S short) of a pixel::

    l_j = max(0, g[z_j] - lt_j)

With ``g`` holding 28 stops of offset, ``l_j`` spans about 1.4 to 28 stops for
exposures from one 1/16 line to a full frame.

Hat weight and the printed equation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We use the symmetric hat with ``zmin = 0`` and ``zmax = 1023``::

    w(z) = z           for z <= 511
    w(z) = 1023 - z    for z >= 512

so ``w`` peaks at 511 on both sides of the midpoint 511.5. The equation as
printed in *Smart camera design for realtime high dynamic range imaging*,
Section III-C, equation 4, doubles the upper branch, ``2 (zmax - z)``.
Evaluated at the midpoint 511.5 its lower branch gives 511.5 and its upper
branch gives 2 x 511.5 = 1023, so the weight jumps by a factor of two between
z = 511 (511) and z = 512 (1022). That would make every pixel just above
mid-scale count twice as much as one just below it and put a visible step in
the merged radiance where the long exposure crosses mid-scale. We take the
factor of two as a misprint.

Weighted merge
~~~~~~~~~~~~~~

::

    wL = w(zL) ;  wS = w(zS)
    if wL == 0 and wS == 0:
        x = lS if zL == 1023 else lL           (zero-weight rule)
    elif wL == 0:
        x = lS
    else:
        a = (wS << 16) // (wL + wS)            (U0.16, at most 65535)
        x = lL + (((lS - lL) * a + 32768) >> 16)

``x`` is the pixel's log radiance in U5.13. It always lies between ``lL`` and
``lS``, so it needs no clamp. The zero-weight rule picks the short exposure
when the long one is saturated and the long exposure otherwise, so a black
long pixel with a black short pixel stays black and a saturated pair reads as
the short exposure's (highest) estimate.

The quotient ``a`` is an exact floor division, which the RTL computes with a
16-stage restoring divider, one quotient bit per stage.

Default response table
~~~~~~~~~~~~~~~~~~~~~~

The default ``g`` is the inverse of the nominal sensor response that the scene
renderer uses (``model/``), written to ``rtl/gen/g_default.hex`` by
``model/gen_tables.py``. It is the initial content of both ``g`` banks.


Ghost rejection
~~~~~~~~~~~~~~~

Where the two exposures of a pixel disagree by more than their noise, the
scene moved between them (or a lamp flickered), and the merge takes the short
exposure alone. The test compares the per-exposure log radiances ``lL`` and
``lS`` that the merge already forms, against a noise threshold read from a
table ``N`` per observed code. ``N`` is a 1,024-entry table of 18-bit unsigned
U5.13 values, so a threshold is in stops like ``l_j`` and the sum of two
thresholds needs no multiplier. An entry bounds how far ``g(z)`` can lie above
the true level of a pixel that reads ``z``, and its low 15 bits
(``N[z] mod 2^15``, written ``V[z]``) bound how far it can lie below::

    inside(z) = 0 < z < 1023
    V[z] = N[z] mod 32768
    BL = N[zL] + V[zS]                  long above short
    BS = N[zS] + V[zL]                  short above long
    if not on or not inside(zL):        ghost = 0
    elif zS == 1023:                    ghost = lS > lL + BS
    elif zS == 0:                       ghost = lL > lS + BL
    else:                               ghost = (lL > lS + BL) or (lS > lL + BS)
    x = lS if ghost else x of the weighted merge

Each bound is an exact non-negative integer of at most 294,910 (262,143 +
32,767), so it fits 19 bits. The sums above can reach 557,053 and are meant
as exact integers. The RTL compares the 18-bit magnitude of ``lL - lS`` with
the bound of its sign, so 19-bit unsigned arithmetic never overflows.
Equality at the threshold is not a ghost. A clipped short code is a one-sided
bound rather than a missing value. A still pixel whose
short exposure saturates has a saturated long one as well, so a saturated short
beside a long with weight is a headlight or a lamp that crossed the pixel
between the exposures. A black short is a ghost only when the long lies above
the highest level that black can hide. When the long code is 0 or 1023 the
rules of the weighted merge already pick the right exposure, and the test is
not applied.

A difference of the long above the short is made of the long reading high and
the short reading low, so it takes ``N[zL]`` and ``V[zS]``, and the other sign
takes the other pair. The two bounds of a code differ little except near black.
For example, a short that reads 1 can come from a pixel with almost no charge
at a large exposure ratio, so it can read 14.6 stops above its true level but
only 1.8 stops below it. One symmetric threshold per code would have to carry
the 14.6 stops in both directions, and a black strip behind a moving bright
car, whose short reads 1 from read noise, would never be a ghost.

The test runs beside the divider of the weighted merge and selects ``lS`` at
its end. It adds no clk_pix of latency (Alignment, scheduling and latency). ``on``
is the merge's test state, taken at each frame start from the host's enable
and table-complete bits and cleared by a channel or system reset. With the test
off the merge gives the weighted merge above bit for bit.

Noise table
^^^^^^^^^^^

``N`` depends on the sensor alone, not on the exposure time, because the time
only shifts ``l_j``. Its default is computed from the nominal sensor of the
scene renderer (full well 10,000 electrons, read noise 2.5 electrons rms, the
soft-knee response and the default ``g``), written to ``rtl/gen/n_default.hex``
by ``model/gen_tables.py`` and loaded into the N EBR of every merge at
configuration. The host loads a table for the sensor actually fitted. ``N`` is
derived from the slope of ``g``, so a change of ``g(z)`` needs a new ``N`` as
well.

We take ``N`` from the tail of the code distribution of a still pixel, not from
a linearised deviation. With a linear rule a dark code gets a small threshold,
yet the pixels that read it include many whose true exposure is far lower and
which were pushed up by noise. For a true mean charge ``mu`` (in electrons) the
charge read is Poisson(``mu``) plus Gaussian read noise, and the code is the
quantized response of that charge. We compute the quantiles of the charge
exactly (Poisson sum and Gaussian CDF) at tail probability ``p = Q(m)`` on each
side, which gives the central interval of codes ``[z_lo(mu), z_hi(mu)]``. For
each code we take how far ``g(z)`` lies above and below the true level over
every ``mu`` whose interval holds it::

    A[z] = max (g(z) - G(mu))   over every mu with z_lo(mu) <= z <= z_hi(mu)
    B[z] = max (G(mu) - g(z))   over the same mu

where ``G(mu) = 8192 (log2(mu / 10000) + 28)`` is the true log exposure on the
scale of ``g``, and a negative maximum counts as 0. ``mu`` runs over a grid of
1/32 stop from the lowest exposure to two full wells, and each code's range of
``mu`` is interpolated between grid points. The lowest exposure is the short
exposure of a still pixel whose long exposure is at code 1 at the largest
ratio, 7.82 electrons / 25,600 = 3.06 x 10^-4 electrons. The largest ratio
comes from the exposure control, which keeps each time in ``[1, LIMIT]`` with
``LIMIT = min(65535, 16 VTOTAL)``, 25,600 at full size against a short time of
1.

Two codes are one-sided. A black short enters only through ``V[0]``, in which a
true level above ``g(0)`` is the only way for a still pixel to become a ghost,
so ``A[0]`` is taken as 0. A saturated short enters only through ``N[1023]``,
so ``B[1023]`` is taken as 0. The entry packs both bounds. Where ``A[z]`` and
``B[z]`` are both below 4 stops (32,767.5) the entry is the larger of the two,
so that both of its readings cover both bounds. Otherwise the entry is ``B[z]``
plus the smallest multiple of 4 stops that brings it to ``A[z]`` or above::

    N[z] = round(max(A[z], B[z]))                             both below 4 stops
    N[z] = round(B[z] + 32768 ceil((A[z] - B[z]) / 32768))    otherwise

so ``V[z]`` is ``B[z]`` and ``N[z]`` exceeds ``A[z]`` by less than 4 stops. The
generator refuses a sensor with ``B[z]`` of 32,767.5 or more at any code, which
would not round below 4 stops, and one that needs an entry above 262,143.5. For the
nominal sensor only code 1 takes the second form (``A[1]`` = 14.64 stops,
``B[1]`` = 1.77 stops, ``N[1]`` = 17.77 stops). The largest ``B[z]`` of the
sensors we tried is 3.55 stops, at code 1 of a sensor with a 4,000-electron full
well and 10 electrons of read noise.

``m`` is fixed by simulation (``model/gen_tables.py --fit-m``). A still scene
of four million pixels with a log-uniform radiance ramp over every long code
from 1 to 1022 is rendered with the renderer's noise at 16 exposure ratios (1,
2, 4 and so on to 16,384, and 25,600, with the long time at 25,600), and we take
the smallest ``m`` in steps of 0.05 for which still pixels with weight in both
exposures are replaced at most 0.1% of the time at every ratio, with two
standard deviations of the count to spare. That is ``m = 2.75`` (``p = 0.30%``).
The largest ratio does not decide ``m``. There the short exposure holds less
than half an electron, so a short with weight is a read-noise code of 1 (rarely
2), and ``N[1]`` covers it for any ``m`` above 1.6. The middle ratios decide,
where the short pixels of the brightest long codes hold a few electrons.

.. list-table:: Still pixels replaced at ``m = 2.75`` (``--fit-m``, runs/ghost, two-sided table)
   :header-rows: 1

   * - Ratio
     - 1
     - 16
     - 64
     - 256
     - 2,048 (worst)
     - 25,600
   * - Replaced
     - 0.0025%
     - 0.0129%
     - 0.0329%
     - 0.0515%
     - 0.0864%
     - 0.0017%

At ``m = 2.70`` ratio 2,048 reads 0.0980%, inside the bar but not by two
standard deviations. The resulting entries run from 17.77 stops at code 1 (whose
range reaches down to the lowest exposure, because read noise alone gives code
1 in 6% of reads) to 0.041 stop at the top:

.. list-table:: Default table (``m = 2.75``)
   :header-rows: 1

   * - ``z``
     - 0
     - 1
     - 2
     - 4
     - 16
     - 64
     - 256
     - 512
     - 1022
     - 1023
   * - ``N[z]``
     - 8,552
     - 145,535
     - 19,550
     - 9,345
     - 3,524
     - 1,579
     - 741
     - 504
     - 335
     - 334
   * - stops
     - 1.04
     - 17.77
     - 2.39
     - 1.14
     - 0.43
     - 0.19
     - 0.090
     - 0.062
     - 0.041
     - 0.041
   * - ``V[z]`` in stops
     - 1.04
     - 1.77
     - 2.39
     - 1.14
     - 0.43
     - 0.19
     - 0.090
     - 0.062
     - 0.041
     - 0.041

The same run counts the still pixels with a clipped short beside a long with
weight. A black short is replaced at most 0.005% of the time (120 of 2,486,750
at ratio 256). A still pixel whose short code saturates while its long code
does not occurs only at ratio 1, and none of the 1,410 such pixels in the ramp
is replaced, because the saturated-short test carries ``N[1023]`` for the
short's own noise.


Quad luma
---------

The Bayer order is RGGB: even lines hold R G R G, odd lines G B G B. Quad
``(qx, qy)`` is pixels ``(2qx..2qx+1, 2qy..2qy+1)``. Its luma is the mean of
the two greens::

    L = (x[2qy][2qx+1] + x[2qy+1][2qx] + 1) >> 1

A mean over all four pixels sits about 0.4 stop below green in raw daylight
data, so green would clip in the top quarter of every curve and neutral
highlights would turn magenta.


Statistics
----------

Statistics are collected per channel on every active quad of a frame. The bank
of a frame is offered to the builder only if the frame is complete, which means
that all of the following hold:

* the channel was live and out of ``rst_chan`` from line 0 to the last active
  quad,
* the active lines arrived in order from line 0, and every quad was counted,
* no active line had ``lt_blank`` set.

The merge sends a blank line (the channel lost, or a pool miss) as an ordinary
active line of ``WIDTH`` zero pixels with ``lt_blank`` set. Only the last rule
keeps such a line out of the bank, and it is what catches the blank frame that
can follow a relock (see Loss, relock and resets). An incomplete frame gets no
build, so the channel keeps its curves and its exposure pair.

.. list-table::
   :header-rows: 1

   * - Statistic
     - Definition
   * - ``Lsum``, ``Lcount``
     - sum of ``L`` over all quads (38 bits), and the quad count
   * - ``Lav``
     - ``Lsum // Lcount``, U5.13
   * - ``Lmin``, ``Lmax``
     - minimum and maximum of ``L``, U5.13
   * - tile mean ``M[t]``
     - sum of ``L`` over the tile's quads ``>> (TILE_QX_LOG2 + TILE_QY_LOG2)``,
       U5.13
   * - histogram ``H_e[b]``
     - per exposure ``e``, 64 bins, ``b = z >> 4``, over all active pixels
   * - dark and saturated counts
     - per exposure, pixels with ``z == 0`` and ``z == 1023``

Tile ``t = ty * TILES_X + tx`` holds quads ``qx >> TILE_QX_LOG2 == tx`` and
``qy >> TILE_QY_LOG2 == ty``.


Curve builder
-------------

Once per channel and frame, the builder turns a complete statistics bank into
the knot positions, the global curve, and a 32-knot curve for every tile. It
writes them into the channel's back curve bank and marks the bank complete.
The tone map swaps banks at the channel's own frame start, and only when the
back bank is complete; otherwise it keeps the old curves. It counts a late
swap only when curves are owed, that is when a statistics bank has been
offered to the builder and its curves are not yet committed at the frame
start. An incomplete statistics bank leaves the back bank untouched, so the
channel keeps its previous curves and counts no late swap.

After ``rst_sys`` the builder writes the default curves, made from the
default statistics registers (``DEF_LAV``, ``DEF_LMIN``, ``DEF_LMAX``, and every
tile mean equal to ``DEF_LAV``), into the back bank of all four channels at
once and commits them. The first frame start of each channel after the fill
swaps them in, so the first frame is tone-mapped with a defined curve. Every channel stays
in ``rst_chan`` until this fill is done (``init_done``), which takes
``TILES_X * TILES_Y * 33`` cycles plus a short setup (6,450 cycles, 2.9 lines,
at full size).

Knot positions
~~~~~~~~~~~~~~

::

    if Lmax - Lmin < 8192:  Lmax = Lmin + 8192       (at least one stop)
    s = smallest s in 8..14 with (31 << s) >= Lmax - Lmin, else 14
    B = Lmin
    x_j = B + (j << s),  j = 0..31

Global curve
~~~~~~~~~~~~

The global curve is the calibrated operator of Duan et al. as used in *Smart
camera design for realtime high dynamic range imaging*, Sections III-D
(equations 5 to 7) and IV-D (equation 14), evaluated in log2. Calibration
scales the radiance by ``alpha / Lav`` with ``alpha = 0.18 * 4^f``, which is a
shift in the log domain::

    f2 = (2 * (2*Lav - Lmin - Lmax) * 8192) // (Lmax - Lmin)   (2f, U5.13, signed)
    c  = LOG2_018 + f2                                          LOG2_018 = -20266
    cal(x) = x - Lav + c

Equation 14 needs ``log(I + tau)`` of the calibrated radiance ``I = 2^cal(x)``.
With ``t = TAU_LOG`` (log2 of tau, U5.13 signed) this is::

    h(y) = max(y, t) + SP(|y - t|)
    SP(d): i = d >> 9 ; r = d & 511
           SP = 0                                              if i >= 256
           SP = SP_TBL[i] + (((SP_TBL[i+1] - SP_TBL[i]) * r) >> 9)  otherwise
    SP_TBL[i] = round(8192 * log2(1 + 2^(-i/16))),  i = 0..256

The curve value at any position ``x`` is then::

    hmin = h(cal(Lmin)) ;  hmax = h(cal(Lmax))
    den  = max(2048, hmax - hmin)
    R    = (1 << 34) // den                                   (once per frame)
    C    = min(max(h(cal(x)) - hmin, 0), den)
    Cn   = (C * R) >> 18                                      (U0.16, <= 65536)
    G(x) = min(16383, OUT_MIN + ((Cn * (OUT_MAX - OUT_MIN) + 32768) >> 16))

``OUT_MIN`` and ``OUT_MAX`` are the display range in knot units (defaults 0 and
16380, which is 4095 x 4). We clamp ``den`` at a quarter stop so that a scene
that lies wholly below ``tau`` does not divide by a tiny number.

Tile curves
~~~~~~~~~~~

The tile curves follow the local curve construction of *A Real-Time High
Dynamic Range HD Video Camera*, Section 2.1.1, moved into the log domain. The
paper lifts each block's mean ``CB`` to a target brightness ``TB = CB +
delta_brightness(CB)``, with ``delta_brightness`` a knee function of the block
mean (knees ``k1``, ``k2``, gains ``gain1``, ``gain2``). In the log domain a
brightness offset is a shift of the curve's input, so each tile's curve is the
global curve read at a shifted position::

    p = M[t] - Lav                                                (signed)
    D = DELTA_LO                                     if p <= KNEE_LO
    D = DELTA_HI                                     if p >= KNEE_HI
    D = DELTA_LO + (((p - KNEE_LO) * DELTA_SLOPE) >> 16)   otherwise
    K[t][j] = G(x_j + D)

``DELTA_SLOPE`` is a register that the host sets to
``(DELTA_HI - DELTA_LO) * 65536 / (KNEE_HI - KNEE_LO)``. Dark tiles get a
positive ``D`` and are brightened, bright tiles a negative one. In global mode
(``TONE_CTRL.local`` clear) the builder uses ``D = 0`` for every tile and the
tone map uses flat intensity weights.

Each tile also stores its mean ``M[t]`` beside its knots for the intensity
weights of the tone map.

Exposure control
~~~~~~~~~~~~~~~~

The exposure control follows *Smart camera design for realtime high dynamic
range imaging*, Section IV-B (equations 8 to 12). The printed equations are
ambiguous in three places, and we choose as follows.

* The sum limits of equations 8 and 9 are garbled (``h = 32`` to ``h = 32``,
  and ``h = 64`` down to ``h = 33``). We read equation 8 as the lower half of the
  short exposure's histogram, bins 1 to 32 of 64 (our bins 0 to 31), and
  equation 9 as the upper half of the long exposure's histogram, bins 33 to 64
  (our bins 32 to 63).
* Equations 10 and 11 multiply the old time by ``dt_opt / P``, which moves the
  time the wrong way: a short exposure with most pixels in its lower half is
  too dark and must grow. We use the ratio the other way round, ``P / P_opt``,
  with ``P_opt = 0.8`` taken from the paper's assumption that 80% of the pixels
  lie in the respective half.
* Equation 12 compares the signed change with the threshold, which lets any
  decrease through. We compare the magnitude.

The builder works in the log domain, limits each step to one stop, and keeps
both times within the sensor's range::

    Ps  = sum(Hs[0..31]) / (N - Ss_dark)     Pl = sum(Hl[32..63]) / (N - Sl_sat)
    dS  = clamp(log2(Ps / 0.8), -1, 1)       dL = clamp(-log2(Pl / 0.8), -1, 1)
    new = old + d  if |d| >= EXP_THRESH  else old

In fixed point each step is a difference of two logs. The counts are integers
of up to 22 bits and ``N = WIDTH * HEIGHT`` is the pixel count of one
exposure::

    step(n, m, sign) = 0                                    if m <= 0
                     = -sign * 8192                         if n == 0
                     = clamp(sign * (log2_int(n) - log2_int(m) - LOG2_08), -8192, 8192)
    dS = step(sum(Hs[0..31]), N - Ss_dark, +1)              LOG2_08 = -2637
    dL = step(sum(Hl[32..63]), N - Sl_sat, -1)
    T' = T                                                  if |d| < EXP_THRESH
    T' = max(1, min(LIMIT, exp2_fx(max(0, log2_fx(T) + d))))  otherwise
    LIMIT = min(65535, 16 * VTOTAL)

``log2_int`` is ``log2_fx`` of the merge widened to 22 bits. It keeps the 15
bits below the leading one and uses the same ``LOG_TBL``. With ``v`` in U5.13,
``exp2_fx(v) = ((m << (v >> 13)) + 2^16) >> 17``, where ``m`` is interpolated
from ``EXP_TBL`` as in the gain of the tone map (``i = (v & 8191) >> 5``, ``r =
v & 31``). ``T`` is the time that the channel's merge applied to the frame, and a
step below the threshold returns it as it is, even 0.

The builder makes one pair per build and sends it with a one-cycle
``exp_we[c]``. It takes ``T`` from ``st_t_long[c]`` and ``st_t_short[c]`` when
the build starts, together with its register copies. It reads the 66 words
that it needs (544 to 607, 641 and 642) in cycles in which the statistics port
is otherwise idle, mostly while the divider runs, and forms the pair serially
with one shift-add multiplier. The pair leaves 203 to 321 clk_pix after the
build starts at full size (240 to 328 at the short geometry), and the build
takes no longer than without it. A frame with
incomplete statistics has no build, so it gives no pair.


Tone map
--------

The tone map applies the four tile curves around each quad, blended by
distance and intensity difference, as in *A Real-Time High Dynamic Range HD
Video Camera*, Section 2.1.2, and applies the resulting gain to all four
pixels of the quad.

Curve lookup
~~~~~~~~~~~~

For tile ``t`` and quad luma ``L``::

    if L <= B:              v = K[t][0]
    else:
        u = L - B ;  j = u >> s
        if j >= 31:         v = K[t][31]
        else:               v = K[t][j] + (((K[t][j+1] - K[t][j]) * (u & ((1<<s)-1))
                                            + (1 << (s-1))) >> s)

Neighbors and distance weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile centers sit at quad ``(tx << TILE_QX_LOG2) + TILE_QX / 2`` horizontally
(``TILE_QX = 1 << TILE_QX_LOG2``), and likewise vertically. For quad column
``qx``::

    u = qx - TILE_QX/2                                         (signed)
    if u < 0:                         tx0 = tx1 = 0,           wx1 = 0
    elif (u >> TILE_QX_LOG2) >= TILES_X - 1:
                                      tx0 = tx1 = TILES_X - 1, wx1 = 0
    else:  tx0 = u >> TILE_QX_LOG2 ;  tx1 = tx0 + 1
           wx1 = (2 * (u & (TILE_QX - 1)) + 1) << (6 - TILE_QX_LOG2)
    wx0 = 128 - wx1

and the same for rows with ``qy``, ``TILE_QY_LOG2``, ``TILES_Y``, ``ty0``,
``ty1``, ``wy0``, ``wy1``. The four neighbors and their distance weights are::

    UL = (tx0, ty0): wd = wx0 * wy0      UR = (tx1, ty0): wd = wx1 * wy0
    LL = (tx0, ty1): wd = wx0 * wy1      LR = (tx1, ty1): wd = wx1 * wy1

The weights are bilinear and sum to 16384. The paper's equation 7 prints the
distance weight as ``|x - x_NN| |y - y_NN| / lambda``, which grows away from the
neighbor. We use the bilinear form, which gives each neighbor the product of
the distances to the opposite tile centers. A quad next to a tile center
takes 16,129/16,384 of that tile's curve.

Intensity weights
~~~~~~~~~~~~~~~~~

Each neighbor's weight falls with the difference between the quad luma and
the neighbor tile's mean, so that a bright edge does not pull a dark area's
curve (halo). The knee function of the paper's equation 8 becomes::

    dd = |L - M[n]|
    e  = min(max(dd - IW_KNEE, 0), 131071)
    q  = (e * IW_SLOPE) >> 16
    wi = max(IW_MIN, 256 - min(q, 256))                        (U1.8)

In global mode ``wi = 256``. ``IW_MIN`` is at least 1.

Normalization
~~~~~~~~~~~~~

::

    v_n   = curve lookup of neighbor n at L                   (U12.2)
    a_n   = (wd_n * wi_n) >> 7                                (at most 32768)
    N     = sum of a_n * v_n ;  S = sum of a_n                (S >= 32)
    Lout  = (N + (S >> 1)) // S                               (U12.2)

Gain on the four pixels
~~~~~~~~~~~~~~~~~~~~~~~

Every pixel ``p`` of the quad gets ``out = Lout * 2^(x_p - L)``, rounded once::

    d  = min(max(x_p - L, -131072), 131071)                   (+-16 stops)
    di = d >> 13 ;  df = d & 8191
    i  = df >> 5 ;  r = df & 31
    m  = EXP_TBL[i] + ((EXP_DIF[i] * r + 16) >> 5)            (U1.17)
    sh = 19 - di
    o  = (Lout * m + (1 << (sh - 1))) >> sh
    out = min(o, 4095)                                        (count o > 4095)

    EXP_TBL[i] = round(2^17 * 2^(i/256)),  i = 0..256
    EXP_DIF[i] = EXP_TBL[i+1] - EXP_TBL[i],  i = 0..255   (at most 709)

The clamp of ``d`` changes no result: below -16 stops the output rounds to 0,
and above +16 stops it clamps to 4095 for any nonzero ``Lout``. The count of
clamped pixels per frame is a status register.

The tone map needs line ``2qy+1`` before it can finish quad row ``qy``, so it
delays the stream by one line. During an odd line it computes the quads,
outputs the even line above, and keeps, for every pixel of the odd line, its
``d`` in place of its log radiance together with the quad's ``Lout``. During
the next even line it outputs the odd line from those. Both output lines of a
quad row are flagged blank when either of its merged lines is blank or cut
(Loss, relock and resets, Cut lines).


Alignment, scheduling and latency
---------------------------------

Each channel's output timing follows its own sensor. The receiver raises a
line event for every leading (long) half line, active or blank, once its
header is decoded. The event crosses into clk_pix by a toggle synchronizer.
On the event for line slot ``n`` the channel scheduler starts reading line
``n - 4`` (modulo ``VTOTAL``) out of the pool after ``READ_DELAY = HTOTAL/2 +
WIDTH/2 + 132`` clk_pix cycles. By then both slots of that line are complete
for any ``k`` from 0 to 4. The latest one is the trailing half of slot ``n`` at
``k = 4``, whose last word is stored about ``HTOTAL/2 + 16 + 2 * (WIDTH/4 - 1)``
cycles after the event (2,138 at full size) and reaches the directory a few
cycles later, while the slot scan for the read runs 20 cycles before
``READ_DELAY``. That leaves about 100 clk_pix for the crossing and for sensor
clock drift within two lines.

``READ_DELAY`` is longer than a line at full size, but the scheduler holds only
one start at a time. The gated event therefore waits ``WIDTH/2`` clk_pix before
it reaches the scheduler, which adds the remaining ``HTOTAL/2 + 132`` less the
gate and the scan lead.

So the merge reads line ``n`` a constant ``D = 4 * HTOTAL + READ_DELAY`` after
the leading line's event, which is 11,056 clk_pix (5.03 lines) at full size,
whatever ``k`` is, and the short exposure waits ``D - k`` lines. Because ``D``
is counted from each line's own event, drift of the sensor clock does not
accumulate.

Latency is measured from the first active pixel of the leading exposure's
line ``n`` at the sensor pins to the first pixel of output line ``n`` at the
output pins. It is ``D`` plus the tone map's line, plus the fixed pipelines of
the receiver, merge, tone map and transmitter, minus the 16 clk_pix from the
leading SAV to its first pixel. At full size this is about 13,370 clk_pix (6.08
lines, 126.6 us) against the limit of eight lines, and in the short geometry
about 2,570 clk_pix (6.4 lines). Every channel has the same RTL, so channels
differ by the synchronizer's uncertainty of the line event and by their
sensors' lane skew, which the deskew adds to the latency measured from lane
0. The budgets page bounds the spread at about 10 clk_pix against the limit
of 16.

The merge pipeline is 23 clk_pix from a pixel pair to its merged pixel, and
the first merged pixel of a line leaves ``MERGE_LAT`` = 28 clk_pix after
``lt_start``. Ghost rejection adds no cycle to either. Its table is read in the
same cycle as ``g``, the decision is made beside the divider's first stage and
carried along it, and the rounding stage takes the whole difference ``lS -
lL`` as the step where the decision is set, so the last stage lands on ``lS``.
The latency figures above therefore hold with the test on and off, and in
every channel alike.

The receiver raises no event for a half line whose start sync or header is
bad, and keeps its lock through up to three bad half lines. Without an event
the scheduler makes its own line start, ``HTOTAL`` after the last one. That
start stands in for the missing event when the channel is live (locked, out
of ``rst_chan`` and with its write port open) and the scheduler is in step
with the sensor. It reads the line that the event would have asked for, at
the same time, so a missing event costs only the lines that the bad half
lines kept out of the pool. For example, a bad start sync in the long half
line of slot 44 leaves out the event of slot 44 and long line 44. Line 40 is
still merged, line 44 goes out blank with a pool miss, and the tone map
blanks its quad partner 45, so lines 40 to 43 and 46 to 95 are merged. One
to three missing events in a row are handled the same way, and a bad long
half line in a blanking slot costs no line. When both half lines of slot 63
are bad at ``k = 3``, long line 63 and short line 60 never reach the pool.
Lines 60 to 63 go out blank with two pool misses, and line 59, which arrived
whole in slot 59, is merged with line 58.

A sensor that stops looks the same as a bad header when the start is due.
The start then reads its line as usual. The line is whole in the pool or
counts a pool miss, and a read that the loss of lock interrupts is flagged as
cut (Loss, relock and resets, Cut lines).

When a channel has no lock, or is in ``rst_chan``, the scheduler free-runs
with a period of ``HTOTAL`` clk_pix, keeps counting lines, and the output
carries blanked, flagged lines until it rejoins the sensor (Loss, relock and
resets).

After ``rst_sys`` the line count starts at line ``VTOTAL - 1``, so the first
flywheel start is a frame start about one line after the reset, before the
builder's default fill commits (Curve builder). That frame start owes no
curves and counts no late swap, and the next one swaps in the default
curves. Every channel stays in ``rst_chan`` until the fill is done, so its
first live frame is tone-mapped with the default curves.


Line pool
---------

The pool holds both exposures in 13 slots of 512 words. A word is four pixels
of one exposure (40 bits, pixel ``4m + i`` in bits ``10i+9 .. 10i``). The
writer in clk_word stores the active words of every active half line, long
and short, into the next slot of the ring (slot number increments modulo 13
per active half line). A slot is overwritten 13 half lines later, which is at
least 6.5 lines (14,300 clk_pix at full size). A long line has been read by
``D + WIDTH`` = 13,104 clk_pix after its event, which leaves 1,196 clk_pix, and
a short line is read earlier in its slot's life.

When the writer opens a slot at a half line's header it records the slot's
descriptor (exposure, line index, frame flag, exposure time) in registers that
stay unchanged until the slot is opened again. When the last word of the half
line is stored it sets the descriptor's complete bit and then advances a
Gray-coded count of published slots. A half line that the next header cuts
short is published in the same way with the complete bit clear, so slots are
published in the order in which they were opened. The reader synchronizes the
count, and for each new slot copies the descriptor of the next slot in its own
ring into a directory in clk_pix. To read line ``m`` it looks up the slots
holding long line ``m`` and short line ``m``. A missing slot, or one that is
not complete, makes the line a blank line with the loss flag set and counts a
pool miss. A half line with a bad start sync or header stores no words, so its
line is blank and counts a pool miss, and the tone map blanks the other line
of its quad row with it. A bad end sync alone loses nothing.

The reader only ever starts on complete slots, so a merged line never contains
words that did not arrive. If the sensor stops inside a half line, the slot it
was writing is never published, and the line that needs it is blanked and
flagged together with the lines after it. For example, a sensor that stops
halfway through the trailing half of slot ``n`` at ``k = 4`` leaves short line
``n - 4`` unpublished, so line ``n - 4`` goes out as a flagged blank line.

EBR packing: the 36 low bits of a word go to 13 pseudo-dual-port blocks in
512 x 36 mode, one per slot, and the 4 high bits to two blocks in 4096 x 4
mode, 15 blocks in all. The writer stores one word every 2.5 clk_word cycles
on average and the reader reads a long and a short word every four clk_pix
cycles.


Loss, relock and resets
-----------------------

The clock monitor and lane lock decide whether a channel is live. Loss of
either asserts ``rst_chan[c]``, disables the pool write port, flags the
channel in ``CH_STATUS`` and in the output line header, and blanks its output
from the next line. Loss of the clock also asserts ``rst_word[c]``. Loss of
lane lock alone leaves the receiver running, because it must keep searching
for sync codes to relock. The scheduler and the output framing keep
running.

A stopped sensor raises no more events, and the loss is seen only when the
clock monitor closes its window or the receiver has counted four bad half
lines. Until then the scheduler's own starts stand in for the missing
events (Alignment, scheduling and latency). Each reads its line if it reached
the pool whole before the stop and is blank with a pool miss otherwise, and a
read that the loss interrupts is flagged as cut (Cut lines). From the loss on
the scheduler is out of step, and every line up to the first live line 0 is
blank.

Recovery runs in this order:

#. The monitor sees the clock stable for two windows, pulses the sensor's
   ECLKSYNCB stop and CLKDIVF reset, and releases ``rst_word[c]`` except for the
   pool write port.
#. The receiver finds sync codes and reports lock.
#. ``rst_chan[c]`` is released at once. The pool read side, merge, and the
   statistics and capture feeds start from their reset state.
#. The pool write port is enabled at the next leading frame start (header
   frame flag on long line 0), so both sides of the pool start from slot 0 and
   count 0. The writer closes the port, and returns its slot number and count
   to zero in the same cycle, whenever the read side is not ready
   (``rd_ready`` low, which follows ``rst_chan``) or ``rst_word`` is asserted.
   Nothing is published while the port is closed. Line events pass to clk_pix
   only while the port is seen open there, which also discards the false edge
   that a write-side reset makes on the event toggle.
#. On the first event the scheduler ends its free-running line at the next
   line boundary and, from then on, follows the sensor. If the sensor's line
   count is ahead of the scheduler's, the count jumps forward to it, and the
   output frame that was running ends early or late with vertical-blanking
   lines. If it is behind, the count wraps through lines 0 and 1 and then
   jumps, so the host sees one extra short frame. The line index at the
   output never repeats or goes backwards, at most one line has a length
   other than ``HTOTAL`` (never shorter than ``WIDTH + 32`` or longer than two
   lines), and every line from the loss to the first live line 0 is flagged
   blank.

Relock takes at most one frame to find the frame start plus four lines of
pool fill, which is within the limit of two frames.

Because ``rst_chan[c]`` is released at step 3 and the port opens only at
step 4, every line in between is a blank line while ``rst_chan[c]`` is low.
In the short geometry, for example, a lock at sensor line 10 with the scheduler
at its line 119 gives a scheduler frame (lines 0 to 95) that is blank from
start to end. The units downstream treat a blank active line like a reset.
The statistics of its frame are incomplete, and the capture sets loss and
clears valid in the frame's header.

Cut lines
~~~~~~~~~

A loss or ``RESET_CTRL.chan`` that comes while a merged line is being read
cuts that line. The read side's reset stops the reader, the merge sends zeros
from the cut on, and the ghost test turns off for the pixels still in its
first three stages. A loss blanks the output from the next line, and the
next output line is the odd line being read, so the read side marks the line
as cut (``lt_cut``) when its reset comes between the line's start and two
clk_pix before the next line start, even after its last pixel has entered the
merge. A reset in those last two clk_pix can leave the line whole and uncut.
Every pixel of the line has been merged by then, so it goes out right.

The tone map treats a cut line like a blank one, so both output lines of its
quad row go out blank and flagged unless one has already started. The even
output line goes out while the odd line is merged, so only a cut of the odd
line can come after the even line has taken its flag. That line is sent on
with the pixels made from the cut line, and the link sets B in its end sync
only (interface specification, Output link). For example, with
``RESET_CTRL.chan`` acting while the merge reads odd line 77, output line 76
leaves with B = 0 in its start sync and header and B = 1 in its end sync, line
77 leaves blank and flagged in the next slot, and so does every line after it
up to the first live line 0. A cut of even line 76 instead flags lines 76 and
77 from their start syncs on, and line 75 keeps B = 0.

A board reset restarts the tone map with its flags set, so the first output
line after ``rst_sys`` is blank and flagged like the lines after it.

Reset table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Neighbors
   * - ``rst_sys``
     - every domain, from the reset pin and PLL lock, released by a
       synchronizer in each domain; the ``N`` tables and the complete bits
       are kept, and the enable bits return to 1
     - none; everything restarts
   * - ``rst_word[c]``
     - receiver ``c`` and its gearbox, alignment and deskew; the pool write
       port has its own enable (see above)
     - the line events stop; the reader sees no new completions
   * - ``rst_chan[c]``
     - pool read side, merge, statistics and capture feeds of channel ``c``;
       the merge's ghost test turns off and its running count and
       ``GHOST_COUNT`` go to 0 (the ``N`` table and the host's enable and
       complete bits are kept)
     - the scheduler, tone map and ``lvds_tx`` run on and send flagged blank
       lines; the statistics bank of that frame and of any frame with a blank
       active line is incomplete, so the builder keeps the channel's curves
   * - ``rst_sdr``
     - SDRAM controller and both sides of the capture FIFO
     - the capture feed drops frames until the next frame start after release
   * - QSPI chip select high
     - bit counter and shifter only
     - a register request already handed to clk_pix completes

No port accepts a transfer while the logic behind it is in reset: the pool
write port is disabled in ``rst_word``, while the read side is not ready and
until the next frame start; the statistics offer no bank to the builder for a
frame that saw ``rst_chan`` or a blank active line; the host registers ignore writes during
``rst_sys`` and refuse ``N_DATA`` writes while the channel's ``rst_chan`` is seen
asserted; and the capture FIFO refuses words in ``rst_sdr``. The tone map's
curve write port also refuses writes while its back bank is committed and not
yet swapped in.


Unit interfaces
---------------

Every unit below is one SystemVerilog module under ``rtl/`` with the
parameters of the frame geometry. Resets are synchronous, active high, and
already synchronized to the unit's clock. Strobes are one cycle wide.

sensor_rx (clk_word)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_bits``
     - in
     - 16
     - lane ``i`` in bits ``4i+3 .. 4i`` from its IDDRX2F, bit ``4i`` the
       earliest received
   * - ``lock``
     - out
     - 1
     - all four lanes aligned, deskewed and framing
   * - ``ev_valid``
     - out
     - 1
     - header of a half line decoded (active or blank)
   * - ``ev_exposure``, ``ev_blank``, ``ev_frame``
     - out
     - 1 each
     - header E (0 long, 1 short), V, F
   * - ``ev_line``, ``ev_time``
     - out
     - 11, 16
     - header line index and exposure time
   * - ``w_valid``, ``w_data``, ``w_last``
     - out
     - 1, 40, 1
     - pixel words of an active half line, after its ``ev_valid``;
       pixel ``4m+i`` in ``w_data[10i+9:10i]``
   * - ``count_clear``
     - in
     - 1
     - level: while high, ``err_count`` and ``move_count`` are held at zero.
       No other reset clears them, so ``rst_word`` keeps both
   * - ``err_count``
     - out
     - 16
     - sync or header protection errors while locked (saturating)
   * - ``move_count``
     - out
     - 16
     - frame-start moves within ``MOVE_WORDS`` re-anchored while locked
       (saturating); interface specification, Frame-start move

align_merge (clk_word write side, clk_pix read side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It contains the pool, the scheduler, both ``g`` banks, the ``N`` table and the
merge. The ghost test follows the read side's reset, which ``rst_chan`` and
``rst_sys_pix`` assert one clk_pix later and which holds until the write port
has been seen closed for eight clk_pix. Inputs
from ``sensor_rx`` as above, plus:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_word``, ``rst_word``
     - in
     - 1
     - write side; ``rst_word`` also disables the write port until the next
       long frame start after it is released and ``rd_ready`` is seen
   * - ``clk_pix``, ``rst_sys_pix``, ``rst_chan``
     - in
     - 1
     - ``rst_sys_pix`` resets the scheduler only; ``rst_chan`` the read side
       and merge, including the ghost test state and count
   * - ``lock_pix``
     - in
     - 1
     - the channel is live (synchronized lock and clock monitor)
   * - ``g_we``, ``g_addr``, ``g_data``, ``g_swap``
     - in
     - 1, 10, 18, 1
     - host write into the idle ``g`` bank; ``g_swap`` requests a swap at the
       next long frame start
   * - ``lt_start``
     - out
     - 1
     - start of merged line timing, every line slot including blanking
   * - ``lt_line``, ``lt_active``, ``lt_frame``, ``lt_blank``
     - out
     - 11, 1, 1, 1
     - line index, active line, line 0, channel blanked (lost or pool miss)
   * - ``lt_cut``
     - out
     - 1
     - the read side's reset cut the line being merged, from the cut to the
       next ``lt_start`` (Loss, relock and resets, Cut lines)
   * - ``m_valid``, ``m_x``, ``m_zl``, ``m_zs``
     - out
     - 1, 18, 10, 10
     - merged pixels in U5.13 and the raw pair; exactly ``WIDTH`` consecutive
       cycles starting ``MERGE_LAT`` cycles after ``lt_start`` of an active
       line, zero data when ``lt_blank``
   * - ``pool_miss``, ``pool_used``
     - out
     - 16, 4
     - lines read with a missing or incomplete slot (saturating), and
       complete slots holding unread data
   * - ``frame_t_long``, ``frame_t_short``
     - out
     - 16, 16
     - ``T`` of each exposure as the merge applies it, taken from the slot
       descriptors at the start of every merged line and held until the next
       merged line
   * - ``g_pending``, ``g_active``
     - out
     - 1, 1
     - a ``g`` swap is pending, and the active ``g`` bank
   * - ``n_we``, ``n_addr``, ``n_data``
     - in
     - 1, 10, 18
     - host write of ``N[n_addr]``; only accepted writes are sent, and only
       while the test is off
   * - ``ghost_want``
     - in
     - 1
     - ``N_CTRL.enable & N_CTRL.complete``, taken at every long frame start
   * - ``ghost_on``
     - out
     - 1
     - the ghost test applies in the current frame; 0 from the read side's
       reset until the first frame start after it
   * - ``ghost_count``
     - out
     - 22
     - kept pixels replaced by ``lS`` in the last complete frame, moved there
       at the frame start that ends the frame. It reads 0 after the read
       side's reset until one whole frame has passed
   * - ``N_FILE``
     - parameter
     -
     - initial content of the ``N`` table, ``rtl/gen/n_default.hex``

tone_map (clk_pix)
~~~~~~~~~~~~~~~~~~

Takes the merged stream and line timing, and:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cw_we``, ``cw_tile``, ``cw_index``, ``cw_data``
     - in
     - 1, 8, 6, 18
     - builder write into the back curve bank: index 0 to 31 is knot ``j``
       (14 bits), index 32 is the tile mean (18 bits)
   * - ``cw_param_we``, ``cw_base``, ``cw_shift``
     - in
     - 1, 18, 4
     - knot base ``B`` and shift ``s`` of the back bank
   * - ``cw_commit``
     - in
     - 1
     - back bank complete
   * - ``bank_pending``
     - out
     - 1
     - back bank committed and not yet swapped in; the builder must not
       write while it is set
   * - ``local_mode``, ``iw_knee``, ``iw_slope``, ``iw_min``
     - in
     - 1, 18, 16, 9
     - registers
   * - ``q_valid``, ``q_luma``, ``q_x``, ``q_y``
     - out
     - 1, 18, 10, 10
     - quad luma for the statistics
   * - ``o_line_start``
     - out
     - 1
     - eight cycles before the first pixel slot of an output line, every
       line slot
   * - ``o_line``, ``o_active``, ``o_frame``, ``o_blank``
     - out
     - 11, 1, 1, 1
     - output line timing, taken at ``o_line_start``; ``o_blank`` also rises
       within an even line whose odd partner is cut after the line took its
       flag, for the end sync
   * - ``o_valid``, ``o_pixel``
     - out
     - 1, 12
     - ``WIDTH`` consecutive pixels of an active output line
   * - ``clamp_count``, ``late_swaps``
     - out
     - 22, 16
     - clamped pixels in the last frame, late swaps (saturating)

The curve banks live inside the tone map: tile ``t = ty * TILES_X + tx`` goes
to group ``(ty & 1) * 2 + (tx & 1)``, so the four neighbors of any quad are in
four different groups. Each group and bank is a 2048 x 18 memory (two EBR),
knot ``j`` of the tile at ``(tile_in_group << 5) + j`` and the tile mean at
``1536 + tile_in_group``, with ``tile_in_group = (ty >> 1) * (TILES_X/2) + (tx
>> 1)``. Four groups in two banks make the 16 EBR.

tile_stats (clk_pix)
~~~~~~~~~~~~~~~~~~~~

Takes ``q_valid``/``q_luma``/``q_x``/``q_y`` from the tone map, ``m_valid``/
``m_zl``/``m_zs`` and the line timing from the merge, and ``rst_chan``. It
fills one of two banks per frame and, at the end of the last active quad row,
offers the bank to the builder (``st_ready``) if the frame is complete. The
builder reads with ``st_addr``/``st_data`` and releases the bank with
``st_done``. Bank words: 0 is ``Lav``, 1 ``Lmin``, 2 ``Lmax``, 64 + ``t`` the
tile mean ``M[t]``, 512 + ``64e + b`` the histogram bins, 640 + ``e`` the dark
count and 642 + ``e`` the saturated count, all 24 bits wide except the
histograms (22 bits).

curve_builder (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~

One instance serves the four channels in order of their ``st_ready``. It
reads the statistics, computes the knot positions, the global curve and the
tile curves as above at one knot per cycle, writes them with
``cw_*``, and commits. It waits while the channel's ``bank_pending`` is set.
Besides the statistics and curve ports it has:

.. list-table::
   :header-rows: 1

   * - Port or parameter
     - Dir
     - Width
     - Meaning
   * - ``st_t_long``, ``st_t_short``
     - in
     - 4 x 16 each
     - ``frame_t_long`` and ``frame_t_short`` of each channel's merge,
       sampled when the channel's build starts
   * - ``exp_we``, ``exp_long``, ``exp_short``
     - out
     - 4, 16, 16
     - new exposure pair of channel ``c``, one cycle per build
   * - ``reg_hold``
     - in
     - 1
     - ``REG_HOLD``; while it is 1 a build keeps the register copies of the
       build before
   * - ``local_mode``, ``tau_log``, ``out_min``, ``out_max``, ``knee_lo``,
       ``knee_hi``, ``delta_lo``, ``delta_hi``, ``delta_slope``,
       ``exp_thresh``
     - in
     - 1, 19, 14, 14, 19, 19, 19, 19, 19, 16
     - registers, copied at the start of every build and of the curve fill
   * - ``WIDTH``, ``HEIGHT``, ``VTOTAL``
     - parameter
     -
     - frame geometry for ``N`` and the exposure limit
   * - ``DEF_LAV``, ``DEF_LMIN``, ``DEF_LMAX``
     - parameter
     -
     - default statistics of the curve fill (131072, 65536, 196608)
