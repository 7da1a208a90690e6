filefish-hdr host port and sensor control
=========================================

The host port connects the host processor's QSPI master to the register file
in clk_pix and to the capture ring's read stream. It also drives each sensor's
I2C bus, reset and frame-sync pins, the interrupt and the status LEDs. Three
blocks share the register bus. ``sensor_ctrl`` owns ``SENSOR_CTRL`` and 0x140
to 0x16C, the capture unit owns 0x200 to 0x21F, and ``host_regs`` owns the
rest. Each block answers 0 for an address it does not own, and the top level
ORs the three read values. The registers that the pixel path uses are listed
in the interface specification. The ones added here start at 0x050.


QSPI port
---------

The host clocks ``qspi_sck`` at up to 48 MHz in mode 0 (assumed), so the clock
idles low and both sides sample on the rising edge and drive on the falling
edge. All phases use the four data lines, most significant nibble first. A
command byte takes two clocks, a 24-bit address six and a 32-bit word eight.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Address
     - Dummy clocks
     - Data
     - Clocks
   * - register write
     - 0x02
     - byte address, a multiple of 4
     - 0
     - one word in
     - 16
   * - register read
     - 0x03
     - byte address, a multiple of 4
     - 8
     - one word out
     - 24
   * - stream read
     - 0x0B
     - SDRAM word address (byte address / 4)
     - 14
     - words out until chip select rises, wrapping at the end of the SDRAM
     - 22 + 8 per word

An unknown command is ignored until chip select rises, and the data lines
stay released. A read of an unmapped address returns 0, and a write to one is
ignored. A stream word is the SDRAM word at its address, so a captured frame
arrives as two pixels per word in the layout of the capture specification.

A register write is handed to clk_pix on the rising edge that takes its last
data nibble. The command, address and data are held in clk_qspi registers and
a request toggle flips. clk_pix sees the toggle through a two-flop
synchronizer, copies the held request into its own registers on the third of
its cycles and strobes ``reg_we`` or ``reg_re`` in the fourth (38 ns at
most). ``READ_LATENCY`` cycles after the strobe (two in ``filefish_top``,
whose register bus has one register stage each way) it takes ``reg_rdata``
into held read data and copies the request toggle to its acknowledge. The port loads the held read
data on the last dummy edge if the acknowledge, through three stages in
clk_qspi, matches its request toggle, and sends 0 otherwise. Because the
acknowledge is a copy of the toggle and not a second toggle, the two sides
cannot fall out of step. No register access ever waits. A read hands over on
the last edge of its address, so the next command cannot replace the held
data for at least eight clocks (167 ns). One toggle therefore carries all
requests in order, and a read that follows a write of the same register
returns the new value.

Dummy clocks
~~~~~~~~~~~~

The dummy clocks cover the worst case between the last address edge and the
first data nibble. They are also the clocks that move the acknowledge through
its synchronizer in clk_qspi, which has no free-running clock. The SDRAM
figures are the assumed ones of the budgets page.

.. list-table::
   :header-rows: 1

   * - Step of a stream read
     - Time
   * - flush request into clk_sdr (three clk_sdr)
     - 25.0 ns
   * - controller, from the flush cycle to the prefetch FIFO write (worst
       case 18 clk_sdr: a refill cut just after an ACTIVE in the stream's
       bank waits ``tRAS``, ``tRP`` and ``tRCD``, then CAS latency and the two
       pin stages, SDRAM controller page)
     - 150.0 ns
   * - write pointer into clk_qspi (three clk_qspi)
     - 62.5 ns
   * - shifter load (one clk_qspi)
     - 20.8 ns
   * - Total
     - 258.3 ns

That is 12.4 clocks at 48 MHz, so a stream read has 14 dummy clocks (291.7 ns)
and the controller may take up to 22 clk_sdr, a margin of four cycles
(33.3 ns). A refresh whose AUTO REFRESH is out and an open write row do not
add up, because a flush that arrives while a refresh still waits for ``tWR``
or ``tRP`` takes the bus first, and a refresh (two cycles of ``tRP`` left and
``tRFC``) is shorter than the ``tRAS`` case. The first design had 12 dummy
clocks, which a refresh starting with the write row open broke (review row
R22).

A refresh forced at seven postponed stays within the table too. It waits
for the READ of the read's first refill, which then reads only four words,
and its PRECHARGE ALL is out at most 18 clk_sdr after the flush. The next
flush cannot come sooner than nine clocks (22 clk_sdr) later, even after a
read cut in its dummy clocks, and then takes 16 clk_sdr at most (SDRAM
controller page, Refresh). Before this rule the forced refresh took the bus
from the first refill, and reads took up to 31 clk_sdr and underran.

The port looks for the first word on edge 21, one edge before it loads the
shifter on edge 22, and reads the EBR on that edge. The write pointer passes
two stages, so a word is sent if its write lands before edge 19. That is four
clocks from the write to the load, as in the table.

A register read needs its request into clk_pix (four clk_pix), the register
bus stage out and the read data stage back (two clk_pix, because the bus is
pipelined across the top of the die), together 56.8 ns, then the acknowledge
into clk_qspi (three clocks, 62.5 ns) and the shifter load (20.8 ns), 140.1 ns
in all or 6.7 clocks. We use eight.

The last dummy clock is the turnaround. The port turns its drivers on at the
falling edge that starts it and drives 0 until the first data nibble. The
host has released the lines since the first dummy clock, and the enable has
one and a half periods to reach the pads before the host samples the first
nibble.

Stream reads
~~~~~~~~~~~~

Each stream read command flushes the prefetch FIFO. The port sends a request
toggle with the held word address into clk_sdr. clk_sdr cuts any refill in
progress, answers with the value of its write pointer at which the new stream
starts, and refills from the new address in bursts of 64 words. The clk_qspi
side sets its read pointer to that value, so no word of an earlier stream is
ever sent. Neither pointer is ever reset except by ``rst_sys``.

The protocol model of the flush (formal models page) fixed four further
rules:

* The flush request synchronizer, its acknowledge, the held start pointer and
  the prefetch write pointer are outside ``rst_sdr``. A flush is answered in
  reset as well, and the refill waits for the release. Otherwise a second
  stream read can take the first one's late answer as its own.
* Words of a cut refill that land after the flush, out of the CAS latency
  pipeline, are dropped.
* After answering a flush, clk_sdr uses the start pointer as the read pointer
  until the synchronized read pointer shows that value, because the pointer
  jumps by more than one Gray step.
* The port looks for the answer only after its own handover edge. The eight
  clocks before a handover cover the answer and the three-stage synchronizer.

A word that ``sdram_ctrl`` offers in the ``st_flush`` cycle is dropped by the
FIFO as well, because it can only belong to the cut refill. ``st_free`` is
registered from the write pointer after the current cycle's write and from the
read view before a flush, so it is never above the true free space.

If the FIFO is empty when a word is due, or the flush has not been answered by
then, the port sends all ones for the rest of the command and pulses
``underrun`` for one clk_pix cycle, which sets ``CAP_STATUS.underrun``. The host
then reads again from the first word it lacks.

Chip select
~~~~~~~~~~~

Chip select high clears the bit counter and the shifter asynchronously and
releases the data lines, and nothing else. The request toggle and its held
data are outside that reset, so a write completes in clk_pix even when the
host stops its clock and raises chip select right after the last edge. A
command that chip select cuts before its handover edge has no effect. The
minimum chip-select high time is one clock period (20.8 ns, assumed), and a
command may start on the first clock after chip select falls. Back-to-back
stream reads each start from the address given, and the words that the first
did not take are discarded. Clocks after the end of a command hand over nothing
more, and after the last nibble of a register read the port drives 0 until
chip select rises. The pin timing of the port is on its own page.

Reset
~~~~~

The clk_qspi side has no clock between commands, so ``rst_sys_async`` resets
it asynchronously and its release is not synchronized. Only the request and
flush toggles, their held data, the read pointer and the synchronizer stages
are in this reset. The toggles and held data change only on a handover edge,
so a release close to a host edge can at worst make one command hand over or
not, and its data can be partly from before the release. The clk_pix side
ignores requests while ``rst_pix`` is asserted and holds its read data at 0,
so a read in or across the release returns 0. The host polls
``ID`` until it reads 0x46460001 and writes nothing before that, so the first
command it relies on hands over well after the release. A read that straddles
the release has no side effects, and the acknowledge copies the toggle, so
no later access is affected.


Registers
---------

Addresses are byte addresses. Bits not listed read 0. A sticky bit is
cleared by writing 1 to it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x050
     - ``REG_HOLD``
     - 1
     - 0
     - while 1, the published copy of the pixel-path registers is frozen
   * - 0x060
     - ``RESET_CTRL``
     - 5
     - 0
     - bits 3 to 0 ``chan`` hold channel ``c`` in ``rst_word`` and
       ``rst_chan``, bit 4 ``sdr`` holds ``rst_sdr``
   * - 0x064
     - ``SENSOR_CTRL``
     - 8
     - 0
     - bits 3 to 0 hold sensor ``c`` in reset, bits 7 to 4 enable its frame
       sync
   * - 0x068
     - ``IRQ_STATUS``
     - 7
     - 0
     - sticky: bit 0 ring frozen, bits 4 to 1 loss of channel 0 to 3, bit 5
       ``g`` or ``N`` write refused, bit 6 capture overflow or underrun
   * - 0x06C
     - ``IRQ_ENABLE``
     - 7
     - 0
     - ``host_irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - 0x080 + 4c
     - ``CLK_COUNT[c]``
     - 16
     - 0
     - read only, clk_word count of the last monitor window (5,120 nominal)
   * - 0x090 + 4c
     - ``RX_ERRORS[c]``
     - 16
     - 0
     - read only, the receiver's ``err_count``: sync or header protection
       errors while locked since the last board reset (``rst_n`` or power-up),
       saturating at 65,535. A channel reset (``RESET_CTRL.chan``, a clock
       loss) keeps the count; every value read is one the count held
   * - 0x0A0 + 4c
     - ``POOL_MISS[c]``
     - 16
     - 0
     - read only, the merge's ``pool_miss``
   * - 0x0B0 + 4c
     - ``LATE_SWAPS[c]``
     - 16
     - 0
     - read only, the tone map's ``late_swaps``
   * - 0x0C0 + 4c
     - ``CLAMP_COUNT[c]``
     - 22
     - 0
     - read only, the tone map's ``clamp_count``
   * - 0x0D0 + 4c
     - ``RX_MOVES[c]``
     - 16
     - 0
     - read only, the receiver's ``move_count``: frame-start moves within the
       bound (interface specification, Frame-start move) since the last board
       reset, saturating at 65,535, kept like ``RX_ERRORS``
   * - 0x100 + 16c
     - ``G_ADDR[c]``
     - 10
     - 0
     - next ``g`` entry, incremented after each accepted ``G_DATA`` write
   * - 0x104 + 16c
     - ``G_DATA[c]``
     - 18
     -
     - write only, reads 0, ``g[G_ADDR]`` of the idle bank in U5.13
   * - 0x108 + 16c
     - ``G_CTRL[c]``
     - 3
     - 0
     - bit 0 swap (write 1, reads 1 from the request until the swap), bit 1
       refused (sticky), bit 2 active bank (read only)
   * - 0x180 + 16c
     - ``N_ADDR[c]``
     - 10
     - 0
     - next ``N`` entry, incremented after each accepted ``N_DATA`` write
   * - 0x184 + 16c
     - ``N_DATA[c]``
     - 18
     -
     - write only, reads 0, ``N[N_ADDR]`` in U5.13, bits 14 to 0 the bound
       below
       (specification, Radiance merge, Ghost rejection)
   * - 0x188 + 16c
     - ``N_CTRL[c]``
     - 5
     - 0x3 at configuration
     - bit 0 enable (1 after ``rst_sys``), bit 1 complete (read only, no
       reset), bit 2 commit (write 1 sets complete after a whole load, reads 0), bit 3 refused
       (sticky, 0 after ``rst_sys``), bit 4 active (read only, the merge
       applies the test in the current frame)
   * - 0x18C + 16c
     - ``GHOST_COUNT[c]``
     - 22
     - 0
     - read only, pixels replaced in the channel's last complete frame
   * - 0x140
     - ``I2C_DEV``
     - 7
     - 0x36
     - sensor device address. No exposure pair is sent while it is 0.
   * - 0x144
     - ``I2C_REG_EXP``
     - 32
     - 0x02020204
     - sensor register of the long time (bits 31 to 16) and of the short
       time (bits 15 to 0)
   * - 0x148
     - ``EXP_CTRL``
     - 4
     - 0
     - bit ``c`` sends ``EXP_MANUAL[c]`` instead of the builder's pair
   * - 0x14C
     - ``I2C_STATUS``
     - 16
     - 0
     - bits 3 to 0 busy (read only), bits 7 to 4 no acknowledge (sticky), bits
       11 to 8 raw write refused (sticky), bits 15 to 12 bus held (sticky)
   * - 0x150 + 4c
     - ``EXP_MANUAL[c]``
     - 32
     - 0
     - long time (bits 31 to 16) and short time (bits 15 to 0), in the
       sensor's units
   * - 0x160
     - ``I2C_RAW_ADDR``
     - 18
     - 0
     - bits 17 to 16 sensor, bits 15 to 0 register
   * - 0x164
     - ``I2C_RAW_DATA``
     - 16
     - 0
     - a write starts a raw register write of this value
   * - 0x200
     - ``CAP_CTRL``
     - 19
     - 0x30000
     - bits 1 to 0 ``channel``, bit 4 ``enable``, bit 8 ``arm`` (write 1,
       reads 0), bit 9 ``trigger`` (write 1, reads 0), bits 18 to 16
       ``POST_FRAMES``, not held by ``REG_HOLD``
   * - 0x204
     - ``CAP_STATUS``
     - 10
     - 0
     - bits 1 to 0 ``state`` (off, armed, counting, frozen), bit 4
       ``latched``, bit 5 ``change_pending``, bit 6 ``ready``, bit 8
       ``overflow`` (sticky), bit 9 ``underrun`` (sticky)
   * - 0x208
     - ``CAP_VALID``
     - 8
     - 0
     - read only, valid bit of each slot, set once the slot's frame and
       header are in the SDRAM
   * - 0x20C
     - ``TRIG_COUNT``
     - 16
     - 0
     - triggers latched while counting or frozen (saturating), cleared by any
       write
   * - 0x210
     - ``TRIG_INFO``
     - 32
     - 0
     - read only, the low 29 bits of the trigger frame's number (bits 31 to
       3) and its slot (bits 2 to 0)
   * - 0x214
     - ``TRIG_FILTER``
     - 16
     - 106
     - trigger filter in clk_pix cycles (1 us)
   * - 0x218
     - ``CAP_FRAME``
     - 32
     - 0
     - read only, number of the frame being written

``ID`` reads 0 during ``rst_sys``, like all registers, and the host must see
0x46460001 before it writes anything.


Registers used by the pixel path
--------------------------------

A unit that uses a register during a frame or a build takes a copy at a fixed
point and works from the copy, so a host write cannot change a frame or a
build halfway. A write in the same cycle as the sampling point is taken at
the next one.

The units never see the registers as written. ``host_regs`` gives them a
published copy, which follows the written values one cycle behind while
``REG_HOLD`` is 0 and stands still while it is 1. A host that changes a group
of registers (for example ``KNEE_LO``, ``KNEE_HI`` and ``DELTA_SLOPE``) sets
``REG_HOLD``, writes the group and clears ``REG_HOLD``. The whole group then
reaches the units in the cycle after the clear, so no sampling point can take
half of it. Reads return the written values, under ``REG_HOLD`` as well.
``REG_HOLD`` is also a port of ``host_regs`` for a unit that wants to hold its
own sampling.

.. list-table::
   :header-rows: 1

   * - Registers
     - Used by
     - Sampled
   * - ``TONE_CTRL.local``, ``IW_KNEE``, ``IW_SLOPE``, ``IW_MIN``
     - tone map
     - at each channel's frame start, where it swaps curve banks
   * - ``TONE_CTRL.local``, ``TAU_LOG``, ``OUT_MIN``, ``OUT_MAX``,
       ``KNEE_LO``, ``KNEE_HI``, ``DELTA_LO``, ``DELTA_HI``,
       ``DELTA_SLOPE``, ``EXP_THRESH``
     - builder
     - at the start of each channel's build
   * - ``CAP_CTRL``, ``TRIG_FILTER``
     - capture
     - never held, because the capture unit owns them and they act from the
       cycle after a write, under ``REG_HOLD`` as well

The default statistics of the curve fill after ``rst_sys`` are builder
parameters, not registers (interface specification).

A change of ``TONE_CTRL.local`` reaches the curves at the next build and the
weights at the next frame start. A write that lands between the two, in the
vertical blanking after the channel's build has begun, gives one frame with
the new weights on curves of the old mode. The order is free.

Response tables
~~~~~~~~~~~~~~~

Each channel has two ``g`` banks. The merge reads the active one on both
ports, and the host writes the idle one:

#. write ``G_ADDR[c]`` = 0,
#. write the 1,024 entries to ``G_DATA[c]`` (about 0.36 ms),
#. write 1 to ``G_CTRL[c]`` bit 0.

The swap happens at the channel's next frame start, where the scheduler
starts line 0. The scheduler keeps running during a loss, so a swap also
happens while the sensor is gone. A ``G_DATA`` write while the swap is pending
would land in the bank about to become active, so it is refused, and sets
``G_CTRL[c]`` bit 1 and ``IRQ_STATUS`` bit 5. A refused write leaves
``G_ADDR[c]`` where it was. The swap counts as pending from the cycle after
the ``G_CTRL`` write, while the request travels to the merge as ``g_swap``, up
to and including the cycle of the swap. After the swap the idle bank holds the
old table, so a later swap needs a full table load first.

The active bank, a pending swap and the ``g`` write port are host state,
reset by ``rst_sys`` only. A channel reset (``rst_chan``) keeps them, so a
table swapped in before a sensor loss stays in use after relock.

Ghost rejection table
~~~~~~~~~~~~~~~~~~~~~

Each merge compares its two exposures against noise bounds from a table
``N[z]`` per sensor code, an entry holding the bound above and its low 15 bits
the bound below (specification, Radiance merge, Ghost rejection). ``N`` fills one EBR per channel,
so unlike ``g`` it has no idle bank, and the host loads it only while the
channel's test is off. Two bits of ``N_CTRL[c]`` decide when the test runs:
enable, which ``rst_sys`` sets, and complete, which is 1 at configuration.
The merge takes enable and complete together at each of the channel's frame
starts, the same ones that swap ``g`` banks, and applies the test for the
whole frame that follows. ``N_CTRL[c]`` bit 4 (active) shows that state. A
load goes:

#. write 0 to ``N_CTRL[c]``, which clears enable,
#. read ``N_CTRL[c]`` until active reads 0 (it falls at the next frame start,
   or at once in a channel reset),
#. write ``N_ADDR[c]`` = 0 and the 1,024 entries to ``N_DATA[c]`` (about
   0.36 ms),
#. write 0x5 to ``N_CTRL[c]`` (commit and enable).

The next frame start turns the test on with the whole new table. Every
``N_DATA`` write clears complete, whether it lands or not, and only a commit
sets it again. A commit counts only after a whole load: 1,024 accepted
``N_DATA`` writes since a write of 0 to ``N_ADDR[c]``, none refused, so that
``N_ADDR[c]`` has wrapped back to 0. Any other commit is ignored. The host
reads ``N_CTRL[c]`` after the commit and loads again while complete reads 0.
A channel reset in the middle of a load would otherwise let the rest of the
load land in the wrong entries, and a board reset would restart ``N_ADDR`` at
0, and a commit would turn the test on with old or shifted entries (review
row G5). An ``N_DATA`` write is refused while the channel is in reset
(``rst_chan``, which a loss also asserts), or while the test is on or pending,
that is while enable and complete are both 1 or active reads 1. A refused
write leaves the table and ``N_ADDR[c]`` as they were, and sets ``N_CTRL[c]``
bit 3 and ``IRQ_STATUS`` bit 5.

No frame can use a table that is half written, because the merge turns the
test on only at a frame start that sees complete set, and complete is 0 from
the first ``N_DATA`` write of a load to its commit. No reset clears or sets
complete, so a load cut by a reset stays incomplete:

* ``rst_sys`` in the middle of a load returns enable to 1 and ``N_ADDR[c]`` to
  0 but keeps complete at 0, and a commit after the rest of that load is
  ignored, so the test stays off until the host reloads and commits.
* ``rst_chan`` in the middle of a load turns the test off at once and clears
  the channel's count and ``GHOST_COUNT[c]``. The writes made during the reset
  are refused and clear complete, and the refusal makes the next commit
  ignored, so the test stays off until a whole load and its commit.

The delays between ``host_regs`` and a channel do not open a gap. The
accepted writes and enable and complete go to the merge through the same two
register stages, so the last entry of a load is in the table before the
commit can reach a frame start. Back the other way, active and ``rst_chan``
reach ``host_regs`` two clk_pix late, and a frame start can still take an
enable up to two clk_pix after the write that cleared it. The host then sees
active at most five clk_pix after that write. Register writes over QSPI come
at least 35 clk_pix apart, so the next ``N_DATA`` write already sees it. For
the same reason a write in the first two clk_pix of a channel reset is still
accepted and lands. It clears complete like any other, so that load, too,
needs a commit.

``GHOST_COUNT[c]`` counts the kept pixels that the merge replaced by the short
exposure in the channel's last complete frame. It is 0 while the test is off,
and after a channel reset it reads 0 until one whole frame has passed. A new
value reaches the register two clk_pix after the frame start that ends its
frame.

A change of ``g`` changes the slopes that ``N`` was computed from, so a host
that loads a new ``g`` loads the matching ``N`` with it.


Sensor control
--------------

Exposure pairs
~~~~~~~~~~~~~~

Each sensor has an I2C master (``i2c_master``) at 400 kHz, that is
``clk_pix`` / ``I2C_DIVIDER`` with a divider of 264. It drives ``sensor_scl``
and ``sensor_sda`` low or releases them and supports no clock stretching
(assumed). SCL is low for five eighths of a period (1.56 us) and high for
three (0.94 us), which keeps the fast-mode minimums of 1.3 us and 0.6 us.
SDA changes one eighth after SCL falls and is sampled at the end of the high
phase. It is read through a two-flop synchronizer and a spike filter that
passes a new level only after it has held for six clk_pix cycles (57 ns).
The filter shrinks with the divider, down to one cycle at the short-geometry
divider of 8. SCL goes through the synchronizer only.

A register write is START, the device address with W, a 16-bit register
address, a 16-bit value and STOP, followed by one SCL period of bus free
time. That is 48 SCL periods or 120 us. The bytes are those of the interface
specification's sensor control, sent to ``I2C_DEV``.

When a new exposure pair is waiting, the channel is live and ``I2C_DEV`` is
not 0, the master writes the long time and then the short time. It starts
only while the channel's merge timing is in vertical blanking, on lines
``HEIGHT`` to ``VTOTAL - PAIR_LINES - 7`` of ``lt_line``. ``PAIR_LINES`` is
the length of the two writes rounded up to whole lines. The merge timing runs
``D`` behind the sensor (5.03 lines at full size, 5.15 in the short geometry
of the testbench) and we allow six lines for that, so the pair ends before
the sensor's next line 0 wherever it starts in the window. In the short
geometry (divider 8, a pair of 1.92 lines) the window is lines 96 to 111 and
the margin is 0.85 line. At full
size a pair takes 240 us (11.5 lines, ``PAIR_LINES`` = 12), the window is
lines 1,536 to 1,581, and a pair started at line 1,536 ends with about 48 of
the sensor's blanking lines to spare. A build with a divider too slow for
the blanking stops at elaboration.

The pair comes from the builder (``exp_we``), or from ``EXP_MANUAL[c]`` when
``EXP_CTRL`` bit ``c`` is set. In manual mode each write of ``EXP_MANUAL[c]``
makes a new pair, and so does setting the bit. Clearing the bit drops a
waiting manual pair, and the builder's next pair goes out. A waiting pair is
replaced by a newer one, so only the newest is sent. A channel starts one
pair per blanking and starts again only for a pair that arrives after that
start, while the window is still open. Whether the sensor applies the pair to
the next frame does not matter to the merge, which uses the time in the line
header.

The second start matters when a pair is left from an earlier blanking. That
pair starts as the window opens, while the builder's pair of the frame just
ended can still be on its way, because it leaves 203 to 321 clk_pix after its
build starts (at full size) and the build may wait behind those of other
channels. The newer pair then goes out as soon as the first has ended, and
the sensor applies it to the next frame. Without the second start the newer
pair would wait for the next blanking and meet the same race there, so every
later blanking would carry the pair of the frame before.

A missing acknowledge ends the write with STOP and sets the channel's
no-acknowledge bit. The short write is skipped when the long one fails, and
the pair is sent again in the next blanking. The master flags a held bus in
three cases: SDA or SCL low when it wants to send START, SCL still low at the
end of a high phase, and SDA low after STOP. It then releases both lines,
ends the write and sets the bus-held bit, and a pair is tried again in the
next blanking. Note that a target that stretches the clock is reported as a
held bus.

A raw write (``I2C_RAW_ADDR``, ``I2C_RAW_DATA``) to sensor ``s`` starts in the
cycle after the ``I2C_RAW_DATA`` write when that master is idle, and is sent
once. One that arrives while the master is busy is refused and sets its
sticky bit, so an exposure write and a raw write cannot overlap. A raw write
in the cycle in which a pair would start wins, and the pair starts when the
raw write has ended, if the window is still open, or in the next blanking.
The master copies the device address, register and value when it starts a
write, so registers written during a write change only the next one.

Start path
~~~~~~~~~~

The four masters take their writes from one shared start path. In each
clk_pix cycle it grants one channel a start. A raw write comes first, because
its value is on the register bus only in the cycle of the ``I2C_RAW_DATA``
write. Otherwise the lowest channel with a pair or a short write to start gets
the cycle, unless the cycle has a register write or a builder pair. The
sequencer of the granted channel moves on in that cycle, so ``I2C_STATUS``
shows it busy from the next one, and the master copies its write in the next
cycle from registered selects. No register or pair source can change between
the grant and the copy, so the copy holds the values of the grant cycle. A
granted master is busy for 48 SCL periods, so grants in a row go to different
channels, and a start waits at most three cycles for the others and one for
each register write or builder pair in between. That is far inside the start
window, and a short write that waits only adds to the bus free time after the
long one.

``EXP_MANUAL[c]``, the builder's last pair of each channel and the short time
of the running pair are kept in distributed RAM and read for the granted
channel only. The short time is written at the start of the pair, so a newer
pair never mixes its short time with a long time already sent. The master
selects each bit from its copy with one-hot rings for the step, the bit and
the byte.

Reset and frame sync
~~~~~~~~~~~~~~~~~~~~

``sensor_reset_n[c]`` is low from configuration on, during ``rst_sys``, for
``RESET_CYCLES`` (131,072 clk_pix, 1.24 ms, assumed) after it, and while
``SENSOR_CTRL`` bit ``c`` is set. A sensor held in reset stops its clock
(assumed), so its channel goes through an ordinary loss and relock.

A frame timer in clk_pix counts ``HTOTAL * VTOTAL`` cycles (3,520,000, which is
30 frames/s) from the end of ``rst_sys``. ``sensor_fsync[c]`` is high for the
first ``HTOTAL`` cycles of each period when ``SENSOR_CTRL`` bit ``c + 4`` is
set. That the sensors start a frame on this pulse is assumed.


Monitors, resets and interrupt
------------------------------

The clock and lock state of each channel is in ``CH_STATUS`` (interface
specification), and the last window count of the clock monitor in
``CLK_COUNT[c]``. A clock is good when two windows in a row are within 2% of
5,120.

``RESET_CTRL.chan`` bit ``c`` holds channel ``c`` in ``rst_word`` and
``rst_chan`` as a loss does, with a flagged blank output. When it
clears, the recovery of the specification's Loss, relock and resets runs from
its first step. ``RESET_CTRL.sdr`` holds ``rst_sdr``. When it clears, the
SDRAM is initialized and capture resumes with an empty ring. The host cannot
reset clk_pix, clk_tx or the QSPI port, only ``rst_n`` does.

``host_irq_n`` is low while any enabled bit of ``IRQ_STATUS`` is set. It is
registered, so it follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one clk_pix cycle
later. The capture unit's frozen and error strobes, the loss strobe of each
channel and a refused ``G_DATA`` or ``N_DATA`` write set the sticky bits.
``status_led[c]`` shows the live bit of channel ``c``.


Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host writes 1 to a sticky bit in the cycle the hardware sets it
     - the bit stays set
   * - host reads a counter while it counts
     - the value of one clk_pix cycle, all bits together
   * - host writes a register in the cycle a unit samples it
     - the unit keeps the old value until its next sampling point
   * - ``G_DATA`` write in the cycle of the swap
     - refused, because the swap is still pending in that cycle
   * - ``G_DATA`` write in the cycle after a ``G_CTRL`` swap write
     - refused, because the swap counts as pending from that cycle
   * - ``REG_HOLD`` cleared in the cycle a unit samples
     - the unit takes the old group, and the new group at its next sampling
       point
   * - new exposure pair while a pair is being sent
     - the running pair ends, and the new one follows it while the start
       window is still open, otherwise in the next blanking
   * - ``G_CTRL`` swap written while a swap is pending
     - no effect, one swap happens
   * - ``N_DATA`` write and a frame start in the same cycle
     - the frame start takes enable and complete as they were before the
       write. A write is only accepted while that is not both 1, so the test
       stays off
   * - ``N_CTRL`` commit a few clk_pix before a frame start
     - that frame start or the next one turns the test on, and either way
       with the whole table
   * - ``N_CTRL`` enable cleared a few clk_pix before a frame start
     - the frame start may still take the old enable, and the test then runs
       one more frame. Active reads 1 by the next register access, so no
       ``N_DATA`` write is accepted in that frame
   * - ``N_DATA`` write in the first two clk_pix of ``rst_chan``
     - accepted and written, and complete is cleared
   * - ``RESET_CTRL.chan`` bit ``c`` cleared during a loss
     - the channel stays in reset until the monitor releases it
   * - exposure write and raw I2C write both waiting
     - one runs first, the order is free, and they do not overlap
   * - starts of two or more channels in the same cycle (pairs, short writes)
     - the lowest channel starts first and each other one a cycle later
   * - raw write and a start of another channel in the same cycle
     - the raw write starts first, the other channel a cycle later
   * - pair or short write due in the cycle of a register write or a builder
       pair
     - it starts in the next cycle, with the values after that write
   * - stream read during ``rst_sdr``
     - all ones from the first missing word, ``CAP_STATUS.underrun`` set
   * - stream read and capture write on the same words
     - the order is free, and the slot header shows it (capture
       specification)
   * - ``CAP_CTRL`` write with ``arm`` and ``trigger`` set, ring frozen
     - the arm first, then the trigger as in the armed state, so the
       countdown starts with the frame in progress as the trigger frame
   * - filtered pin trigger in the cycle of an arm, ring frozen
     - the same as ``arm`` and ``trigger`` in one write
   * - arm and trigger together, ring frozen with a trigger latched
     - the countdown starts from the latched trigger, and the new trigger is
       latched and counted
   * - ``CAP_CTRL.trigger`` and a filtered pin trigger in the same cycle
     - one trigger
   * - read-modify-write of ``CAP_CTRL`` after the ring froze
     - ``arm`` and ``trigger`` read 0, so only the fields written change and
       the ring stays frozen
   * - ``CAP_CTRL`` or ``TRIG_FILTER`` written under ``REG_HOLD``
     - the write acts at once, and an ``arm`` or ``trigger`` is never lost


Tests
-----

The unit tests are in ``tests/unit/host`` and the cases through the pins are
the top-level host cases (test plan). Their state on 2026-12-21 is in the last
column.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
     - Status
   * - late chip select
     - a register write with chip select rising half a clock after the last
       edge and no further clock, then read back (R2)
     - run, passes (unit qspi_port)
   * - chip-select timing
     - minimum chip-select high time between commands, and a command on the
       first clock after chip select falls
     - run, passes (unit qspi_port)
   * - back-to-back reads
     - two stream reads of different addresses in a row, the second correct
       from its first word (R2)
     - run, passes (unit qspi_port, six seeds)
   * - write then read
     - a register read right after a write of the same register returns the
       new value
     - run, passes (unit qspi_port)
   * - reset access
     - reads during ``rst_sys`` return 0, and a request in the first clk_pix
       cycle after release is taken
     - run, passes (unit qspi_port and host_regs); at the top level the accesses at the minimum chip-select high time after each host reset (case resets), and reads of ``ID`` during and 105 ns after a ``rst_n`` asserted after start-up (case rst_n_restart)
   * - table load
     - a ``g`` load and swap during live video, output matched to the model
       frame by frame, and a write during a pending swap refused (R7)
     - run, passes (top-level gtable)
   * - table and dropout
     - a swap, then a sensor dropout, with the new table still in use after
       relock (R17)
     - run, passes (top-level gtable_dropout)
   * - register group
     - a group changed under ``REG_HOLD`` is not used half old and half new
       by any build
     - run for the host registers' published copy (unit host_regs); not run for a build
   * - I2C
     - the exposure pair at byte level against an I2C target model, within the
       blanking, a missing acknowledge, a held bus, and a refused raw write
     - run, passes (unit sensor_ctrl at dividers 8 and 264, and every top-level case with the sensor models' I2C targets)
   * - channel reset
     - ``RESET_CTRL.chan`` bit ``c`` in mid-frame, the other channels
       bit-exact, relock within two frames
     - run, passes (top-level resets, relock measured)
   * - interrupt
     - each source sets its bit, ``host_irq_n`` follows the enable, and a
       clear in the cycle of a new event keeps the bit
     - run, passes (unit host_regs; top-level capture for the frozen bit)
