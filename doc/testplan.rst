Top-level test plan
===================

The top-level testbench runs the real ``filefish_top`` from its pins. Four
sensor models send bit-level LVDS lanes and answer the design's I2C writes,
the PLLs, edge clocks and DDR cells run as their simulation models, and four
output checkers sample the output lanes, rebuild every line and compare every
pixel of every live frame with the bit-exact model. The checks of the
video use the pins alone, so the same testbench can run on the synthesized
netlist. Only the receiver count monitor and the host bench's probes look
inside the DUT, and a netlist build leaves them out (Probes).

The testbench is in ``tb/``. ``tb_top.sv`` holds the DUT, the oscillator and
reset, the four channels, the frame sync checks, the receiver count monitor
and the checks of the idle pins. ``channel_bench.sv`` is one channel, a
sensor model with its I2C target (``i2c_target.sv``) and the checker of its
output lanes, which share the channel's vectors and sensor timing.


Clocks and start-up
-------------------

The testbench drives ``clk_osc`` at 24 MHz and releases ``rst_n`` at 2 us. The
DUT fills its curve banks after reset and holds ``sensor_reset_n`` low for
``SENSOR_RESET_CYCLES`` clk_pix after it. Every sensor starts 500 ns plus the
longer of 30,000 clk_pix and ``SENSOR_RESET_CYCLES + 2,000`` clk_pix after the
release, 10 to 16 line slots before its frame 0. The receiver locks in that
vertical blanking, and frame 0 is the first live frame at the output.

.. list-table::
   :header-rows: 1

   * - Geometry
     - ``SENSOR_RESET_CYCLES``
     - ``I2C_DIVIDER``
     - ``MONITOR_WINDOW_LOG2``
     - First sensor start
   * - short
     - 16,384 (155 us)
     - 8
     - 10
     - 286.6 us
   * - wide
     - 16,384
     - 8
     - 12
     - 286.6 us
   * - full
     - 131,072 (1.24 ms)
     - 264
     - 12
     - 1,262.7 us

The short frame has 24 lines of blanking. At 400 kHz the two exposure writes
would take 62 short lines, so the short and wide geometries run the bus at
clk_pix / 8 and the design sends both writes in about two lines. The two
parameters are passed to ``filefish_top`` only when the testbench is built
with exposure control in the loop (see Running).

.. list-table::
   :header-rows: 1

   * - Channel
     - Clock offset
     - Start (short)
     - Slots before frame 0
     - Lane skew, lanes 0 to 3 (bits)
   * - 0
     - +100 ppm
     - 286.6 us
     - 16
     - 0.23, 3.05, 11.16, 29.00
   * - 1
     - -100 ppm
     - 287.8 us
     - 12
     - 14.02, 0.13, 27.00, 6.25
   * - 2
     - +37 ppm
     - 287.0 us
     - 10
     - 22.24, 29.00, 0.20, 9.08
   * - 3
     - -61 ppm
     - 289.3 us
     - 14
     - 5.11, 17.00, 2.03, 0.17

Each skew is whole bits plus a part below a quarter bit, and the spread on one
sensor stays below three words (30 bits). The clock is placed in the centre of
each bit, and every edge time is computed from the start of its sensor's
timeline, so the 1 ps time step never accumulates.

With the short geometry we set ``MONITOR_WINDOW_LOG2`` to 10. A window is then
1,024 clk_pix (2.56 lines). The sensor that drops out resumes 2 to 6 slots into
the 24 slots of vertical blanking, and the monitor needs at most three windows to
see two good ones, plus two lines for the receiver to lock. That is under ten
lines, so the channel is ready for the next frame start. At the default of 12 a
window is 10.2 lines, two windows alone fill the blanking, and the frame after
a dropout would be lost. The wide and full geometries keep the default.


Sensor model
------------

Each sensor sends the link of the interface specification (Sensor link). A line
slot is ``HTOTAL / 2`` words per lane. Slot ``n`` of frame ``f`` carries long
line ``n`` and short line ``n - k``, where ``k`` is the frame's own offset, so a
short line below zero belongs to the previous frame and is blank. Pixels come
from the model's raw file, pixel ``4m + i`` on lane ``i``. Headers carry F on line
0 of each exposure, the exposure's own line index, and the ``T`` that the
sensor applied to the frame.

The sensor must be out of reset from its first bit to its last. A
``sensor_reset_n`` that is low when the sensor starts, or falls while it
sends, is an error.

Exposure control
~~~~~~~~~~~~~~~~

Each sensor has an I2C target on its ``sensor_scl`` and ``sensor_sda`` pins
(device 0x36, registers 0x0202 and 0x0204, pull-ups as on the board). It
starts with the vectors' frame 0 pair and applies its pending pair at the
start of each frame (the first bit of long line 0), as the interface
assumes. That pair goes into the frame's headers. If it differs from the pair
that the vectors give for the frame, the channel reports an error. The
target's own errors (framing, bit count, unknown register, SCL faster than
``I2C_DIVIDER`` clk_pix, missing STOP) fail the case too.

With ``+held_sensor=c`` sensor ``c`` stops at slot ``HEIGHT + 9`` of its
frame 0, where the host has set its ``SENSOR_CTRL`` bit, and acknowledges no
write while its reset is low. It resumes 2,000 clk_pix after the release with
its registers at their power-up values and starts its frame 2 twenty slots
later, so frame 1 is lost. With ``+refuse_sensor=c`` the target of sensor
``c`` acknowledges no write from slot 60 of frame 0 to slot ``VTOTAL - 2``,
after that blanking's start window has closed. After either event the
blanking after the next frame may still carry an older pair, so the two frame
starts after the event may show the pair of an earlier frame. Such a frame
runs with the model's pair in its headers, which keeps the run on the
model's path, and every later frame must start with the model's pair.

Faults
~~~~~~

The fourth column of ``chN_frames.txt`` gives each frame a state.

.. list-table::
   :header-rows: 1

   * - State
     - Frame
     - Sensor
   * - 1
     - live
     - sends the frame
   * - 2
     - cut by a stop
     - stops its clock and lanes inside the active words of a trailing half
       line, on a line between ``HEIGHT / 4`` and ``3 HEIGHT / 4``, and restarts
       2 to 6 slots into the vertical blanking before the next live frame
   * - 3
     - cut by a loss of lane sync
     - from a point on such a line, for 10 to 20 lines, breaks the syncs of
       every lane with the clock running, either with an XY whose protection
       bit 2 is flipped or with no ``0x3FF`` sync word at all. A frame that
       the receiver drops at its start is sent whole (Bad E and V bits)
   * - 0
     - lost
     - sends nothing (it follows a cut frame)
   * - 4
     - broken
     - breaks one bit of one lane's start sync in one long half line of an
       active slot (Broken start syncs), or spoils both half lines of one
       active slot (Bad half line pairs), and sends everything else

A restart after a stop moves the sensor's timeline by up to two lines either
way, so the receiver sees a new word phase and the output must rejoin the
sensor at a new line phase. The places, and the choice between the two kinds
of sync loss, are drawn from ``+seed``.

Frame sync
~~~~~~~~~~

With ``+fsync`` a sensor waits for the first rising edge of its
``sensor_fsync`` after its start time and begins frame ``f`` 20 slots after
pulse ``f``, at the next word boundary of its own clock. The last blanking
slot of each frame is therefore cut or stretched by a few idle words to make
up the clock offset. ``+fsync_tb`` replaces the design's pulses with a train
of the testbench's own, with the same period and width, starting eight
clk_pix after the reset release.

The word clock of sensor ``c`` is placed ``0.2 (c + 1)`` of a word after the
pulse edge. Without this fixed phase a sensor on a matched clock would see
every pulse exactly on a word boundary, where the picosecond rounding of the
PLL model picks either word and moves the frame by one word for no reason.
``+matched_clocks`` sets every sensor's clock offset to 0 ppm, as the
interface specification assumes for frame sync, and ``+fsync_ignore=c``
makes sensor ``c`` run on its own timing as if it had no frame sync input.

With ``+fsync_jitter`` the word clock has no fixed phase. A word boundary
sits exactly on the pulse edge, and the sensor samples each pulse 0.05 to
0.3 word early or late, drawn from ``+seed``. A late sample starts the frame
one word later, so a frame start moves by one word, early or late, whenever
its sample falls on the other side of the boundary from the last one. This
is the case that the interface specification describes for sensors on the
board oscillator.

The move of frame ``f`` is its first word minus the first word of frame
``f - 1`` minus ``VTOTAL * HTOTAL / 2``, the place where the receiver's line
timing expects it. The bench keeps every frame's move and counts the frame
starts that moved early and late. With the drifting clocks of ``fsync`` the
moves are 1 to 3 words and always have the sign of the clock offset.

Broken end syncs
~~~~~~~~~~~~~~~~

``+bad_syncs=MASK`` makes each sensor whose bit is set break the end sync
``XY`` of six long half lines in the vertical blanking of every frame, in
slots ``HEIGHT + 8`` to ``HEIGHT + 13``, by flipping protection bit 2. The
frame's last active line has left the output by then. The frame cut by a
board reset has none. A locked receiver counts each as one error and stays
locked, because the short half line between two of them is good, and the
video is unchanged. The bench gives the number of broken syncs that reached
the pins in any time window, so the host bench knows the exact count.

Broken start syncs
~~~~~~~~~~~~~~~~~~

``+bad_start_slotC=S`` makes sensor ``C`` flip one bit of the start sync
on its lane ``C`` in the long half line of slot ``S`` of frame
``+bad_start_frame`` (default 1). Even channels flip protection bit 2 of
``XY`` and odd ones bit 0 of the ``0x3FF`` word. The receiver rejects that
half line and keeps its lock, so the long line of an active slot never
reaches the pool. Its quad row (lines ``S & ~1`` and ``(S & ~1) + 1``) must
go out flagged blank, and every other line of the frame bit-exact. The
vectors give such a frame the state 4, which the bench checks against its
own plan. Its statistics are incomplete (specification, Statistics), so the
model gives no new curves and no new pair for the next frame. A broken start
sync in a blanking slot costs no line, and its frame stays live.

Bad half line pairs
~~~~~~~~~~~~~~~~~~~

``+bad_pair_slotC=S`` makes sensor ``C`` spoil both half lines of slot ``S``
of frame ``+bad_start_frame``, so that long line ``S`` and short line
``S - k`` never reach the pool while the receiver keeps its lock. The quad
rows of both lines must go out flagged blank and every other line of the
frame bit-exact. Each half line breaks one rule of the interface
specification (Sensor link), and every other word of the link is right.

.. list-table::
   :header-rows: 1

   * - Channel
     - Long half line
     - Short half line
   * - 0
     - protection bit 2 of the start ``XY`` flipped on lane 0
     - bit 9 of ``H1`` set on every lane
   * - 1
     - E of ``H0`` set on every lane
     - bit 0 of ``H2`` flipped on lane 1 only
   * - 2
     - V of ``H0`` set on every lane
     - protection bit 4 of the start ``XY`` flipped on lane 2
   * - 3
     - bit 0 of ``H1`` flipped on lane 3 only
     - bit 8 of ``H3`` set on every lane

A bad start sync stops the header check, and every end sync is right, so
each half line counts exactly one error in ``RX_ERRORS``. The frame has the
state 4 as for a broken start sync.

Bad E and V bits
~~~~~~~~~~~~~~~~

``+bad_xyC=LIST`` makes sensor ``C`` flip bits of start sync ``XY`` words in
frame ``+bad_start_frame``. Each item of the comma-separated list gives the
slot, ``L`` or ``S`` for the long or short half line, the lane and the bit:
``E`` (bit 8), ``V`` (bit 7) or ``Pn`` (protection bit ``n``, 2 to 5). For
example, ``20L0E`` sends ``0x300`` instead of ``0x200`` on lane 0 in the long
half line of active slot 20, and ``102L0V`` sends ``0x22C`` instead of
``0x2AC`` in a blanking one. The other lanes and every other word of the
link are right, the end sync included. A list that does not parse fails the
run.

Each such start sync fails its protection, so the receiver rejects the half
line, keeps its lock and counts exactly one error (interface specification,
Sensor link). A bad active half line keeps its line out of the pool with one
pool miss, and its quad row must go out flagged blank with every other line
of the frame bit-exact. As for a broken start sync, a frame with a bad active
half line has the state 4. ``bad_ev`` uses these lists in frame 1:

.. list-table::
   :header-rows: 1

   * - Channel
     - ``k``
     - Active half lines
     - Blanking half lines
   * - 0
     - 2
     - ``20L0E``, ``47S0E`` (short line 45), ``70L1E``
     - ``102L0V``, ``106L0P5``
   * - 1
     - 0
     - ``33L0V``, ``58L0P3``
     - ``104L0E``, ``108L2V``, ``110S0V``
   * - 2
     - 4
     - ``77L0E``, ``30S0V`` (short line 26), ``50L3E``
     - ``98L0V``, ``112S0P2``
   * - 3
     - 1
     - ``12L0V``, ``88S1V`` (short line 87), ``40L0P4``
     - ``100L0E``, ``114S0E``

So every channel has E or V flipped on lane 0 in an active and a blanking
long half line and in a short one, E or V flipped on one other lane, and one
protection bit flipped on lane 0.

A bad half line in the last slot (``VTOTAL - 1``) of frame ``F`` leaves that
slot without two good blanking half lines, so with ``+fsync`` and a
``+bound_move`` of frame ``F + 1`` the receiver must not take the move
(interface specification, Frame-start move). Line 0 and line 1 of frame
``F + 1`` then arrive where the receiver does not expect them. Each of their
four half lines has a bad start sync and a bad end sync, and no header is
checked after a bad start sync, so the receiver counts nine errors in all
and drops lock at the fourth of them. The bench calls frame ``F + 1``
dropped. The vectors give it the state 3, the sensor sends it whole, and
every line of it must go out flagged blank, as must every line up to the
first live line 0, which must be line 0 of frame ``F + 2``. The move of the
dropped frame never shows at the output, and the move back at frame
``F + 2`` is absorbed by the rejoin, so the checker counts both as checked.

Channel cuts
~~~~~~~~~~~~

With ``+cut_line=N`` every channel in ``+cut_mask`` cuts its first frame
that is not live, with the sensor sending on. The host bench resets the
channel with ``RESET_CTRL.chan`` while the merge reads line ``N`` and
releases it ten lines later. Line ``N - 1`` is being sent at that moment,
so it must be either bit-exact or cut, with B = 1 in its end sync alone.
Line ``N`` and every later line must be flagged blank until the first live
line 0. ``+lock_slot=S +lock_phase=P`` place the lane-sync loss of a lock
outage ``P`` lines into slot ``S`` instead of at a random point, with
broken ``XY`` words and a recovery twelve lines later.


Output checker
--------------

The checker samples ``tx_data`` a quarter ``tx_clk`` period after each edge,
finds the word boundary on the start sync and then parses every word of the line.
For each line it checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Sync and idle
     - ``0xFFF 0x000 0x000 XY`` at both ends of every line, ``0x040`` between
       lines, end sync at word ``WIDTH + 8``
   * - XY
     - protection bits, H = 0 at the start and 1 at the end, the same V and B
       at both ends, except that B = 1 in the end sync of a line that starts
       with B = 0 marks a line cut after its header left. The host drops
       such a line, so its pixels are not compared, and it counts as a blank
       line
   * - Reset flags
     - every line from power-up, from a board reset and from a channel cut
       to the first live line 0 has B = 1 in both syncs and the header, and
       at least one such line is seen after power-up and after a board reset
   * - Header
     - channel number, reserved bits zero, V and B equal to XY, F on line 0,
       V on lines ``HEIGHT`` and above, H3 equal to ``H0 ^ H1 ^ H2``
   * - Sequence
     - lines count up by one, frame count up by one on line 0 and constant
       otherwise, no line 0 after an active line
   * - Line length
     - ``HTOTAL`` words, plus or minus one, except for the line that
       absorbs a frame-start move (below)
   * - Status
     - ``status_led[c]`` high on every compared line of a live frame and low
       during the outage
   * - Blank lines
     - every pixel word zero
   * - Pixels
     - every pixel of every line of a live frame equal to the model's output
   * - Cut frames
     - every line bit-exact or flagged blank, and every line live whose quad
       row was merged before the slot of the fault. After a channel cut in
       line ``N``, lines 0 to ``N - 2`` live, line ``N - 1`` bit-exact or cut
       and line ``N`` onwards flagged blank
   * - Broken frames
     - the quad row of every line kept out of the pool flagged blank, every
       other line live and bit-exact
   * - Latency
     - below ``8 HTOTAL`` clk_pix on every compared line, spread over all
       channels and lines within 16 clk_pix
   * - Coverage
     - every line of every live frame seen exactly once, not blank
   * - Outage
     - only blank lines from eight lines after the fault until the restart
       or recovery, and the output keeps sending lines
   * - Relock
     - the first live line after the restart or recovery is line 0 and comes
       within two frames of it
   * - Exposure
     - the pair applied at each frame start equal to the model's, no I2C
       error
   * - Frame sync
     - pulse period ``HTOTAL * VTOTAL`` and width ``HTOTAL`` clk_pix, within
       half a clk_pix, the four pins together, every frame started on the
       four sensors within 16 clk_pix, and line 0 of every frame sent on the
       four outputs within 16 clk_pix, leaving out a channel that dropped
       the frame (Bad E and V bits)
   * - Sensor reset
     - ``sensor_reset_n`` on all four pins together, rising
       ``SENSOR_RESET_CYCLES`` to ``SENSOR_RESET_CYCLES + 64`` clk_pix after
       each release of ``rst_n``

The quad row matters for cut frames because the tone map sends an even line
only after the odd line below it has been merged. For a fault in slot 39 the
merge is reading line 35, so lines 0 to 33 must be live, and lines 34 and 35
may be blank.

While the output rejoins its sensor, the frame that was running may be cut
short or stretched with vertical-blanking lines, so the line index may jump on
blank or vertical-blanking lines. The line at the loss and the one at the rejoin
may have any length from ``WIDTH + 12`` to ``2 HTOTAL`` words. These are the only
lines that the sequence and length checks let through, and the log counts the
jumps. Once a live line 0 has come out, every line must follow its predecessor.

With frame sync, a frame start that moved by ``m`` words must show in
exactly one vertical-blanking line between the last active line and line 0,
which is then ``HTOTAL + 2m`` words long (interface specification,
Frame-start move). The checker holds the lengths of these lines until line
0 comes out, finds the sensor frame of line 0 and takes that frame's move
from the bench. That line may be a word longer or shorter, like every other
line, so with ``m`` of plus or minus one it may also lie within a word of
``HTOTAL``. Every other blanking line keeps the usual rule, and a frame that
did not move has no line off it. The log names the line and its length for
each moved frame, and the bench fails when a moved frame start was not
checked at the output. ``fsync_jitter`` also fails unless every sensor moved
at least two frame starts each way.

An output line belongs to the sensor frame whose long line of the same index left
the sensor pins less than half a frame earlier. Latency is measured from the
first bit of pixel 0 of the long line at the lane 0 pin (lane skew included) to
the ``tx_clk`` edge that starts pixel 0 of the output line. A live line that no
sensor line explains is an error, and so is a blank line of a live frame.

The idle pins are checked on every ``clk_osc`` edge from 20 us after the reset
release until the end. ``sdram_cs_n`` and ``host_irq_n`` must be high,
``sdram_dqm`` all ones, ``sensor_fsync`` low unless ``+fsync`` is given,
``sensor_reset_n`` low just before the reset release and known afterwards,
``sdram_cke`` must not move, and no output may be unknown or floating. The
inouts may float but never be driven unknown. ``qspi_cs_n`` is held high,
and ``qspi_sck`` and ``trigger_in`` low. Verilator is two-state, so the
unknown checks only bite in the Icarus run.


Cases
-----

Vectors come from the bit-exact model with exposure control in the loop.
Frame ``f + 1`` is rendered with the pair that ``exposure_update`` builds from
frame ``f`` when frame ``f`` is live, and with frame ``f``'s own pair
otherwise. A cut frame is rendered and tone-mapped as a live frame with the
curves in use, but its statistics count as incomplete, so the next frame keeps
its curves and its pair. ``write_vectors.py`` writes the basic, dropout, lock,
exposure and smoke cases. ``tb/tb_vectors.py`` calls the same model for the
wide geometry, a k sequence that steps from 4 to 0, sensor 1 at ``k`` = 4, and
the frame plans of ``bad_start``, ``both_bad``, ``stats_incomplete``,
``chan_cut``, ``bad_ev`` and ``bad_ev_move``.

.. list-table::
   :header-rows: 1

   * - Case
     - Geometry
     - Frames
     - Content
     - Review rows
   * - ``basic``
     - short
     - 3
     - ``k`` of 2, 0, 4 and 1 on channels 0 to 3, drift and lane skew on
       every sensor
     - R9 (model scenes with neutral highlights and raw colour ratios)
   * - ``kswitch``
     - short
     - 5
     - ``k`` follows 0, 4, 0, 2, 4 from position ``c``, so 0 to 4 and 4 to 0
       both occur
     - R15 at short length
   * - ``dropout``
     - short
     - 5
     - sensor 1 (``k`` = 0) stopped in frame 2 and restarted in its blanking
     - R3, R6, R12, R13
   * - ``dropout4``
     - short
     - 5
     - as ``dropout`` with sensor 1 at ``k`` = 4, so the stop falls in the
       trailing half line that the merge is reading
     - R3 at ``k`` = 4, R16
   * - ``lock``
     - short
     - 5
     - sensor 1 (``k`` = 0) loses lane sync in frame 2 with its clock
       running and recovers in the same frame
     - R3 (loss of lock alone)
   * - ``reset_blank``
     - short
     - 2 (4 with the restart)
     - ``basic`` with ``+restart``, so the lines after power-up and after the
       board reset in frame 1 are checked for B = 1 up to the first live
       line 0 (Reset flags)
     -
   * - ``fsync``
     - short
     - 3
     - ``basic`` with every sensor on the testbench's frame sync pulses and
       the drifting clocks, so every frame start moves by 1 to 3 words. The
       host bench reads ``CH_STATUS``, ``IRQ_STATUS``, ``RX_MOVES`` and
       ``RX_ERRORS`` of every channel four lines after the last frame start
       of all four sensors. ``RX_MOVES`` must equal the bench's count of
       moved frame starts and ``RX_ERRORS`` must be 0.
     -
   * - ``fsync_jitter``
     - short
     - 12
     - as ``fsync`` with ``+matched_clocks +fsync_jitter +seed=11``, so frame
       starts move by one word early or late in random frames. Seed 11 moves
       every sensor at least three times each way.
     -
   * - ``wide``
     - 2048 x 96, ``HTOTAL`` 2200
     - 2
     - full line length, ``k`` = 0 on channel 1 and 4 on channel 2, where the
       pool occupancy assertion of the RTL can fire
     - R1, R15
   * - ``full``
     - full
     - 2
     - ``basic`` at full size
     -
   * - ``full_dropout``
     - full
     - 3
     - ``dropout4`` at full size, stop and restart at a random phase
     - R3, R13, R16
   * - ``full_lock``
     - full
     - 3
     - ``lock`` at full size
     - R3
   * - ``full_kswitch``
     - full
     - 3
     - the ``kswitch`` sequence at full size
     - R15
   * - ``smoke``
     - short
     - 1
     - Icarus, four-state, unknown and floating outputs after reset
     -

The CI subset is ``basic``, ``kswitch``, ``dropout``, ``dropout4``, ``lock``,
``fsync``, ``fsync_jitter`` and the Icarus smoke run, in ``make top-sim``,
which also runs the host cases ``count_saturate`` and ``move_relock``.
The full-size cases run outside CI and take about 30 minutes each. We run ``dropout``, ``dropout4`` and ``lock`` with several
seeds, since each seed faults and restarts the sensor at another point.


Not yet run
-----------

The items that needed the QSPI host port now run as host cases (Host and
capture top-level cases): frame sync enabled through ``SENSOR_CTRL``
(``fsync_host``), R7 (``gtable``), R17 (``gtable_dropout``), each host reset
alone in mid-traffic (``resets``, ``capture_reset``) and ``rst_n`` asserted
again after start-up (``rst_n_restart``). So do a board reset with a sensor
clock stopped (``rst_n_stopped``), the receiver counts at saturation
(``count_saturate``), a clock loss while errors are counted (``count_loss``)
and a frame-start move at the bound right after a relock (``move_relock``).

The closed exposure loop runs in every case since the sensor control and
the builder's exposure pairs were wired, and the full-size cases run to the
end (``runs/full-loss``). The line-pool directed tests derived from the
protocol model run as a unit test (``tests/unit/pool``, ``doc/formal.rst``),
and a stream read meeting a refresh forced at priority 1 as the host case
``stream_refresh_urgent`` (Refresh forced at priority 1).

Three host cases were run in Icarus outside CI with ``tb/run_top.sh CASE
--icarus``, on the RTL of 66b6108 and the benches of commits 2c9b655 to
8df9125 (merged in 0a95892), each case after the fix that it needed. Three bench
faults showed first and were fixed: Icarus 13 compared the scenario string
with the items of a ``case`` statement as vectors and ran the first item,
``capture``, for every case; the power-up fall of ``sensor_reset_n`` from
unknown to 0 passed for the restart's reset; and the unknown-drive check of
``sdram_dq`` took in the bytes that the SDRAM model drives, which are unknown
for words never written.

.. list-table::
   :header-rows: 1

   * - Case
     - Result in Icarus
     - Wall time
   * - ``ghost_motion``
     - pass, every frame bit-exact and ``GHOST_COUNT`` equal to the model's
     - 904 s
   * - ``ntable_rst_n``
     - pass
     - 1,129 s
   * - ``capture``
     - fail: ``qspi_io[0] is driven unknown`` eight times, first at
       2,189.1 us, while the host reads the headers of the second capture and
       later its trigger frame; every header and the whole frame read back
       bit-exact, and the SDRAM model reported no error
     - 1,602 s

The unknown on ``qspi_io[0]`` is the first nibble of the stream word after
the last one that the host takes. At the rising edge that takes the last
nibble of a word (``count`` at ``NEXT_LOAD``), the port loads the next
prefetch FIFO word into ``shift_out``, as a stream that goes on needs. When
the host stops after that edge, its last falling edge moves bits 31 to 28 of
the word into ``pin_out`` with the drivers still on, and chip select clears
them 10.4 ns later. The host never samples this nibble. The refill has
already read the word from the SDRAM. For a header read of four words it is
column 4 of the slot's header row, and for a line read of 128 words column
128 of the line's row. Neither is ever written, so the SDRAM model returned
unknown for it. A trace of the run (monitors on ``qspi_port`` and
``stream_fifo`` in a copy of ``tb_top.sv``) shows this window at the end of
all 115 stream reads, 17 header reads and 98 line reads, in both captures:

.. code-block:: text

   [2189113000] trace: fifo_read of command 41 at count 28 reads unknown entry 737 (start 733, word 4 of the stream from 580000)
   [2189134000] trace: load 5 of command 41 (cmd 0b, flush 580000, count 29) takes unknown word xxxxxxxx, word_valid 1, fifo read_ptr 738 start 733
   [2189145000] trace: qspi_io xxxx, pin_out xxxx, tristate 0000, cs_n 0, sck 0, command 41 (cmd 0b, flush 580000), count 22, loads 5, host phase data, shift_out xxxxxxxx
   [2189146000] tb error: qspi_io[0] is driven unknown

The pin check samples ``qspi_io`` on each rising edge of ``clk_osc``
(41.7 ns apart) and prints eight reports at most, so it caught only the
windows that held a sample. The eight reports are that limit.

On the board every SDRAM cell holds some level from power-up, so the pin
carries a defined nibble that the host ignores. That is the rule of a stream
read, words out until chip select rises (host port page, QSPI port), and the
RTL is correct. The fix is in the SDRAM model. A read drives every byte that
the model holds as unknown from a pattern of its word address, 0x5A followed
by the 24-bit address (``5a580004`` for the word above), and ``peek`` still
returns unknown. A design that sent such a word in a sampled nibble would
still fail the data compare, as it did with the unknown, unless the expected
word equals the pattern. The pin check of ``sdram_dq`` takes in the bytes that
the model drives again, since they can no longer be unknown. Verilator is
two-state and never sees an unknown byte, so nothing changes there.

The Icarus 13.0 installed now meets a fault that the runs above did not show.
Every register read returns 0, and ``capture`` fails with ``ID reads 00000000,
never 46460001`` at 307.4 us. ``rst_sys`` is high from time zero, Icarus sees
no rising edge there, and ``qspi_sck`` stands still until the first command,
so the ``qspi_sck`` flops that only ``rst_sys`` resets stay unknown. The
request toggle ``request`` and the underrun toggle ``underrun_toggle`` of
``qspi_port`` each load their own inverse, so they never become known, and no
register access reaches clk_pix. This is review row R34 for two more flops.
The fix belongs in the RTL, with power-up values of 0 on both toggles as the
flush toggle of ``stream_fifo`` has. The GSR sets them on the device. The runs
below took that change in a copy of ``qspi_port.sv`` passed in ``DUT_FILES``,
and the RTL itself is unchanged. Why the runs above did not meet this fault
was not traced. The machine was loaded (load average 13 to 30 on 15 cores), so
the wall times are about three times those above.

.. list-table::
   :header-rows: 1

   * - Case
     - Benches
     - ``qspi_port``
     - Result
     - Wall time
   * - ``capture``, Icarus
     - f75620e
     - as committed
     - fail: every register read returns 0, 25 errors
     - 3,495 s
   * - ``capture``, Icarus
     - f75620e, with the trace
     - with power-up values
     - fail: ``qspi_io[0] is driven unknown`` eight times, first at
       2,189.146 us, every header and the frame bit-exact, no SDRAM model
       error
     - 4,671 s
   * - ``capture``, Icarus
     - f75620e with the fill
     - with power-up values
     - pass, the same SDRAM command counts as the failing run
     - 4,831 s
   * - ``capture``, Verilator
     - f75620e, and with the fill
     - as committed
     - pass, logs equal but for the run time
     - 271 s and 239 s

A first version of the fill tested each byte with ``$isunknown`` of an
indexed part-select, which Icarus 13 returns as 1 for known bytes as well.
Every word read as the pattern, ``capture`` failed on the first header, and
the model's own legal sequence in Icarus failed on 39 checks. The fill now
uses the reduction XOR, and the SDRAM and capture unit tests pass. Two
unknowns forced in copies of ``tb_top.sv`` show that the checks still act:
``qspi_io_out[0]`` of the port forced unknown for 100 ns in a register
read's data phase (at 506.5 us) gives ``qspi_io[0] is driven unknown`` three
times, and one byte of the returned read data forced unknown for 100 ns while
the controller's drivers were off (at 802.5 us) gives ``sdram_dq[0] is driven
unknown`` three times.

Eight more host cases ran in Icarus with the model fill and the copy of
``qspi_port.sv``, one to three at a time.

.. list-table::
   :header-rows: 1

   * - Case
     - Result in Icarus
     - Wall time
   * - ``capture_loss``
     - pass
     - 6,049 s
   * - ``freeze_read``
     - pass
     - 1,501 s
   * - ``stream_refresh``
     - pass
     - 1,541 s
   * - ``stream_refresh_urgent``
     - pass
     - 1,827 s
   * - ``gtable``
     - pass
     - 2,160 s
   * - ``rst_n_restart``
     - pass
     - 4,373 s
   * - ``capture_overflow``
     - fail as the bench intends: ``the write throttle runs in Verilator
       only``, because Icarus refuses a force on a port connection, and
       without the throttle no overflow comes
     - 6,294 s
   * - ``capture_reset``
     - fail: ``vvp`` stops with a segmentation fault between 8 and 9 us, in
       ``vthread_schedule_list`` after a store to an array word that an
       event control in an automatic scope waits on. The benches of f75620e
       crash the same way. The statement was not traced.
     - 18 s

The other host cases (``gtable_dropout``, ``resets``, ``fsync_host``,
``count_reset``, ``rst_n_1ms``, ``rst_n_stopped``, ``count_loss``, ``ntable``,
``ntable_rst_chan`` and ``ghost_dropout``) were not run in Icarus, and
``ghost_motion`` and ``ntable_rst_n`` were not run again.

The power-up values are in the RTL since commit 6e5dbc0 (review row R44).
``tb/run_top.sh capture --icarus`` on that commit, with its own benches,
passed in 4,185 s beside place and route and the full-size runs. The other
host cases were not run again in Icarus on 6e5dbc0, and ``capture_reset``
still stops with a segmentation fault of ``vvp`` at about 8 us, on the
benches of 89fcd62 as well.


Running
-------

.. code-block:: sh

   tb/run_top.sh ci                   # basic, kswitch, dropout, dropout4, lock
   tb/run_top.sh smoke --icarus
   tb/run_top.sh full_dropout         # outside CI
   tb/run_top.sh dropout -- +seed=2   # plusargs go to the simulator
   tb/run_top.sh basic -- +trace_channel=1
   tb/run_top.sh dropout4 --open-loop # a top level without exposure control
   tb/run_top.sh full_lock -- +stop_us=2300
   tb/run_top.sh capture_wide gtable_wide resets_wide   # outside CI

The script writes the vectors into ``build/tb/vectors`` (or ``$BUILD_DIR``),
builds the simulator again when the content of a source or of the script
changes, runs from the repository
root (the RTL reads its tables from ``rtl/gen``) and prints one PASS or FAIL line
per case. A case fails on a nonzero exit, a time-out (``TB_TIMEOUT``, 3,600 s by
default), a missing file, an error or assertion message in the log, or a missing
PASS line. ``DUT_FILES`` replaces the RTL list, for example with a netlist, and
``+trace_channel=c`` prints the header of every output line of channel ``c``.
``+stop_us=t`` ends the run at ``t`` us with the counts so far and a FAIL
line, which shows that a long case builds and starts.

``--tag NAME`` writes the log as ``CASE_verilator_NAME.log`` and the vectors
into a folder of their own, so a run with a planted fault can run beside the
passing run of the same case and keeps a log of its own.
``TB_PREBUILT=1`` uses the simulator already in the folder as it is, which
the coverage script needs for its own build with line coverage.

In ``make test`` every short-geometry case and every planted fault through
the pins is a make target of its own (``case-NAME``, ``fault-NAME``), after
``top-build`` has built the one short simulator with the smoke case, and each
fault target runs beside the passing run of its case. The short simulator's
build starts first with 12 compile jobs (``TB_BUILD_JOBS``), and the cases and
faults follow longest first (``TEST_ORDER``, which make checks against
``TOP_CASES`` and ``FAULTS``). The cases run at ``nice 3`` and the unit
scripts and ``make mutants`` at ``nice 10``, so the top-level chain gets the
cores first and the Icarus smoke run keeps a core of its own. The host bench starts
each scenario in an ``initial`` process of its own. With all of them in one
process, Verilator inlined every scenario's tasks into one function of about
143,000 lines, whose C++ file took gcc more than 30 minutes at ``-Os`` under
load; split, the short simulator built and ran the smoke case in 247 s at a
load of about 22 (commit 89fcd62).

``--open-loop`` builds the testbench with ``OPEN_LOOP`` defined, into
simulator folders and logs of its own (suffix ``_open``). The sensors then
send the vectors' pairs, no I2C target is built and ``filefish_top`` gets no
sensor control parameters, so the testbench also runs on a top level that
has no exposure control.

Verilator runs with ``--binary --timing --assert -j 4`` (the assertions of the
RTL are on), C++ at ``-Os`` (``TB_OPT_FAST``, which ``top-build`` sets to
``-O2`` because the cases then run about an eighth faster), ``--timescale 1ns/1ps`` for the files without a timescale, and
``-Wno-ZERODLY``, because the delays of the sensor models and the PLL model are
computed at run time. Icarus runs with ``-g2012``.


Checks seen to fail
-------------------

Every check was run once on a broken input, and each run failed with the
message shown. The plusargs break one thing each and are off by default.
A case added with a mend of the RTL also fails on the RTL before the mend,
and those runs are recorded with their messages in ``runs/`` (the records
of the mends of each release).

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Message
   * - ``+bad_expected``
     - one expected pixel of channel 0 changed
     - ``mismatch: frame 0 line 1 pixel 2``
   * - ``+flip_xy``
     - one protection bit of a start XY flipped
     - ``start XY ... fails its protection``
   * - ``+flip_h3``
     - one bit of an H3 flipped
     - ``H3 ... is not H0 ^ H1 ^ H2``
   * - ``+flip_idle``
     - one idle word changed
     - ``idle word 041``
   * - ``+skip_line``
     - the checker drops line 3 of frame 0
     - ``frame 0 line 3 never came out``
   * - ``+max_latency_clocks=2000``
     - latency limit below the design's
     - ``latency 2436.6 clk_pix above 2000``
   * - ``+max_spread_clocks=2``
     - spread limit below the measured spread
     - ``latency spread ... above 2.0``
   * - ``+keep_sending``
     - the sensor keeps sending through the dropout or the sync loss
     - ``status_led shows the channel live during the outage`` and
       ``no blank line during the outage``
   * - ``+max_relock_frames=0.1``
     - relock limit of a tenth of a frame (``lock``)
     - ``relock took 0.58 frames``
   * - ``+fault_margin_lines=-40``
     - every line of the cut frame must be live (``dropout``)
     - ``frame 2 line 36 is blank``
   * - ``dropout4`` on commit a7ac58d
     - stale line after a stop at ``k`` = 4 (R16)
     - ``frame 2 line 34 is not flagged blank and 122 pixels differ``
   * - ``+start_shift_us=-285.5``
     - sensors start before the reset release
     - ``sensor_reset_n is 0 when the sensor starts``
   * - ``+bad_exposure``
     - the pair of channel 0 frame 1 changed in the checker
     - ``frame 1 starts with T 768 / 22, the model predicts 768 / 23``
   * - closed loop on commit a7ac58d
     - a top level without exposure control
     - ``frame 1 starts with T 1024 / 16, the model predicts 1920 / 32``
   * - sensor control writing register 0x0203 (planted in a copy)
     - exposure write to an unknown register
     - ``write to unknown register 0x0203`` and ``I2C target counted 2
       errors``
   * - ``+fsync_period_error=3``
     - the testbench's pulse train three clk_pix too long (``fsync``)
     - ``sensor_fsync[0] period 454573.9 ns, 454545.5 expected``
   * - ``+max_start_spread_clocks=1``
     - frame start spread limit below the measured one (``fsync``)
     - ``frame 0 starts spread over 1.6 clk_pix, above 1.0``
   * - ``+wrong_move=1``
     - the checker takes the move of frame 1 of channel 0 one word later
       than the sensor made it (``fsync``, in ``make top-sim``)
     - ``ch0: line 114 is 405 words long, and frame 1 starts 4 words late``
   * - ``+host_fault=moves``
     - ``RX_MOVES[0]`` expected one higher (``fsync``, in ``make top-sim``)
     - ``after the last frame start: RX_MOVES[0] reads 2, 3 expected``
   * - ``fsync_jitter`` with ``+seed=1`` (simulator run by hand, because the
       case's own seed comes first)
     - a jitter draw that moves one sensor's frame starts once each way
     - ``ch1: the sampling jitter moved 1 frame starts early and 1 late,
       fewer than two each way``
   * - ``+force_cs_low``
     - ``sdram_cs_n`` forced low
     - ``idle levels: sdram_cs_n 0 ...``
   * - ``+force_x``
     - ``status_led`` forced unknown (Icarus)
     - ``status_led[0] is x``
   * - ``TB_TIMEOUT=5``
     - run cut short
     - ``timed out``
   * - ``+vectors`` of a missing folder
     - missing file
     - ``cannot open``
   * - ``ch2_out.hex`` cut short
     - short file
     - ``is short or holds a value above 0xfff``

Every row was run on 2026-12-21 except ``+force_x`` and ``TB_TIMEOUT=5``,
which were last seen to fail before the cut frames and the exposure loop were
added. The committed top level has no exposure control, so ``+bad_exposure``
and the planted register ran on a top level wired in a scratch copy.


Results
-------

These runs used the RTL of commit a7ac58d with ``--open-loop``, on
2026-12-21, in Verilator. Latency is in clk_pix, over every compared line of
every channel. The limit is 3,200 in the short geometry.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Figures
   * - ``basic``
     - pass, 39 s
     - latency 2,435.7 to 2,440.9 (6.10 lines), spread 5.3
   * - ``kswitch``
     - pass, 34 s
     - same latency as ``basic``
   * - ``dropout``
     - pass, 36 s
     - frame 2 cut at line 39, 36 lines bit-exact and 4 blank, 54 blank
       lines during the outage, live again 0.21 frames after the restart at
       line 0, other channels bit-exact
   * - ``dropout4``, seeds 1 and 4
     - fail
     - the quad row that the merge reads at the stop comes out unflagged
       with stale pixels (lines 34 and 35, and 44 and 45)
   * - ``dropout4``, seeds 2, 3 and 5
     - pass
     - the lines from the quad row of the stop on are blank, live again
       0.20 to 0.23 frames after the restart
   * - ``lock``, seeds 1 to 5
     - pass, 34 to 37 s
     - three seeds with broken XY words and two with no sync words, 8 to 18
       lines of the cut frame blank, live again at line 0 of frame 3, 0.51
       to 0.58 frames after the lanes recovered, other channels bit-exact
   * - ``fsync``
     - fail
     - frames 0 to 2 start within 1.6 to 2.8 clk_pix on the four sensors,
       but every channel loses lock at the first frame start that the pulse
       moves and frames 1 and 2 come out blank
   * - ``smoke``
     - pass, 26 s (Verilator)
     -

The ``dropout4`` failure is review row R16, recorded in
``runs/r16-stale-line``. The ``fsync`` failure shows that the receiver
drops lock when a frame starts a few words away from where its line timing
expects it. It then relocks within the frame, but the pool write port waits
for a frame start, which is moved again by the next pulse, so the channel
never comes back. The receiver of commit 5ab5844 re-anchors on a frame start
moved by up to 16 words instead (interface specification, Frame-start move),
and ``fsync`` now passes (Frame-start moves, below). The matched case with
the design's own pulses is ``fsync_host`` among the host cases.

``make top-sim`` on commit 2e871cd with this testbench (working tree),
on 2026-12-21, passed the five Verilator cases. The Icarus smoke run failed
with ``sdram_ras_n[0] is x`` at 202.8 us, the first command after the SDRAM
controller's power-up wait (the model then reports unknown command pins from
cycle 24,310). Earlier that day, before the controller changes of commit
aeeffaf were committed, the smoke run failed in the same way with the
testbench of commit 9c404c1 and those controller changes, and it passed
(332 s) with this testbench and the ``sdram_ctrl.sv`` and ``cap_fifo.sv`` of
commit 9c404c1. The unknown therefore comes from the controller, which
Verilator's two-state simulation does not show.

After a relock the output rejoins its sensor as the specification's "Loss,
relock and resets" describes. Every line from the loss to the first live
line 0 is flagged blank. The checker treats blank lines between a sensor's
restart and its first live line as part of the rejoin and does not assign
them to a sensor frame.

Frame-start moves
~~~~~~~~~~~~~~~~~

We ran ``fsync`` and ``fsync_jitter`` on 2026-12-21 on commit b793502 with
this testbench (working tree), in Verilator with exposure control in the
loop. Before the line-length check knew about moves, ``fsync`` kept lock
with every line bit-exact but failed with eight errors such as
``ch3: line 114 is 396 words long``, one for each moved frame start.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fsync``
     - ``fsync_jitter``
   * - lines compared per channel, blank
     - 288, 114
     - 1,152, 114
   * - latency (clk_pix)
     - 2,562.9 to 2,569.7 (6.42 lines), spread 6.8
     - 2,564.5 to 2,569.5 (6.42 lines), spread 5.0
   * - frame starts at the four sensors, and line 0 at the four outputs
     - within 1.6 to 2.5 and 2.0 to 4.0 clk_pix
     - within 2.0 and 2.0 to 6.0 clk_pix
   * - moved frame starts, channels 0 to 3
     - 2 late, 2 early, 2 late, 2 early
     - 9 (4 early, 5 late), 8 (4, 4), 7 (4, 3), 7 (3, 4)
   * - moves and the line that absorbed each
     - +3 and +2 words (lines of 405 and 404 words), -2 and -3 (396, 393),
       +1 and +1 (402, 402), -2 and -1 (396, 398)
     - one word each, every one in a line of 398 or 402 words
   * - ``RX_MOVES``, ``RX_ERRORS``
     - 2, 2, 2, 2 and 0 on every channel
     - 9, 8, 7, 7 and 0 on every channel
   * - count monitor
     - no error in 194,606 clk_pix cycles
     - no error in 626,593 clk_pix cycles

The absorbing line was output line 114 in every frame, six lines before line
0, and a move of ``m`` words changed it by ``2m`` or ``2m - 1`` words (405
words for +3). With matched clocks every move of one word came out as
exactly two words. Every channel kept lock, counted no error and sent every
line of every frame bit-exact.

On the same tree ``make top-sim`` passed in 10 min 22 s with the machine
shared, the Icarus smoke run included (209 s). ``fsync`` took 28 s and
``fsync_jitter`` 79 s (1.8 ms and 5.9 ms simulated), and the planted run of
``fsync`` failed with both expected messages.


Receiver unit tests
-------------------

``tests/unit/rx/run.sh`` drives a bit-level sensor link into ``sensor_rx``
(``tb_sensor_rx.sv``) and checks lock, events, every pixel word and the
counts. The frame-start move (interface specification, Frame-start move) has
its own cases. The sensor model cuts or stretches the idle words at the end
of any half line, and can plant a start-sync look-alike in the pixel words.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
   * - ``move``
     - line 0 moved by -1, +1, -16 and +16 words (short), -16 and +16 (full)
     - lock kept, ``err_count`` unchanged, ``move_count`` up by one, every
       event and pixel word of the frame in order and bit-exact
   * - ``overmove``
     - -17 and +17 words, short and full
     - errors counted, no move, lock drops at the fourth bad half line, relock
   * - ``misplaced``
     - one-word shifts at a blanking line start and in active lines, and a
       move after a bad end sync
     - errors counted, no move, lock drops after four bad half lines
   * - ``lineone``
     - long line 1 moved by one word at k = 4
     - handled as a bad half line, no move counted
   * - ``badframe``
     - a re-anchored line 0 with F = 0 (d = +3, -3)
     - that half line dropped and one error counted, lock kept
   * - ``counts``
     - ``count_clear`` held, then a ``rst_word`` pulse
     - both counts 0 while ``count_clear`` is high, kept across ``rst_word``
   * - ``relock``
     - lock regained one, two or three half lines before a line 0 moved by
       +3 and -3, at k = 0 and 4
     - lock kept, one move, every word bit-exact (review row R37)
   * - ``window``
     - long line 2 moved by +3, bad start syncs followed by a look-alike in
       the window on long line 2 and line 0, and -17 with a look-alike, at
       k = 0 and 4
     - no re-anchor on pixel data and no move counted (review row R38)

Each group has a planted-failure build (``-DBREAK_MOVE``) that must fail
with the named messages. The script passed 85 checks on commit ec723fb with
these cases. Against the receiver of commit b793502, ``lineone``, the
``relock`` case with lock one half line ahead, and the look-alike and
line-2 cases of ``window`` at k = 4 fail, as review rows R37 and R38
describe. ``relock`` and ``window`` also passed at full size outside CI
(342 s and about 90 s). A move at the bound right after a relock runs at
the top level only (``move_relock``). Not covered: look-alikes at other
window positions, and moves in back-to-back frames (the top-level ``fsync``
case has those).


Host port and sensor control unit tests
---------------------------------------

``tests/unit/host/run.sh`` tests the QSPI port with its prefetch FIFO, the host
register file and the sensor control on their own. Each bench checks its unit
against the host port specification and the interface specification, through
two models in ``tb/`` that the top-level bench can reuse: ``qspi_host``, the
host processor's QSPI master, and ``i2c_target``, the sensor's control
interface. The script lints the three units with ``-Wall``, builds every
bench and planted copy, then runs the benches and the planted faults side by
side, and prints PASS only if all of them behave. It takes about four
minutes with an empty build folder, most of it in Verilator builds and the
sensor bench.

QSPI host model
~~~~~~~~~~~~~~~

The model drives mode 0 at 48 MHz (``PERIOD_NS``), most significant nibble
first, with the command, address, dummy and data clocks of the host port
specification. Its tasks are ``reg_write``, ``reg_read``, ``stream_read``
(words returned in a dynamic array) and ``unknown_command``. The timing around
chip select is set between commands:

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - ``tightest()``
   * - chip select low to the first rising edge (``cs_setup_ns``)
     - one period
     - half a period, a command on the first clock
   * - last rising edge to chip select high (``cs_hold_ns``)
     - one period
     - half a period, with the clock stopped (R2)
   * - least chip-select high time (``cs_high_ns``)
     - two periods
     - one period
   * - extra idle time before a command (``gap_ns``)
     - 0
     - 0

The model counts an error whenever the device drives ``io`` outside the data
phase of a read. The host releases ``io`` at the falling edge that starts the
first dummy clock, and the last dummy clock is the device's turnaround, so
``io`` must be released in every dummy clock before it and driven in every
data clock. Released means ``z`` in Icarus. Verilator cannot tell a released
net from a driven one, so its runs put pull-ups on ``io`` (``PULLED_UP``) and
the model then checks the pull-up level, which misses a device that drives all
ones. Chip select starts unknown and rises at 10 ps, because the port's framing
flops are cleared on that edge.

I2C target model
~~~~~~~~~~~~~~~~

One target sits on each sensor bus. The bench provides the pull-ups, and the
target only pulls ``sda`` low. Writes to 0x0202 and 0x0204 stay pending, and
both times are applied at the first ``frame_start`` after the STOP of a write to
0x0204, as the sensor control interface says.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``scl``, ``sda``
     - inout
     - open-drain bus
   * - ``frame_start``
     - in
     - rising edge: the sensor starts a frame
   * - ``nack``
     - in
     - 1: the device address is not acknowledged
   * - ``hold_sda``
     - in
     - 1: ``sda`` is held low, a stuck bus
   * - ``t_long``, ``t_short``
     - out
     - times applied at the last frame start
   * - ``last_register``, ``last_value``
     - out
     - the last completed write
   * - ``writes``, ``errors``
     - out
     - completed writes to the two registers, errors seen

The initial times come from ``LONG_INIT`` and ``SHORT_INIT`` or the task
``preset``. The target reports START or STOP inside a byte (a data change
while SCL is high), START before the previous STOP, STOP without START, a
write of other than five bytes, a write to another register, a read request,
an SCL period below ``MIN_PERIOD_NS``, SDA changing less than
``MIN_PERIOD_NS / 25`` before SCL rises, SCL high for less than
``0.24 * MIN_PERIOD_NS`` after START or before STOP (the fast-mode 100 ns and
600 ns at 2.5 us), both lines changing in one time step, and a write left
open with the bus idle for 20 minimum periods. While ``hold_sda`` is 1 the
target ignores the bus. ``tb_i2c_target.sv`` drives the target with a
bit-banged master in both simulators, with good writes and with each of these
faults, and expects the exact error count of each.

Benches
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bench
     - Unit
     - Runs
     - Checks
   * - ``tb_qspi_port``
     - ``qspi_port``, ``stream_fifo``
     - Icarus seeds 1 to 4, Icarus with pull-ups seed 5, Verilator with
       pull-ups seed 6
     - reads during ``rst_sys`` return 0 and no access reaches the bus,
       write then read of one register, 24 late chip-select writes checked
       in the register file with the clock stopped, unmapped addresses and an
       unknown command, stream reads back to back from the first word, 40
       mixed commands with random timing, one slow refill
   * - ``tb_host_registers``
     - ``host_regs``
     - Verilator
     - reset value of all 1,024 addresses, writes of all ones and all zeros,
       400 random writes, DEF registers, sticky set and clear in one cycle,
       every interrupt source against ``IRQ_ENABLE``, the ``g`` port, reset
       outputs, ``REG_HOLD``
   * - ``tb_sensor_ctrl``
     - ``sensor_ctrl``, ``i2c_master``
     - Verilator, 400 x 120 lines with a divider of 8, and 2200 x 1600 with
       264
     - exposure pairs on four buses, manual pairs, missing acknowledge, held
       bus, raw writes, a raw write against a pair start and registers
       written during a raw write (R28), ``I2C_DEV`` of 0, sensor reset and
       frame sync

The QSPI bench runs clk_pix at 105.6 MHz and clk_sdr at 120 MHz, each from a
phase drawn from ``+seed``, and the commands add random gaps, so the clocks meet
at a new phase on every command. Its refill source stands in for the SDRAM
controller. It answers ``st_flush`` from ``st_flush_addr`` in 64-word refills
while ``st_free`` is at least 64, with random gaps. The first word of a stream
comes 4 to 16 clk_sdr cycles after ``st_flush``, and one stream in four meets
the 16 cycles exactly, which is the worst case of refresh, activation and CAS
latency in the dummy-clock budget. A register model checks the address, kind
and data of every ``reg_we`` and ``reg_re`` strobe, and every ``st_flush``
address. A stream must match the source from its first word. In the slow case
each word after the fourth waits 60 clk_sdr cycles, and the stream must be
correct up to some word and all ones from there, with one ``underrun`` pulse.
A read from the first missing word must then succeed.

In the register bench a ``G_DATA`` write is placed in the cycle of a swap, where
``g_pending`` is still 1 and falls 0.5 ns after the clock edge, and must be
refused. A group of three registers written under ``REG_HOLD`` must never show
a mix of old and new copies, and must show the new ones once ``REG_HOLD``
clears. ``host_irq_n`` may follow the model up to three cycles late.

The sensor bench gives each channel its own merge timing at its own phase, and
places the sensor's line 0 six lines before the merge timing's, the lag that the
design allows for. Exposure traffic is accepted from ``lt_line`` = ``HEIGHT``
until the sensor's line 0, and every write must end in that window. Raw writes
may come at any time. After each pair the target must apply exactly that pair
at the sensor's next frame start. The sensor reset must be low from time 0,
during reset and for ``RESET_CYCLES`` to ``RESET_CYCLES + 2`` cycles after it.
Every frame sync pulse must start within two cycles of a frame timer period,
last ``HTOTAL`` cycles and repeat every ``HTOTAL * VTOTAL`` cycles. Only a
pulse cut by enabling or disabling the sync is exempt.

A raw write taken in the cycle in which a pair would start must win, and the
pair must follow it (R28). The bench first lets a probe pair start on
channel 1 and reads ``I2C_STATUS`` in every cycle, which places the start two
clk_pix edges after the edge that brings ``lt_line`` to ``HEIGHT``. In the
next three frames ``I2C_RAW_DATA`` is written so that the write is taken one
edge before, at and one edge after that start. In the first two the raw
write must go out ahead of the pair with no refused bit, and in the third it
must be refused while the pair goes out alone. Then a raw write is started
during the active lines, and ``I2C_DEV`` (0x12) and ``I2C_RAW_ADDR`` are
written in the four cycles after it, well before the first address bit. A
monitor decodes the first byte after each START, which must be 0x6C (0x36
with W), and the target must see the register and value of the raw write.

Planted faults
~~~~~~~~~~~~~~

The script copies a unit into its build folder, changes one line and expects
the bench to report FAIL. For ``host_regs``, and for ``sensor_ctrl`` with
``i2c_master``, one copy holds all the changes, each selected by ``+fault``,
and the copy must pass with none selected. The sensor fault runs end at their
first error (``+first_error``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - First message
   * - ``qspi_cs_clears_request``
     - chip select also resets the request toggle and held data (R2)
     - ``strobe at 0x000 of the wrong kind``
   * - ``qspi_drives_dummy``
     - drivers on from the third dummy clock
     - ``qspi_io_tristate 0x0 while the host owns io (dummy)``
   * - ``qspi_never_drives``
     - drivers never on
     - ``io zzzz not driven in the data phase``
   * - ``qspi_early_answer``
     - the read pointer jumps before the stream's own handover
     - ``stream at 0xfffffe word 0``
   * - ``qspi_no_ones``
     - FIFO data sent after an underrun
     - ``stream at 0x070000 word 5``
   * - ``regs_clear_wins``
     - a clearing write wins over a new interrupt event
     - ``host_irq_n 1, status 0x41 enable 0x07``
   * - ``regs_g_not_refused``
     - ``G_DATA`` accepted while a swap is pending
     - ``unexpected g_we 0x8``
   * - ``regs_hold_ignored``
     - copies renewed while ``REG_HOLD`` is 1
     - ``group cycles with new copies under REG_HOLD``
   * - ``sensor_any_line``
     - pairs also start in active lines
     - ``channel 0: exposure traffic on line 10``
   * - ``sensor_late_start``
     - pairs start up to the last blanking line
     - ``channel 2: exposure traffic on line 114``
   * - ``sensor_no_retry``
     - a pair dropped after a missing acknowledge
     - ``channel 3 pairs after the retry``
   * - ``sensor_fsync_wide``
     - frame sync two lines wide
     - ``fsync[0] width 800``
   * - ``sensor_pair_wins``
     - a pair that would start keeps the master, and a raw write in that
       cycle is refused (R28)
     - ``channel 1 register: 0x00000202, expected 0x00000204``
   * - ``sensor_device_live``
     - ``i2c_master`` sends the device address from its input instead of the
       copy taken at START
     - ``channel 1 device byte on the bus after I2C_DEV changed at START:
       0x00000024, expected 0x0000006c``

Results
~~~~~~~

``tests/unit/host/run.sh`` was last run on 2026-12-21 on the working tree
(commit 41bc690 with the R28 cases and faults of this page, and the same
host units as 82db436), with an empty build folder, and passed in 3 min 47 s. Every step passed, and every planted
fault failed with the message above. The same script at commit 41bc690 took
3 min 26 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``tb_i2c_target``, Icarus and Verilator
     - pass
     - 12 cases, each with its exact error count
   * - ``tb_qspi_port``, six seeds
     - pass
     - 123 to 130 commands, 26 to 30 stream reads and 85 to 96 register
       strobes per seed, one underrun
   * - ``tb_host_registers``
     - pass
     - 24 ``g`` writes, 5 swap requests
   * - ``tb_sensor_ctrl``, divider 8
     - pass
     - 17 pairs and four raw writes on four buses. A pair starts two edges
       after ``lt_line`` reaches 96, the raw writes one edge before and at
       that start went out first, and the one after it was refused
   * - ``tb_sensor_ctrl``, divider 264
     - pass
     - one pair, ended 971.2 us (46.6 lines) before the sensor's line 0

``host_regs`` and ``sensor_ctrl`` do not simulate correctly in Icarus. Both call
a function that reads ``reg_we`` and ``reg_addr`` from the module scope
(``write_to``) in continuous assignments, and Icarus evaluates such an
assignment again only when its arguments change. In the register bench every
``IRQ_STATUS`` clear was then lost. Their benches run in Verilator only until
the two units pass the strobe and address as arguments or use ``always_comb``.

Not covered here: the ``g`` table load during live video (R7) and the table
swap before a dropout (R17), which need the top-level bench, clock stretching
by a sensor, a stream read during ``rst_sdr``, and a limit on ``st_free``
other than the data check, which catches a refill that overwrites unread words
only when they are read.


SDRAM model and capture unit tests
----------------------------------

``tests/unit/sdram/run.sh`` tests the SDRAM model on its own and then
``sdram_ctrl`` against it. ``tests/unit/capture/run.sh`` tests
``capture_sdram``, which contains ``sdram_ctrl``, with the same model and four
stand-in channel feeds. Both scripts lint the units with ``-Wall``, run every
case and the planted faults, and print PASS only if all of them behave. With
an empty build folder the SDRAM script takes about two minutes and the
capture script about four, most of it in Verilator builds. Like the other
unit scripts, both run their builds side by side and then their cases
(``tests/lib/jobs.sh``). The controller bench uses associative
arrays, so it runs in Verilator only. The model's own test and two capture
cases also run in Icarus, where the model's checks for unknown values act.

SDRAM model
~~~~~~~~~~~

``tb/sdram_model.sv`` is a single-data-rate SDRAM of 4 banks x 8,192 rows x
512 columns x 32 bits with the pins of ``sdram_ctrl``. It samples commands,
write data and DQM at the rising edge and drives read data right after an
edge, so a READ sampled at edge ``k`` gives its first word at edge
``k + CL``. DQM masks write bytes at the same edge and read bytes two edges
later, and ``dq`` is driven only for read words that are not masked. The mode
register takes CAS latency 2 or 3, burst lengths 1, 2, 4, 8 and full page,
sequential order and single-location writes.

A full-page burst wraps within its row and runs until a READ, WRITE, BURST
TERMINATE or a PRECHARGE of its bank ends it. That is why a controller reset
in mid-burst must hold DQM high. A READ, BURST TERMINATE or PRECHARGE that cuts
a read keeps the words already in the CAS latency pipeline. A WRITE cuts every
read word after its own edge, so the read word at the WRITE edge must be masked
by DQM two edges earlier, or the model sees contention. Icarus 13 has no
associative arrays, so storage is a page table over a pool of ``POOL_PAGES``
pages that a row takes on its first write. A word never written is X in
Icarus and 0 in Verilator, and ``peek`` returns it so. On a read in Icarus the
model drives each such byte from a pattern of the word address (0x5A followed
by the 24-bit address), because a real SDRAM drives whatever its cells held
at power-up and never an unknown.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``CAS_LATENCY``
     - 3
     - the only latency the mode register may select
   * - ``T_RCD``, ``T_RP``
     - 3, 3
     - clock cycles
   * - ``T_RAS_MIN``, ``T_RAS_MAX``
     - 6, 12,000
     - clock cycles (12,000 is 100 us)
   * - ``T_RC``, ``T_RRD``
     - 8, 2
     - clock cycles
   * - ``T_WR``, ``T_RFC``, ``T_MRD``
     - 2, 8, 2
     - clock cycles, ``T_WR`` from the last unmasked write word
   * - ``POWER_UP``
     - 24,000
     - cycles from the first edge with CKE high that allow only NOP,
       matched to ``INIT_WAIT`` of the controller
   * - ``REFRESH_HALVES``
     - 1,875
     - half cycles per owed refresh (7.8125 us at 120 MHz)
   * - ``POSTPONE_LIMIT``
     - 8
     - refreshes that may be owed
   * - ``POOL_PAGES``
     - 2,048
     - rows that can hold data (4 MB)
   * - ``REFRESH_ROWS``
     - 8,192
     - rows that AUTO REFRESH walks through, in every bank at once
   * - ``REFRESH_WINDOW``
     - 7,680,000
     - cycles that a row may go without AUTO REFRESH (64 ms at 120 MHz)
   * - ``REFRESH_GAP``
     - 15,937
     - cycles without any AUTO REFRESH, seventeen intervals (eight
       refreshes ahead and eight postponed)
   * - ``MESSAGE_LIMIT``
     - 20
     - errors printed, all are counted

Every violation adds one to ``errors``, keeps its text in ``last_error`` and
prints it with the cycle. The model flags:

* the timing rules of the table, including a row open longer than
  ``T_RAS_MAX``,
* more than ``POSTPONE_LIMIT`` refreshes owed. The debt counts from the
  first AUTO REFRESH, and refreshes ahead of time are credited down to minus
  the limit,
* a row that has gone more than ``REFRESH_WINDOW`` cycles without AUTO
  REFRESH. Each AUTO REFRESH refreshes the next row of an internal counter,
  every row counts as refreshed at the first AUTO REFRESH, and an ACTIVE does
  not count as a refresh of its row. The oldest row is checked in every
  cycle, so a run that ends before a row's second refresh still catches a row
  that is overdue,
* any command other than NOP during the power-up wait, ACTIVE, READ or WRITE
  before two AUTO REFRESH and a MODE REGISTER SET, and a bank used before its
  first PRECHARGE,
* READ or WRITE to an idle bank, ACTIVE to an active bank, AUTO REFRESH or MODE
  REGISTER SET with a bank active, and a command to a bank in auto precharge,
* a CAS latency other than ``CAS_LATENCY``, reserved mode bits and interleaved
  order,
* CKE low after it was high, and an unknown chip select, command pin, bank or
  address while chip select is low,
* contention during read data, unknown DQM during write data, and unknown
  write data in a byte with DQM low,
* more than ``REFRESH_GAP`` cycles without AUTO REFRESH. The debt count
  finds a lapse first, unless a testbench has restarted it,
* a read of a word lost to a missed refresh, which the model drives
  inverted. More than ``POSTPONE_LIMIT`` owed refreshes or a gap marks every
  stored word lost, and a row past ``REFRESH_WINDOW`` marks its own words in
  every bank. A word written in full after the mark is no longer lost, and
  ``lost(word_address)`` tells a testbench which words are.

``report()`` prints the errors, the commands by kind, the largest refresh debt
and the minimum margin (``POSTPONE_LIMIT`` minus the largest debt), the row
refreshes with the smallest margin of any row to ``REFRESH_WINDOW`` and the
age of the oldest row, the longest time a row was open and the longest time
between two AUTO REFRESH, the reads of lost words, the closest spacing seen
for each timing rule, and the pages used. The backdoor
functions ``peek(word_address)`` and ``poke(word_address, data)`` use the
address map of the capture specification (column ``W[8:0]``, bank
``W[10:9]``, row ``W[23:11]``).

The model finds contention by comparing the pins with its own read word, so it
misses a controller that drives the same value. Verilator is two-state, so the
checks for unknown values only act in Icarus. Power-down, self refresh and
tRAS lockout are not modelled. The controller takes the 200 us power-up wait
once after configuration, and through a later ``rst_sdr`` or ``rst_sys`` it
closes the rows and goes on refreshing (SDRAM controller specification, Reset
after start-up).

``tb_sdram_model.sv`` drives the model by hand. Its legal sequence covers the
start-up, full-page writes and reads ended by BURST TERMINATE, the wrap at
column 511, write byte masks, WRITE cut by WRITE, READ cut by READ, a read
byte mask, a WRITE after a read masked two edges ahead, PRECHARGE cutting a
read, bursts of four with auto precharge and twelve refreshes, and it passes
in both simulators. Nineteen sequences with one fault each must fail with
their own first message: power-up, ACTIVE before MRS, tRCD, tRP, tRAS, tRAS
max, tRRD, tWR, tRFC, tMRD, refresh starvation, READ to an idle bank, ACTIVE
to an active bank, CAS latency 2, contention and CKE low in Verilator, and an
unknown command pin and unknown write data in Icarus, which also repeats the
power-up, tRCD and contention cases. With the assumed figures tRAS + tRP (9) exceeds tRC (8), so a tRC
violation cannot occur alone. That case runs in Icarus with ``T_RC`` = 10.
The row check runs in Icarus with 16 rows in 15,000 cycles, where AUTO
REFRESH every 937 cycles passes (``rows``) and every 938 cycles must fail
with ``refresh window: row 2`` (``window``).

Four sequences cover the lost words. ``gap`` restarts the debt count after
the start-up, as a testbench may at a board reset, and must fail with
``refresh gap``. ``lost_read`` writes rows 1 and 2 of bank 0, stops the
refresh for ten intervals and must flag the read of word 0x000800. In
``lost_window`` (Icarus, 16 rows) every row is written and the refreshes
come one cycle late, so the read of row 2 must be flagged and rows 0 and 1,
refreshed in time, must read back. ``lost_rewrite`` writes the rows again
after the lapse, reads them back and passes with the lapse as its only
errors.

Power-up values
~~~~~~~~~~~~~~~

Until the first clock edge in ``rst_sys`` the controller's pins show the
power-up values of their flops, which RTL simulation does not know (0 in
Verilator, which is a MODE REGISTER SET, and X in Icarus). Both benches therefore give
the model COMMAND INHIBIT for that one edge and check the pins from the next
one. In the device the flops' initial values decide this edge, and they are
not checked here.

Controller bench
~~~~~~~~~~~~~~~~

``tb_sdram_ctrl.sv`` runs ``sdram_ctrl`` with ``INIT_WAIT`` = 2,000 against
the model. A write source stands in for the frame write FIFO (512 entries,
``wr_urgent`` from half full) and offers words at a rate of ``n`` per 25
cycles, optionally with random gaps. A refill stand-in keeps the prefetch
FIFO count exact in ``st_free``, and its host takes one word every few cycles
and stops once it has the words it asked for. Every refill word is compared
with the expected content of its stream address, and a word in the cycle of a
flush, a word with no stream open, or a write while the prefetch FIFO is full
is an error. In every cycle the bench checks that CKE is high, that during
``rst_sdr`` DQM is high and the data pins are released, and that the
commands chosen from the second reset cycle to the first cycle after the
release are PRECHARGE ALL and AUTO REFRESH only (none before the first
``ready``). The command chosen in the first reset cycle may be any. After
every release the first four commands must be PRECHARGE ALL, two AUTO
REFRESH and MODE REGISTER SET 0x037, and ``wr_ready`` must never be high in
``rst_sdr`` or before ``ready``. ``ready`` may lead the MODE REGISTER SET at
the pins by up to three cycles, for the pin pipeline. In a reset after
start-up the first PRECHARGE ALL must be chosen within 10 cycles, and two
AUTO REFRESH chosen in a reset may be at most 940 cycles apart. Over the
whole run no two AUTO REFRESH may be more than nine intervals (8,424 cycles)
apart. ``writes_done`` waits until the controller's write buffer is empty,
because refills outrank writes that are not urgent and the last words of a
stream can wait there while a host stream runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``streams``
     - four pages from address 0 without gaps, three pages from bank 3 row 5
       column 400 with 40% gaps, 700 words from bank 2 row 8191 at 11 per 25,
       and 12 short streams, all read back bit-exact through the refill
       port and compared in the SDRAM
   * - ``flush_cut``
     - a second flush 0 to 11 cycles after the first READ of a refill and
       flushes 1 to 3 cycles apart, no old word after any flush
   * - ``reset_write``
     - ``rst_sdr`` of 1 to 4 cycles in four write bursts, with a flush during
       the reset that must be ignored. The words taken before the reset must
       reach the SDRAM as a prefix, all but at most three. A write word and a
       flush are offered in the first cycle of ``ready`` and must be taken,
       then 600 words are written and read back
   * - ``reset_refresh``
     - ``rst_sdr`` 0, 1, 3 and 6 cycles after an AUTO REFRESH, and 5 cycles
       after the READ of a refill, each followed by the same checks
   * - ``reset_long``
     - ``rst_sdr`` of 150,000 cycles (1.25 ms) 300 cycles into a write
       stream and 5 cycles after the READ of a refill, and of 20,000 cycles
       starting 1 to 11 cycles after the choice of a refresh's PRECHARGE ALL
       with a write stream running, which places the reset before the
       refresh's AUTO REFRESH, on it and up to eight cycles after it. Each is
       followed by the checks of ``reset_write``. The words that landed
       before each reset and 2,048 words preloaded before the first are read
       back after the last. The model checks the ``tRAS`` maximum and the
       refresh through every reset
   * - ``load``
     - 360,000 cycles (3 ms) of writes at 11 per 25 (52.8 M words/s) with no
       full FIFO allowed, the host reading one word in 20 with a new stream
       every 2,000 to 30,000 cycles
   * - ``saturate``
     - writes offered every cycle for 40,000 cycles, where refresh must wait
       for four postponed (``refresh_debt``), then 150 flushes 60 cycles apart
   * - ``sweep``
     - a flush in every cycle from 2 before to 26 after the choice of a
       refresh's PRECHARGE ALL that closes an open write row, and from 0 to 14
       after the choice of a write's ACTIVE of another row in the stream's
       bank, each with the prefetch FIFO empty and full before the flush. The
       first prefetch FIFO write must follow the flush within 18 cycles (R22)
   * - ``forced``
     - flushes 55 to 62 cycles apart, about the closest stream reads that
       keep chip select low through their dummy clocks, hold the refresh off
       until seven are postponed. In each trial one flush
       goes to another row of the fillers' bank, to an idle bank or to the
       open row, from 20 cycles before to 20 after the debt's step to seven,
       or 30 to 70 cycles after it when the fillers stop 30 cycles before the
       step, so that the forced refresh has started. A third set puts the
       flush 22 to 45 cycles behind the flush of the short refill, as after a
       read cut in its dummy clocks. Every flush and the one after it must
       see the first prefetch FIFO write within 18 cycles, and at least ten
       trials must have the AUTO REFRESH on the pins near the flush
   * - ``retention``
     - 7,920,000 cycles (66 ms) from ``ready`` of writes at 11 per 25 as in
       ``load``, wrapping in 512K words with a new value on every pass, and
       stream reads as in ``load``. The model must see every row refreshed
       within 64 ms, and the whole region is compared at the end
   * - ``retention_polls``
     - the same with the writes stopped at 63.3 ms, as for a frozen ring, and
       two-word reads every 30 cycles from 63.7 to 64.7 ms, where the second
       refresh of the rows refreshed first after ``ready`` falls. This is the
       read load that holds the refresh off until priority 1

The ``sweep`` case restarts the controller with ``rst_sdr`` before every
trial, so the write stream, the refresh and the ACTIVE repeat cycle for cycle,
and a probe run finds the cycle of the command on the pins. The refresh count
runs on through the reset, so each restart begins 20 cycles into a refresh
interval with no refresh owed. The offset counts
from the cycle in which the controller chose the command, which is two cycles
before the pins, so the refresh range also covers -4 to 24 cycles from the
PRECHARGE ALL on the pins. The latency runs from the edge that samples
``st_flush`` to the edge at which the prefetch FIFO takes the first word,
which gives 10 cycles for an idle bank as in the latency table of the SDRAM
page. The bench checks that each flush lands in its cycle and, for every
offset from 0, that the command came in the cycle of the probe. The flush is
driven from a clocked process there, because Verilator lets the DUT see a
non-blocking assignment made by a task right after an edge one edge early. A
full prefetch FIFO matters because ``st_free`` shows the emptied FIFO only
from the cycle after the flush, as the port's ``stream_fifo`` does.

Capture bench
~~~~~~~~~~~~~

``tb_capture_sdram.sv`` runs ``capture_sdram`` at the short geometry (256 x
96 pixels, 400 x 120 line slots) and at full line length (2,048 x 16, 2,200 x
24), with ``INIT_WAIT`` = 2,000. Each channel feed has its own phase (0,
11,000, 23,000 and 37,000 clk_pix) and gives ``lt_start`` every ``HTOTAL``
clk_pix, ``lt_frame`` on line 0 and ``m_valid`` for ``WIDTH`` cycles from 28
cycles after ``lt_start`` on active lines. Pixels are pseudo-random U5.13
values, with about one in 85 each of 0, 0x3FFFE and 0x3FFFF to test the
saturation of the rounding. The exposure pair is unique per frame and changes
at line 0. During a loss (``ch_reset``) the timing runs on, the data are zero,
``ch_lt_blank`` is set and the pair is held, as the merge does. Blank lines
with the channel out of reset can be set for single lines or whole frames of
one channel and for the vertical blanking lines, and they also carry zero
pixels. One ``rst_sdr`` request is synchronized into both clocks, as at the
top level. The stand-in for the prefetch FIFO can take a set number of words
after each flush, as a host that reads one or two words does.

A slot is checked through ``peek``: the four header words, every pixel word
against ``min(65535, (x + 2) >> 2)``, and its ``CAP_VALID`` bit. In every run
the bench also checks the pins during ``rst_sdr`` and the start-up sequence as
above, ``fifo_peak`` against the bound of 360 entries of the capture
specification and against 511, that no word
is written for a quarter frame after each freeze, and at the end that
``CAP_STATUS.overflow`` is clear, that ``irq_error`` never pulsed and that the
model saw no error.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``ring``
     - reset values, unmapped addresses 0x1FC, 0x21C and 0x220, enable with
       the first header at frame start, ``CAP_FRAME``, freezes with
       ``POST_FRAMES`` 3, 0 and 7 (the last by the pin), the eight frames of
       each ring bit-exact, ``TRIG_INFO``, one ``irq_frozen`` per freeze,
       host stream reads over the ring while frames are written and read back
       of headers and a line after the freeze, and the sticky underrun
   * - ``latched``
     - a trigger while counting and two while frozen are latched and counted,
       ``TRIG_INFO`` is kept, ``TRIG_COUNT`` saturates at 65,535 and a write
       clears it, and a re-arm with the latch set counts down at once (R8)
   * - ``channel``
     - of two changes while armed the last wins, the change clears
       ``CAP_VALID`` and the headers and starts at frame 0 in slot 0, a
       change while frozen or counting waits for the re-arm with
       ``change_pending`` set, and a latched trigger with a change counts
       down from the new channel's first frame (R8, R14)
   * - ``loss``
     - the captured channel lost from line 40 of the frame after the trigger
       into the blanking of the next, the freeze on time, both frames with loss
       set and valid clear, the lines before the loss bit-exact (R14)
   * - ``filter``
     - with ``TRIG_FILTER`` = 50, pulses of 2, 20 and 45 cycles are ignored,
       55 cycles triggers, a pulse while off is ignored, and a pulse of 3,000
       cycles counts once
   * - ``reset``
     - ``rst_sdr`` in a burst of pixel words while counting: no word written
       in reset and only header words until the first frame start after
       ``ready``, all headers and ``CAP_VALID`` clear, the state armed,
       ``TRIG_COUNT`` kept, then a full ring bit-exact (R4)
   * - ``blank``
     - with the vertical blanking lines of channel 3 blank throughout, two
       frames, then frames with line 0, line 48, line 95 and all lines blank,
       and one more frame. The four frames with blank lines have valid clear,
       loss set, 96 lines and zero pixels on the blank lines, and their
       ``CAP_VALID`` bits are clear. The other three are valid and bit-exact
       (R24)
   * - ``collide``
     - arm and trigger in one ``CAP_CTRL`` write while frozen start the
       countdown with the frame in progress as the trigger frame, and the two
       frames after it are written. With a trigger latched, the same write
       starts the countdown and the new trigger is latched and counted. After
       the freeze ``CAP_CTRL`` reads with arm and trigger 0, and a
       read-modify-write of ``POST_FRAMES`` leaves the ring frozen with no
       write for a quarter frame. Last, a filtered pin trigger is placed 2
       cycles before to 2 cycles after an arm while frozen, and every case
       counts down from the frame in progress, with ``TRIG_COUNT`` 1 only for
       a trigger before the arm (R29)
   * - ``polls``, ``line_polls``
     - during the active lines of one frame, 6,000 clk_sdr each of two-word
       header reads every 92 or 93 cycles and one-word reads every 72, every
       60 to 72 and every 60 cycles, at the short geometry and at full line
       length. ``fifo_peak`` stays at most 360, every word that reaches the
       prefetch FIFO is checked, and the frame is valid and bit-exact.
       Underruns are allowed and only counted, as reads whose first word came
       more than 22 cycles after the flush (R23)
   * - ``overlap``
     - the host reads slot 0 line by line at 24 MB/s (one word per 20
       clk_sdr), starting about 200 us before the ring begins to rewrite it.
       Every word must hold its value of frame 0 or of frame 8, and both must
       be seen. The header words 0 and 1, read before and after, must both be
       valid with frames 0 and 8, so the host's check (valid twice and the
       same frame number) reports the mix. A header read while frame 8 is
       written must show valid clear and frame 8
   * - ``overflow``
     - the bench holds ``wr_valid`` and ``wr_ready`` low between
       ``cap_writer`` and ``sdram_ctrl`` (``force``) from line 20 to line 32
       of frame 2, so the write FIFO fills. The frame must end with valid and
       loss clear and a line count between 20 and 31, its lines up to that
       count bit-exact, no later line of it written, its ``CAP_VALID`` bit
       clear, ``CAP_STATUS.overflow`` set and one ``irq_error`` pulse. The two
       frames before and after it must be valid and bit-exact, and the
       overflow bit stays set until it is cleared
   * - ``icarus_filter``, ``icarus_reset``
     - ``filter``, and ``reset`` up to the first two frames after the reset
       (``+quick``), in Icarus

The capture's own load cannot fill the write FIFO, because the controller
keeps it below the bound of 360 entries, so the ``overflow`` case stops the
writes from the bench. Icarus cannot build a forced port connection, and in
an Icarus build the case fails at once. It runs in Verilator only.

Two points of the capture specification leave room, and the benches take them
as follows. Frame numbers count every frame start of the channel while the
capture is on, also frames that are not written, so the slot of a frame is
always its number modulo 8. After a re-arm with a latched trigger the trigger
frame is the frame in progress, which is not written, so that ring holds the
``POST_FRAMES`` frames after it and older frames from before the re-arm.

Planted faults
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - First message
   * - ``ctrl_plant_data``
     - one expected refill word changed in the bench
     - ``refill word at 000064 is ec7b6f28, expected ec7b6f29``
   * - ``ctrl_fault_trp``
     - ``T_RP_PS`` 16,000, so tRP is two cycles
     - ``tRP: AUTO REFRESH 2 cycles after precharge of bank 0``
   * - ``ctrl_fault_dqm``
     - DQM pins reset to 0
     - ``DQM 0000 during rst_sdr``
   * - ``ctrl_fault_precharge``
     - the start-up PRECHARGE closes bank 0 only (R4)
     - ``first command 010 after reset, PRECHARGE ALL expected``, and the
       model's ``AUTO REFRESH with bank 1 active`` after a reset in a burst
   * - ``ctrl_fault_tras``
     - ``T_RAS_PS`` 50,000, so tRAS is seven cycles
     - ``flush 0 cycles after an ACTIVE of another row in the stream's bank,
       prefetch FIFO full 0: first prefetch FIFO write 19 cycles after the
       flush cycle, 18 allowed``, looked for anywhere in the log
   * - ``ctrl_fault_interval``
     - one refresh every 938 cycles instead of 936 (``retention``), which
       stays within the model's count of postponed refreshes
     - ``refresh window: row 8191 not refreshed for 7680001 cycles``
   * - ``plant_pixel``
     - one expected pixel word changed in the bench
     - ``slot 5 line 5 word 7 is beabf9fa, expected beaaf9fa``
   * - ``fault_round``
     - rounding with +1 instead of +2
     - ``slot 5 line 0 word 1 is 873299ba, expected 873299bb``
   * - ``fault_freeze``
     - the freeze one frame late
     - ``CAP_STATUS.state 2 one line into frame 14, expected 3``
   * - ``fault_loss``
     - no loss flag in the header
     - ``frame cut by the loss: slot 2 header word 0 00000000``
   * - ``fault_filter``
     - half the trigger filter
     - ``CAP_STATUS.state 2 after pulses shorter than TRIG_FILTER``
   * - ``fault_blank``
     - ``ch_lt_blank`` left out of the loss flag
     - ``blank line 0: slot 2 header word 0 80000003, expected valid 0 loss 1
       channel 3``
   * - ``fault_order``
     - a trigger in the cycle of an arm taken first
     - ``CAP_STATUS after arm and trigger in one write while frozen reads
       00000051``
   * - ``fault_readback``
     - ``CAP_CTRL.arm`` reads 1
     - ``CAP_CTRL reads 00000110 after a write with arm and trigger``
   * - ``fault_spacing``
     - ``CUT_SPACING`` 1 in ``sdram_ctrl``, so every first refill cuts an
       urgent write burst, at full line length
     - ``write FIFO peak 361 above the bound of 360``, followed by a full
       FIFO
   * - ``fault_start_valid``
     - the start header writes word 0 with valid set (``overlap``)
     - ``header of the slot being written reads 80000001 00000008``
   * - ``fault_drop``
     - a full FIFO drops only the pixel entry that met it, and the next lines
       of the frame are written (``overflow``)
     - ``frame with the overflow kept 87 lines``

A copy with the ``ch_lt_active`` term left out of the loss flag, so that blank
lines in the vertical blanking set it, was also run once with the ``blank``
case. It failed with ``before the blank lines: slot 0 header word 0
40000003``. It is not kept in the script, to hold the run time.

Results
~~~~~~~

Both scripts were last run on 2026-12-21 at about 17:55 UTC on the working
tree (commit 82db436 with these benches, the model's row check, the timing
changes to ``sdram_ctrl.sv`` and ``cap_fifo.sv`` and ``REFRESH_INTERVAL``
936), with the same RTL from start to end. Both passed, the SDRAM script in
47 s and the capture script in about 4 min next to other runs. Every bad
sequence of the model and every planted fault failed with the message above,
and the model saw no error in any good run.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - ``load``
     - 158,399 words in 360,001 cycles (52.799 M words/s), write FIFO peak
       275 of 512, 388 refreshes, 28,115 refill words checked, refresh margin 8
   * - ``saturate``
     - ``refresh_debt`` at most 4 in both parts, model debt at most 0, margin 8
   * - ``reset_write``
     - 103, 144, 185 and 155 words before the resets reached the SDRAM, two
       short of those taken each time
   * - ``sweep``
     - first FIFO write at most 10 cycles after the flush for an idle bank,
       18 around a refresh and 18 after an ACTIVE, limit 18
   * - ``retention``
     - 3,484,799 words in 7,920,001 cycles (52.799 M words/s), write FIFO
       peak 281, 632,254 refill words checked in 494 flushes, 8,465 row
       refreshes, ``refresh_debt`` at most 2, smallest row margin 11,286
       cycles (94.05 us)
   * - ``retention_polls``
     - 4,000 polls, ``refresh_debt`` 7, 8,465 row refreshes, smallest row
       margin 6,652 cycles (55.43 us)
   * - capture ``ring``
     - write FIFO peak 172, 381,241 words written, 1,916 stream words checked
   * - capture ``line_ring``, ``line_reset``
     - write FIFO peaks 257 and 259
   * - capture ``polls``
     - write FIFO peak 298, 13,056 stream words checked, first words within
       22 cycles for 30 of 65, 32 of 84, 37 of 91 and 45 of 100 reads
   * - capture ``line_polls``
     - write FIFO peak 295, 9,777 stream words checked, first words within
       22 cycles for 13 of 65, 12 of 84, 18 of 91 and 28 of 100 reads
   * - capture ``overlap``
     - 1,446 words of frame 0 up to line 11 and 10,842 of frame 8 from line
       11, none of either frame elsewhere. Header 80000001 00000000 before,
       80000001 00000008 after, so the check reports no single frame
   * - capture ``overflow``
     - the frame kept 23 lines, the highest line written was line 23 (cut
       within the line), ``fifo_peak`` 512
   * - capture, other cases
     - write FIFO peaks 112 to 178, refresh margin 8
   * - all runs of the units as they are
     - closest spacing tRCD 3, tRP 3, tRAS 6, tRC 9, tRRD 2, tWR 2, tRFC 8,
       tMRD 2 cycles

The controller runs every rule at its minimum, and tRC at 9 because tRAS and
tRP come first. The controller's ``refresh_debt`` reached 4 while the model's
debt stayed at 0, so the controller's count is conservative by about four
refreshes. We have not traced where the difference comes from.

With the writes stopped and two-word polls every 30 cycles,
``refresh_debt`` sits at 7 from 63.7 ms, where every refresh waits for
priority 1. The rows refreshed right after ``ready``, when nothing was owed,
then get their next AUTO REFRESH up to seven intervals late. With the first
``REFRESH_INTERVAL`` of 937 cycles the 8,192 refreshes took 7,675,904
cycles, which left 4,096 cycles (34 us) in 64 ms, while seven postponed
refreshes move a row's next refresh by 6,559 cycles. ``retention_polls``
then failed, with 19 rows going up to 7,681,541 cycles without a refresh.
The default is now 936, which leaves 12,288 cycles, more than eight
postponed refreshes (7,488), and both cases pass.

.. list-table::
   :header-rows: 1

   * - Smallest row margin
     - ``REFRESH_INTERVAL`` 937
     - 936
   * - ``retention``
     - 3,191 cycles
     - 11,286 cycles
   * - ``retention_polls``
     - -1,541 cycles, fails
     - 6,652 cycles

The model counts 64 ms per row with no allowance for postponed refreshes,
because the part is not chosen and nothing says it allows more.

The first version of the controller failed ``ctrl_sweep`` in two trials,
both with the prefetch FIFO full before the flush. A flush 9 or 10 cycles
after the refresh's PRECHARGE ALL was chosen got its first word after 20
cycles. The first of these trials ran as follows, in cycles from the choice
of the PRECHARGE ALL.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0, 3
     - PRECHARGE ALL, then AUTO REFRESH
   * - 9
     - flush, while ``st_free`` still shows the full FIFO
   * - 10
     - refill request chosen, but ``refill_room`` is still 0, so no command
       goes out and the write request wins the next choice
   * - 11
     - write ACTIVE of row 200 in bank 1, the stream's bank, as soon as
       tRFC allows
   * - 17, 20, 23
     - PRECHARGE of bank 1 after tRAS, ACTIVE of row 300, READ
   * - 29
     - first prefetch FIFO write, 20 cycles after the flush

``refill_room`` was registered from ``st_free`` of the flush cycle, and the
port's ``stream_fifo`` (like the bench) shows the emptied FIFO only from the
next cycle. The controller now also sets ``refill_room`` in a flush cycle
(``refill_room <= flush_taken || ...``), and the sweep gives these figures.

.. list-table::
   :header-rows: 1

   * - Sweep, worst first FIFO write after the flush
     - before the change
     - now
   * - idle bank, prefetch FIFO empty and full
     - 10 and 12
     - 10 and 10
   * - around a refresh with a write row open
     - 20
     - 18
   * - after an ACTIVE of another row in the stream's bank
     - 18
     - 18

The worst case of 18 cycles comes from a flush in the cycle in which a write
ACTIVE of another row in the stream's bank is chosen, either on its own or as
the write reopens its row right after a refresh (offset 11). The latency
table of the SDRAM page gives 18 for this case.

The write FIFO goes past half full whenever a host stream starts. Its
prefetch fill of eight refills has priority 5 and goes ahead of capture writes
until the FIFO is half full, and the urgent writes then wait up to the bound
of the capture specification (360 entries), which every capture case now
asserts. Back-to-back short reads give the highest peaks, 291 to 298, which
leaves 62 entries to the bound. Most of those reads underrun by design,
because a first refill may cut an urgent write burst only once in 256 cycles.
Without host reads the peak (112) comes from the header jobs at enable, which
change rows for each slot.

Not covered here: the full geometry of 2,048 x 1,536, refresh at priority 1
under write load (``retention_polls`` reaches it with the writes stopped), a
write FIFO overflow that the capture's own load causes (``overflow`` stops
the writes from the bench), a stream read during ``rst_sdr`` and its
underrun at the host, a stream read through the port that meets a refresh
in its dummy cycles (``sweep`` covers only the controller's part of it), a
``rst_sys`` after start-up, and the synthesized netlist. The retention cases
run 66 ms, so a second refresh is seen only for the rows refreshed in the
first 2 ms, and the other rows are covered by the check of the oldest row up
to the end of the run.


Builder unit tests
------------------

``tests/unit/builder/run.sh`` runs ``tile_stats``, ``curve_builder`` (with
``cb_exposure``) and ``host_regs`` against vectors from the bit-exact model
(``gen_vectors.py``, ``gen_exposure.py``) at the short and the full geometry,
and the chain of statistics into curves. Each bench must also reject a vector
set with one expected value changed, which the script checks for five of
them.

On 2026-12-21 the builder was reduced from 3,161 to 2,520 LUTs (commit
2e871cd). Planted faults in the new logic (rounding, the normalization stop,
the step clamp and its flags, the product sign, the knot shift and the level
clamp) were each caught by these tests in a working copy. Three were not,
because the vectors did not reach the branch they change: the sign branch of
the span clamp (``Lmax`` below ``Lmin``), a negative display span
(``OUT_MAX`` below ``OUT_MIN``) in the knot clamp, and a negative tilt whose
division is exact (the divider's ``exact`` flag).

Directed vectors now reach all three (commit ec723fb): four builds with
``Lmax`` below ``Lmin``, 7,920 knots (short) and 31,680 (full) with
``OUT_MAX`` below ``OUT_MIN``, and 12 exact negative-tilt divisions, four of
them with a remainder left until the last bit. ``tb_curve_builder`` fails if
any branch goes unreached, and ``run.sh`` plants the three faults (span sign,
display-span sign, and the exact flag one step early), which the old vectors
missed and the new ones catch. The knot clamp to 16,383 cannot be reached
with any legal ``OUT_MIN`` and ``OUT_MAX``, so a fault there is equivalent.

Ghost rejection unit tests
--------------------------

The ghost test is checked at three levels below the top: ``am_merge`` alone,
the N table registers of ``host_regs``, and both pixel models. Every expected
value comes from the rule as the specification states it, written again in
the test itself, and never from the model under test. We count equality at
the bound as no ghost, so most cases sit at the bound, one below it and one
past it.

Merge unit
~~~~~~~~~~

``tests/unit/merge/gen_ghost.py`` writes a command script for
``tb_am_ghost.sv``: N table loads through ``n_we``, a loaded ``g`` bank,
``ghost_want`` levels, ``test_rst``, frame starts and pixels, each pixel with
its expected ``m_x`` and the case it belongs to. The testbench drives
``am_merge`` one pixel per clock with random gaps and checks every merged
pixel, ``m_zl`` and ``m_zs``, and a constant latency. Four clocks after each
frame start, and two after each edge of ``test_rst``, it waits up to 40
clocks for ``ghost_on`` and ``ghost_count`` to reach their expected values,
and both must then hold until the next frame start or reset. The run prints
the longest wait. The pipeline is drained before each frame start and each
change of the exposure times, and the first pixel follows a frame start by
five clocks, as ``align_merge`` sends it. A pixel in flight when ``test_rst``
rises may take either result. In the bound cases every code is used once per
table load, so each table entry sets the bound of exactly one case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - ``inside_{long,short}_{eq,within,past}``
     - both codes inside, every code 1 to 1,022 once per load, the difference
       equal to the bound of its sign (``N[zL] + V[zS]`` with the long above,
       ``N[zS] + V[zL]`` with the short above), one below it or one past it,
       the other code's entry with random bits above its low 15
     - replaced only one past the bound
   * - ``asym_{long,short}_{eq,past}``
     - hand-set entries, ``N[zS]`` of 17.5 stops with ``V[zS]`` of 1.5 stops
       beside long entries of 2.2 and 9.25 stops
     - the long-above case decided by ``V[zS]``, the short-above case by the
       whole ``N[zS]``
   * - ``sat_{eq,within,past}``, ``sat_lower``, ``sat_bound_{eq,past}``,
       ``sat_other_sign``
     - ``zS = 1023`` against every long code, ``N[1023]`` of 1,500, and a
       hand-set case at ``N[1023] + V[zL]``
     - replaced only one past ``N[1023] + V[zL]``, never below the long
   * - ``black_{eq,within,past}``, ``black_lower``, ``black_near``,
       ``black_bound_{eq,past}``, ``black_other_sign``
     - ``zS = 0`` against every long code, ``N[0]`` of 2 x 32,768 + 777, so
       that its low bits differ from the whole entry
     - replaced only one past ``N[zL] + V[0]``, never above the long
   * - ``long_sat``, ``long_black``, ``both_clipped``
     - ``zL`` of 1023 or 0 against every ``zS``, all of N zero
     - never replaced or counted
   * - ``ovf_*``
     - a loaded ``g`` bank with entries of 262,143, N entries of 262,143 on
       both codes (the largest bound, 294,910) and bounds of 262,143 and
       262,142 against the largest difference, both exposure times 0
     - exact bounds up to 294,910, a bound of 262,144 that is 0 in 18 bits,
       and ``lL`` plus its bound past 19 bits (``ovf_sum_top``)
   * - ``off_before_start``, ``off_want0``
     - random pairs after reset with ``ghost_want`` set but no frame start, and
       in a frame started with ``ghost_want`` clear
     - release 1.0 merge
   * - ``want_rise_mid``, ``want_fall_mid``
     - ``ghost_want`` changed in mid-frame, with pairs that the table replaces
     - the frame keeps its state, ``ghost_on`` does not move
   * - ``rst_before``, ``rst_during``, ``rst_after``, ``rst_next_frame``
     - ``test_rst`` held in mid-traffic, with pixels before, in and after it
     - ``ghost_on`` and ``ghost_count`` cleared, the release 1.0 merge until the
       next frame start, the cut frame never reported
   * - ``pulse_before``, ``pulse_after``, ``pulse_next_frame``
     - a one-clock ``test_rst`` in back-to-back ghosts
     - the cut frame is not reported, although pixels past the test when the
       pulse comes may still be counted
   * - ``default_n``, ``random_*``, ``unkept_ghost``
     - random and edge pairs on the file's table and on loaded ones, some
       with ``in_keep`` clear
     - unkept pixels give 0 and are not counted

``run.sh`` runs two seeds and then 25 reference faults. Each fault changes the
rule in ``gen_ghost.py`` (``--fault``) and the run must fail in the named
cases or checks. Because the stimulus does not depend on the fault, this
shows that the cases tell each faulty rule from the right one.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught in
   * - ``ge`` (equality is a ghost)
     - every ``*_eq`` case
   * - ``one_sided`` (only ``lL`` above ``lS``)
     - ``inside_short_past``, ``asym_short_past``, ``ovf_short_past``
   * - ``symmetric`` (the single-bound rule of release 1.1: ``N[zL] + N[zS]``,
       ``N[zL]`` for a saturated short, ``N[zL] + N[0]`` for a black one)
     - the inside, ``asym``, ``sat`` and ``black`` ``*_past`` cases and
       ``sat_bound_eq``
   * - ``whole_sum``, ``low_only``, ``swapped`` (other bounds for both
       inside)
     - the inside and ``asym`` cases at or one past the bound
   * - ``sat_off``, ``sat_old``, ``sat_low_top``, ``sat_two_sided``
     - ``sat_past``, ``sat_bound_*``, ``ovf_sat_top``, ``sat_lower``,
       ``sat_other_sign``
   * - ``black_off``, ``black_whole``, ``black_no_n0``, ``black_two_sided``
     - ``black_past``, ``black_bound_*``, ``ovf_black_*``, ``black_lower``,
       ``black_other_sign``
   * - ``long_clipped`` (clipped long tested as inside)
     - ``both_clipped`` and the count at the end of the clipped frame
   * - ``wrap18`` (bounds kept to 18 bits), ``wrap19`` (a sum with ``lL`` or
       ``lS`` kept to 19 bits)
     - the ``ovf_*_top`` cases, ``ovf_bound_wrap``, ``ovf_sum_top``
   * - ``off_ignored``
     - ``off_before_start``, ``off_want0``, ``want_rise_mid``, ``rst_during``
   * - ``want_now``
     - ``want_fall_mid``, ``want_rise_mid``
   * - ``rst_keeps_on``
     - ``rst_during``, ``rst_after``
   * - ``rst_keeps_count``, ``report_cut``
     - the checks at ``test_rst`` and at the first frame start after it
   * - ``count_unkept``
     - the count at the end of the first frame
   * - ``load_ignored`` (``n_we`` lost)
     - the ``*_eq`` and ``*_past`` cases
   * - ``x_long`` (a ghost takes ``lL``)
     - the ``*_past`` cases

The bench also runs once in Icarus, where an unknown on ``m_x``, ``ghost_on``
or ``ghost_count`` fails a check. Eight faults are planted in a copy of
``am_merge.sv``, each chosen by ``+fault`` in one build, and the copy must
pass with none chosen.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Caught in
   * - ``equality_is_ghost``
     - ``>=`` in both decisions
     - the ``*_eq`` cases
   * - ``single_bound``
     - the single-bound rule of release 1.1 in both bounds
     - the ``*_past`` and ``sat_bound_eq`` cases
   * - ``bound_18_bits``
     - the bound sums kept to 18 bits
     - the ``ovf_*_top`` cases and ``ovf_bound_wrap``
   * - ``want_not_latched``
     - ``ghost_want`` in place of ``ghost_on`` in the test
     - ``want_fall_mid``, ``want_rise_mid``
   * - ``unkept_counted``
     - the test and count without ``in_keep``
     - the count at the end of the first frame
   * - ``cut_frame_reported``
     - the count moved at every frame start
     - the first frame start after the pulse
   * - ``on_without_reset`` (Icarus)
     - ``ghost_on`` left out of ``test_rst``
     - the check at power-on (``ghost_on`` unknown) and ``off_before_start``
   * - ``bounds_swapped``
     - each sign compared with the other sign's bound
     - ``asym_long_past``, ``asym_short_eq``

Without the pulse case the ``on_without_reset`` fault would be equivalent,
because a held ``test_rst`` also clears the running count, and the test stays
off until the next frame start. The bench built against the single-bound
``am_merge.sv`` of commit f75620e fails in 993 checks, in the cases of the
``symmetric`` fault.

The same ``run.sh`` also runs ``tb_am_relock.sv``, which takes
``align_merge`` through a stop of its sensor, the loss of lock and a relock.
The sensor stops inside the long half line of slot ``HEIGHT / 2 + 5``, after
its header, and the lock holds for two more lines (``+loss_lines`` sets
another delay). The sensor then comes back so that its first event lands a
chosen number of clk_pix after the start of a chosen free-running line. The
bench records which half lines of the running frame it sent whole, long line
``n`` in slot ``n`` and short line ``n`` in slot ``n + k``, and takes the loss
at the first clk_pix edge with ``rst_chan`` high or ``lock_pix`` low. The
lines around the loss are checked against the specification (Alignment,
scheduling and latency, and Loss, relock and resets, Cut lines).

.. list-table::
   :header-rows: 1

   * - Line
     - Check
   * - started after the stop while the channel is still live, both halves
       sent whole before the stop
     - merged, ``m_zl`` and ``m_zs`` equal to the words sent (``7 m + n`` for
       word ``m`` of line ``n``), ``pool_miss`` unchanged
   * - started after the stop while still live, a half missing or partial
     - blank, ``pool_miss`` up by one
   * - being read when the loss comes
     - ``lt_cut`` set, and pixels that enter the merge after the cut may be
       zero
   * - any other line after the stop
     - ``lt_cut`` clear
   * - started after the loss
     - blank, up to the first live line 0

A loss in the last two clocks before a line start reaches the read side
together with that start, so the line before may then go either way. Its
pixels must still all be right if it is not cut.

The first line after the stop that no event can start is the flywheel start
that stands in for the missing event. With the loss two lines after the stop
it comes within a clock of the loss in the short geometry, so whether it is
read depends on the clock ratio. Only ``relock_behind_long``, with clk_word
80 ppm fast, reads line 50 and cuts it. At full line length the stand-in comes
about 360 clk_pix before the loss, so line 10 is merged and cut at ``k`` of 0
and 2 and blank with a pool miss at ``k`` of 4. Two cases move the loss to
cover the rest. ``relock_stand_in_cut`` (short, ``k`` = 0, loss after 3.3
lines) merges stand-in line 50 whole and cuts line 51, and
``line_relock_stand_in`` (full line, ``k`` = 2, loss after 3 lines) merges
line 10 whole and leaves line 11 blank with a pool miss.

The relock checks are seen to fail on faults that ``+inject`` plants in the
bench, each required to fail with its own message. The older ones are a live
line before line 0, a repeated line index, a second line of another length
and, without ``+inject``, a missed phase. Four more act on the first stand-in
line that fits.

.. list-table::
   :header-rows: 1

   * - Fault
     - Relock
     - Message
   * - ``whole`` (a whole line taken as blank)
     - full line, line 18 + 1,600 clk_pix, ``k`` = 2
     - ``line 10 was whole in the pool before the stop and is blank``
   * - ``word`` (raw word 8 expected one higher)
     - the same
     - ``line 10 pixel 8: zl 018 zs 018, expected 019``
   * - ``cut`` (``lt_cut`` taken as low)
     - the same
     - ``line 10 was read when the loss came and lt_cut is low``
   * - ``miss`` (the pool miss not counted)
     - full line, line 20 + 1,600 clk_pix, ``k`` = 4
     - ``line 10 is not whole and pool_miss rose by 0``

A run in which no line fits the fault fails as well.

Host registers
~~~~~~~~~~~~~~

``tests/unit/host/tb_host_ghost.sv`` drives ``host_regs`` with ``ghost_on``,
``ghost_count`` and ``chan_reset`` of its own and keeps a model of the four
channels' N registers. Every accepted ``N_DATA`` write must appear once on
``n_we`` with its ``n_addr`` and ``n_data``, and no refused one may.
``ghost_want`` must follow ``enable & complete`` within three clocks. The
bench runs the host's load sequence on every channel: enable cleared, a
write refused while active, 1,024-wrapping addresses, enable back on without
a commit, the commit, and a write refused while the test is pending. Then a
load is cut by ``chan_reset`` and one by ``rst_sys``, with a write in the first
cycle after each reset, and the commit after each cut load must be ignored
(review row G5). Each channel also takes a whole load from entry 0 and its
commit, a commit one entry short (ignored) and then after the last entry
(taken), and a load cut by ``chan_reset`` and completed, whose commit is
ignored. The bench also checks refused W1C, ``IRQ_STATUS``
bit 5, active and 22-bit ``GHOST_COUNT`` read-back, and that a refusal on one
channel leaves the others alone. What an ``N_DATA`` write during ``rst_sys``
does to complete is not ruled, so the bench only checks that it sends
nothing, and prints the value. The model faults (``+model_fault``) accept a
write while pending, while active or in ``chan_reset``, keep complete on a
write, let ``rst_sys`` clear or set complete or clear enable, drop the
address increment or the interrupt, ignore the W1C, take ``ghost_want`` from
enable alone, cut ``GHOST_COUNT`` to 20 bits, read active as 0, and take any
commit. Seven faults
are planted in a copy of ``host_regs.sv`` as well: ``N_DATA`` taken while
pending, while active or in ``chan_reset``, complete kept by a refused write,
complete cleared by ``rst_sys``, no interrupt on an N refusal, and a commit
taken without a whole load.

Models
~~~~~~

``tests/model/test_ghost.py`` checks ``fixed.ghost``, ``fixed.merge``,
``floatmodel.ghost`` and ``floatmodel.merge`` on the cases of the merge unit
(both inside with bounds of each sign, saturated and black shorts, clipped
longs, entries whose low 15 bits differ from the whole), with ``n=None`` and
``on=False`` against the release 1.0 merge, and, in the float model, with
thresholds of half units that still add up exactly to the gap. The fixed and
float decisions must agree on every code pair at three exposure ratios
wherever the float distance from the bound exceeds what the rounding of
``g``, the log time and N can move it. ``N_DEFAULT`` must hold 1,024 entries
below 2^18 in both models, the fixed one rounded from the float one, and
``rtl/gen/n_default.hex`` must equal it. ``channel.run`` is run on five
rendered short frames with a list and a dict schedule and an all-zero table
swapped in at frame 2, and every frame's ``ghost_on``, ``ghost_count`` and
merged pixels must follow the rule, with a frame that is not live counting 0.
The same checks run on the test's
own reference with eight rules changed in each model, a floor instead of the
rounding, a changed and a missing hex entry, a one-sided float test, and
channel results with a count off by one, a state one frame late and a table
swapped one frame late, and must fail on each.
``tests/model/test_noise_table.py`` checks the packing of ``N`` from the two
bounds against the formula of the specification (Noise table) on 16 chosen
and 8,000 random pairs, the edge at 32,767.5, the refusal of a bound below of
4 stops by the packer and by ``model/noise_table.py`` (exit code 2 and no file
written), the nominal bounds of codes 0, 1 and 1023, and that only code 1 of
the nominal sensor takes the raised form.

Results
~~~~~~~

On the two-bound rule (RTL and models of commit aedea04, tests of commit
fc900b3) ``tests/unit/merge/run.sh`` passed from an empty build folder in
191 s (seeds 21 and 22, 7,552 and 6,741 pixels in 57 cases, latency 23
clocks, seed 21 again in Icarus), with all 25 reference faults and 8 planted
faults failing where the tables above say, and the model suite passed, 85
tests in 69 s. The results below are those of the single-bound rule.

The tests were run on the test commit 0091772 merged with the ghost rejection
RTL of commit 5eb1194 and the models of commit c5e9d1e, each script with an
empty build folder. Everything passed, and every planted fault failed where
the tables above say.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Figures
   * - ``tests/unit/merge/run.sh``
     - pass, 89 s
     - seeds 21 and 22: 7,452 and 6,641 pixels in 44 cases, 23 and 22 state
       checks, latency 23 clocks, state settled at once, and seed 21 again in
       Icarus. 18 reference faults and 7 planted faults caught, the planted
       copy passes with none
   * - ``tests/unit/host/run.sh``
     - pass, 227 s
     - ``tb_host_ghost`` in Verilator and Icarus: 35 N table writes and 12
       refusals. 13 model faults and 6 planted faults caught. After the
       whole-load rule of the commit (review row G5), on commit dc4a868 and
       later: 12,288 N table writes and 51 refusals, 14 model faults and 7
       planted faults caught
   * - ``tests/model/test_ghost.py``
     - pass, 12 tests in 1.8 s (the whole model suite, 66 tests, in 15 s)
     - fixed and float decisions differ on 3, 1 and 58 of the 1,048,576 code
       pairs at ratios 1,024/64, 2,048/16 and 512/512, none away from the
       bound

The ghost steps add about 20 s to the merge script and 18 s to the host
script. An ``N_DATA`` write in ``rst_sys`` leaves complete set in this RTL
(``N_CTRL`` reads 0x03 after it). Three faults were also planted by hand in a
copy of ``fixed.py`` (``>=`` for both inside, ``N[zS]`` added for a saturated
short, ``N[0]`` left out for a black short), and ``test_ghost.py`` failed on
each, in both models because the float model shares the rule.

Not covered here: a pixel less than five clocks after a frame start or still
in flight at one, a frame start while ``test_rst`` is high, a commit during
``chan_reset``, and writes to ``N_CTRL`` and ``N_DATA`` in the same clock as a
change of ``ghost_on``. ``align_merge`` and the top level are left to the
top-level cases.

Host and capture top-level cases
--------------------------------

These cases drive the host port of the full top level. ``tb/host_bench.sv`` is
instantiated by ``tb_top`` on the QSPI, trigger, interrupt and SDRAM pins. It
contains the QSPI host model at 48 MHz (with the board's pull-ups on
``qspi_io``) and the SDRAM model, and runs the host scenario that ``+case=``
names. In every other case it stays idle, but the SDRAM model still checks the
controller's power-up sequence and refresh in every run. All host commands go
through one process of the bench, so the QSPI model's tasks are elaborated
once. This keeps the Verilator build at about a minute and a half.

The bench reads the same vectors as the channel benches. For the captured
channel it takes each frame's ``T`` pair and state from ``chN_frames.txt`` and
the merged log radiance from ``chN_lograd.hex``, and it expects every stored
pixel to be ``fixed.capture_word`` of that value, two to a word with the even
pixel in bits 15 to 0.

Frames and slots
~~~~~~~~~~~~~~~~

The capture counts the frame starts of the channel's scheduler, which runs
through losses and can make an extra short frame at a relock. The bench
records every such start at the capture's input (``ch_lt_start`` with
``ch_lt_frame``) and matches it to a sensor frame of the channel bench. A
start belongs to sensor frame ``f`` when it comes within one line of
``4 HTOTAL + READ_DELAY`` clk_pix after that frame's first slot reached the
pins. A start that matches no frame is a free-running or extra frame. The
trigger pin is pulsed for 3 us in the middle of the active lines of a chosen
sensor frame, so the trigger frame is known, and ``TRIG_INFO`` gives its
number ``N``. Frame number ``n`` of the same run is then the scheduler frame
``n - N`` starts after the trigger frame.

Each slot header is read with a stream read of four words and checked as
follows.

.. list-table::
   :header-rows: 1

   * - Slot holds
     - Expected words 0 to 3
   * - a live sensor frame ``f``, number ``n``
     - ``0x80000000 | c``, ``n``, ``T`` pair of frame ``f``, 96
   * - a cut, lost, free-running or extra frame
     - valid clear, channel ``c``, number ``n``, and loss set or fewer than
       96 lines; loss must be set when the frame is a sensor frame
   * - nothing since the last clear (enable, channel change, ``rst_sdr``)
     - four zeros

``CAP_VALID`` must show exactly the slots of the first kind. A frame is read
back with one stream read of ``WIDTH / 2`` words per line, 96 reads at 48 MHz
taking 2.1 ms of simulated time.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Vectors
     - Scenario and checks
     - Review rows
   * - ``capture``
     - ``basic``, 5 frames
     - Reset values of ``CAP_CTRL``, ``CAP_STATUS`` and ``TRIG_FILTER``.
       Channel 2 enabled with no post frames, armed and ready, triggered by
       the pin in sensor frame 0. The freeze (``host_irq_n`` with
       ``IRQ_ENABLE`` bit 0) within 16 clk_pix of the next frame start, state
       frozen, ``TRIG_INFO``, ``CAP_FRAME``, ``CAP_VALID`` and all eight
       headers, lines 0 and 95 of the trigger frame. A second pin trigger
       while frozen sets ``latched`` and ``TRIG_COUNT`` = 1. A write of
       channel 0 while frozen sets ``change_pending`` and keeps the ring and
       its valid bits. The re-arm in sensor frame 1 of channel 0 clears
       ``CAP_VALID`` and, with the latched trigger, makes sensor frame 2 of
       channel 0 frame 0 in slot 0. One post frame, the second freeze, slot 0
       and 1 headers of channel 0, the other six slots cleared, the whole
       trigger frame bit-exact. The counter registers.
     - R2, R8
   * - ``capture_loss``
     - ``dropout``, 5 frames
     - Channel 1 with two post frames, triggered in sensor frame 1, so the
       stop in frame 2 falls in the countdown. The freeze on time at the third
       scheduler start after the trigger frame, the frame with the stop with
       loss set and valid clear, the extra frame of the relock not valid,
       sensor frames 0 and 1 read back whole and bit-exact.
     - R14
   * - ``capture_reset``
     - ``basic``, 5 frames
     - Channel 0 armed. ``RESET_CTRL.sdr`` written after a WRITE command on
       the pins, at a delay that grows by 37 ns per attempt, until one
       reset lands within four cycles of a written word of a running burst
       (at most six attempts). DQM high and CKE high on every SDRAM edge from
       the second in ``rst_sdr`` to its end, and from the fourth only NOP,
       PRECHARGE ALL and AUTO REFRESH. A stream read in reset
       returns all ones and sets ``CAP_STATUS.underrun``, ``CAP_STATUS.ready``
       and ``CAP_VALID`` are 0. The release, then at once stream reads of a
       line captured before the reset until one is served, where an
       underrun is accepted and any other wrong word is not. Only header rows
       are written between the release and the next frame start. Capture
       resumes with an empty ring in the first frame after the release, and
       that frame, triggered by the pin, is read back whole and bit-exact.
       The SDRAM model flags no error.
     - R4
   * - ``gtable``
     - ``tb/host_vectors.py gtable``, 5 frames
     - 1,024 ``G_DATA`` writes of a shifted table into the idle bank of
       channel 2 during live video, ``G_ADDR`` back at 0, the swap request in
       sensor frame 1. ``G_CTRL`` pending, a ``G_DATA`` write while pending
       refused with ``G_CTRL`` bit 1 and ``IRQ_STATUS`` bit 5 and ``G_ADDR``
       unchanged, ``G_CTRL`` active bank 1 after the swap, the refused bit
       cleared by a write of 1. The channel bench matches every frame of
       channel 2 with the model, frames 0 and 1 on the default table and
       frames 2 to 4 on the new one.
     - R7
   * - ``gtable_dropout``
     - ``tb/host_vectors.py gtable_dropout``, 5 frames
     - The same load and swap on channel 1 at frame 1, then the sensor stop
       of the dropout case in frame 2. After the relock the channel bench
       matches the output with the model on the new table, ``CH_STATUS``
       shows live and loss seen, and ``G_CTRL`` still shows bank 1.
     - R17
   * - ``resets``
     - ``lock``, 5 frames, ``+keep_sending``
     - With ``+keep_sending`` the sensor of channel 1 sends on through its
       planned outage, and ``RESET_CTRL.chan`` bit 1 is held over the outage
       instead. The channel bench then checks the blank flagged lines, the
       LED, the relock within two frames at line 0 and every other channel
       bit-exact. ``CH_STATUS`` and ``IRQ_STATUS`` show the loss, and
       ``G_DATA`` is accepted during ``rst_chan`` and right after it. Then
       ``RESET_CTRL.sdr`` in a write burst as in ``capture_reset``. Then
       chip select raised inside a write (no effect), inside a read's dummy
       clocks and inside a stream word, each followed at the minimum
       chip-select high time by a command that must work. The counter
       registers.
     - R2, R4
   * - ``fsync_host``
     - ``basic``, 3 frames, ``+fsync +matched_clocks``
     - ``SENSOR_CTRL`` reads 0 and no pulse comes before the host writes
       0xF0 to it, 20 us after the reset release, clear of line 0 of the
       frame timer. Every sensor runs at 0 ppm and starts its frames 20
       slots after the design's pulses. The pulse checks, the sensor and
       output frame start spreads within 16 clk_pix, every line bit-exact,
       ``CH_STATUS`` live with no loss and ``IRQ_STATUS`` loss bits clear in
       the last frame, and the counter registers.
     -
   * - ``rst_n_restart``
     - ``basic``, 3 frames, ``+restart``
     - ``rst_n`` asserted again for 10 us in the middle of frame 1, then
       the design checked as from power-up (see Board reset after start-up).
     -
   * - ``count_reset``
     - ``basic``, 3 frames, ``+restart +bad_syncs=6``
     - The sensors of channels 1 and 2 break six end syncs in the blanking
       of every frame (see Broken end syncs), and ``rst_n`` is asserted
       again in frame 1 as in ``rst_n_restart``. ``RX_ERRORS`` of every
       channel equal to the broken syncs sent so far after frame 0's, and
       ``RX_MOVES`` 0. ``RX_ERRORS`` 0 once the port answers after the
       release of ``rst_n``, and still 0 in the middle of frame 2 with the
       sensors running again. ``RESET_CTRL.chan`` bit 1 written after two of
       the broken syncs of frame 2, held for two lines with ``CH_STATUS``
       showing the loss, ``RX_ERRORS[1]`` read before the write, twice in
       the reset (one more than before at most, then unchanged), and in the
       middle of frame 3, unchanged. In the last frame ``RX_ERRORS[1]`` is the
       held value plus the syncs broken since, ``RX_ERRORS[2]`` counts every
       broken sync since ``rst_n``, and channel 1 is live again with every
       line bit-exact. The count monitor runs throughout (see Receiver
       counts).
     -
   * - ``capture_overflow``
     - ``basic``, 5 frames
     - Channel 0 with no post frames. In sensor frame 0, one-word stream
       reads back to back at the tightest chip-select timing from line 4 to
       line 48 and stream reads cut after their address up to line 92, with
       the write FIFO level at most 360 and no overflow. In sensor frame 1
       the slower SDRAM of the hook below on its own, with no overflow, no
       underrun and ``IRQ_STATUS`` bit 6 clear. In sensor frame 2 the
       slower SDRAM and the one-word reads from line 4 to line 70, which
       must give exactly one overflow, ``CAP_STATUS.overflow`` and
       ``IRQ_STATUS`` bit 6 set and ``irq_error`` in the cycle after the
       ring's overflow strobe. A trigger in sensor frame 3, the freeze,
       ``CAP_VALID`` with the bit of the overflow frame clear and all eight
       headers. The overflow frame's header with valid and loss clear, its
       number and ``T`` pair and a line count within one of the line in
       which the overflow came, its kept lines bit-exact over QSPI and no
       SDRAM page of any line after the cut one. Frames 0 and 1 bit-exact
       through the backdoor, the sticky overflow bit cleared by a write of
       1, and the whole of sensor frame 3 read back bit-exact.
     - R23
   * - ``stream_refresh``
     - ``basic``, 3 frames
     - Channel 0 captured from sensor frame 0. While the capture writes that
       frame, from line 8 to about line 84, one stream read of 16 words of a
       line already written in every refresh interval, each aimed from the
       controller's refresh counter so that the AUTO REFRESH comes near its
       last address edge. Then a trigger in sensor frame 1 with no post
       frames, so the ring is frozen and the SDRAM bus carries only the
       refresh and the host's reads. Three reads give the refresh period,
       then 40 reads of the frozen frame, one per refresh interval, each
       started so that the AUTO REFRESH on the SDRAM pins comes 50 ns before
       to 106 ns after its last address edge, in steps of 4 ns. For every
       read, every word bit-exact after the 14 dummy clocks, no underrun
       strobe and the first prefetch FIFO write ahead of the port's edge 19.
       ``CAP_STATUS.underrun`` clear at the end, and at least three of the
       frozen reads with the AUTO REFRESH inside their dummy clocks and
       ahead of the refill's READ.
     - R22
   * - ``rst_n_1ms``, ``rst_n_10ms``
     - ``basic``, 3 frames, ``+restart +restart_hold_us=1000`` and
       ``=10000``
     - The scenario of ``rst_n_restart`` with ``rst_n`` held for 1 ms and
       10 ms, both far longer than the ``tRAS`` maximum (100 us) and than
       eight postponed refreshes (62.5 us). The SDRAM model must flag nothing and
       no two AUTO REFRESH may be more than nine intervals apart.
       ``rst_n_10ms`` runs outside CI (``make rst-n-10ms``).
     -
   * - ``rst_n_stopped``
     - ``basic``, 3 frames, ``+restart +stopped_channel=1 +bad_syncs=2``
     - The sensor of channel 1 breaks six end syncs in frame 0, stops its
       clock 30 lines before ``rst_n`` falls in frame 1 and returns a frame
       after the other sensors have started again. ``rst_n`` is asserted as
       in ``rst_n_restart``, with no other host traffic. ``CH_STATUS`` shows
       the loss of channel 1 before the reset, and its clock still missing
       after it with the other channels live. ``RX_ERRORS[1]`` reads the six
       errors before the reset, 0 from the release until the clock returns
       while the clear of the counts waits for it, and 0 again in its first
       frame. Channel 1 relocks at line 0 within two frames of the return,
       and every line of the four channels is bit-exact.
     -
   * - ``count_saturate``
     - ``basic``, 4 frames, ``+fsync +fsync_tb +bad_syncs=6``
     - The ``fsync`` scenario with broken end syncs on channels 1 and 2.
       In the middle of frame 0 the bench sets ``err_count`` of channel 1 to
       65,527 and ``move_count`` of channel 0 to 65,534 (see Receiver cases
       around losses and resets). After the broken syncs of every frame,
       ``RX_ERRORS`` and ``RX_MOVES`` of every channel equal the bench's
       counts, capped at 65,535. Neither count of any channel may go down
       outside ``count_clear``, and the run must take both set counts past
       65,535.
     -
   * - ``count_loss``
     - ``dropout``, 5 frames, ``+bad_syncs=6 +loss_syncs``
     - The sensor of channel 1 also breaks the end syncs of the six long
       half lines up to its stop in frame 2, the last one about 30 words
       before its clock stops. ``RX_ERRORS[1]`` is read every half line from
       the first of them until the monitor has seen the loss and must never
       fall. Once ``CH_STATUS`` shows the loss it must hold every broken sync
       sent before the stop, and it must keep that value just before the
       clock returns and after the relock in frame 3. In the last frame it
       is that value plus the syncs broken since, and the count monitor runs
       throughout.
     -
   * - ``bad_start``
     - ``tb/tb_vectors.py bad_start``, 3 frames, ``+bad_start_frame=1``
       and ``+bad_start_slotC`` of 44, 44, 96 and 98
     - In frame 1 sensors 0 and 1 break a start sync in active slot 44
       (protection bit and ``0x3FF`` word) and sensors 2 and 3 in the
       blanking slots ``HEIGHT`` and ``HEIGHT + 2`` (Broken start syncs).
       Lines 44 and 45 of channels 0 and 1 flagged blank, every other line
       of every channel bit-exact. Frame 2 of channels 0 and 1 keeps the
       curves and the exposure pair of frame 1, and channels 2 and 3 get new
       ones.
       ``RX_ERRORS`` 0 before the broken syncs and exactly 1 after them on
       every channel, because every bad start sync counts one error
       (interface specification, Sensor link), ``CH_STATUS`` live with no
       loss and the ``IRQ_STATUS`` loss bits clear at the end. Any other
       count fails as ``after the broken start sync: RX_ERRORS[c] reads n, 1
       expected`` (Checks seen to fail).
     -
   * - ``both_bad``
     - ``tb/tb_vectors.py both_bad``, 3 frames, ``k`` of 3, 3, 4 and 3,
       ``+bad_start_frame=1`` and ``+bad_pair_slotC`` of 63, 13, 83 and 57
     - In frame 1 every sensor spoils the long and the short half line of
       one active slot (Bad half line pairs). Lines 62, 63, 60 and 61 of
       channel 0, 12, 13, 10 and 11 of channel 1, 82, 83, 78 and 79 of
       channel 2 and 56, 57, 54 and 55 of channel 3 flagged blank, and every
       other line of every channel bit-exact, lines 58 and 59 of channel 0
       included, because a missing line event costs only the lines that the
       bad half lines kept out of the pool (specification, Alignment,
       scheduling and latency, and Line pool). ``RX_ERRORS`` and
       ``POOL_MISS`` 0 before the first bad half line and exactly 2 after the
       frame on every channel, ``CH_STATUS`` live with no loss and the
       ``IRQ_STATUS`` loss bits clear.
     -
   * - ``bad_ev``
     - ``tb/tb_vectors.py bad_ev``, 3 frames, ``+bad_start_frame=1`` and
       the ``+bad_xyC`` lists of Bad E and V bits
     - In frame 1 every sensor sends five bad start syncs, E or V flipped
       on lane 0 in an active and a blanking long half line and in a short
       half line, E or V flipped on another lane, and a protection bit
       flipped on lane 0. Lines 20, 21, 44, 45, 70 and 71 of channel 0, 32,
       33, 58 and 59 of channel 1, 26, 27, 50, 51, 76 and 77 of channel 2 and
       12, 13, 40, 41, 86 and 87 of channel 3 flagged blank, and every other
       line of every channel bit-exact. ``RX_ERRORS`` and ``POOL_MISS`` 0
       before the first bad half line, and after the frame ``RX_ERRORS``
       exactly 5 on every channel (one per bad half line) and ``POOL_MISS``
       exactly 3, 2, 3 and 3 (one per bad active half line). ``CH_STATUS``
       live with no loss and the ``IRQ_STATUS`` loss bits clear. A receiver
       that holds a right end sync against the E and V of a rejected start
       sync counts a second error for each of the three lane-0 E or V flips
       and fails with ``after the bad XY words: RX_ERRORS[0] reads 8, 5
       expected`` on every channel.
     -
   * - ``bad_ev_move``
     - ``tb/tb_vectors.py bad_ev_move``, 3 frames, ``+fsync +fsync_tb
       +matched_clocks +bound_move=-11 +bound_move_frame=1
       +bad_start_frame=0``, and ``+bad_xyC`` of ``119L0E``, ``119L1E`` and
       ``119L0V`` on channels 0 to 2
     - Every sensor runs on the testbench's frame sync at 0 ppm. Frame 1
       starts 11 words early and frame 2 on time again. Sensors 0 to 2 spoil
       the start sync of the long half line of slot 119 of frame 0 (E on
       lane 0, E on lane 1, V on lane 0), so their receivers must drop frame
       1 (Bad E and V bits), and channel 3 takes both moves. ``RX_ERRORS`` and
       ``RX_MOVES`` 0 on every channel in slot 104 of frame 0. Two and a
       quarter slots into frame 1, ``CH_STATUS`` 0x0C (clock good and loss
       seen) on channels 0 to 2 and 0x07 on channel 3, and the ``IRQ_STATUS``
       loss bits 0x0E. The probed lock of channels 0 to 2 drops exactly once,
       1.5 to 2.25 slots after their frame 1 started (in the short half line
       of line 1), and is back within 8 slots of that start, and that of
       channel 3 never drops. In the middle of frame 1 ``RX_ERRORS`` exactly 9, 9, 9 and 0,
       ``RX_MOVES`` 0, 0, 0 and 1 and ``CH_STATUS`` 0x0F on channels 0 to 2.
       Four lines into frame 2 ``RX_MOVES`` 1, 1, 1 and 2 with the errors
       unchanged and no further drop. Every line of frame 1 of channels 0 to
       2 flagged blank up to the live line 0 of frame 2, every other line of
       every channel bit-exact, and channel 3's moves absorbed by one output
       line each. A receiver that takes the move fails with ``at the start
       of frame 1: CH_STATUS: register 0x004 reads 070c0c07``, ``frame 1
       line 0 is not flagged blank, and the receiver had to drop lock at its
       start``, ``receiver 0 kept its lock`` and ``after the relock:
       RX_ERRORS[0] reads 2, 9 expected``, and one that also holds the end
       sync against a rejected V fails with ``RX_ERRORS[2] reads 10, 9
       expected``.
     -
   * - ``chan_cut``
     - ``tb/tb_vectors.py chan_cut``, 3 frames, ``+cut_line=77
       +cut_mask=7 +lock_slot=93 +lock_phase=0.0``
     - ``RESET_CTRL.chan`` cuts channels 2, 1 and 0 while the merge reads
       line 77 of frame 1, at pixels 16, 128 and 240 within 12 pixels
       (probed at the merge output), and the sensor of channel 3 loses lane
       sync from slot 93, which must act in an odd merged line of the last
       quarter of the frame. The checks of Channel cuts on channels 0 to 2,
       those of a lock outage on channel 3, and every channel live again at
       line 0 of frame 2 with the curves and exposure pair built from
       frame 0.
     -
   * - ``move_relock``
     - ``lock``, 5 frames, ``+fsync +fsync_tb +matched_clocks
       +relock_slots=2.6 +bound_move=16``
     - Every sensor runs on the testbench's frame sync at 0 ppm. Frame 3 of
       every sensor starts 16 words late and frame 4 on time again, so every
       receiver sees moves of +16 and -16 words. The sync loss of channel 1
       in frame 2 lasts until 2.6 slots before frame 3, so its receiver
       completes its lock on the last blanking half line and the moved line
       0 is the first it takes. The lock, probed, must come between the
       recovery and frame 3. Channel 1 live again at line 0 of frame 3, every
       line bit-exact, the other moves absorbed by one output line each, and
       ``RX_MOVES`` 1 in frame 3 and 2 in frame 4 on every channel, with
       ``RX_ERRORS[1]`` unchanged from the sync loss.
     - R37
   * - ``exposure_lag``
     - ``tb/tb_vectors.py held``, 7 frames, ``+held_sensor=2
       +refuse_sensor=1``
     - The host sets ``SENSOR_CTRL`` bit 2 2.5 lines before slot
       ``HEIGHT + 9`` of sensor frame 0, while the pair of that frame is
       being sent, and clears it 0.2 frames later. The pin must fall from
       slot ``HEIGHT + 6`` to the stop and stay low for 0.2 frames within a
       line. Sensor 1 refuses every write from the middle of its frame 0 to
       the end of that blanking, and at least one write must start in that
       time (Exposure control). From frame 4 of channel 2 and frame 3 of
       channel 1 on, every frame must start with the pair that the model
       builds from the frame before (interface specification, Sensor
       control). The short time of both channels doubles in every frame, so
       a pair one frame late shows. Channel 2 live again at line 0 of frame
       2, every live line bit-exact.
     -
   * - ``rst_n_late_swaps``
     - ``basic``, 2 frames, ``+restart``
     - ``LATE_SWAPS`` of every channel and the late-swap bits of
       ``CH_STATUS`` read after power-up and after ``rst_n`` in the middle of
       frame 1, each time ``TILES_X * TILES_Y * 33`` cycles and a line after
       the release of ``rst_pix``, when the default fill is done. All must be
       0, because the first frame start of each channel swaps in the default
       curves (specification, Curve builder).
     -
   * - ``stats_incomplete``
     - ``tb/tb_vectors.py stats_incomplete``, 4 frames,
       ``+bad_start_frame=1`` and ``+bad_start_slotC`` of 9, 50 and 95 on
       channels 0 to 2
     - In frame 1 sensors 0 to 2 break a start sync in an active slot
       (Broken start syncs), so lines 8 and 9, 50 and 51, and 94 and 95 go
       out blank and that frame's statistics are incomplete. Sensor 3 sends
       frame 1 whole. The model keeps the curves and the exposure pair of
       frame 1 for frame 2 of channels 0 to 2 and builds new ones for
       channel 3, and the channel benches match every line of frames 2 and
       3 bit-exact. ``LATE_SWAPS`` of every channel and the late-swap bits
       of ``CH_STATUS`` are read four lines after the frame start of sensor
       frames 1, 2 and 3 on every channel, and all must be 0. An incomplete
       bank owes no curves and every build is on time, so no frame start
       counts a late swap (specification, Curve builder).
     -
   * - ``capture_wide``, ``gtable_wide``, ``resets_wide``
     - ``tb/tb_vectors.py basic``, ``tb/host_vectors.py gtable`` and
       ``tb/tb_vectors.py lock4`` at 2048 x 96, line 2200, 5 frames
     - The scenarios of ``capture``, ``gtable`` and ``resets`` at full line
       length, outside CI. ``resets_wide`` loses lock on channel 1 at
       ``k`` = 4, because ``tb_vectors.py`` gives the wide geometry only
       that lock case.
     - R2, R4, R7, R8
   * - ``capture_full``
     - ``basic`` at full size, 8 frames
     - Outside CI. Channel 0 with seven post frames, triggered in sensor
       frame 0, so the ring holds sensor frames 0 to 7. All eight slots
       against the model through the SDRAM model's backdoor, the headers and
       the whole trigger frame over QSPI (1,536 stream reads of 1,024 words).
       Prints the write rate during the capture, ``fifo_peak`` and the SDRAM
       model's refresh margin (``runs/capture-full``).
     - R4, R8

The counter registers are read once per channel in ``capture``, ``gtable``
and ``resets``. ``CLK_COUNT`` must be within 2% of 5,120 scaled to the
monitor window of the geometry (1,280 for the 1,024-cycle window of the short
one), ``RX_ERRORS`` must be 0, and ``RX_ERRORS``, ``POOL_MISS``,
``LATE_SWAPS`` and ``CLAMP_COUNT`` must equal the DUT's own counters when the
read returns. ``LATE_SWAPS`` must be 0, because every build of these cases
is on time (Late swaps). They are
also read in ``fsync_host`` and ``rst_n_restart``, always while the sensors
still send, because a sensor model goes quiet four frames after its vectors
end and its receiver then counts errors. At full line length the read-back
of a frame takes 16 ms, longer than those four frames.

Board reset after start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``rst_n_restart`` the testbench pulls ``rst_n`` low for 10 us in the middle
of frame 1 (1,029.0 us in the short geometry) and then expects the design to
start again as from power-up. Each channel bench runs frames 0 and 1 of the
vectors, stops its sensor 20 ns after ``rst_n`` falls, because the sensor's
own reset has reached it by then, and starts it again as long after the
release as after the first one (284.6 us in the short geometry). It then
sends the vectors' frames 0 to 2 once more as frames 2 to 4. At the sensor
reset the I2C target goes back to the vectors' first pair, which stands for
the sensor's power-up registers. The host side sets up traffic before the
reset and checks the restart.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - after power-up
     - 47 registers of the host port at their reset values (interface and
       host port specifications)
   * - frames 0 and 1
     - channel 0 captured with three post frames and triggered in frame 0,
       so ``CAP_STATUS`` is counting at the reset. Every register of the
       table written to another value, the pixel-path registers under
       ``REG_HOLD`` so that the video is unchanged, ``I2C_DEV`` and
       ``I2C_REG_EXP`` 40 us before the reset, after the frame's exposure
       writes
   * - ``rst_n`` low
     - a stream read of 32 words cut by the fall of ``rst_n``, then ``ID``
       read 0 during the reset. ``rst_sys`` high 1 ns after the fall and
       ``rst_pix`` and ``rst_sdr`` one clk_pix period later, ``clk_pix``
       running and the three PLL locks high throughout, DQM high and from
       the fourth SDRAM edge only NOP, PRECHARGE ALL and AUTO REFRESH on the
       SDRAM pins, ``sensor_reset_n`` low within 20 ns of the fall and the
       output not checked
   * - release
     - ``rst_pix`` and ``rst_sdr`` released within five cycles,
       ``sensor_reset_n`` rising ``SENSOR_RESET_CYCLES`` clk_pix later,
       ``ID`` read back to back at the tightest chip-select timing through
       the release, 0 from every read handed over in the reset and the ID
       value from every read that starts after the release, the 47
       registers at their reset values again, and ``CAP_STATUS.ready``
       within 400 us
   * - frames 2 to 4
     - each channel relocks at line 0 within two frames and every line is
       bit-exact, the lines of frame 1 sent before the reset bit-exact and
       all lines up to eight before the reset slot out, the exposure pairs
       equal to the model's with at least one pair written after the
       restart, a capture triggered in frame 2 frozen on time with all
       eight headers and the whole frame read back bit-exact,
       ``CH_STATUS`` live with no loss, the counter registers, and no more
       than nine refresh intervals (8,438 clk_sdr cycles) between two
       AUTO REFRESH commands over the whole run
   * - end
     - the SDRAM model flags no error

The PLLs have no reset input in ``clock_gen``, so ``rst_n`` does not run
the lock sequence again, and the bench checks instead that the locks stay
high. The controller gives up the ring at ``rst_sys``, so at the fall of
``rst_n`` the bench overwrites every stored word of the SDRAM model with a
pattern that no frame holds, and restarts the model's refresh and start-up
bookkeeping as at power-up. The SDRAM keeps its supply through ``rst_n``,
so the model does not ask for the 200 us power-up wait again. Banks that are
open stay open in the model, so its row-open limit (``tRAS`` max) is still
checked.

Receiver counts
~~~~~~~~~~~~~~~

A monitor in ``tb_top`` follows the error and move counts of each channel
across their crossing into clk_pix. It records every value that the
receiver's ``err_count`` and ``move_count`` take (hierarchical references
into each channel's ``sensor_rx``), and on every clk_pix cycle it checks
that ``rx_errors_pix`` and ``rx_moves_pix`` of ``filefish_top`` hold
recorded values. The host bench checks every ``RX_ERRORS`` and
``RX_MOVES`` read against the same record. The record starts again, with
only 0 in it, three clk_pix edges after ``rst_n`` falls, because the reset
reaches clk_pix at the first edge and the copy follows it at the second. It
takes new values only after the receiver has seen ``count_clear``. A copy
that still shows a count from before a board reset therefore fails as well
as a value that the count never held. ``+count_fault`` forces 0x5A5A onto ``rx_errors_pix[1]`` for
one clk_pix cycle in the middle of frame 0, which no count reaches in any
case. The monitor runs in every case and is left out of a build with
``HOST_PINS_ONLY``.
Write FIFO overflow
~~~~~~~~~~~~~~~~~~~

Host reads at the port's highest rate cannot overflow the capture's write
FIFO, so ``capture_overflow`` needs a testbench hook that stands for a slower
SDRAM. The figures behind this are those of the capture specification.

.. list-table::
   :header-rows: 1

   * - Load
     - Rate
   * - capture writes during active pixels
     - 52.8 M words/s (0.44 words per clk_sdr cycle)
   * - capture writes averaged over a short active line (128 words in 454.5
       clk_sdr)
     - 0.28 words per cycle
   * - SDRAM bus
     - 120 M words/s
   * - stream read at 48 MHz
     - 6 M words/s (24 MB/s)
   * - one-word stream read at the tightest chip-select timing
     - one flush per 31 host clocks (77.5 clk_sdr)
   * - stream read cut by chip select after its address
     - one flush per 9 host clocks (22.5 clk_sdr)
   * - first refill after a flush
     - up to 83 clk_sdr of bus time, however few words the host takes

A long stream read takes about a twentieth of the bus. Short reads cost far
more, because every flush makes a first refill that cuts the write burst,
and without a limit one-word reads every 77.5 cycles would hold the bus for
up to 83 of them. The controller limits them once the FIFO is half full
(``wr_urgent``). Prefetch refills then wait, and a first refill may cut an
urgent burst only once in 256 cycles, so the writes keep the bus for at
least 152 cycles of every 256 (71 M words/s). That is more than the capture
brings, and the level stays below the bound of 356 entries derived in the
capture specification (360 with margin). The unit ``polls`` cases and the
first frame of ``capture_overflow`` check this with real host traffic.

The hook forces ``wr_valid`` and ``wr_ready`` between ``cap_writer`` and
``sdram_ctrl`` low in two of every three clk_sdr cycles, so the controller
takes at most one capture word in three cycles (40 M words/s). Both nets are
forced and released at the falling edge of ``clk_sdr``, so the two sides of
the handshake always agree, and the RTL is not changed. On its own this
rate is above the 0.28 words per cycle that a short active line needs, and
the FIFO only rises within each line. With the one-word reads, the urgent
writes keep 152 of every 256 cycles at one word in three, about 0.20 words
per cycle, and the FIFO overflows. The hook runs in Verilator only, because
Icarus refuses a force on a port connection. The case shows what the design
does after an overflow. It does not show that an overflow can happen with
the SDRAM that the design assumes.

Besides the probes listed below, the case reads the FIFO level (``level``
in ``capture_sdram``), the ring's ``overflow_event``, the port's
``underrun`` and the capture's ``irq_error``. ``IRQ_STATUS`` bit 6 is set by
an underrun as well, and most reads in the overflow frame underrun, so the
register alone cannot show that the overflow set it. The probes show that
``irq_error`` pulsed in the cycle after the ring's overflow strobe.

Refresh in the dummy clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stream_refresh`` places the controller's AUTO REFRESH near the last
address edge of a stream read (edge 8, where the port hands the flush over)
and checks that the first word still comes after the 14 dummy clocks. With
the ring frozen the AUTO REFRESH commands on the SDRAM pins come exactly 936
clk_sdr apart, so the bench knows the next one to the picosecond and lets
chip select fall eight host clocks (166.7 ns) before the edge it aims at.
While the capture writes, a refresh waits for a gap in the write stream and
closes the write row, so the bench aims from the controller's refresh
counter (``interval_count``, probed) plus the lead of the AUTO REFRESH over
the counter's tick, measured once, and the reads land where the write
stream lets them. For each read the bench prints the AUTO REFRESH time
against edge 8 and against the end of the dummy clocks (edge 22, 291.7 ns
later), the clk_sdr cycles
between the controller's choice of the AUTO REFRESH (``issue_refresh``,
probed) and the flush, the cycles from the edge that samples ``st_flush`` to
the edge at which the prefetch FIFO takes the first word, and how long
before the port's edge 19 that write lands. A word written after edge 19 is
not seen at edge 21, where the port checks for it, and the port then sends
all ones and pulses ``underrun``. A read meets the refresh when the AUTO
REFRESH on the pins lies inside its dummy clocks and ahead of the refill's
first READ.

The controller starts no AUTO REFRESH in a flush cycle or while a first
refill is due. With the ring frozen the refreshes never fall seven behind,
so an AUTO REFRESH can only fall in the first few cycles of the dummy
clocks, chosen before the flush reaches ``clk_sdr``. A read whose flush
arrives earlier pushes the refresh behind its refill. At seven postponed the
refresh comes after a short first refill instead (Refresh forced at
priority 1).

Probes
~~~~~~

Unlike the rest of the testbench, the host bench looks at a few nets of the
DUT's top level: ``clk_pix``, ``clk_sdr``, ``rst_sdr``, the capture's
``ch_lt_start`` and ``ch_lt_frame``, the stream port, the four counter buses
and ``capture_fifo_peak``, and for ``rst_n_restart`` also ``rst_sys_async``,
``rst_pix`` and the three PLL locks. The receiver cases also look at a
channel's ``lock_word`` and ``count_clear_pix``, and ``count_saturate``
forces the receiver's counts. The frame starts and ``rst_sdr`` time
the checks, and the rest are compared or printed. A build with ``HOST_PINS_ONLY`` defined
ties the probes to 0, so a gate-level DUT can still run the testbench, and
fails every host case but ``capture``.
``+host_trace_stream`` prints each flush, the SDRAM words at its address, the
READ commands and the first refill words.

In a ``HOST_PINS_ONLY`` build ``capture`` takes its frame starts from the output lanes. The
first pixel of line 0 leaves the lanes 488.5 clk_pix after the scheduler's
frame start at the short geometry, the only one that such a build runs, so
each channel bench's checker gives every start that much later. A check that needs a start that has not come out yet (the freeze time,
``CAP_FRAME``, the frame of the trigger and of the re-arm) is done at the end
of the case, so the register reads keep the times of a build with probes.
A build with probes compares the two sets of starts at the end of ``capture``
and fails when one is more than 0.1 clk_pix off. The counter registers are
printed and not compared with the DUT's buses, except that ``RX_ERRORS``
must read 0. The SDRAM model takes its write data from the pins in every
byte that neither it nor the returned read data drive, and a byte that the
bench returns must read back on the pins unchanged. Verilator ORs two drivers
of a net, so this catches a pad that drives at the same time only where it
drives a 1 over a returned 0. ``+host_fault=lag`` puts the starts from the
lanes 20 clk_pix late and ``+host_fault=contention`` leaves the returned data
on the bus, and each makes a ``HOST_PINS_ONLY`` run of ``capture`` fail
(recorded with the netlist run in ``runs/netlist-smoke``).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``+host_fault=NAME`` breaks one expectation or one step of the bench, and
the run stops at the first error of the host bench. The planted faults are
one-line changes in a copy of the RTL, passed in ``DUT_FILES``.

.. list-table::
   :header-rows: 1

   * - Case and fault
     - What is wrong
     - First error
   * - ``capture``, ``header``
     - expected ``T`` pair of a valid slot plus one
     - ``first capture: slot 0 header ... expected ... 04000011 ...``
   * - ``capture``, ``pixel``
     - one expected word of the trigger frame flipped
     - ``second capture: 1 words of slot 0 differ from sensor frame 2``
   * - ``capture_loss``, ``loss``
     - the frame with the stop expected valid
     - ``capture with loss: slot 2 header 40000001 ...``
   * - ``capture_reset``, ``reset_idle``
     - no reset accepted as landed in a burst
     - ``no SDRAM reset in 6 attempts landed inside a write burst``
   * - ``capture_reset``, ``nop``
     - the NOP check kept on after the release
     - ``SDRAM pins in rst_sdr: cs_n 0 ras_n 0 cas_n 1 we_n 0`` (the
       PRECHARGE ALL of the restart)
   * - ``capture_reset``, ``rows``
     - the header-row check on before the reset
     - ``WRITE to bank 0 row 0411, not a header row``
   * - ``gtable``, ``table``
     - entries 256 to 767 of the loaded table a stop higher than the
       vectors' table
     - ``ch2: frame 2 line 14 is not flagged blank and 65 pixels differ``
   * - ``gtable``, ``no_swap``
     - the ``G_CTRL`` swap write left out
     - ``G_CTRL swap pending: register 0x128 reads 00000000``
   * - ``resets``, ``gdata``
     - ``G_DATA`` expected refused during ``rst_chan``
     - ``G_DATA accepted during rst_chan: register 0x110 reads 00000006``
   * - ``resets``, ``cut``
     - the write cut by chip select expected to take effect
     - ``TRIG_FILTER after a cut write: register 0x214 reads 0000006a``
   * - ``resets``, ``counters``
     - nominal ``CLK_COUNT`` 10% high
     - ``CLK_COUNT[0] reads 1280, nominal 1408``
   * - ``gtable``, planted in ``host_regs.sv``
     - ``g_busy`` tied to 0, so nothing is refused
     - ``G_CTRL swap pending: register 0x128 reads 00000000``
   * - ``gtable_dropout``, planted in ``align_merge.sv``
     - the g banks reset by ``rst_chan`` as well (R17)
     - ``ch1: frame 1 line 0 is not flagged blank and 254 pixels differ``,
       because the table written before the first lock is lost too
   * - ``capture_reset``, planted in ``sdram_ctrl.sv``
     - the restart skips PRECHARGE ALL (R4)
     - ``sdram_model: ERROR ... AUTO REFRESH with bank 0 never precharged``
   * - ``capture``, ``sdram_ctrl.sv`` of the working tree
     - see Results
     - ``first capture: slot 0 header 00000000 04000010 00000060 00000000``
   * - ``fsync_host``, ``+fsync_ignore=2``
     - sensor 2 ignores its frame sync input
     - ``frame 0 starts spread over 21912.0 clk_pix, above 16.0`` and the
       same for the output frame starts
   * - ``rst_n_restart``, ``kept``
     - ``TRIG_FILTER`` expected to keep the value written before the reset
     - ``after rst_n: register 0x214 reads 0000006a, reset value 00000064``
   * - ``rst_n_restart``, ``+sensor_keeps_registers``
     - the sensor model keeps its exposure registers through its reset
     - ``ch2: frame 2 starts with T 1920 / 32, the model predicts 1024 / 16``
   * - ``count_reset``, ``+count_fault`` and ``count``
     - a value no count held on ``rx_errors_pix[1]`` for one cycle, and
       ``RX_ERRORS[2]`` after frame 0 expected one higher (one run, in
       ``make host-sim``)
     - ``rx_errors_pix[1] is 23130, which err_count has not held since it
       was cleared`` and ``frame 0: RX_ERRORS[2] reads 6, 7 expected``
   * - ``count_reset``, planted in ``sensor_rx.sv``
     - ``rst_word`` clears both counts as well as ``count_clear``
     - ``in the channel reset: RX_ERRORS[1] reads 0, 2 before it``
   * - ``count_reset``, planted in ``filefish_top.sv``
     - the clk_pix copy shown from the end of ``rst_pix`` on, without
       waiting for the clear handshake
     - ``rx_errors_pix[1] is 6, which err_count has not held since it was
       cleared`` 49 ns after the release of ``rst_n``, and ``after rst_n:
       RX_ERRORS[1] reads 6``
   * - ``rst_n_stopped``, planted in ``filefish_top.sv``
     - the clk_pix copy shown from the end of ``rst_pix`` on, without
       waiting for the clear handshake
     - ``rx_errors_pix[1] is 6, which err_count has not held since it was
       cleared`` 49 ns after the release of ``rst_n``, and ``RX_ERRORS[1]``
       reads 6 after the release and again 530 us later with the clock still
       stopped
   * - ``count_saturate``, planted in ``sensor_rx.sv``
     - both counts step on past 65,535
     - ``channel 1 counts fell from 65535 errors and 1 moves to 0 and 1``,
       then ``frame 1: RX_ERRORS[1] reads 3, 65535 expected`` and the same
       for ``RX_MOVES[0]``
   * - ``count_loss``, planted in ``sensor_rx.sv``
     - ``rst_word`` clears both counts as well as ``count_clear``
     - ``relocked: RX_ERRORS[1] reads 0, 18 expected``. The read just before
       the clock returns still gives 18, because the clear needs clk_word
   * - ``move_relock``, planted in ``sensor_rx.sv``
     - the frame-start window opened only by a half line seen while locked,
       as in the receiver of commit b793502 (R37)
     - ``frame 3: register 0x004 reads 17171c17``, ``RX_MOVES[1] reads 0,
       1 expected`` and ``RX_ERRORS[1] reads 15, 7 expected``, then frame 4
       of channel 1 with another pair and 253 pixels wrong
   * - ``move_relock`` with ``+bound_move=17`` (simulator run by hand)
     - one word beyond the bound
     - ``frame 3: register 0x004 reads 1c1c1c1c``, ``RX_MOVES[0] reads 0, 1
       expected`` and ``frame 3 line 0 is blank`` on every channel
   * - ``both_bad``, ``pair_misses``
     - ``POOL_MISS[2]`` expected to rise by 1 (``make fault-pair-miss``)
     - ``after the bad half lines: POOL_MISS[2] reads 2, 1 expected``
   * - ``both_bad``, ``pair_errors`` (run by hand)
     - ``RX_ERRORS[0]`` expected to rise by 3
     - ``after the bad half lines: RX_ERRORS[0] reads 2, 3 expected``
   * - ``bad_start``, ``start_errors`` (run by hand)
     - ``RX_ERRORS[0]`` expected to rise by 2
     - ``after the broken start sync: RX_ERRORS[0] reads 1, 2 expected``
   * - ``both_bad``, planted in ``align_merge.sv``
     - a line is found by its long half alone
     - ``ch1: frame 1 line 10 is not flagged blank, and both half lines of
       slot 13 were bad``, the short line's quad row of every channel, and
       ``POOL_MISS[0] reads 1, 2 expected``
   * - ``capture_overflow``, ``no_polls``
     - no host reads in sensor frame 2, so the slower SDRAM is alone
     - ``0 write FIFO overflows in sensor frame 2, one expected``
   * - ``stream_refresh``, ``far``
     - every read started 2.5 us earlier, far from the refresh
     - ``0 stream reads met an AUTO REFRESH in their dummy clocks, at least
       3 expected``
   * - ``stream_refresh``, planted in ``sdram_ctrl.sv``
     - ``T_RFC_PS`` 133,000, so tRFC is 16 clk_sdr, as for a slower part
     - ``capture writing, stream read 25, AUTO REFRESH 33.3 ns after its
       last address edge: 16 of 16 words wrong, the first ffffffff``, its
       underrun and ``first prefetch write 0.2 ns after edge 19``, and the
       same for frozen read 21 (0.9 ns late). These are the two reads with
       the flush in the cycle after the AUTO REFRESH was chosen. Every other
       read passed, the other reads in the dummy clocks with 3.1 to 31.8 ns
       to spare

``tests/model/test_host_vectors.py`` was run against a copy of the model in
which ``channel.run`` ignores ``g_swaps``, and three of its six tests failed.

Results
~~~~~~~

We ran the six host cases on 2026-12-21 on the working tree of that day, with
``rtl/`` copied into the build folder so that the DUT stayed the same during
the runs, and with ``ch_lt_blank`` wired from each channel's feed pipe into
``capture_sdram`` in that copy, which the top level did not yet do. The
testbench top was ``tb_top.sv`` with the host bench wired in, passed in
``TB_TOP``.

.. list-table::
   :header-rows: 1

   * - Case
     - ``sdram_ctrl`` as in the tree
     - ``CAPTURE_DELAY`` one cycle shorter
     - Simulated, wall time
   * - ``capture``
     - fails, first header
     - passes
     - 4.3 ms, 83 s
   * - ``capture_loss``
     - fails, first header
     - passes
     - 5.9 ms, 116 s
   * - ``capture_reset``
     - fails, first read-back line
     - passes
     - 4.3 ms, 74 s
   * - ``gtable``
     - passes
     - passes
     - 2.6 ms, 45 s
   * - ``gtable_dropout``
     - passes
     - passes
     - 2.6 ms, 44 s
   * - ``resets``
     - fails, read after the SDRAM reset
     - passes
     - 2.6 ms, 46 s
   * - ``basic``, ``dropout``
     - pass with the host bench idle
     - ``basic`` passes
     -

The wall times are the simulations alone. A build takes about a minute and a
half more. Every stream read of the working tree's controller at the top level
returns the words from its address plus one:

.. code-block:: text

   host: st_flush at 180000, SDRAM there 80000002 00000000
   host: READ bank 0 column 000
   host: st_we 00000000
   tb error host: first capture: slot 0 header 00000000 04000010 00000060 00000000,
     expected 80000002 00000000 04000010 00000060

The READ goes to the right column, and the data are taken one clock late. The
pin clock lags ``clk_sdr`` by 171 degrees, so the model samples the READ half
a period after it is issued, while the controller's own bench clocks the
model with ``clk_sdr``, where the READ is sampled a whole period later. With
``CAPTURE_DELAY`` one cycle shorter in a copy, the cases pass. The fix belongs
to the controller, and the figures below come from that copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - freeze after its frame start
     - 5 clk_pix in every capture
   * - SDRAM reset landed in a burst
     - at attempt 1 in ``capture_reset`` and 0 in ``resets``, two cycles after
       the last written word
   * - first stream read after the SDRAM reset
     - underran, the second was served
   * - relock after the channel reset
     - 0.58 frames after the release, at line 0
   * - SDRAM model
     - no error, refresh debt 0, margin 8 of 8 in every case
   * - counters
     - ``CLK_COUNT`` 1,279 to 1,281, ``RX_ERRORS`` 0

Frame sync, board reset and full line length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``fsync_host`` and ``rst_n_restart`` on 2026-12-21 on commit 2e871cd
with this testbench (working tree), in Verilator. On the same tree
``make host-sim`` passed its six cases, and its planted header fault failed
as it should (7 min 43 s with the simulator already built). The times are
those that ``tb/run_top.sh`` prints, which include the vectors and the build
for the first case of a command. The wide cases ran earlier that day, on a
copy of the working tree taken before commit aeeffaf, whose
``sdram_ctrl.sv`` was then being edited, and before the last changes to the
``rst_n_restart`` scenario, which the wide cases do not run.
``tb/run_top.sh capture_wide gtable_wide resets_wide`` took 21 min in all.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Simulated, time
     - Figures
   * - ``fsync_host``
     - passes
     - 1.8 ms, 97 s (27 s simulation)
     - frames start on the four sensors within 1.2 clk_pix and leave the
       four outputs within 3.0 clk_pix, latency 2,563.9 to 2,567.1 clk_pix,
       ``RX_ERRORS`` 0, no loss
   * - ``rst_n_restart``
     - passes after the controller fix below
     - 4.0 ms, 66 s simulation
     - see below
   * - ``capture_wide``
     - passes
     - 27.2 ms, 649 s
     - both freezes 5 clk_pix after their frame start, the trigger frame of
       98,304 words read back bit-exact in 16.4 ms, latency 13,359.8 to
       13,364.9 clk_pix (6.07 lines), spread 5.1
   * - ``gtable_wide``
     - passes
     - 13 ms, 290 s
     - every frame of channel 2 bit-exact on the old and the new table
   * - ``resets_wide``
     - passes
     - 13 ms, 319 s
     - channel 1 live again at line 0 0.58 frames after the channel reset,
       the SDRAM reset landed in a burst at attempt 0, the first stream read
       after it underran and the second was served, ``CLK_COUNT`` 5,119 to
       5,120

The first run of ``capture_wide`` failed on ``RX_ERRORS[0] reads 8`` after
the read-back, because the counters were read 14 ms after the sensors' last
frame and the sensor models had gone quiet. The counters are now read before
the read-back, and the case passes.

``rst_n_restart`` brings the whole design back as from power-up. Fourteen
reads of ``ID`` returned 0 during ``rst_n``, and the first read to return the
ID started 105 ns after the release. The 47 registers read their reset values
before and after, ``clk_pix`` ran 1,056 cycles in the 10 us of ``rst_n``
with the three locks high, ``rst_pix`` and ``rst_sdr`` were released 20.8 ns
and 22.3 ns after ``rst_n``, and ``sensor_reset_n`` rose 16,387 clk_pix after
both releases. Each channel was live again at line 0, 62 to 85 us (0.14 to
0.19 frames) after its sensor restarted, every line was bit-exact, each
sensor took six I2C writes after the restart, ``CAP_STATUS.ready`` was read
204.3 us after the release, and the capture of frame 2 froze 5 clk_pix after
its frame start and read back bit-exact. The first run failed on the
SDRAM:

.. code-block:: text

   sdram_model: ERROR at 1123958000, cycle 134847: tRAS max: bank 2 open for more than 12000 cycles
   sdram_model: ERROR at 1126241000, cycle 135121: tRAS max: bank 0 open for more than 12000 cycles
   host: longest time without AUTO REFRESH 215.2 us (25824 cycles)

``sdram_ctrl`` set ``cold`` at every ``rst_sys_sdr``, so after the release
of ``rst_n`` it waits ``INIT_WAIT`` (24,000 cycles, 200 us) with NOP, as the
SDRAM controller page specifies. The rows that the capture's write bursts
had open when ``rst_n`` fell stay open through the reset and the wait, past
``tRAS`` max (100 us in the model), and no AUTO REFRESH goes out for 215 us,
where nine intervals (70.3 us) are allowed. The design gives up the ring at
``rst_sys``, so nothing it relies on is lost, but the SDRAM's rules were
broken. The controller now takes the power-up wait only once after
configuration, with ``cold`` set by its initial value and no longer by
``rst_sys_sdr``, so that a later ``rst_sys`` restarts the SDRAM after 8
cycles as ``rst_sdr`` does. With this change the case passes:
``CAP_STATUS.ready`` was read 27.6 us after the release, at the first poll,
and the longest time without AUTO REFRESH was 16.4 us (working tree after
commit 834ec1d). A ``rst_n`` held low for more than about 44 us would still
break tRAS max and the refresh interval (SDRAM controller page, Refresh).

Error counts across the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``count_reset`` on 2026-12-21 on commit b793502 with this testbench
(working tree), in Verilator. It passes in 2.7 ms of simulated time and took
40 s in ``make host-sim``, which passed in 8 min 43 s with the simulator
already built, its three planted runs included.

.. list-table::
   :header-rows: 1

   * - Read
     - ``RX_ERRORS`` of channels 0 to 3
   * - after the broken syncs of frame 0
     - 0, 6, 6, 0
   * - 1.1 us after the release of ``rst_n``, and in the middle of frame 2
     - 0 on every channel, both times
   * - channel 1 before ``RESET_CTRL.chan``, twice in the reset, and in the
       middle of frame 3
     - 2, 2, 2 and 2, with ``CH_STATUS`` showing the loss in the reset and
       the channel live again in frame 3
   * - after the last frame's broken syncs
     - 0, 14, 18, 0

``RX_MOVES`` read 0 on every channel. Channel 1 counted the two broken syncs
before the channel reset, none of the four during the reset and the relock,
and all six of each of frames 3 and 4, and channel 2 counted all 18 after
the board reset. Channel 1 was live again at line 0 of frame 3 with every
line bit-exact, and its latency was 2,564.4 to 2,567.0 clk_pix over the run.
The count monitor found no error in 288,205 clk_pix cycles.

Not covered here: a stream read through the port meeting a refresh in its
dummy clocks, a write FIFO overflow at the top level (the capture unit's
``overflow`` case forces one), the host cases in Icarus, those but ``capture`` on the netlist,
a ``rst_n`` held low for longer than about 44 us, and a frame start moved
by more than 16 words or out of place. A clock loss while the receiver
counts errors and the counts at 65,535 are covered by ``count_loss`` and
``count_saturate`` (Receiver cases around losses and resets).
``capture_full`` is recorded in ``runs/capture-full``.

Write FIFO overflow and refresh in the dummy clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``capture_overflow`` and ``stream_refresh`` on 2026-12-21 on commit
b793502 with this testbench (working tree), in Verilator. Both pass, and
``make host-sim`` with them passed in 10 min 14 s with the simulator
already built, next to other jobs on the machine. The two cases took 81 s
and 23 s there, and their two fault runs about 50 s more.

.. list-table::
   :header-rows: 1

   * - Sensor frame of ``capture_overflow``
     - Load
     - Write FIFO peak
     - Outcome
   * - 0, lines 4 to 48
     - 259 one-word reads, one every 644 ns
     - 295
     - no overflow, frame bit-exact (backdoor)
   * - 0, lines 48 to 92
     - 886 reads cut after the address, one every 188 ns
     - 280
     - no overflow, frame bit-exact (backdoor)
   * - 1
     - slower SDRAM
     - 41
     - no overflow or underrun, frame bit-exact (backdoor)
   * - 2, lines 4 to 70
     - slower SDRAM and 388 one-word reads, 166 of them underrun
     - 512
     - one overflow in line 34, header ``00000000 00000002 018e001c
       00000022``, 34 lines kept and bit-exact, lines 35 to 95 never written
   * - 3
     - none
     -
     - valid, the whole frame read back bit-exact in 2.1 ms

The host reads alone stay 65 entries below the bound of 360, close to the
298 of the unit ``polls`` case. ``irq_error`` followed the overflow strobe,
``CAP_STATUS.overflow`` stayed set until the host wrote 1 to it, and the
SDRAM model saw no error with a refresh debt of 0.

In ``stream_refresh`` the AUTO REFRESH came 70.6 ns after the refresh
counter's tick while the capture wrote, and every 7,800.0 ns with the ring
frozen. The reads fell into these groups.

.. list-table::
   :header-rows: 1

   * - Reads
     - AUTO REFRESH after the last address edge
     - First prefetch write after the flush (clk_sdr)
     - Ahead of edge 19
   * - capture writing, 12 reads
     - 1.3 to 33.3 ns, in the dummy clocks, chosen 5 to 1 clk_sdr before
       the flush
     - 12 to 16
     - 66.5 to 98.5 ns
   * - capture writing, 13 reads
     - -66.7 to -10.0 ns
     - 10 to 17
     - 55.1 to 120.8 ns
   * - capture writing, 12 reads
     - after the first refill or after the read
     - 10 to 13
     - 88.1 to 120.8 ns
   * - ring frozen, reads 0 to 12
     - -50 to -2 ns
     - 10 to 12
     - 101.8 to 120.8 ns
   * - ring frozen, reads 13 to 21
     - 2 to 34 ns, in the dummy clocks, chosen 5 to 1 clk_sdr before the
       flush
     - 12 to 16
     - 65.8 to 97.8 ns
   * - ring frozen, reads 22 to 30
     - 646 to 670 ns, after the first refill, because the flush came after
       the refresh's PRECHARGE ALL
     - 10 to 12
     - 96.5 to 120.5 ns
   * - ring frozen, reads 31 to 39
     - after the read, because the flush came before the refresh began
     - 10
     - 113.5 to 118.8 ns

Every word of the 77 reads was bit-exact and none underran. Counted from the
edge that samples ``st_flush``, as in the controller's ``sweep`` case, a
read with no refresh near it took the 10 cycles of the latency table on the
SDRAM controller page. With the flush in the cycle after the AUTO REFRESH
was chosen we saw 16 cycles, where that table gives 17 for a flush one cycle
after an AUTO REFRESH. The longest wait, 17 cycles and 55.1 ns ahead of
edge 19, came in three reads while the capture wrote, with the AUTO REFRESH
chosen 9 cycles before the flush. We did not trace them. The SDRAM
controller page puts its worst case of 18 cycles on a write that reopens its
row in the stream's bank right after a refresh. The least time to spare,
55.1 ns, is 6.6 clk_sdr, more than the 4-cycle margin of the dummy-clock
budget, because the budget takes the slowest phase of each synchronizer.
With tRFC planted at 16 cycles, the two reads whose flush came in the cycle
after the AUTO REFRESH missed edge 19 by 0.2 and 0.9 ns and underran, and
every other read passed (Checks seen to fail).

Not covered here: the host cases in Icarus, those but ``capture`` on the netlist, and a
``rst_n`` held low for longer than about 44 us. ``capture_overflow`` and
``stream_refresh`` ran only in the short geometry. The reads of
``stream_refresh`` while the capture writes land where the write stream puts
the refresh, so the case requires no hit among them, and no read met a
refresh forced at priority 1 (``stream_refresh_urgent`` does).
``capture_full`` is recorded in ``runs/capture-full``.


Refresh forced at priority 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stream_refresh_urgent`` freezes a frame of channel 0 and then reads it
with the host at its tightest chip-select timing. Stream reads of no words
(chip select rises after the dummy clocks) come every 500 ns, shorter than a
64-word refill, so the controller is always reading or about to read a first
refill, and a refresh cannot start until seven are postponed. After 46 us
the debt is 6. Each of 32 trials then aims the handover of a one-word read at
the refresh counter's tick that makes the debt 7 (``interval_count`` and
``debt``, probed), from 200 ns before the tick to 110 ns after it, and the
reads of no words fill the time in between with gaps short enough to keep
the refill running. The forced refresh waits for the READ of a first refill
of four words and then takes the bus, so its AUTO REFRESH lands in the dummy
clocks of the one-word read whenever the tick comes after the previous
read's first READ and before this read's. The refreshes still owed above
three follow it, and the reads of no words then bring the debt back to 6
within four intervals (40 us allowed). The bench checks every word against
the frozen frame, requires the first prefetch FIFO write before edge 19 and
no underrun, and requires at least three reads that met a forced AUTO
REFRESH in their dummy clocks. It runs in CI in ``make host-sim-capture``,
followed by a run that aims every read 2.5 us late and waits 3 us before it
(``+host_fault=spaced``) and must fail.

On commit 86d2d53 the case failed. Two reads took 31 and 28 clk_sdr and
underran, and 16 took 22 clk_sdr, the whole allowance of the host port's
dummy-clock table. A trace of the controller showed that the forced refresh
took the bus from a first refill whose ACTIVE was out, waited ``tRAS`` for
its PRECHARGE ALL, and left the refill to open its row again after ``tRFC``
(SDRAM controller page, Results). We ran the case again on commit 63e792e
with the controller of commit 7654646.

.. list-table::
   :header-rows: 1

   * - Handover against the debt's step to 7
     - Trials
     - Forced AUTO REFRESH in the dummy clocks
     - First prefetch write after the flush
     - Outcome
   * - -501 to -77 ns
     - 0 to 12, 14
     - none
     - 11 or 14 clk_sdr
     - on time
   * - -68 to +107 ns
     - 13, 15 to 31
     - chosen 117 to 173 ns after edge 8
     - 8 to 14 clk_sdr, 80.8 to 137.1 ns before edge 19
     - on time, bit-exact

Every word of the 32 reads was bit-exact and none underran. The forced AUTO
REFRESH now comes after the read's first READ, so the reads that met it took
no longer than the others. The fault run failed as it must (``0 stream reads
met an AUTO REFRESH forced at priority 1``). The case took 69 s and the
fault run 77 s of simulation on a loaded machine. ``make host-sim-capture``
on commit 0a63743 passed, with 52 s for the case and 68 s for its fault
run, and took 19 min 5 s in all.

The controller's ``forced`` case (SDRAM controller unit bench) covers what
these trials cannot place, a flush in every cycle around the forced refresh,
a flush while it runs, and a flush 22 cycles behind a short refill's, the
closest that the port allows after a read cut in its dummy clocks.

Not run: the case with the capture writing, in Icarus, at full line length,
and a read longer than one word at seven postponed.

Receiver cases around losses and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases check the receiver counts and the relock where a loss meets a
board reset, a long count or a frame-start move. They use these options of
the channel bench, which are off by default.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+stopped_channel=c``
     - with ``+restart``, sensor ``c`` stops its clock ``+stopped_lines``
       (30) lines before ``rst_n`` falls and starts again
       ``+return_frames`` (1) frames after the other sensors, with its own
       timeline as after the reset
   * - ``+loss_syncs``
     - a sensor with a stop also breaks the end syncs of the six long half
       lines up to the stop, in the same way as ``+bad_syncs``
   * - ``+bound_move=m``
     - with ``+fsync``, frame ``+bound_move_frame`` (3) of every sensor
       starts ``m`` words late, and the next frame moves back
   * - ``+relock_slots=s``
     - a sync loss ends ``s`` slots before the next frame start instead of
       10 to 20 lines after it began, and frame sync may run with it

A broken end sync in an active long line leaves that line's events and
pixel words alone, because they leave the receiver before the end sync is
checked. In ``count_loss`` the stop falls in slot 39, so lines 34 to 39
carry broken end syncs, and lines 34 and 35 still come out bit-exact (36
to 39 may be blank, as in any cut frame).

A moved frame start whose line 0 is the first live line after a relock is
absorbed by the rejoin of the output, where lines may have any length, so
the checker counts it as checked when it prints that line 0. The
receiver's part shows in ``RX_MOVES`` and in the frame coming out at all.
With 17 words every channel loses frame 3 (Checks seen to fail).

Counts at saturation
^^^^^^^^^^^^^^^^^^^^

A receiver counts only while locked and drops lock after four bad half lines
in a row, and the bench's sensors break six end syncs per frame. With one
broken sync in every line slot, 65,535 errors would take 248 ms of simulated
time, about two hours of Verilator at the speed of these cases, and vectors
for 546 frames. The RTL has no test input for the counts. ``count_saturate``
therefore forces ``err_count`` of channel 1 to 65,527 and ``move_count`` of
channel 0 to 65,534 through the receiver's hierarchy and releases them in
the same time step, at a falling clk_word edge in the middle of frame 0.
Both are registers, so they keep the value until the receiver's next
increment, and the broken syncs and frame-start moves of the run then count
up to 65,535 and past it. The jump breaks the rule that the counts step by
one before their Gray crossing, once, which RTL simulation shows as a clean
step. The count monitor takes the forced value as one the count held.

Results
^^^^^^^

We ran the four cases on 2026-12-22 on commit 5a354c8, in Verilator, in
``make top-sim`` (991 s) and ``make host-sim-resets`` (743 s), both of which
passed with their planted runs and the simulators already built. The times
are the simulator's own wall time on a machine shared with other runs, where
``fsync`` took 51 s against the 28 s of Frame-start moves. Scaled by that
ratio, the four take 37 to 55 s each on their own.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Simulated, time
     - Figures
   * - ``rst_n_stopped``
     - passes
     - 3.2 ms, 100 s
     - clock of channel 1 stopped at 915.4 us (frame 1, line 33), ``rst_n``
       low from 1,029.0 to 1,039.0 us, the other sensors back at 1,323.6 to
       1,326.3 us and channel 1 at 1,779.4 us. Live again 69.9 us (0.15
       frames) after its return, at line 0. ``RX_ERRORS[1]`` 6 before the
       reset, 0 after the release and 528 us later with the clock still
       stopped, 0 after the return and 18 at the end. Frame 1 of channel 1
       cut at line 33 with 30 lines bit-exact
   * - ``count_saturate``
     - passes
     - 2.3 ms, 68 s
     - ``RX_ERRORS[1]`` 65,533 after frame 0 and 65,535 after frames 1 to 3,
       ``RX_MOVES[0]`` 65,534 and then 65,535. 16 broken syncs and 2
       frame-start moves came after the limit. ``RX_ERRORS[2]`` 6, 12, 18
       and 24, ``RX_MOVES`` of channels 1 to 3 1, 2 and 3
   * - ``count_loss``
     - passes
     - 2.6 ms, 73 s
     - ``RX_ERRORS[1]`` 12 before the broken syncs ahead of the stop, 13 to
       18 while they came, 18 from 1,393.6 us, just after the stop, through the
       outage and the relock, and 30 at the end, with
       ``RX_ERRORS[2]`` also 30. Live again 97.9 us (0.22 frames) after the
       restart, at line 0 of frame 3
   * - ``move_relock``
     - passes
     - 2.8 ms, 75 s
     - receiver 1 locked 9.52 us after the lanes recovered and 0.33 half
       lines ahead of line 0 of frame 3, live again 34.6 us (0.08 frames)
       after the recovery at line 0 of frame 3. The other channels absorbed
       the moves in output lines of 432 and 368 words. ``RX_MOVES`` 1 and 2
       on every channel, ``RX_ERRORS[1]`` 7 from the sync loss throughout

The latency stayed at 6.42 lines in every case, and the count monitor found
no error. Two more runs of ``move_relock`` by hand on the same tree also
pass. With ``+relock_slots=3`` the lock comes one half line earlier, 1.34
half lines ahead of line 0. With ``+bound_move=-16`` frame 3 starts 16 words
early, and the lock comes 1.01 half lines ahead of line 0.

In that run ``rst_n_stopped`` sent 215 lines during the outage of channel 1,
exactly the least that the output checker allowed, because the checker loses
a line on each side of the unsampled time around ``rst_n``. Commit 08ae5fb
allows for those two lines in every board reset case. On it
``rst_n_stopped``, ``count_saturate``, ``rst_n_restart`` and ``count_reset``
passed again (497 s in all), and a run of ``rst_n_stopped`` by hand with
``+stopped_lines=60 +return_frames=2.5`` passed as well, with 425 lines in
the outage and channel 1 live again 0.15 frames after its clock returned.

The planted faults of these cases (Checks seen to fail) sit in one copy of
the RTL, each selected by a plusarg of its own, and that copy passes
``move_relock`` with none selected.

Not covered here: a move right after a relock from a clock loss
(``move_relock`` relocks after a loss of lane sync with the clock running),
the counts at saturation reached by real errors alone, a runt clk_word edge,
and any of the four cases at full size or in Icarus.

Late swaps
~~~~~~~~~~

A frame start swaps in the back curve bank only when the builder has
committed it, and otherwise keeps the old curves. It counts a late swap only
when curves are owed, from the offer of a complete statistics bank to the
commit of its curves (specification, Curve builder). In the short geometry
every build ends long before the next frame start, so no case may count one.

``stats_incomplete`` and ``rst_n_late_swaps`` read ``LATE_SWAPS`` and the
late-swap bits of ``CH_STATUS``, and the counter reads of the host cases
require ``LATE_SWAPS`` 0. Every host case also prints the tone map's own
count at the end of the run (``host: LATE_SWAPS at the end``), which none
checks.


Ghost rejection cases
~~~~~~~~~~~~~~~~~~~~~

Five host cases run the ghost test through the pins, bit-exact with the
model at the output lanes. Their vectors come from ``tb/host_vectors.py``,
which films the scene ``passing_car_fast`` on every channel (mirrored on
channels 1 and 3). The car passes close to the camera and moves a tenth of
the picture per frame, so the long and short exposures of its edges disagree
and a few hundred pixels are replaced in every frame. Each channel is run
with the test state and N table that the host's plan gives each frame, taken
at the frame start after the host's writes, as the g swaps are.

Besides the usual channel files the writer leaves ``ghost.txt`` (channel,
frame, test state, table, the model's count of replaced pixels, frame state)
and ``n_table.hex``. The loaded table is the default at five eighths plus a
ripple of up to 15 LSB, so every entry differs. The writer refuses a plan in
which a wrong decision could pass unseen: every live frame with the test on
must replace at least 100 pixels, every frame with the test off would
replace at least 100 with it on, and the loaded table must change at least
20 decisions in each frame that uses it.

The host reads ``GHOST_COUNT[c]`` and ``N_CTRL[c]`` at line 8 of the merge
of sensor frame ``f``. By then the frame start has moved the count of frame
``f - 1`` and taken the test state of frame ``f``, and a planned stop has not
yet come. The count must be the model's count of frame ``f - 1`` when that
frame ran whole, and 0 otherwise (the first frame, and the first frame after
a loss or a reset). ``N_CTRL.active`` must be the frame's test state.

.. list-table::
   :header-rows: 1

   * - Case
     - Vectors
     - Scenario and checks
     - Review rows
   * - ``ghost_motion``
     - ``tb/host_vectors.py ghost_motion``, 4 frames
     - The test on with the default table from reset on every channel.
       ``N_CTRL`` reads enable and complete after reset, and ``GHOST_COUNT``
       and the active bit of every channel are checked in every frame.
     -
   * - ``ntable``
     - ``tb/host_vectors.py ntable``, 7 frames
     - Channel 2. In frame 0 an ``N_DATA`` write with the test on is refused:
       ``N_CTRL`` shows refused and complete clear, ``N_ADDR`` keeps its
       value and ``IRQ_STATUS`` bit 5 is set, both cleared by writes of 1.
       The enable is cleared, a write while active still reads 1 is refused
       as well, and ``N_CTRL`` is polled until active reads 0, which must
       happen at the start of frame 1. Then ``N_ADDR`` = 0 and
       1,024 ``N_DATA`` writes, ``N_ADDR`` back at 0, and the commit with
       enable in frame 2, after which complete reads 1. The test is on with
       the new table from frame 3, off from frame 4 (enable cleared in
       frame 3) and on from frame 5 (enable set in frame 4).
     -
   * - ``ntable_rst_n``
     - ``tb/host_vectors.py ntable_rst_n``, 4 frames, ``+restart``
     - Channel 2. Enable cleared right after reset, and an ``N_DATA`` write
       while the channel waits for its sensor (``rst_chan``) refused. The
       load starts in sensor frame 1 and runs into ``rst_n`` (about entry
       500). After the restart ``N_CTRL`` reads enable only, ``N_ADDR`` and
       ``GHOST_COUNT`` 0. Once the sensor is back the host writes the rest
       from the entry in flight at the reset and commits, and the commit is
       ignored (complete reads 0), because the load was cut. The host loads
       the whole table again from entry 0 and commits in the third frame
       after the restart, which sets complete. The test is off until then
       and on with the new table from the frame after.
     - G3, G5
   * - ``ntable_rst_chan``
     - ``tb/host_vectors.py ntable_rst_chan``, 7 frames, ``+keep_sending``
     - Channel 1, lock plan. Enable cleared in frame 1 (active falls at the
       start of frame 2), then a load that ``RESET_CTRL.chan`` cuts over the
       planned outage in frame 3 (about entry 650). Sixteen writes in the
       reset are refused: refused set, complete clear, ``N_ADDR`` unchanged,
       ``GHOST_COUNT`` 0. A write right after the release is still refused,
       because the channel is not live yet. After the relock the host writes
       the rest from ``N_ADDR`` and commits, and the commit is ignored. It
       loads the whole table again and commits in frame 5. The test is off
       from frame 2 to frame 5 and on with the new table in frame 6.
     - G3, G5
   * - ``ghost_dropout``
     - ``tb/host_vectors.py ghost_dropout``, 5 frames
     - The dropout plan with the test on. During the outage of channel 1,
       ``CH_STATUS`` shows it not live, ``GHOST_COUNT[1]`` reads 0 and
       ``N_CTRL[1]`` enable and complete without active. After the relock
       the first frame is on, its count is reported one frame later, and
       the other channels count on undisturbed.
     - R3

Each case has a planted fault in ``make host-sim``, which must fail.

.. list-table::
   :header-rows: 1

   * - Case, fault
     - What it plants
     - First error
   * - ``ghost_motion``, ``ghost_count``
     - the count of channel 0 after frame 0 expected one higher
     - ``sensor frame 1 of channel 0: GHOST_COUNT[0] reads 830, 831 expected``
   * - ``ntable``, ``n_table``
     - entries 200 to 599 of the loaded table 0.5 stop above the vectors'
     - ``ch2: frame 3 line 24 is not flagged blank and 3 pixels differ``
   * - ``ntable_rst_n``, ``no_reload``
     - the whole load after the ignored commit left out, so the last commit
       is ignored as well and the test stays off
     - ``after the commit: N_CTRL[2]: register 0x1a8 reads 00000001,
       expected 00000003``
   * - ``ntable_rst_chan``, ``no_reload``
     - the same after the channel reset
     - ``after the commit: N_CTRL[1]: register 0x198 reads 00000001,
       expected 00000003``
   * - ``ghost_dropout``, ``count_kept``
     - ``GHOST_COUNT[1]`` expected to keep its value through the loss
     - ``during the outage: GHOST_COUNT[1] reads 0, 492 expected``

Results
^^^^^^^

The commit after a cut load has been ignored since commit dc4a868 (review
row G5), so ``ntable_rst_n`` and ``ntable_rst_chan`` were changed to expect
that and to load the whole table again, with the fault ``no_reload`` in
place of ``no_rest`` (a rest of the load left out), which the rule makes
harmless. Their results on the new rule are in Ghost rejection cases after
the whole-load rule below.

We ran the five cases and their fault runs on commit 70765d4 (the ghost
rejection RTL of fba372b with the model of c5e9d1e), in Verilator, through
``make host-sim-capture host-sim-resets`` with two jobs. Every case passed,
every fault run failed with the message that the Makefile greps, and the two
targets with all their older cases took 21.6 min in all. The machine ran other
jobs beside them at a load of about 20 on 15 cores, so the wall times below
are about 1.5 times those of an idle machine (``gtable`` took 67 s there
against 45 s in its own record). ``ntable`` was run again on db548bf with the
write refused by active alone, and passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated
     - Wall time
     - Fault run
   * - ``ghost_motion``
     - 2.1 ms
     - 80 s
     - 21 s
   * - ``ntable``
     - 3.5 ms
     - 129 s
     - 65 s
   * - ``ntable_rst_n``
     - 3.1 ms
     - 80 s
     - 73 s
   * - ``ntable_rst_chan``
     - 3.5 ms
     - 125 s
     - 111 s
   * - ``ghost_dropout``
     - 2.6 ms
     - 74 s
     - 36 s

``GHOST_COUNT`` matched the model in every frame read, from 167 to 833
replaced pixels per frame on the moving car. In ``ntable`` active read 0 at
0.57 us after the frame start of sensor frame 1, the first read after it, and
the 1,024 writes took 395.8 ns each. The new table replaced 459 pixels in
frame 3 and 511 in frame 5, where the default table would replace 222 and
224 (model).
``rst_n`` fell during the write of entry 501 and ``rst_chan`` came after entry
658. Channel 1 was live again 0.58 frames after the release of its reset, and
the rest of its load was written before frame 4. In ``ghost_dropout`` the
first frame after the relock was counted and reported at the next frame start.

We also planted two faults in copies of the ``host_regs.sv`` of fba372b and
ran the reset cases on them outside CI.

.. list-table::
   :header-rows: 1

   * - Planted in ``host_regs.sv``
     - Case
     - First errors
   * - ``rst_sys`` sets complete, the flaw of review row G3
     - ``ntable_rst_n``
     - ``after rst_n: N_CTRL[2]: register 0x1a8 reads 00000003, expected
       00000001``, then ``ch2: frame 2 line 24 is not flagged blank and 2
       pixels differ``, because the half-new table was in use
   * - ``rst_chan`` left out of the refusal
     - ``ntable_rst_chan``
     - ``N_DATA during rst_chan: N_CTRL[1]: register 0x198 reads 00000000,
       expected 00000008``

Ghost rejection cases after the whole-load rule
"""""""""""""""""""""""""""""""""""""""""""""""

We ran ``make host-sim-ghost-resets`` on commit 52e4b2c (the RTL of 66b6108,
with the whole-load rule of dc4a868) in Verilator, beside the full-size runs
of the release, in 537 s for the whole target (the build, both cases and both
fault runs). Both cases passed and both fault runs
failed with the message that the Makefile greps.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Fault run ``no_reload``, first error
   * - ``ntable_rst_n``
     - PASS, 4 frames, 312 s with the simulator build
     - ``after the commit: N_CTRL[2]: register 0x1a8 reads 00000001,
       expected 00000003``
   * - ``ntable_rst_chan``
     - PASS, 7 frames, 93 s
     - ``after the commit: N_CTRL[1]: register 0x198 reads 00000001,
       expected 00000003``

The fault runs print the same sequence as the passing runs up to the last
commit. ``rst_n`` fell during the write of entry 501, and after the restart
``N_CTRL[2]`` read enable alone (01) in sensor frames 2 to 4, so the commit
after the rest of the cut load left complete at 0. ``RESET_CTRL.chan`` came
after entry 658, the host wrote the rest from entry 659 once channel 1 was
live again, and ``N_CTRL[1]`` read 01 in sensor frames 4 and 5, so that
commit was ignored as well. In the passing runs the whole reload and its
commit then set complete, and the output matched the model frame by frame
with the new table.

Not covered: the ghost cases at full line length, in Icarus and on the
netlist. A commit or enable change within a few clk_pix of a frame start,
and a write in the first two clk_pix of a channel reset (which the host
registers page says is still accepted), are not aimed at, since the QSPI
host cannot place a write to the clock. ``GHOST_COUNT`` stays far below its
22-bit range in short frames.
