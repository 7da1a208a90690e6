filefish-hdr integration guide
==============================

The camera board carries one LFE5U-85F (speed grade 8, CABGA756), four
sensors, four output links to the host processor's camera inputs, a 64 MB
SDR SDRAM with a 32-bit bus, a 24 MHz oscillator and the host's QSPI port.
Each sensor sends a long and a short exposure over four LVDS lanes and a
forwarded clock. The FPGA merges them, tone-maps the result and sends one
12-bit Bayer stream per sensor back out on three LVDS lanes and a clock. The
host sets the design up through registers behind its QSPI port and reads the
SDRAM's ring of eight log-radiance frames through the same port once a
vehicle-detector trigger has frozen it. Sensors 0 and 1 and their outputs sit
on the right side of the die, sensors 2 and 3 and theirs on the left, and
channel ``c`` always means sensor ``c`` and output ``c``.

We wrote this guide for the board designer and the host software engineer who
bring the camera up. Where another document of the project holds the detail,
it is cited by title and section.


Pins and banks
--------------

The pin table ``constraints/pinmap.csv`` is the source of the pinout, and
``constraints/filefish.lpf`` is generated from it and never edited by hand
(Pin and bank plan). Every one of the 123 port bits of ``filefish_top`` has a
pin and an I/O standard there. The full pin list, with the complement pin of
every LVDS pair, is in the Pin and bank plan, Pin tables.

The VCCIO of each bank below follows from the I/O standards that the LPF gives
the pins of that bank. We took the bank of every pin from the Trellis I/O
database of the LFE5U-85F in the CABGA756 package. LVDS and LVCMOS25 need
2.5 V and LVCMOS33 needs 3.3 V, and no bank mixes the two. The result agrees
with the Pin and bank plan, Banks.

====  ======  =====  ===================  ==============================================  ===========
Bank  Side    VCCIO  Standards            Signals                                         Pins used
====  ======  =====  ===================  ==============================================  ===========
0     top     3.3 V  LVCMOS33             ``clk_osc``, ``rst_n``, ``trigger_in``, QSPI,   27 of 56
                                          ``sdram_dq[15:0]``, ``sdram_dqm[1:0]``
1     top     3.3 V  LVCMOS33             the rest of the SDRAM, ``sdram_clk`` included   39 of 48
2     right   2.5 V  LVDS                 outputs 0 and 1                                 16 of 48
3     right   2.5 V  LVDS, LVCMOS25       sensors 0 and 1 with reset, frame sync, I2C     28 of 64
4     bottom  3.3 V  LVCMOS33             ``host_irq_n``, ``status_led[3:0]``             5 of 24
6     left    2.5 V  LVDS, LVCMOS25       sensors 2 and 3 with reset, frame sync, I2C     28 of 64
7     left    2.5 V  LVDS                 outputs 2 and 3                                 16 of 48
8     bottom  unset  none                 configuration only                              0 of 13
====  ======  =====  ===================  ==============================================  ===========

The counts include the complement pin of each LVDS pair. The database has no
pin of bank 5 in this package. Bank 8 carries no user pin, so its VCCIO is set
by the board's configuration interface, which no document of the project
covers.

The clock inputs must stay on their dedicated pins:

=====================  ====================  =============================================
Port                   Pin                   Reason
=====================  ====================  =============================================
``clk_osc``            B3 (ULC_GPLL1T_IN)    dedicated input of PLL C
``qspi_sck``           C17 (PCLKT0_0)        primary clock without general routing
``sensor_clk[0..3]``   P28, R26, P5, R7      PCLKT pins of banks 3 and 6, which reach
                       (PCLKT3_1, PCLKT3_0,  the edge clock of the bank that holds the
                       PCLKT6_1, PCLKT6_0)   sensor's lanes
=====================  ====================  =============================================

The board must also follow these rules:

* The sensor lanes and clocks have the FPGA's on-die 100 ohm termination
  (``DIFFRESISTOR=100``), so they need no termination resistor at the FPGA.
* ``sensor_scl`` and ``sensor_sda`` are open drain with the on-chip pull
  disabled. Each of the four buses needs its own pull-up resistors to the
  2.5 V of its bank.
* ``rst_n`` and ``qspi_cs_n`` have weak on-chip pull-ups, so an unpowered
  driver leaves them inactive. Every other pin takes the default drive and
  slew rate of its standard.
* ``trigger_in`` is active high at 3.3 V. It counts once it has been high for
  ``TRIG_FILTER`` clk_pix cycles (1 us after reset) and again only after it
  has gone low (capture specification, Trigger and freeze).
* The design drives its pins only once configuration has ended, from which
  point ``sensor_reset_n`` is low. A pull-down on each ``sensor_reset_n`` and a
  pull-up on ``host_irq_n`` keep the sensors in reset and the interrupt
  inactive while the FPGA configures. This is our recommendation, not a rule
  of any other document.
* The 24 MHz oscillator clocks the four sensors as well as the FPGA
  (interface specification, Sensor control). Frame sync depends on it (see
  Frame sync below).


Clocks
------

All clocks of the FPGA except the sensor word clocks and the QSPI clock come
from the 24 MHz oscillator through three PLLs. PLL C makes 105.6 MHz for PLL
A, which makes clk_pix and clk_tx from one VCO, and PLL B makes the SDRAM
clocks (Clock plan, PLL settings).

==================  ==========  =================================================
Clock               Frequency   Source
==================  ==========  =================================================
``clk_osc``         24 MHz      board oscillator, pin B3
``clk_pix``         105.6 MHz   PLL A, pixel path, registers, sensor control
``clk_tx``          211.2 MHz   PLL A, output lanes, forwarded on ``tx_clk[c]``
``clk_sdr``         120 MHz     PLL B, SDRAM controller
``sdram_clk``       120 MHz     PLL B output 171 degrees (3.96 ns) behind
                                ``clk_sdr``, through an ODDRX1F
``eclk_rx[c]``      264 MHz     ``sensor_clk[c]``, edge clock of the sensor
``clk_word[c]``     132 MHz     ``eclk_rx[c]`` divided by 2
``qspi_sck``        48 MHz max  host, mode 0, runs only during commands
==================  ==========  =================================================

A sensor clock counts as good when two windows of 4,096 clk_pix (38.8 us) in a
row each see within 2% of 5,120 clk_word cycles (host port specification,
Monitors, resets and interrupt), so a sensor must keep its forwarded clock
within 2% of 264 MHz. The inputs of PLL A and PLL B run on general routing,
and no tool here estimates the jitter that this adds (Clock plan, Placement
and routing of the clock sources). The phase of ``sdram_clk`` rests on assumed
pad and board figures (SDRAM controller, I/O timing budget) and on an assumed
zero point of the PLL phase setting (Clock plan, PLL settings), so it is the
first figure to measure on a board.


Power-up and reset
------------------

``rst_sys`` holds every clock domain while ``rst_n`` is low or any of PLLs A,
B and C has not locked, and each domain releases it three of its own clocks
after the last of these clears (clock crossings and resets, Reset tree).
``rst_n`` may therefore stay high at power-up, because the PLL locks alone keep
the design in reset until its clocks are stable. While ``rst_sys`` is asserted
the sensors are held in reset, the QSPI data lines are released and
``host_irq_n`` is high. The SDRAM pins carry NOP with DQM high at power-up;
in a later reset the controller closes every row and goes on refreshing (see
below).

The release starts the sequence below. The times are at full size, counted
from the end of ``rst_sys``.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
     - Stated in
   * - 0
     - The host port takes requests. Registers read their reset values and
       ``ID`` reads 0x46460001.
     - host port specification, Reset
   * - 61 us (6,450 clk_pix)
     - The builder has filled every channel's curve banks with the default
       curves, and the channels may leave ``rst_chan``.
     - specification, Curve builder
   * - 200.2 us (``INIT_WAIT`` + 20 clk_sdr)
     - The SDRAM controller has sent NOPs for 200 us, then PRECHARGE ALL, two
       AUTO REFRESH and MODE REGISTER SET (0x037), and raises ``ready``. The
       ring clears its eight slot headers and sets ``CAP_STATUS.ready``.
     - SDRAM controller, Initialization and reset, and capture
       specification, Reset
   * - 1.24 ms (131,072 clk_pix)
     - ``sensor_reset_n`` rises on every sensor whose ``SENSOR_CTRL`` bit is
       clear.
     - host port specification, Reset and frame sync
   * - the sensor's start-up time later
     - The sensor sends its clock and lanes.
     - not given, it is the sensor's own
   * - two or three monitor windows later (78 to 116 us)
     - The clock monitor has seen two good windows, restarts the edge clock
       and releases ``rst_word[c]``.
     - specification, Loss, relock and resets
   * - about two line slots later
     - The receiver has seen four good half lines and locks. ``rst_chan[c]``
       is released, and ``CH_STATUS`` shows lock and live.
     - interface specification, Sensor link
   * - the sensor's next frame start
     - The pool opens at long line 0, and the first live frame leaves the
       output 6.07 lines later.
     - specification, Loss, relock and resets
   * - blanking after that frame
     - The first exposure pair goes out over I2C.
     - host port specification, Exposure pairs

The first exposure pair comes from the first complete frame, the first frame
that the channel received live from line 0 to its last active line with no
blank line (specification, Statistics). The statistics are offered at the end
of the frame's last quad row, and the builder sends the pair 203 to 321
clk_pix after it starts that channel's build. The channel's I2C master then
writes register 0x0202 (long time) and 0x0204 (short time) to device 0x36,
starting on lines 1,536 to 1,581 of the channel's merge timing. The two
writes take 240 us and end before the sensor's next line 0, and the sensor
applies the pair to that frame (assumed). Until then the sensor runs on its
own power-up times. That does not disturb the picture, because the merge takes
each frame's times from the line headers.

The host brings the design up as follows:

#. Read ``ID`` until it returns 0x46460001, and write nothing before that.
#. To use frame sync, set ``SENSOR_CTRL`` bits 7 to 4 before the sensors
   leave reset (see Frame sync).
#. Load any response tables of its own (host port specification, Response
   tables) with the noise tables that go with them (see Ghost rejection),
   and write the pixel-path registers under ``REG_HOLD``.
#. Set ``IRQ_ENABLE``.
#. Wait for ``CAP_STATUS.ready`` and enable the capture (see Trigger capture).
#. Wait for the live bits of ``CH_STATUS``, which ``status_led[c]`` also shows.

A reset after start-up acts on part of the design only:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Everything restarts as from power-up, except that the PLLs stay
       locked and the SDRAM gets the short restart (8 clk_sdr and the
       initialization commands, 28 clk_sdr in all) in place of the 200 us
       wait. Run with a 10 us pulse (top-level case ``rst_n_restart``).
   * - ``RESET_CTRL`` bit ``c``
     - Channel ``c`` goes through a loss (flagged blank lines) and relocks
       from the first step when the bit clears.
   * - ``RESET_CTRL`` bit 4 (``sdr``)
     - The SDRAM is initialized again and the ring is emptied, so a frozen
       ring is lost.
   * - ``SENSOR_CTRL`` bit ``c``
     - Sensor ``c`` is held in reset and stops its clock (assumed), so its
       channel goes through a loss and relock.

A reset of the SDRAM controller after start-up (``rst_n``,
``RESET_CTRL.sdr`` or a loss of PLL lock with clk_sdr still running) closes
every row with PRECHARGE ALL within eight cycles and then sends one AUTO
REFRESH every 936 cycles for as long as it lasts, so a reset of any length
keeps every SDRAM rule and every word already written (SDRAM controller,
Initialization and reset). The ring is cleared before ``ready`` anyway. The
top-level cases hold ``rst_n`` low for 10 us, 1 ms and 10 ms.


Host port
---------

The host port is a quad SPI target at up to 48 MHz, in mode 0 (assumed). Every
phase uses the four data lines, most significant nibble first, so a command
byte takes two clocks, a 24-bit address six and a 32-bit word eight (host
port specification, QSPI port).

==============  ====  ===================================  ======  ===========================
Command         Code  Address                              Dummy   Clocks
==============  ====  ===================================  ======  ===========================
register write  0x02  byte address, a multiple of 4        0       16
register read   0x03  byte address, a multiple of 4        8       24
stream read     0x0B  SDRAM word address (byte address/4)  14      22 + 8 per word
==============  ====  ===================================  ======  ===========================

No access ever waits, and a read that follows a write of the same register
returns the new value. An unmapped address reads 0 and ignores writes. A
stream read sends SDRAM words until chip select rises and wraps at the end of
the SDRAM. If its prefetch runs dry, the rest of the command is all ones and
``CAP_STATUS.underrun`` is set, and the host reads again from the first word
it lacks.

The host must keep chip select high for at least one clock period (20.8 ns)
between commands and leave half a period between chip select falling and the
first rising edge. It drives the data lines only after chip select has
fallen, and releases them from the first dummy clock of a read. The pin timing
and its assumed figures are in QSPI pin timing.


Registers
---------

Addresses are byte addresses. Bits not listed read 0. A sticky bit is cleared
by writing 1 to it. Signed values are two's complement and read back
sign-extended to 32 bits. Every register is reset by ``rst_sys`` and reads 0
while it is asserted. The registers from 0x010 to 0x04C reach the pixel path through a
copy that stands still while ``REG_HOLD`` is 1, so the host can change a group
of them between two frames (host port specification, Registers used by the
pixel path).

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - 32
     - 0x46460001
     - read only, design identifier
   * - 0x004
     - ``CH_STATUS``
     - 4 x 8
     - 0
     - byte ``c``: bit 0 live, bit 1 lock, bit 2 clock good, bit 3 loss seen
       (sticky), bit 4 late swap seen (sticky)
   * - 0x010
     - ``TONE_CTRL``
     - 1
     - 1
     - bit 0 ``local``: tile curves with intensity weights (1) or the global
       curve (0)
   * - 0x014
     - ``IW_KNEE``
     - 18
     - 8192
     - intensity weight knee, U5.13 (one stop)
   * - 0x018
     - ``IW_SLOPE``
     - 16
     - 960
     - intensity weight slope, 1/65536 per LSB
   * - 0x01C
     - ``IW_MIN``
     - 9
     - 16
     - intensity weight floor, U1.8, at least 1, a write of 0 sets 1
   * - 0x020
     - ``TAU_LOG``
     - 19 signed
     - -35405
     - log2 of tau in U5.13 (tau = 0.05)
   * - 0x024
     - ``OUT_MIN``
     - 14
     - 0
     - bottom of the display range, in knot units (four per output code)
   * - 0x028
     - ``OUT_MAX``
     - 14
     - 16380
     - top of the display range, in knot units
   * - 0x02C
     - ``KNEE_LO``
     - 19 signed
     - -24576
     - lower knee of the tile curve shift, stops from ``Lav`` in U5.13
   * - 0x030
     - ``KNEE_HI``
     - 19 signed
     - 24576
     - upper knee of the tile curve shift
   * - 0x034
     - ``DELTA_LO``
     - 19 signed
     - 8192
     - curve shift of dark tiles
   * - 0x038
     - ``DELTA_HI``
     - 19 signed
     - -4096
     - curve shift of bright tiles
   * - 0x03C
     - ``DELTA_SLOPE``
     - 19 signed
     - -16384
     - ``(DELTA_HI - DELTA_LO) * 65536 / (KNEE_HI - KNEE_LO)``, written by the
       host whenever it changes the knees or shifts
   * - 0x040 to 0x048
     - reserved
     -
     - 0
     - read 0, writes ignored
   * - 0x04C
     - ``EXP_THRESH``
     - 16
     - 512
     - smallest exposure change that the builder applies, U5.13 (1/16 stop)
   * - 0x050
     - ``REG_HOLD``
     - 1
     - 0
     - while 1, the pixel path keeps its copy of 0x010 to 0x04C
   * - 0x060
     - ``RESET_CTRL``
     - 5
     - 0
     - bits 3 to 0 hold channel ``c`` in reset, bit 4 ``sdr`` holds the SDRAM
       controller and capture in reset
   * - 0x064
     - ``SENSOR_CTRL``
     - 8
     - 0
     - bits 3 to 0 hold sensor ``c`` in reset, bits 7 to 4 enable its frame
       sync pulse
   * - 0x068
     - ``IRQ_STATUS``
     - 7
     - 0
     - sticky: bit 0 ring frozen, bits 4 to 1 loss of channel 0 to 3, bit 5
       ``G_DATA`` or ``N_DATA`` write refused, bit 6 capture overflow or
       underrun
   * - 0x06C
     - ``IRQ_ENABLE``
     - 7
     - 0
     - ``host_irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - 0x080 + 4c
     - ``CLK_COUNT[c]``
     - 16
     - 0
     - read only, clk_word cycles in the last monitor window (5,120 nominal)
   * - 0x090 + 4c
     - ``RX_ERRORS[c]``
     - 16
     - 0
     - read only, sync and header protection errors while locked since the
       last board reset, saturating, kept through channel resets
   * - 0x0A0 + 4c
     - ``POOL_MISS[c]``
     - 16
     - 0
     - read only, lines blanked for a missing or incomplete pool slot
   * - 0x0B0 + 4c
     - ``LATE_SWAPS[c]``
     - 16
     - 0
     - read only, frames that kept the old curves because the build was late
   * - 0x0C0 + 4c
     - ``CLAMP_COUNT[c]``
     - 22
     - 0
     - read only, output pixels clamped to 4095 in the last frame
   * - 0x0D0 + 4c
     - ``RX_MOVES[c]``
     - 16
     - 0
     - read only, frame-start moves within the bound since the last board
       reset, saturating, kept through channel resets
   * - 0x100 + 16c
     - ``G_ADDR[c]``
     - 10
     - 0
     - next entry of the idle response table, incremented by each accepted
       ``G_DATA`` write
   * - 0x104 + 16c
     - ``G_DATA[c]``
     - 18
     -
     - write only, reads 0, response table entry ``g[G_ADDR]`` in U5.13
   * - 0x108 + 16c
     - ``G_CTRL[c]``
     - 3
     - 0
     - bit 0 swap at the next frame start (write 1, reads 1 until done), bit
       1 write refused (sticky), bit 2 active bank (read only)
   * - 0x140
     - ``I2C_DEV``
     - 7
     - 0x36
     - sensor I2C address, 0 stops the exposure pairs
   * - 0x144
     - ``I2C_REG_EXP``
     - 32
     - 0x02020204
     - sensor register of the long time (bits 31 to 16) and of the short time
       (bits 15 to 0)
   * - 0x148
     - ``EXP_CTRL``
     - 4
     - 0
     - bit ``c`` sends ``EXP_MANUAL[c]`` in place of the builder's pair
   * - 0x14C
     - ``I2C_STATUS``
     - 16
     - 0
     - bits 3 to 0 busy (read only), bits 7 to 4 no acknowledge, bits 11 to 8
       raw write refused, bits 15 to 12 bus held (all three sticky)
   * - 0x150 + 4c
     - ``EXP_MANUAL[c]``
     - 32
     - 0
     - manual long time (bits 31 to 16) and short time (bits 15 to 0), each
       write makes a new pair
   * - 0x160
     - ``I2C_RAW_ADDR``
     - 18
     - 0
     - raw write target: bits 17 to 16 sensor, bits 15 to 0 register
   * - 0x164
     - ``I2C_RAW_DATA``
     - 16
     - 0
     - a write sends this value to ``I2C_RAW_ADDR`` once, refused if the
       master is busy
   * - 0x200
     - ``CAP_CTRL``
     - 19
     - 0x30000
     - bits 1 to 0 ``channel``, bit 4 ``enable``, bit 8 ``arm`` (write 1,
       reads 0), bit 9 ``trigger`` (write 1, reads 0), bits 18 to 16
       ``POST_FRAMES``. Acts at once, ``REG_HOLD`` does not hold it.
   * - 0x204
     - ``CAP_STATUS``
     - 10
     - 0
     - bits 1 to 0 ``state`` (0 off, 1 armed, 2 counting, 3 frozen), bit 4
       trigger latched, bit 5 channel change pending, bit 6 ``ready``, bit 8
       ``overflow`` (sticky), bit 9 ``underrun`` (sticky)
   * - 0x208
     - ``CAP_VALID``
     - 8
     - 0
     - read only, valid bit of each slot
   * - 0x20C
     - ``TRIG_COUNT``
     - 16
     - 0
     - triggers latched while counting or frozen, saturating, cleared by any
       write
   * - 0x210
     - ``TRIG_INFO``
     - 32
     - 0
     - read only, low 29 bits of the trigger frame's number (bits 31 to 3)
       and its slot (bits 2 to 0)
   * - 0x214
     - ``TRIG_FILTER``
     - 16
     - 106
     - clk_pix cycles that ``trigger_in`` must stay high (1 us)
   * - 0x218
     - ``CAP_FRAME``
     - 32
     - 0
     - read only, number of the frame being written

The registers of ghost rejection (0x180 to 0x1BC) are listed under Ghost
rejection below. The outcome of requests that meet on one register, such as a sticky bit set
by the hardware in the cycle of its clear, is listed in the host port
specification, Meeting requests.


Output link
-----------

Each output sends one 12-bit word per clk_pix cycle on three LVDS lanes.
Lane ``i`` of output ``c`` (``tx_data[3c + i]``) carries bits ``4i + 3`` to
``4i`` of each word, most significant first, at 422.4 Mb/s. The clock lane
``tx_clk[c]`` toggles at 211.2 MHz with its rising edge on the first bit of
each pair of bits, and the host receiver samples with its own quarter-period
shift (interface specification, Output link).

A line is 2,200 words on average and a frame 1,600 lines, 1,536 active ones
followed by 64 vertical-blanking lines, at 30 frames/s. Every line, active or
blank, has the same layout:

=========================  ==================================================
Words                      Content
=========================  ==================================================
0 to 3                     start sync ``0xFFF``, ``0x000``, ``0x000``, ``XY``
                           with H = 0
4 to 7                     header ``H0`` to ``H3``
8 to 2,055                 2,048 pixels of an active line, idle words otherwise
2,056 to 2,059             end sync, ``XY`` with H = 1
rest                       idle words ``0x040``
=========================  ==================================================

``XY`` carries V (vertical blanking), H (start or end) and B (blank) with four
protection bits. ``H0`` holds the channel number, F (output line 0), V and B,
``H1`` the line index, ``H2`` the low 12 bits of the output frame count and
``H3`` the XOR of the other three. The bit layout is in the interface
specification, Output link.

The host finds lines and frames as follows:

#. Pixel words can take any value, 0xFFF and 0x000 included, so the host
   accepts its first start sync only when the protection bits of ``XY`` and
   the XOR in ``H3`` check and an end sync follows 2,056 words later. That
   sync also gives the word boundary. From then on it looks for each start sync only
   after the last end sync, where the link carries nothing but idle words,
   and checks ``XY`` and ``H3`` on every line.
#. A line with F set is line 0 of a frame. Line indices never repeat or go
   backwards, so a gap in ``H1`` or in the frame count of ``H2`` shows a lost
   line or frame.
#. A line with B set is blank. Its pixel words are all 0, and the channel had
   no lock or could not merge that line. ``CH_STATUS``, ``IRQ_STATUS`` and
   ``status_led[c]`` show the same loss.
#. A line with B clear in its start sync and header and B set in its end sync
   was cut by a loss after its header left. Its pixel words are not valid, and
   the host drops the line.

The host must not rely on a fixed line length. The idle words after the end
sync follow the sensor's line period, so a line can be one word longer or
shorter under sensor clock drift. At a relock the output frame is cut short or
stretched with blank lines, and one line can lie between ``WIDTH + 32`` words
and two lines, or one extra short blank frame follows (specification, Loss,
relock and resets). Under frame sync one blanking line before line 0 can be
up to 32 words longer or shorter (see Frame sync).

Latency from a sensor's pins to its output's pins is 6.07 lines at full size,
and the four channels differ by 5.1 clk_pix at most (``runs/full-loss``,
commit e86a41b), against limits of eight lines and 16 clk_pix.


Trigger capture
---------------

The capture writes every frame of one channel into a ring of eight slots in
the SDRAM. Frame ``f`` goes to slot ``f mod 8``, and a trigger freezes the ring
``POST_FRAMES`` frames after the trigger frame, so it holds the trigger frame,
the ``POST_FRAMES`` frames after it and ``7 - POST_FRAMES`` frames before it.
Each pixel is U5.11 log radiance, two pixels to a 32-bit word, even pixel in
bits 15 to 0. In SDRAM word addresses, line ``y`` of slot ``s`` starts at
``s << 21 | y << 10`` and is 1,024 words long, and the slot's four header words
start at ``s << 21 | 0x180000`` (capture specification, Memory layout).

======  ========  ===========================================================
Header  Bits      Content
======  ========  ===========================================================
0       31        valid, all 1,536 lines written without loss or overflow
0       30        loss, the channel was in reset or sent a blank line
0       1 to 0    channel
1       31 to 0   frame number, from 0 at the first frame after enable
2       31 to 0   exposure times applied, long in bits 31 to 16
3       10 to 0   lines written
======  ========  ===========================================================

A capture and read-back of channel 0 with three post frames runs as follows.
The register writes are command 0x02, the reads 0x03 and the stream reads
0x0B.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Step
     - Command
     - Purpose
   * - 1
     - read ``CAP_STATUS`` (0x204)
     - wait for bit 6 ``ready``
   * - 2
     - write ``IRQ_ENABLE`` (0x06C) = 0x41
     - interrupt on the freeze (bit 0) and on a capture error (bit 6)
   * - 3
     - write ``CAP_CTRL`` (0x200) = 0x00030010
     - channel 0, ``enable``, ``POST_FRAMES`` = 3. The ring arms at the
       channel's next frame start (``state`` 1).
   * - 4
     - ``trigger_in`` high for 1 us, or write ``CAP_CTRL`` = 0x00030210
     - trigger. ``state`` goes to 2 and the countdown starts.
   * - 5
     - wait for ``host_irq_n`` low, or read ``CAP_STATUS`` until ``state`` is 3
     - the ring froze at the fourth frame start after the trigger frame
   * - 6
     - write ``IRQ_STATUS`` (0x068) = 0x01
     - clear the frozen bit
   * - 7
     - read ``TRIG_INFO`` (0x210) and ``CAP_VALID`` (0x208)
     - slot ``t`` of the trigger frame (bits 2 to 0), and the slots that hold
       a valid frame
   * - 8
     - stream read of 4 words at ``s << 21 | 0x180000``
     - header of slot ``s``, valid bit and frame number
   * - 9
     - 1,536 stream reads of 1,024 words at ``s << 21 | y << 10``
     - frame of slot ``s``, one line per command (171 us each at 48 MHz)
   * - 10
     - after each line, read ``CAP_STATUS`` and write 0x200 to it if bit 9
       is set
     - an underrun spoils the line of that command, so read it again and
       clear ``IRQ_STATUS`` bit 6 as well
   * - 11
     - write ``CAP_CTRL`` = 0x00030110
     - re-arm (bit 8). The ring writes again from the next frame start.

With a trigger slot ``t`` and ``POST_FRAMES`` = ``p``, the oldest frame is in
slot ``(t + p + 1) mod 8``. One frame takes about 263 ms to read at 48 MHz and
the whole ring 2.1 s. The ring takes no writes while frozen, so it reads
consistently. The top-level cases ``capture`` and ``capture_wide`` run a
capture and read-back on short frames and at full line length. At full size,
``capture_full`` read the whole trigger frame with 1,536 stream reads of 1,024
words, bit-exact, and passed whole on the release RTL (commit 830f7d7,
``runs/capture-full``).

Special cases follow the capture specification:

* An armed ring cannot be read whole, because a slot is rewritten before a
  6 MiB read can finish. The host freezes the ring first, with a trigger or
  ``CAP_CTRL.trigger`` (Host reads and capture writes).
* A trigger while counting or frozen is latched and counted in
  ``TRIG_COUNT``. A re-arm with a trigger latched starts the countdown at once,
  with the frame in progress as the trigger frame (Trigger and freeze).
* A channel change while counting or frozen waits for the re-arm
  (``CAP_STATUS`` bit 5). While armed or off it clears every slot and numbers
  the new channel's frames from 0 (Channel change and enable).
* A loss of the captured sensor during the countdown does not stop it. Its
  frames are written with loss set and valid clear, and the freeze comes on
  time (Trigger and freeze).
* ``RESET_CTRL.sdr`` or ``rst_n`` empties the ring, and a stream read in
  progress underruns (Reset).


Frame sync
----------

Without frame sync each channel follows its own sensor, so the four outputs
run at the same rate but at unrelated phases, and the host matches plates
between them by frame timing. With ``SENSOR_CTRL`` bit ``c + 4`` set, the
design sends ``sensor_fsync[c]`` high for the first 2,200 clk_pix (20.8 us)
of every period of 3,520,000 clk_pix (30 frames/s), counted from the end of
``rst_sys``. The sensor then starts each frame on the rising edge of the pulse
by cutting or stretching the idle words at the end of its last blanking half
line, as the interface specification assumes (Sensor control). In the
top-level case ``fsync_host`` (short frames, sensors on the design's clock,
commit 2e871cd) the frame starts of the four sensors stayed within 1.2 clk_pix
and those of the four outputs within 3.0 clk_pix (Top-level test plan, Frame
sync, board reset and full line length). That case enables the pulses 20 us after the
reset ends, before the sensors leave reset, which is the order we recommend.

A frame start that lands up to ``MOVE_WORDS`` = 16 words per lane before or
after the place the receiver expects is a frame-start move. The receiver
re-anchors on it without losing lock and counts it in ``RX_MOVES[c]``, every
active line goes out as usual, and the blanking line before line 0 is two
output words longer or shorter for each word of the move (interface
specification, Frame-start move). A larger move is a bad half line, counted in
``RX_ERRORS[c]``, and four in a row drop lock. A sensor that is already
running when its pulse is first enabled can therefore lose lock once and
relock.

A full frame is 1,760,000 words per lane, so a sensor clock that differs from
the design's by more than about 9 ppm moves every frame start beyond 16 words
and loses lock in every frame. Frame sync therefore needs sensors clocked from
the board's 24 MHz oscillator, as the board rules above require. A sensor that
samples the pulse near its own word boundary may still start a frame one word
early or late, which the bound covers.

The top-level case with drifting sensor clocks (``fsync``, short geometry,
2.4 words per frame at 100 ppm) and the one with matched clocks and one-word
moves in random frames (``fsync_jitter``) keep every line bit-exact, with
``RX_MOVES`` equal to the moves the sensors made (test plan, Frame-start
moves).


Ghost rejection
---------------

A car or a headlight that moves between the long and the short exposure of a
pixel leaves the two exposures disagreeing, and the plain weighted merge then
draws a shifted second copy of every edge. Each merge therefore compares the
two per-exposure log radiances against a noise threshold per sensor code, and
where they differ by more than the noise allows it takes the short exposure
alone (specification, Radiance merge, Ghost rejection). The thresholds come
from ``N``, a 1,024-entry table of 18-bit U5.13 values per channel. An entry
``N[z]`` bounds how far a pixel that reads ``z`` can lie above its true level,
and its low 15 bits how far it can lie below, so a long exposure above the
short is tested against ``N[zL]`` plus the low bits of ``N[zS]``, and the other
way round. The two bounds differ only near black, where a code of 1 can come
from almost no charge. ``N`` depends on the sensor's noise and on its response
table ``g``, but not on the exposure times.

Ghost rejection is on from configuration. Every channel starts with the
default ``N`` of the nominal sensor of our scene renderer (full well 10,000
electrons, read noise 2.5 electrons rms, the soft-knee response and the
default ``g``), and ``N_CTRL`` reads 0x3 (enable and complete). A board with
a different sensor should load an ``N`` computed for it, as described below.
Without that the test still runs, but its thresholds are those of the
nominal sensor.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x180 + 16c
     - ``N_ADDR[c]``
     - 10
     - 0
     - next entry of ``N``, incremented by each accepted ``N_DATA`` write
   * - 0x184 + 16c
     - ``N_DATA[c]``
     - 18
     -
     - write only, reads 0, entry ``N[N_ADDR]`` in U5.13, bits 14 to 0 the
       bound below
   * - 0x188 + 16c
     - ``N_CTRL[c]``
     - 5
     - 0x3 at configuration
     - bit 0 enable (set by ``rst_sys``), bit 1 complete (read only, no reset
       touches it), bit 2 commit (write 1, reads 0), bit 3 write refused
       (sticky, cleared by ``rst_sys``), bit 4 active (read only, the test
       runs in the current frame)
   * - 0x18C + 16c
     - ``GHOST_COUNT[c]``
     - 22
     - 0
     - read only, pixels replaced in the channel's last complete frame
   * - 0x068
     - ``IRQ_STATUS``
     - bit 5
     - 0
     - sticky, set by a refused ``N_DATA`` write (and by a refused
       ``G_DATA`` write)

The merge takes enable and complete together at each frame start of the
channel and runs the test for the whole frame while both are set. ``N`` has
one bank only, so the host loads it with the test off. Loading channel 1
(``c`` = 1) goes as follows:

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Command
     - Purpose
   * - 1
     - write ``N_CTRL[1]`` (0x198) = 0
     - clear enable
   * - 2
     - read ``N_CTRL[1]`` until bit 4 reads 0
     - the test stops at the next frame start, or at the one after it if
       the write came a few clk_pix before a frame start
   * - 3
     - write ``N_ADDR[1]`` (0x190) = 0, then 1,024 writes to ``N_DATA[1]``
       (0x194), entry 0 first
     - load the table, about 0.36 ms
   * - 4
     - write ``N_CTRL[1]`` = 0x5
     - commit and enable
   * - 5
     - read ``N_CTRL[1]``
     - bit 1 (complete) must read 1. If it reads 0, go back to step 3.

A commit counts only after a whole load, which is 1,024 accepted
``N_DATA`` writes since ``N_ADDR`` was written with 0, with none refused.
Any other commit is ignored and complete stays 0. Every ``N_DATA`` write
clears complete, so no frame ever uses a half-written table. The read-back in
step 5 is therefore the only check the host needs. The next frame start after
a good commit turns the test on with the whole new table, and bit 4 then
reads 1. An ``N_DATA`` write while the test is on or about to come on, or
while the channel is in reset, is refused. It leaves the table and
``N_ADDR`` as they were and sets ``N_CTRL`` bit 3 and ``IRQ_STATUS`` bit 5
(host port specification, Ghost rejection table).

Resets never change the table contents or complete, so a load cut short by a
reset stays incomplete until it is done again:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Effect on ghost rejection
   * - ``rst_sys`` (``rst_n`` low or a PLL unlock)
     - Enable returns to 1, ``N_ADDR`` to 0 and ``GHOST_COUNT`` to 0. A table
       loaded and committed before the reset stays in use. A load in progress
       is lost, complete stays 0, and a commit of its remaining writes is
       ignored, so the test stays off until the host loads the whole table
       again.
   * - ``RESET_CTRL`` bit ``c``
     - The test stops at once and ``GHOST_COUNT[c]`` reads 0. ``N_DATA``
       writes during the reset are refused, and the refusal makes the next
       commit ignored, so a load that the reset cut needs to be repeated.
       Otherwise the test comes back at a frame start after the relock.
   * - loss and relock of sensor ``c``
     - the same as a channel reset, because a loss holds ``rst_chan``
   * - ``SENSOR_CTRL`` bit ``c``
     - a loss and relock

``GHOST_COUNT[c]`` reads 0 while the test is off and for the first whole
frame after a channel reset. On a still scene it should stay well below 0.1%
of the 3,145,728 pixels of a frame (about 3,100), the specification's limit
for still pixels. A higher count there points at an ``N`` that does not fit
the sensor or its ``g``.

Noise table for the fitted sensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/noise_table.py`` computes ``N`` by the method of the specification
(Radiance merge, Noise table), with the fitted sensor's own figures in place
of the nominal ones. It writes 1,024 lines of five hex digits, entry 0 first,
which the host writes to ``N_DATA`` in order, and prints ``N`` and its bound
below at a few codes.
The figures come from the sensor's photon-transfer measurement, taken at the
analogue gain that the camera uses and with the black level removed, so that
code 0 means no charge:

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Photon-transfer figure
     - Argument
     - Note
   * - conversion gain, electrons per code, from the slope of variance
       against mean in the shot-noise range near black
     - ``--gain``
     - or ``--full-well``, never both
   * - full well, the charge at which the output reaches code 1023
     - ``--full-well``
     - or ``--gain``
   * - read noise, the dark temporal noise in codes times the conversion
       gain
     - ``--read-noise``
     - electrons rms, always needed
   * - response curve
     - ``--g``
     - the same 1,024-line ``g`` file, in U5.13, that the host loads
       through ``G_DATA``. Without it the nominal soft knee is used.
   * - noise multiple and largest exposure ratio
     - ``--m``, ``--ratio``
     - leave at 2.75 and 25,600

With ``--g`` the tool takes the charge of each code from ``g`` and scales it
so that code 1 holds ``--gain`` electrons or code 1023 holds ``--full-well``.
A ``g`` file may carry ``//`` comment lines, so ``rtl/gen/g_default.hex`` can
be given as it is. For example, for a sensor measured at 5.1 electrons per
code and 3.2 electrons read noise, with its own response table:

.. code-block:: sh

   python3 model/noise_table.py --g sensor_g.hex --gain 5.1 --read-noise 3.2 --out sensor_n.hex

A ``g`` file of the wrong length or one that does not rise from code 1 to
1023, a line that is not hex, a missing scale, or a read noise, gain or full
well that is not positive stops the tool with a message, and then it writes
nothing. With the nominal figures (``--full-well 10000 --read-noise 2.5``) it
writes exactly the entries of ``rtl/gen/n_default.hex``, which
``tests/model/test_noise_table.py`` checks.

Note that ``m`` = 2.75 was fixed by simulating still scenes of the nominal
sensor. For a sensor whose figures differ widely from the nominal ones, the
rate at which still pixels are replaced has not been shown to stay at 0.1%,
so ``GHOST_COUNT`` on a still scene is worth a look at bring-up.

An entry is not a plain threshold, so a table must come from the tool of the
same release. Where a code's bound above reaches 4 stops the tool raises the
entry by whole multiples of 4 stops to keep the bound below in its low 15 bits
(code 1 of the nominal sensor reads 17.77 stops, of which 1.77 are the bound
below). A table written by the tool of release 1.1, which held one symmetric
threshold per code, is read wrongly by this merge wherever an entry reaches 4
stops, and for a noisy sensor that replaces a few percent of still pixels.
Such a table must be computed again.

The tool stops with a message, and writes nothing, if a bound below reaches 4
stops, because the entry cannot carry it. A sensor with high read noise
against its conversion gain does that at code 1 (for example 3,000 electrons
of full well with 12 electrons of read noise). The default table does not fit
such a sensor either, so the host must then turn the test off by writing 0 to
``N_CTRL[c]`` after configuration.

``N`` must be reloaded whenever ``g`` changes. Each bound is the largest
distance between ``g(z)`` and the true log exposure of the still pixels that
read code ``z``, so it is tied to the ``g`` it was computed with. With a new
``g`` and the old ``N`` the thresholds are too tight at some codes, where
noise of still pixels is then taken for motion, and too loose at others,
where real ghosts pass. To change both without a frame that pairs a new ``g``
with an old ``N``, the host clears ``N_CTRL`` enable and waits for active to
read 0, loads the new ``N``, loads ``g`` and requests the swap, waits until
``G_CTRL`` bit 0 reads 0, and only then commits ``N``.

Part assumptions to confirm
---------------------------

No sensor or SDRAM part has been chosen, and the customer gave neither the
sensor's link nor its control interface. The design rests on the figures
and rules below, each marked assumed where it is stated. A board team must
check every row against the data sheets of the chosen parts, and the budgets
must be recomputed where a figure differs.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Part
     - Assumed figure or rule
     - Stated in
   * - sensor
     - four LVDS lanes and a forwarded 264 MHz clock, one bit per clock
       edge (528 Mb/s), clock edges centered in the data bits
     - interface specification, Sensor link
   * - sensor
     - 10-bit words, most significant bit first, pixel ``4m + i`` on lane
       ``i``, lane-to-lane skew of at most three words
     - interface specification, Sensor link
   * - sensor
     - line slot of 1,100 words per lane holding a long then a short half
       line, with the sync codes, ``XY`` protection and header ``H0`` to
       ``H3`` of the interface specification, exposure time ``T`` in 1/16
       line units
     - interface specification, Sensor link
   * - sensor
     - short exposure offset ``k`` of 0 to 4 lines, fixed within a frame
     - specification, Frame geometry
   * - sensor
     - 26 idle words at the end of each half line, at least ``MOVE_WORDS``
       (16)
     - interface specification, Frame-start move
   * - sensor
     - I2C target at 7-bit address 0x36, no clock stretching, 16-bit register
       addresses and values, most significant byte first
     - interface specification, Sensor control, and host port
       specification, Exposure pairs
   * - sensor
     - exposure registers 0x0202 (long) and 0x0204 (short) in ``T`` units,
       both applied at the next frame start after the short write ends
     - interface specification, Sensor control
   * - sensor
     - exposure times of 1 to 25,600 (``min(65535, 16 * VTOTAL)``)
     - specification, Exposure control
   * - sensor
     - I2C fast mode at 400 kHz, SCL low 1.56 us and high 0.94 us
     - host port specification, Exposure pairs
   * - sensor
     - a frame starts a fixed time after the rising edge of ``sensor_fsync`` at a word
       boundary, by cutting or stretching the idle words of the last
       blanking half line
     - interface specification, Sensor control, and host port
       specification, Reset and frame sync
   * - sensor
     - clocked from the board's 24 MHz oscillator, within about 9 ppm of the
       design's clock under frame sync and within 2% otherwise
     - interface specification, Frame-start move, and host port
       specification, Monitors, resets and interrupt
   * - sensor
     - a reset pulse that ends 131,072 clk_pix (1.24 ms) after ``rst_sys``
       is long enough, and the sensor stops its clock while held in reset
     - host port specification, Reset and frame sync
   * - sensor
     - full well 10,000 electrons, read noise 2.5 electrons rms and the
       soft-knee response, from which the default ``g`` and ``N`` are
       computed (see Ghost rejection)
     - specification, Radiance merge, Default response table and Noise table
   * - sensor
     - control pins (reset, frame sync, I2C) at LVCMOS 2.5 V
     - Pin and bank plan, Why these pins (a pin choice, not marked assumed)
   * - sensor link
     - sensor output skew 0.15 ns, duty-cycle error 0.05 ns, board 0.03 ns,
       cable 0.05 ns and crosstalk 0.05 ns in the 528 Mb/s capture window
     - I/O timing budgets, Sensor capture, and README, known issue 5
   * - SDRAM
     - 64 MB, 32 bits wide, four banks of 8,192 rows of 512 words
     - budgets page, SDRAM bandwidth
   * - SDRAM
     - ``tRCD`` 18 ns, ``tRP`` 18 ns, ``tWR`` two clocks, CAS latency 3,
       ``tRFC`` 66 ns, 8,192 refreshes in 64 ms
     - budgets page, SDRAM bandwidth, and SDRAM controller, Timing
       parameters
   * - SDRAM
     - ``tRAS`` 42 ns to 100 us, ``tRC`` 60 ns, ``tRRD`` 12 ns, ``tMRD`` two
       clocks
     - SDRAM controller, Timing parameters
   * - SDRAM
     - up to eight postponed refreshes
     - capture specification, Controller
   * - SDRAM
     - full-page bursts ended by BURST TERMINATE, mode register 0x037
     - SDRAM controller, Address map and mode (a design choice the part must
       support)
   * - SDRAM
     - 200 us power-up wait once after configuration, and a restart of 8
       clk_sdr without it after a later reset, which no data sheet was
       checked for
     - SDRAM controller, Initialization and reset, and README, known issue 5
   * - SDRAM
     - ``tIS`` 1.5 ns, ``tIH`` 0.8 ns, ``tAC`` 5.4 ns, ``tOH`` 2.7 ns,
       ``tHZ`` 5.4 ns, ``tLZ`` 1.0 ns
     - SDRAM controller, I/O timing budget
   * - SDRAM board
     - FPGA output register to pin 4.0 to 6.0 ns, 0.5 ns skew between top-bank
       outputs, input window setup 0.0 ns and hold 2.0 ns, flight time 0.3 to
       0.6 ns, clock trace within 0.1 ns of the others, driver on or off in
       3.0 ns. With these the read window is 3.33 to 4.67 ns, and the
       171 degree clock leaves 0.63 ns for hold and 0.71 ns for setup.
     - SDRAM controller, I/O timing budget
   * - PLL
     - a ``CPHASE`` of the divider minus one is zero phase
     - Clock plan, PLL settings
   * - QSPI host
     - mode 0 at up to 48 MHz, chip select high for at least 20.8 ns
     - host port specification, QSPI port and Chip select
   * - QSPI board
     - 0.3 ns traces, 2.5 ns input buffer and clock tree, 1.0 ns I/O register
       clock to output, 2.5 ns output buffer, host setup 2.0 ns and host clock
       to output 3.0 ns, which leave 1.82 ns on the data out and 5.72 ns on
       the data in
     - QSPI pin timing, Output, port to host, and Input, host to port
   * - output link
     - the host samples each lane a quarter period after the edges of the
       edge-aligned clock, with 0.30 ns setup and hold and 0.10 ns error in
       its shift; output skew 0.20 ns and ``clk_tx`` jitter 0.15 ns
     - interface specification, Output link, and I/O timing budgets, Output
       lanes


Building the image
------------------

The image is built by two make targets, which run outside CI:

.. code-block:: sh

   make pnr              # synthesis, place and route on seed 1, ecppack
   make pnr SEED=3       # the same on another seed
   make pnr-seeds        # seeds 1 to 4 side by side, one core each

``make pnr`` first runs ``make synth``, which reads the RTL with ``read_slang``,
keeps each unit's hierarchy and runs ``synth_ecp5 -nowidelut`` in Yosys.
``scripts/flow/pnr.sh`` then runs nextpnr-ecp5 (``--85k --package CABGA756
--speed 8 --placer static``) with the committed LPF and the channel floorplan
of ``scripts/flow/floorplan.py`` and no allow-fail or allow-unconstrained
option, so an unmet clock fails the target. It checks every clock crossing
against its bound (clock crossings and resets, Routed-delay check), the EBR
per die half, and the I/O registers that the SDRAM and QSPI budgets assume,
and packs the bitstream with ``ecppack --compress`` only when all pass. Seed 1
is the committed seed. nextpnr took 763 to 818 s per seed on the release
commit (``runs/pnr``). A stage whose inputs and command are
unchanged is skipped (``scripts/flow/stage.py``).

=====================================  ==================================================
Output                                 Content
=====================================  ==================================================
``build/synth/filefish_top.json``      netlist, with ``yosys.log`` and ``stat.txt``
``build/pnr/seedN/nextpnr.log``        nextpnr log, with the clock figures and the
                                       promotion of each sensor's edge clock
``build/pnr/seedN/report.json``        timing and utilization report
``build/pnr/seedN/summary.txt``        exit status, clock figures, utilization and the
                                       EBR count per die half
``build/pnr/seedN/crossings.txt``      worst routed delay of each clock pair against
                                       its bound
``build/pnr/seedN/routed.json``,       routed design and its configuration as text
``filefish_top.config``
``build/pnr/seedN/filefish_top.bit``   bitstream
=====================================  ==================================================

The bitstream and the netlists are never committed. Release 1.0 is built
from commit d6dec6b, and its clock, crossing and utilization figures are those
that ``runs/pnr`` records for d6dec6b.

The build machine on which this guide was written has these tool versions:

==================  ====================================================
Tool                Version reported
==================  ====================================================
Yosys               0.69+post (git sha1 v0.69)
nextpnr-ecp5        nextpnr-0.11.1
ecppack             Project Trellis ecppack Version 1.4-12-ge821bcb
Verilator           5.046 2026-02-28
Icarus Verilog      13.0 (stable) (v13_0)
==================  ====================================================
