Bit-exact model
===============

The model in ``model/filefish_model/`` computes every pixel value that the RTL
produces, from the raw pair of a pixel to the 12-bit output, and the curves and
exposure pairs that the builder derives from a frame. It follows the integer
equations of the specification exactly, with NumPy arrays, so a 2048 x 1536 frame
takes about two seconds. Beside it sits a floating-point version of the same
algorithms, and the two are compared on rendered scenes to show that the
quantization of the pixel path keeps at least 99% of the output pixels within one
code.


Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``fixed.py``
     - frame geometries ``FULL`` and ``SHORT``, register defaults ``REGISTERS``,
       the ROM tables, and the bit-exact merge, quad luma, statistics, curve
       builder, tone map and exposure control
   * - ``floatmodel.py``
     - the same functions without quantization
   * - ``sensor.py``
     - nominal sensor response, noise and Bayer channel gains, and the default
       response table derived from them
   * - ``noise.py``
     - noise table ``N[z]`` of the ghost test from the nominal sensor, with
       the bound above in the entry and the bound below in its low 15 bits,
       the multiple ``M_DEFAULT`` and the still ramp that fixes it
   * - ``scenes.py``
     - scene renderer
   * - ``channel.py``
     - one channel over a frame sequence, with the frame-to-frame rules
   * - ``vectors.py``
     - testbench cases and the reader and writer of the vector files
   * - ``check.py``
     - array comparisons that raise on a mismatch

The functions of ``fixed.py`` that unit tests of the RTL are likely to call are
``log2_fx(T)``, ``hat(z)``, ``merge(zl, zs, g, lt_long, lt_short, n=None, on=True)``,
``ghost(zl, zs, g, lt_long, lt_short, n)``,
``quad_luma(x)``, ``frame_stats(x, L, zl, zs, geom)``, ``build_curves(stats,
regs, geom, local)``, ``default_curves(regs, geom, local)``, ``tone_map(x, L,
curves, regs, geom, local)`` and ``exposure_update(stats, t_long, t_short, regs,
geom)``. They take Python integers or NumPy arrays. ``build_curves`` returns a
dictionary with the knot base ``base``, the shift ``shift``, the knots
``knots[tile][32]`` and the tile means ``means[tile]``, which is exactly what the
builder writes into a curve bank. ``tone_map_detail`` also returns ``Lout`` per
quad and the unclamped output ``o``.

``merge`` applies the ghost test with the noise table ``n`` when ``n`` is given
and ``on`` is true, and gives the weighted merge of release 1.0 bit for bit when
``n`` is ``None`` or ``on`` is false. ``ghost`` returns the test's mask (a bool
for scalar codes) as if the test were on. ``fixed.N_DEFAULT`` is the default
table in U5.13 integers and ``floatmodel.N_DEFAULT`` the same table unrounded,
so ``fixed.N_DEFAULT`` is the rounded float table. ``floatmodel.merge`` and
``floatmodel.ghost`` take the same arguments and apply the same sum rule to the
float model's own ``lL`` and ``lS`` with the unrounded table, so the two models
decide differently only where rounding moves a pixel across its threshold.

The scripts are run from the repository root:

.. code-block:: sh

   python3 model/gen_tables.py                 # rewrite rtl/gen/*.hex
   python3 model/gen_tables.py --check         # fail if rtl/gen is stale
   python3 model/gen_tables.py --fit-m 2.5 3   # refit the noise multiple m
   python3 -m unittest discover -s tests/model -v
   python3 model/run_accuracy.py --geometry short --frames 6
   python3 model/run_accuracy.py --geometry full --frames 6
   python3 model/write_vectors.py --geometry short --case basic --out build/vectors/basic

The unit tests take about ten seconds and the short accuracy run about one second,
so both fit in CI. The full accuracy run takes under a minute. With ``--out DIR``
the accuracy run also keeps its report in ``DIR/report.txt``, and it exits
non-zero when a check fails.


ROM images
----------

``gen_tables.py`` writes one hexadecimal value per line, without addresses, after
a ``//`` comment line, so ``$readmemh`` reads the files directly.

.. list-table::
   :header-rows: 1

   * - File
     - Entries
     - Digits
     - Content
   * - ``g_default.hex``
     - 1,024
     - 5
     - default response table ``g[z]``, U5.13
   * - ``n_default.hex``
     - 1,024
     - 5
     - default noise table ``N[z]`` of the ghost test, U5.13
   * - ``log_tbl.hex``
     - 65
     - 4
     - ``LOG_TBL``
   * - ``exp_tbl.hex``
     - 256
     - 5
     - ``EXP_TBL[0..255]``, 18 bits
   * - ``exp_dif.hex``
     - 256
     - 3
     - ``EXP_DIF``, 10 bits
   * - ``sp_tbl.hex``
     - 257
     - 4
     - ``SP_TBL``


Sensor and default response
---------------------------

The renderer works in a linear radiance ``E`` measured in full wells per time
unit (1/16 line), so an exposure of ``T`` units collects ``E T`` full wells and
the merged log radiance is ``log2(E) + 28`` stops. The sensor then does the
following to every pixel:

#. Multiply by the raw daylight gain of its Bayer channel (R 0.5, G 1.0,
   B 2^-0.6), so a neutral surface reads green 0.4 stop above the mean of the
   logs of R, G, G and B.
#. Draw Poisson shot noise on ``E T`` times a full well of 10,000 electrons and
   add Gaussian read noise of 2.5 electrons rms.
#. Apply the soft knee ``r(s) = 1.25 s / (1 + 0.25 s)`` to the normalized
   charge ``s``, clipped to 0..1. The slope is 1.25 at black and 0.8 at
   saturation.
#. Quantize ``z = round(1023 r)`` and clip to 0..1023.

The default table is the inverse of that response at each code,
``g[z] = round(8192 (log2(x(z)) + 28))`` with ``x(z) = r / (1.25 - 0.25 r)`` and
``r = z / 1023``, clipped to 0..262143 and with ``g[0] = g[1]``. The top entry
is 28 stops (229,376) and ``g[1]`` is 17.7 stops.


Scenes
------

A scene is a small JSON file in ``tests/cases/scenes/``. It gives the exposure
pair, a background radiance and a list of layers. Each layer has a motion in
frame widths and heights per frame, and holds rectangles (``rect``), lamps
(``disc``, with an optional additive glare ``halo``) and plate lettering
(``text``) in normalized coordinates, painted in order with anti-aliased edges.
An object's ``colour`` multiplies the channel gains, ``ramp`` grades it
geometrically to a second radiance across the box, and ``neutral`` marks the
patch that the green clipping check uses.

Every row is sampled at the middle of its own integration, which ends when the
row is read, so moving edges lean as with a rolling shutter. The short row is
read ``k`` line slots after the long one and sees the vehicle slightly further on.

.. list-table::
   :header-rows: 1

   * - Scene
     - Exposures (long, short)
     - Contents
   * - ``plate_low_sun``
     - 1,536, 16
     - car moving right under a low sun, sunlit plate above a shadowed bumper,
       sky and sun disc, about 60,000:1 between sky and tyres
   * - ``headlights_night``
     - 1,792, 4
     - approaching car at night, two lamps of 0.15 with glare, a plate of
       2 x 10^-4 between them, road at 3 x 10^-7
   * - ``neutral_highlight``
     - 1,024, 16
     - neutral white patch whose green reads about 958 in the long exposure,
       grey ramp, colour patches, a black patch 18,000 times darker and a
       passing dark vehicle
   * - ``plate_approach_day``
     - 320, 40
     - car approaching at about 100 km/h by day, a fifth of the frame height
       per frame, plate of 6 x 10^-3, sun glint of 0.4 on the windscreen,
       shadow under the bumper at 10^-6
   * - ``headlight_crossing_night``
     - 25,600, 12,000
     - car crossing left to right at night, a fifth of the frame width per
       frame, headlights of 0.3 over asphalt at 2 x 10^-7, a plate of
       8 x 10^-5 at the rear and one street lamp

The unit tests check that every scene spans more than 10,000:1 and that its
edges move between frames.


Channel sequence
----------------

``channel.run`` applies the frame-to-frame rules. After reset the curves come
from ``DEF_LAV``, ``DEF_LMIN`` and ``DEF_LMAX`` with every tile mean equal to
``DEF_LAV``. A live frame is merged with its own exposure times, tone-mapped with
the curves in use, and its statistics build the curves of the next frame. A frame
that is not live gives an all-zero output and no statistics, so the curves carry
over to the next live frame. The ``g`` table is the default unless a case passes
another. Exposure times are given per frame (open loop), and the pair that the
builder would set is reported beside each frame.

The ghost test follows the RTL after reset, on in every frame with
``model.N_DEFAULT``. ``run`` takes a table ``n``, ``n_swaps`` (a frame index to
the table taken at that frame's start, as ``g_swaps``) and an ``on`` schedule.
``on`` is ``None`` (on in every frame), one bool for all frames, a sequence
with one state per frame, or a dictionary from a frame index to the state taken
at that frame's start and kept after it. Each result holds ``n``, ``ghost_on``
and ``ghost_count``, the number of pixels in which the test holds (0 when off
or not live). A frame cut by a fault (``vectors.partial_frame``) is merged with
its frame's table and state, and its count covers the whole rendered frame.
Every testbench case (``write_vectors.py`` and ``tb/host_vectors.py``) runs
with the test on, so its expected output is the ghost-on output, and
``case.txt`` gives each frame's ghost count.


Floating-point model
--------------------

``floatmodel.py`` keeps the structure of the algorithms and drops every
quantization. It uses the exact inverse response for ``g`` and the exact log2 of
the exposure times, the hat weights with a real division, the real green mean
for quad luma, real statistics, and the global curve with exact
``log2(2^y + tau)`` and real normalization. The 32 knots per tile stay, because
the curve shape between knots belongs to the algorithm, but their values are not
rounded. Distance and intensity weights are real numbers, the gain is an exact
``2^d``, and the output is rounded once to 12 bits and clamped. The ghost test uses the
unrounded noise table.


Exposure control
----------------

The specification leaves the fixed-point form of the exposure control to the
model. We compute it in U5.13 as follows, with ``log2_int`` the ``log2_fx``
interpolation applied to an integer of any width (the mantissa is taken from the
15 bits below the leading one).

::

    dS = log2_int(sum(Hs[0..31])) - log2_int(N - Ss_dark) - LOG2_08     LOG2_08 = -2637
    dL = -(log2_int(sum(Hl[32..63])) - log2_int(N - Sl_sat) - LOG2_08)
    d  = min(max(d, -8192), 8192)
    a zero histogram sum gives the full step, a zero denominator gives d = 0
    if |d| >= EXP_THRESH:  T = exp2(log2_fx(T) + d), at least 1, at most min(65535, 16 VTOTAL)

``exp2`` uses ``EXP_TBL`` and ``EXP_DIF`` as in the gain and rounds to an
integer. A time round trip through ``log2_fx`` and ``exp2`` is within
``max(1, T >> 12)``.


Testbench vectors
-----------------

``write_vectors.py --geometry short|full --case NAME [--frames N] --out DIR``
renders one case for all four channels and writes the files below into ``DIR``.
Numbers are lowercase hexadecimal without a prefix. Every pixel list runs over
frames, then lines ``y = 0 .. HEIGHT-1``, then pixels ``x = 0 .. WIDTH-1``.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Format
   * - ``ch<c>_frames.txt``
     - frame
     - ``k t_long t_short live``, four hexadecimal fields separated by one
       space (``k`` 0 to 4, times in 1/16 line, ``live`` 1 or 0)
   * - ``ch<c>_raw.hex``
     - pixel, for each frame the long exposure then the short one
     - 3 digits, raw ``z``
   * - ``ch<c>_lograd.hex``
     - pixel
     - 5 digits, merged ``x`` in U5.13, zero in a frame that is not live
   * - ``ch<c>_out.hex``
     - pixel
     - 3 digits, expected output, zero in a frame that is not live
   * - ``case.txt``
     - free text
     - geometry, case, the list of cases, and per channel the scene and each
       frame's ``k``, times, clamp count and next exposure pair

The raw file holds rendered data for every frame, including a frame that is not
live, so the testbench can decide how to drop the sensor during it. Short line
``y`` is the short exposure's own line ``y``, which the testbench sends ``k``
line slots after long line ``y``. All channels use the default registers and the
default ``g`` table.

.. list-table::
   :header-rows: 1

   * - Channel
     - Scene
   * - 0
     - ``plate_low_sun``
   * - 1
     - ``headlights_night``
   * - 2
     - ``neutral_highlight``
   * - 3
     - ``plate_low_sun`` mirrored, so the car moves left

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Content
   * - ``basic``
     - 4
     - constant ``k`` of 2, 0, 4 and 1 on channels 0 to 3
   * - ``kswitch``
     - 5
     - ``k`` follows 0, 4, 1, 3, 2, starting at position ``c`` for channel ``c``
   * - ``dropout``
     - 5
     - ``k`` as in ``basic``, channel 1 not live in frame ``N // 2``
   * - ``exposure``
     - 5
     - ``k`` as in ``basic``, the long time scaled by 1, 0.5, 1.5, 0.75, 1.25
       (limited to ``16 VTOTAL``) and the short time by the inverse, from
       position ``c``

A short case takes about a second and 7 MB. A full-size frame of all four
channels takes about 30 seconds and 220 MB, so full-size vectors are made
outside CI.


Accuracy
--------

``run_accuracy.py`` renders each scene for a number of frames with ``k`` cycling
through 0 to 4, runs both models through ``channel.run`` with the ghost test on,
and counts the output pixels whose codes differ by more than one. It also
reports each model's ghost count and the fraction of pixels where the two
models' ghost decisions differ. It fails if any frame has fewer than
99% of its pixels within one code. For a scene with a neutral patch it also
checks that green does not clip below the top knot. The patch must sit below the
top of the curve (median ``Lout`` below 4 x 4095), fewer than 0.1% of its green
pixels may clamp, and the mean offset of green from the quad luma must stay under
1/32 stop. With the four-pixel mean as luma, the same check finds every green of
the patch clamped and an offset of 0.40 stop.

.. list-table:: Ghost test on (commit ``c4b628a``)
   :header-rows: 1

   * - Scene (full size, 6 frames)
     - Overall
     - Worst frame
     - Max error
     - Ghost decisions differ
   * - ``plate_low_sun``
     - 99.941%
     - 99.875% (frame 3)
     - 403
     - 0.0003%
   * - ``headlights_night``
     - 99.9999%
     - 99.9997% (frame 1)
     - 21
     - 0.0000%
   * - ``neutral_highlight``
     - 99.798%
     - 99.284% (frame 0)
     - 278
     - 0.0003%

The run record in ``runs/accuracy/README.md`` gives the per-frame figures and
those of release 1.0. The large maximum errors are pixels that one model
replaces and the other does not, and the other pixels of their quads.

Most pixels more than one code off sit where the gain ``2^(x - L)`` is above
four (all of them in a first frame, about half or more later on). The quad's
``Lout`` and the knots are rounded to a quarter code, and a pixel several stops
brighter than its quad's luma multiplies that rounding. Such pixels are edge
pixels and, in deep shade, black long pixels (``zL = 0``) whose short pixel
reads a noise code of 1 or more, which the merge takes alone. In the
``neutral_highlight`` scene the black patch makes 0.7% of the first frame such
pixels. The other misses come from the intensity weight, whose
``q = (e * IW_SLOPE) >> 16`` is floored, so ``wi`` is always up to one step too
high. Near the ``IW_MIN`` floor of 16 that is a 5% weight error, and between
tiles whose curves differ by a thousand knot units it moves ``Lout`` by up to 20
knot units.


Ghost figures
-------------

``ghost_figures.py`` (``make ghost-figures``, outside CI) shows that the ghost
test works on the two moving scenes ``plate_approach_day`` and
``headlight_crossing_night``. It first runs the builder in the closed loop on
every scene, with the scene's frames 0 to 5 replayed for 90 frames, and takes the
smallest and largest ratio of the settled pairs (1.00 and 7.17 at commit
``6563152``, 1.00 and 11.00 since the passing-car scene was added). At each of the two ratios it renders every ghost scene about the
geometric mean of its settled pair, once with motion and once with every motion
set to zero. A pixel whose noise-free codes (the code of the mean charge) differ
by more than twice their threshold, a clipped short counting by its bound, must
be replaced in at least 95% of cases, and a still pixel with both observed codes
inside the range at most 0.1% of the time. The script also writes a small crop of
the moving plate merged with and without the test, and it exits non-zero when a
bar is missed or has nothing to measure. With ``--ratios`` it skips the survey,
and with ``--n-file`` it uses another noise table. The figures, the breakdown of
the missed pixels and the crop are in ``runs/ghost/``.
