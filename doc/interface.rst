filefish-hdr interface specification
====================================

This page gives what is seen at the pins and in the host registers. The pin
assignment is in ``pins.rst`` and the clocks in ``clocks.rst``.


Top-level ports
---------------

Differential ports are single ports of ``filefish_top``; the LPF names the
true pin and the I/O standard implies its complement. Pins and banks are in
the pin plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - ``clk_osc``
     - in
     - 1
     - LVCMOS33
     - 24 MHz oscillator, on a dedicated PLL input
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33
     - board reset, active low
   * - ``sensor_clk[c]``
     - in
     - 4
     - LVDS
     - forwarded 264 MHz clock of sensor ``c``
   * - ``sensor_data[4c+i]``
     - in
     - 16
     - LVDS
     - lane ``i`` of sensor ``c``
   * - ``tx_clk[c]``
     - out
     - 4
     - LVDS
     - forwarded 211.2 MHz clock of output ``c``
   * - ``tx_data[3c+i]``
     - out
     - 12
     - LVDS
     - lane ``i`` of output ``c``
   * - ``sensor_reset_n[c]``
     - out
     - 4
     - LVCMOS25
     - sensor reset, low during ``rst_sys``, for 131,072 clk_pix after it and while ``SENSOR_CTRL`` holds it
   * - ``sensor_fsync[c]``
     - out
     - 4
     - LVCMOS25
     - sensor frame sync, enabled by ``SENSOR_CTRL`` (host port specification)
   * - ``sensor_scl[c]``, ``sensor_sda[c]``
     - inout
     - 4 + 4
     - LVCMOS25, open drain
     - sensor I2C, open drain, exposure pairs and raw writes
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - SDRAM clock, 120 MHz from PLL B's output shifted by 171 degrees
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - out
     - 5
     - LVCMOS33
     - SDRAM control. While ``rst_sdr`` is asserted DQM is high and only
       PRECHARGE ALL and AUTO REFRESH go out, after the command of its first
       cycle
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - out
     - 2 + 13 + 4
     - LVCMOS33
     - SDRAM bank, address and byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - SDRAM data
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - 2
     - LVCMOS33
     - host QSPI clock (48 MHz, PCLK pin) and chip select
   * - ``qspi_io``
     - inout
     - 4
     - LVCMOS33
     - host QSPI data, driven only in the data phase of a read
   * - ``trigger_in``
     - in
     - 1
     - LVCMOS33
     - vehicle-detector trigger
   * - ``host_irq_n``
     - out
     - 1
     - LVCMOS33
     - host interrupt, low while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``status_led[c]``
     - out
     - 4
     - LVCMOS33
     - channel ``c`` live


Sensor link (assumed)
---------------------

The customer does not give the sensor protocol, so we assume the following
and mark it assumed until a sensor data sheet confirms it.

Each sensor drives four data lanes and a forwarded clock, LVDS. The clock
runs at 264 MHz and each lane carries one bit per clock edge (528 Mb/s). The
clock edges are centered in the data bits. A lane carries 10-bit words, most
significant bit first, with pixel ``4m + i`` of a line on lane ``i``. The
receiver finds word boundaries from the sync codes.

One line slot is ``HTOTAL / 2`` words per lane (1,100 at full size). It holds
two half lines of ``HTOTAL / 4`` words, first the long exposure, then the
short one. Every half line has the same layout on every lane:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 3
     - start sync: ``0x3FF``, ``0x000``, ``0x000``, ``XY`` with H = 0
   * - 4 to 7
     - header ``H0`` to ``H3``
   * - 8 to ``7 + WIDTH/4``
     - pixel words of an active half line, idle words (``0x040``) otherwise
   * - next 4
     - end sync: ``0x3FF``, ``0x000``, ``0x000``, ``XY`` with H = 1
   * - rest
     - idle words ``0x040``

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 9 to 0
   * - ``XY``
     - ``1, E, V, H, V^H, E^H, E^V, E^V^H, 0, 0``
   * - ``H0``
     - ``0, F, E, V, line[10:5]``
   * - ``H1``
     - ``00000, line[4:0]``
   * - ``H2``
     - ``00, T[15:8]``
   * - ``H3``
     - ``00, T[7:0]``

E is the exposure (0
long, 1 short), V marks a vertical-blanking half line, H is 0 for the start
and 1 for the end sync, F marks line 0 of the exposure, ``line`` is the
exposure's own line index (0 to ``VTOTAL - 1``) and ``T`` the exposure time
applied to this frame in 1/16 line units. A receiver rejects an ``XY`` whose
protection bits disagree.

Pixel words may take any value, including ``0x3FF`` and ``0x000``, so the
receiver searches for the sync sequence only while unlocked, and once locked
checks it only where the line timing expects it. It locks after four
consecutive half lines with correct syncs on all lanes at the expected
spacing, and drops lock after four consecutive bad ones. Lane-to-lane skew of
up to three words is tolerated.

While locked, every bad start sync, header and end sync counts one error in
``RX_ERRORS``, those of the fourth bad half line included. A header is
checked only after a good start sync. A header is bad when a bit shown as 0
in the table is 1, when its E or V differs from the start sync's, or when the
four lanes disagree. The end sync's E and V are held against the start
sync's only after a good start sync, so a bad start sync counts one error
whatever lane 0 carries.


Sensor control (assumed)
------------------------

The customer does not give the sensor's control interface either, so we
assume the following until a sensor data sheet confirms it.

Each sensor is an I2C target at the 7-bit address 0x36 and does not stretch
the clock. Registers have 16-bit addresses and 16-bit values, both sent most
significant byte first. A register write is:

START, address + W, ACK, register[15:8], ACK, register[7:0], ACK,
value[15:8], ACK, value[7:0], ACK, STOP

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - 0x0202
     - long exposure time, in the header's ``T`` units (1/16 line)
   * - 0x0204
     - short exposure time, in the same units

The sensor keeps written times pending and applies both at the start of its
next frame (its first long line 0) after the write of the short time ends.
We send both writes in the vertical blanking after frame ``f``, so frame
``f + 1`` uses the pair built from frame ``f``'s statistics. A frame whose
statistics are incomplete (a loss) gives no new pair, and the sensor keeps
its times. The reset values of ``I2C_DEV`` and ``I2C_REG_EXP`` are this
sensor's, so exposure control runs without any set-up by the host.

A pair that misses its blanking waits for the next blanking in which the
channel is live. That happens when the channel is lost, the sensor does not
acknowledge, the bus is held, ``I2C_DEV`` is 0, or raw writes keep the master
busy for the rest of the blanking. The waiting pair is sent first in that
blanking. If the pair of the frame just ended arrives after that write has
started, it follows in the same blanking, so the sensor applies the newer
pair. If that frame gave no pair, the waiting pair goes out alone and the
sensor applies a pair built from an earlier frame. From the first frame with
complete statistics after such an event, each blanking again ends with the
pair of the frame just ended.

With its ``sensor_fsync`` enabled, the sensor starts a frame a fixed time
after the rising edge of each pulse (20 line slots in the testbench's sensor
model), at a word boundary of its own clock, by cutting or
stretching the idle words at the end of its last vertical-blanking half line.
It runs from the board's 24 MHz oscillator like the design, so its frame
period equals the pulse period. Even so, a sensor that samples the pulse near
its own word boundary can start any frame one word earlier or later than the
last, and a sensor clock that differs from the design's moves every frame
start by the accumulated difference.

Frame-start move
~~~~~~~~~~~~~~~~

A frame start that lands up to ``MOVE_WORDS = 16`` words per lane before or
after the place where the receiver's line timing expects it is a *frame-start
move*, not a loss. The rule, for a receiver that is locked:

- The move happens only between the short half line of the last
  vertical-blanking line and the long half line of line 0 of the next frame.
  Both half lines of that last line slot must be complete and good
  blanking half lines (start sync, header and end sync), which also keeps the
  long lines 1 to ``k`` out, since each follows a short blanking half line of
  the frame before. Only the idle words after the last end sync may be cut,
  and they may be stretched by any number up to ``MOVE_WORDS``.
- The receiver looks for the start sync of line 0 (``XY`` with E = 0, V = 0,
  H = 0 on all four lanes) from ``MOVE_WORDS`` words before to ``MOVE_WORDS``
  words after the expected start sync, re-anchors its line timing on it with
  no loss of lock and no error counted, and counts the move in
  ``RX_MOVES[c]`` (host port specification) as it re-anchors. The header of
  a re-anchored half line must then carry F = 1; otherwise that half line is
  a bad one and its error is counted as well.
- Every active line of that frame goes to the output as it would without the
  move. The line event of line 0 moves by the same number of words (two
  clk_pix per word), which the line scheduler absorbs, so no line is blanked.
  At the output link, one vertical-blanking line before line 0 is then
  longer or shorter than ``HTOTAL`` by two words for every word of the move
  (at most 32 words either way); every other line keeps its length.
- A move of more than ``MOVE_WORDS`` words, a start sync out of place anywhere
  else (inside the active lines, or at the start of a blanking line), or a
  frame start after a bad blanking half line is handled as before: the half
  line is bad, the error is counted, and four bad half lines in a row drop
  lock.

The idle words at the end of a half line (26 at full size, 24 in the short
geometry) must hold ``MOVE_WORDS`` words, which the receiver checks when it
is built. A full frame is 1,760,000 words per lane at full size, so a sensor
clock that differs from the pulse period by more than 9 ppm moves every frame
start beyond the bound at full size and loses lock in every frame; frame sync
needs sensors clocked from the board oscillator, as above. In the short
geometry of the testbench (24,000 words per frame) a sensor clock 100 ppm off
moves the frame start by 2.4 words per frame, within the bound.


Output link
-----------

Each channel sends three LVDS data lanes and a forwarded clock lane. Every
clk_pix cycle carries one 12-bit word, lane ``i`` sending bits ``4i+3`` to
``4i``, most significant first, at 422.4 Mb/s. The clock lane toggles at 211.2
MHz, with its rising edge aligned to the first bit of each pair of bits
(edge-aligned; the host receiver samples with its own quarter-period shift).
The host finds word boundaries from the sync codes.

A line is ``HTOTAL`` words on average. Its layout:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 3
     - start sync ``0xFFF``, ``0x000``, ``0x000``, ``XY`` with H = 0
   * - 4 to 7
     - header ``H0`` to ``H3``
   * - 8 to ``7 + WIDTH``
     - pixels of an active line, idle words otherwise
   * - next 4
     - end sync, ``XY`` with H = 1
   * - rest
     - idle words ``0x040``

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 11 to 0
   * - ``XY``
     - ``1, V, H, B, V^H, B^H, B^V, B^V^H, 0000``
   * - ``H0``
     - ``0, channel[1:0], F, V, B, 000000``
   * - ``H1``
     - ``0, line[10:0]``
   * - ``H2``
     - output frame count, low 12 bits
   * - ``H3``
     - ``H0 ^ H1 ^ H2``

B is the blank flag. Set in the start sync and header, it means that the
channel has no lock or the line could not be merged, and every pixel word of
the line is 0. B = 1 in the end sync of a line whose start sync and header
have B = 0 means the line was cut by a loss after its header left. Its pixel
words are not valid and the host drops the line. A board reset stops the link
at once, so the line then being sent has no end sync. F marks output line 0
and V a vertical-blanking line. The number of idle words after the end sync
follows the sensor's line period, so it varies by one word under sensor clock
drift, and once at a relock, where the output frame is cut short or stretched
with blank lines until it rejoins the sensor, or, when the sensor restarts
behind the output's line count, followed by one extra short blank frame (see
the specification, "Loss, relock and resets"). Line indices never repeat or go
backwards.


Host registers
--------------

The registers are in clk_pix and the host reaches them over the QSPI port.
Signed values are two's complement and read back sign-extended to 32 bits.
The registers from 0x050 up are listed with the host port.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 32
     - 0x46460001
     - read only
   * - 0x004
     - ``CH_STATUS``
     - 4 x 8
     - 0
     - per channel: live, lock, clock good, loss seen (sticky), late swap seen
       (sticky)
   * - 0x010
     - ``TONE_CTRL``
     - 1
     - 1
     - bit 0 ``local``: tile curves and intensity weights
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
     - log2 of tau, U5.13 (tau = 0.05)
   * - 0x024
     - ``OUT_MIN``
     - 14
     - 0
     - display range bottom, knot units
   * - 0x028
     - ``OUT_MAX``
     - 14
     - 16380
     - display range top, knot units
   * - 0x02C
     - ``KNEE_LO``
     - 19 signed
     - -24576
     - tile curve knee, stops from ``Lav`` in U5.13
   * - 0x030
     - ``KNEE_HI``
     - 19 signed
     - 24576
     -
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
     - ``(DELTA_HI - DELTA_LO) * 65536 / (KNEE_HI - KNEE_LO)``
   * - 0x04C
     - ``EXP_THRESH``
     - 16
     - 512
     - exposure update threshold, U5.13 (1/16 stop)

Addresses 0x040 to 0x048 read 0 and ignore writes. They held the default
statistics of the curve fill, which runs right after ``rst_sys`` before any
host can write, so the defaults are now the builder's parameters
``DEF_LAV`` = 131072, ``DEF_LMIN`` = 65536 and ``DEF_LMAX`` = 196608 (16, 8 and
24 stops).
