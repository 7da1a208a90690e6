filefish-hdr trigger capture
============================

``capture_sdram`` keeps the last eight log-radiance frames of one channel in
the 64 MB SDRAM. A vehicle-detector trigger freezes them a programmable number
of frames later, and the host reads them back over its QSPI port. All of the
ring's state lives in clk_pix: the frame feed, the trigger, the slot headers
and the registers. What the clk_pix side writes goes through the frame write
FIFO as tagged entries, and the clk_sdr side only turns those entries into the
write stream of ``sdram_ctrl``, which also serves the host's read stream and
the refresh. The controller itself is described in ``sdram.rst``. Its
registers are listed in the host port specification, and the bandwidth
figures used below are derived on the budgets page.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``cap_feed``
     - clk_pix
     - channel select, U5.11 rounding, pixel pairs, line and frame events
   * - ``cap_trigger``
     - clk_pix
     - ``trigger_in`` synchronizer and filter
   * - ``cap_ring``
     - clk_pix
     - trigger state, frame numbers, slot headers, FIFO entries, valid bits
   * - ``cap_regs``
     - clk_pix
     - registers 0x200 to 0x21F
   * - ``cap_fifo``
     - both
     - 512 x 36 write FIFO in one EBR with Gray pointers
   * - ``cap_writer``
     - clk_sdr
     - entries to ``wr_valid``, ``wr_addr``, ``wr_data`` and ``wr_urgent``
   * - ``sdram_ctrl``
     - clk_sdr
     - SDRAM commands, refresh, host refills (``sdram.rst``)


Frame feed
----------

``CAP_CTRL.channel`` selects the channel. The capture registers that
channel's line timing and merged pixels (``m_x``), rounds each pixel to U5.11
as in the specification's Number formats (``min(65535, (x + 2) >> 2)``), and
packs two into a 32-bit word with the even pixel in bits 15 to 0. Frame
boundaries are the channel's line-0 starts (``lt_start`` with ``lt_frame``).
They come from the channel's scheduler, which keeps running during a loss, so
frames are counted even while the sensor is gone. A frame ends at the first
line start outside the active lines, or at the next frame start if the
scheduler jumps straight there after a relock.

An active line is written when its first pixel arrives, at ``y`` taken from
``lt_line`` at the line start. At most ``WIDTH`` pixels are taken from a line.
A line counts as written when its last word has entered the FIFO.

Each frame also carries the exposure pair that the merge applied to it
(``frame_t_long`` and ``frame_t_short`` of ``align_merge``, on the
``ch_t_long`` and ``ch_t_short`` ports). The pair is sampled at the frame
start and again at the frame end, and the header keeps the second one,
because the merge latches it from the line headers of the frame itself.

The loss flag of a frame is set when ``rst_chan`` of the captured channel is
high in any cycle from its frame start to its frame end, or when any active
line of the frame is blank (``lt_blank`` of the merge, on the ``ch_lt_blank``
port). A blank line still brings its zero pixels, which are written like any
other line and count in the header's line count, so only the loss flag tells
such a frame apart. After a relock a whole frame can be blank with
``rst_chan`` low (specification, Loss, relock and resets), and its header
then shows loss set and valid clear. A frame that ends at the next frame start
also takes the loss state of that frame's line 0, because the two share a
cycle.

``ch_lt_blank`` passes the same two register stages on its way from the merge
as ``ch_lt_start`` and the other line timing, so it is in step with them and
holds for the whole line.


Memory layout
-------------

Frame ``f`` goes to slot ``s = f mod 8``. Pixel ``(x, y)`` is at byte address
``s * 8 MiB + y * 4096 + 2x``, so a frame line is two SDRAM pages. The
frame takes 6 MiB and the header sits at ``s * 8 MiB + 6 MiB``. In SDRAM word
addresses (byte address / 4) the line starts at ``s << 21 | y << 10`` and the
header at ``s << 21 | 0x180000``.

.. list-table::
   :header-rows: 1

   * - Header word
     - Bits
     - Content
   * - 0
     - 31
     - valid, set when all ``HEIGHT`` lines were written without a loss or an
       overflow
   * -
     - 30
     - loss, set when the captured channel was in reset or sent a blank
       active line during the frame
   * -
     - 1 to 0
     - channel
   * - 1
     - 31 to 0
     - frame number, counted from 0 at the first frame after the capture is
       enabled or its channel changes
   * - 2
     - 31 to 16, 15 to 0
     - applied ``T`` of the long and the short exposure
   * - 3
     - 10 to 0
     - lines written (1,536 for a complete frame)

At each frame start the ring writes all four header words with valid and loss
clear and the line count 0, so a host that reads the slot while it changes
sees it as not valid. At the frame end it writes words 3, 2 and 0 again, in
that order, with the final count, pair and flags. A frame that is stopped
early (a channel change, ``CAP_CTRL.enable`` cleared, ``rst_sdr``) gets no
end header and stays not valid.

``CAP_VALID`` bit ``s`` is cleared at the frame start of slot ``s`` and set
only when the final word 0 of a valid frame has been written into the SDRAM
(see Status after the writes). A host that sees the bit can therefore read
the header and the frame at once.

The SDRAM address of a byte address ``A`` is column ``A[10:2]``, bank
``A[12:11]`` and row ``A[25:13]``. Consecutive pages therefore fall in
different banks, which lets the controller open the next row while the last
one is still in use.


Trigger and freeze
------------------

``trigger_in`` passes a two-flop synchronizer and a filter. The filter fires
once in the cycle where the synchronized input has been high for
``TRIG_FILTER`` consecutive clk_pix cycles (0 acts as 1) and fires again only
after the input has been low. Writing 1 to ``CAP_CTRL.trigger`` has the same
effect as a filtered edge.

.. list-table::
   :header-rows: 1

   * - State
     - Frames written
     - A trigger
     - Next state
   * - off
     - none
     - is ignored
     - armed at the next frame start once ``CAP_CTRL.enable`` is set
   * - armed
     - every frame
     - starts the countdown and records its slot and frame number in
       ``TRIG_INFO``
     - counting
   * - counting
     - every frame
     - is latched and counted
     - frozen at the frame start after ``POST_FRAMES`` further frames
   * - frozen
     - none
     - is latched and counted
     - armed when the host writes 1 to ``CAP_CTRL.arm``

The trigger frame is the one whose start came last before the trigger. A
trigger or an arm in the same clk_pix cycle as a frame start is taken one
cycle later, so the frame just started counts as the earlier one. After
it, ``POST_FRAMES`` (0 to 7) further frames are written and the ring freezes at
the next frame start. The ring then holds the trigger frame, the
``POST_FRAMES`` frames after it and ``7 - POST_FRAMES`` frames before it. For
example, with ``POST_FRAMES = 3`` and a trigger during frame 100, frames 96 to
103 are kept and frame 104 is not written. ``CAP_STATUS`` shows the ring
frozen and ``irq_frozen`` (the frozen bit of ``IRQ_STATUS``) pulses only once
the last frame's end header and every word before it are in the SDRAM (see
Status after the writes). Until then the state reads as counting.
``POST_FRAMES`` is taken when the countdown starts, so a later write changes
only the next countdown.

The countdown counts the frame starts of the channel's scheduler, not the
sensor's frames. A sensor lost during the countdown therefore does not stop
it, and its missing frames are written as far as they get with loss set and
valid clear. The freeze comes on time and the frames before the loss survive.

A trigger while counting or frozen sets ``CAP_STATUS.latched`` and adds one to
``TRIG_COUNT``, which saturates at 65,535 and is cleared by any write. A
trigger in the same cycle as that write leaves the count at 1.

``CAP_CTRL.arm`` acts only while ``CAP_STATUS`` shows the ring frozen, so an
arm in the moments before that acts as one while counting. With no trigger
latched the ring goes back to armed and writes again from the next frame
start. With a trigger latched, the countdown starts at once, with the frame
then in progress as the trigger frame, and the latch clears. That frame was not written,
because the ring was frozen at its start, so the ring that freezes next holds
the ``POST_FRAMES`` frames after it and older frames in the other slots. Their
headers tell the frames apart.

An arm and a trigger in the same clk_pix cycle are taken in that order. This
happens with ``arm`` and ``trigger`` set in one ``CAP_CTRL`` write, or with a
filtered pin edge in the cycle of an arm. The trigger waits one cycle and then
acts on the state that the arm left. A frozen ring with no trigger latched
therefore goes to armed and at once to counting, with the frame in progress as
the trigger frame, as for a re-arm with a latched trigger. If a trigger was
already latched, the arm starts the countdown from it, and the new trigger is
latched and counted. A host trigger and a pin trigger in the same cycle count
as one trigger, and so does a trigger that arrives while an earlier one is
still waiting behind a frame start or an arm (two cycles at most).

``arm`` and ``trigger`` read back as 0. A host can therefore change
``POST_FRAMES`` by a read-modify-write of ``CAP_CTRL`` without re-arming a
ring that froze in the meantime. ``CAP_CTRL`` and ``TRIG_FILTER`` are
registers of the capture unit, not copies published by ``host_regs``. They act
from the cycle after the write, and ``REG_HOLD`` does not hold them.

Frame numbers advance at every frame start of the channel while the capture
is enabled, written or not, and ``CAP_FRAME`` shows the number of the frame in
progress. After a channel change or an enable it keeps its last value until
the new run's frame 0 starts. Only the number 0 of a new run waits for a frame
that is written. A frozen ring therefore keeps counting, and the slot of every
frame is its number mod 8.


Channel change and enable
-------------------------

When the ring is armed or off, a write that changes ``CAP_CTRL.channel`` stops
the capture of the old channel at once, and its frame in progress is left not
valid. The ring clears ``CAP_VALID`` and writes all four words of all eight
headers with zero. The new channel's frames are then numbered from 0 and
written from slot 0 at its next frame start. If the host writes the channel
again before that, the last value wins. ``CAP_CTRL.channel`` reads back the
value written.

While the ring is counting or frozen, the change waits and
``CAP_STATUS.change_pending`` is set. It takes effect when the host re-arms.
If a trigger is latched at that point, its
countdown starts at the new channel's first frame, which becomes the trigger
frame, so a frozen ring never mixes the two channels. A trigger while armed
before the first frame of a new channel is handled the same way.

Clearing ``CAP_CTRL.enable`` stops the capture at once from any state and
clears the latch. The ring and ``CAP_VALID`` keep their contents. The next
enable clears all eight headers at its first frame start and numbers the
frames from 0 again.


Frame write FIFO
----------------

The FIFO holds 512 entries of 36 bits in one EBR (512 x 36 mode). It is
written in clk_pix and read in clk_sdr, with Gray pointers through
``cdc_gray_sync``. Each entry carries a tag in bits 35 to 32.

.. list-table::
   :header-rows: 1

   * - Tag
     - Entry
     - Bits 31 to 0
   * - 0x1
     - pixel word
     - two pixels, written at the pixel address, which then steps by one
   * - 0x2
     - pixel address
     - word address of a line start in bits 23 to 0
   * - 0x3
     - header address
     - word address of a slot header in bits 23 to 0
   * - 0x4 + ``i``
     - header word ``i``
     - the word, written at the header address plus ``i``

The two address streams let header words fall between the pixel words of a
line, because a header job takes the cycles that the pixels leave free. The
pixel path has priority and never waits. It issues a pixel address on the
first pixel of a line and a word on every odd pixel, which leaves every even
pixel cycle to the header jobs. The jobs run one at a time, a frame end (four
entries) first, then a clear of all eight headers (40 entries), then a frame
start (five entries). That order keeps an old frame's final header ahead of
the clear that follows it, and the clear ahead of the next frame's header.
At a frame start the end and start headers enter the FIFO before the first
pixel of line 0 as long as the merge latency (``MERGE_LAT`` = 28 clk_pix)
exceeds about eleven cycles. If it did not, the first pixel words would go
ahead of the start header, which the host would still detect by the header
check described below.

During active pixels the FIFO fills at 52.8 M words/s (0.44 words per
clk_sdr cycle), and the controller empties it at up to one word per cycle
whenever it has the bus. ``wr_urgent`` is asserted while 256 or more entries
wait, and below that mark the prefetch refills at priority 5 go ahead of the
writes, so the FIFO can reach half full by design. The bound therefore starts
at 256 and adds what arrives while the writes are kept off the bus after the
mark is passed.

Once ``wr_urgent`` is asserted, only three things can hold the writes off. A
refill whose READ is already out runs to its end, and a first refill may cut
the burst once, each costing up to 83 cycles from the last word before it to
the first word after it (81 from the command sequence and two for the
registered request choice). A refresh with the write row open costs 19, and
two page changes 4. That is 189 cycles, in which 83 words arrive. The next
first refill can pass only 256 cycles after the READ of the one before, and
in those 256 cycles the writes have the bus for at least 256 - 83 - 19 - 2 =
152 cycles and remove 152 entries while 113 arrive, so every later period
lowers the level. On top of the 339 entries come the read pointer seen three
clk_pix late (1.5), three entries in the writer, four clk_sdr of lag on
``wr_urgent`` (2), a pixel address entry (1) and one frame end and start
header job (9). The bound is 356 entries, and we take 360. ``fifo_peak``
holds the highest occupancy that the write side has seen since ``rst_sdr``,
and a test that checks the FIFO should compare it against 360.

The bound assumes that a clear of all eight headers (40 entries) does not run
while pixel words are written, because every header address then breaks the
write burst and costs a page change of its own.

If a pixel entry finds the FIFO full, the rest of the frame is dropped, its
slot stays not valid, ``CAP_STATUS.overflow`` is set and ``irq_error`` pulses
once. A header job that finds the FIFO full waits.


Write sequencer
---------------

``cap_writer`` reads the EBR into a register before it decodes anything,
because the EBR's clock-to-out leaves no room for logic at 160 MHz. The entry
then passes one output stage, where a word waits for ``wr_ready`` and an
address entry stays for one cycle. An entry counts as read for the write
side only when it leaves that stage, so the read pointer crossing to clk_pix
moves at most one step per clk_sdr cycle. A run of pixel words goes out at
one word per cycle, and the pixel address adds one per word, so
``sdram_ctrl`` sees consecutive addresses and continues its burst.

``cap_writer`` also asserts ``wr_urgent`` when words have waited 1,024
clk_sdr (8.5 us) with none written, and keeps it until nothing waits in the
FIFO, the writer or the controller. Below the half-full mark a host stream's
refills go ahead of the writes, and every flush starts the prefetch FIFO's
fill again (about 700 clk_sdr of refills), so a host that flushes more often
than that could otherwise hold a frame's last words, and with them the
status of the next section, for as long as it keeps reading. Under this rule
a poll that arrives while the stalled words are written may underrun, as
under the half-full mark.


Controller
----------

``sdram_ctrl`` serves one request at a time in this order of priority. A
refresh whose PRECHARGE ALL is out always completes before a write, and
whose AUTO REFRESH is out before anything. Its command sequencing, bank and
row handling and I/O timing are described in ``sdram.rst``.

.. list-table::
   :header-rows: 1

   * - Priority
     - Request
     - When
   * - 1
     - refresh
     - seven refreshes postponed, after a first refill that is already due,
       which then reads only four words
   * - 2
     - first refill of a host stream read
     - after a read command's flush, cutting a capture write burst at once,
       but while ``wr_urgent`` is asserted only if the last first refill
       issued its READ at least 256 clk_sdr earlier (otherwise it waits at
       priority 5)
   * - 3
     - refresh
     - four or more postponed, or its PRECHARGE ALL already out
   * - 4
     - capture write
     - write FIFO at least half full, or words stalled for 1,024 cycles
       (``wr_urgent``)
   * - 5
     - prefetch refill (64 words)
     - at least 64 words free in the prefetch FIFO, and ``wr_urgent`` low
   * - 6
     - capture write
     - write FIFO not empty
   * - 7
     - refresh
     - one or more postponed

A capture write burst runs until the FIFO is empty, the page ends or a
request of higher priority arrives.

A counter adds one postponed refresh every 936 clk_sdr cycles, which gives
8,192 refreshes in 63.9 ms, so that a row stays within 64 ms with seven
postponed (SDRAM controller page, Refresh). The device is assumed to allow eight postponed
refreshes, and priority 1 keeps one of them in reserve. The first refill of a
read goes ahead of a due refresh, which keeps the stream read within its
dummy clocks. A host that sends read commands back to back for more than
about 55 us will meet priority 1. The forced refresh then waits for one
first refill of four words and has its PRECHARGE ALL out before the port can
flush again, so that read and the next stay within their dummy clocks as
well (SDRAM controller page, Refresh). A longer read that starts then while
``wr_urgent`` is asserted underruns after its fourth word, because its next
refill is at priority 5.

Back-to-back short reads (a header poll of two words every 0.77 us, or
one-word reads every 0.6 us) would otherwise starve the writes, because
every first refill cuts the burst. With the 256-cycle spacing, a poll that
arrives while the FIFO is half full and less than 256 cycles after the last
served one waits behind the writes and underruns. The host sees
``CAP_STATUS.underrun`` and reads again. The poll runs are listed with the
controller results in ``sdram.rst``. An underrun reported by the port
(``underrun``) sets ``CAP_STATUS.underrun`` and pulses ``irq_error``.


Reset
-----

``rst_sdr`` holds the controller and the clk_sdr side of the FIFO, and
``rst_sdr_pix``, from the same source, holds the clk_pix side, which then
refuses every entry. In the ring it stops the frame in progress, drops the
header jobs, clears ``CAP_VALID`` and returns a counting or frozen ring to
armed with the latch cleared. A channel change that was waiting then takes
effect, and the new channel's frames are numbered from 0. Otherwise
``TRIG_COUNT`` and the frame numbering are kept.

``sdram_ctrl`` holds DQM high in reset, closes every row and keeps the SDRAM
refreshed, and runs its start-up sequence again after the release
(``sdram.rst``, Reset after start-up). Its ``ready`` reaches clk_pix through
``cdc_sync_bit``. The SDRAM content survived, so the ring clears all eight
headers first, or the host would take old frames as valid, and sets
``CAP_STATUS.ready`` when the clear has entered the FIFO. Capture resumes at
the channel's first frame start after ``ready`` with an empty ring. A frame
start that comes while the clear is still running is written after it.


Status after the writes
-----------------------

A slot's valid bit and the frozen state tell the host that it may read, so
both are set only after the words they cover are in the SDRAM. ``sdram_ctrl``
pulses ``wr_done`` for every word it writes, one clk_sdr after it takes the
word from its skid buffer, which is one cycle before the word is on the pins.
``cap_fifo`` counts these pulses in an 11-bit Gray count that crosses to
clk_pix, and ``cap_ring`` counts every word entry it pushes (pixel words and
header words, not the address entries). When the final word 0 of a valid
frame enters the FIFO, the ring keeps its own count as the slot's mark, and
the valid bit is set once the written count has reached the mark. At the
freeze the ring waits until the end header of the last frame has entered the
FIFO, keeps its count then as the freeze mark, and shows the ring frozen and
pulses ``irq_frozen`` once the written count reaches that. The FIFO, the
writer and the controller keep the order of the words, so a reached mark
means that every earlier word is written too.

The count has 11 bits because up to 514 words can wait between the ring and
the SDRAM (512 in the FIFO and the writer, two in the skid buffer), and a
mark must never look reached while its word still waits. The synchronizer
and the registers behind it add at least four clk_pix, so a bit always rises
after the WRITE or the burst beat of its word has reached the pins.

We chose to hold the status back rather than to let reads return the waiting
words. A read that returns them would need the stream address compared with
every word in the FIFO, the writer and the skid buffer, or a refill that
waits for the writes, and both would put logic into the controller's request
choice, which limits clk_sdr. Holding the status costs a counter and one
more Gray crossing, and it delays the bits only while words wait. The last
frame normally ends at its first blank line, so nothing waits at the freeze
and the frozen state shows 8 clk_pix after the freeze frame start in the
top-level cases, three clk_pix later than before. Under host reads the stall
rule of the write sequencer bounds the wait.

``CAP_STATUS.ready`` still follows the header clear entering the FIFO. The
ring is empty at that point, and the host reads no slot on that bit alone.


Host reads and capture writes
-----------------------------

A host read and a capture write to the same words are served in the order of
the table above, one burst at a time. Each word read returns its value from
before or after the write, and the order is free. The header shows which.
Before and after reading a slot the host reads header words 0 and 1, and the
slot holds one frame if both reads show valid and the same frame number.

A frozen ring takes no writes, and ``CAP_STATUS`` shows it frozen only once
its last words are written, so reads of it are always consistent. An armed
ring cannot be read whole. The slot of frame ``f`` completes 32.0 ms into its
frame and the start header of frame ``f + 8`` rewrites it 234.7 ms later,
while reading 6 MiB at 24 MB/s takes 262.1 ms, so even a read that starts at
completion finds the header changed. The host must freeze the ring first, by
a trigger or ``CAP_CTRL.trigger``.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
   * - FIFO write pointer
     - clk_pix
     - clk_sdr
     - ``cdc_gray_sync``, 10 bits
   * - FIFO read pointer (entries handed on)
     - clk_sdr
     - clk_pix
     - ``cdc_gray_sync``, 10 bits
   * - words written (``wr_done`` count)
     - clk_sdr
     - clk_pix
     - ``cdc_gray_sync``, 11 bits
   * - ``sdram_ctrl`` ``ready``
     - clk_sdr
     - clk_pix
     - ``cdc_sync_bit``
   * - ``trigger_in``
     - pin
     - clk_pix
     - ``cdc_sync_bit`` and the filter

No other signal crosses. The pointers and the written count step once per
source cycle at most, so their routed skew must stay below 8.3 ns, the
clk_sdr period.


Tests
-----

The unit tests are in ``tests/unit/capture`` and ``tests/unit/sdram``, and
the cases through the pins are the top-level host cases (test plan). Their
state on 2026-12-21 is in the last column.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
     - Status
   * - ring capture
     - a full ring at full line length read back over QSPI, each pixel
       against the model's U5.11 frames, and each header
     - short frames: run, passes (unit ring case, top-level case capture with a whole frame read over QSPI); full size: started, not run to the end (``runs/capture-full``)
   * - post frames
     - triggers with ``POST_FRAMES`` of 0, 3 and 7 keep the frames
       given above
     - run, passes (unit ring and latched cases with 3, 0 and 7)
   * - latched trigger
     - triggers while counting and while frozen are latched and counted, and
       a re-arm with a latched trigger starts the countdown (R8)
     - run, passes (unit latched case, top-level capture)
   * - channel change
     - a change while armed clears all valid bits and the new channel starts
       in slot 0, and a change while counting or frozen waits for the re-arm
       (R8, R14)
     - run, passes (unit channel case, top-level capture)
   * - loss in countdown
     - the captured sensor lost during the countdown, the ring freezes on
       time, and the missing frames have loss set and valid clear (R14)
     - run, passes (unit loss case, top-level capture_loss)
   * - reset in burst
     - ``rst_sdr`` in mid-burst and in mid-refresh against an SDRAM model that
       flags illegal commands and timing, then capture and read-back, with a
       capture word and a host read in the first cycle after release (R4)
     - run, passes (unit reset case, top-level capture_reset); mid-refresh only in ``tests/unit/sdram``
   * - reset in read
     - ``rst_sdr`` during a host stream read reports an underrun, and the next
       read is correct
     - run, passes (top-level capture_reset)
   * - refresh
     - the SDRAM model sees 8,192 refreshes in every 64 ms under full capture
       and read load, with at most eight postponed
     - run, passes (``tests/unit/sdram`` ``retention`` and ``retention_polls``, 66 ms each, with a check of every row against 64 ms; smallest row margins 11,286 and 6,652 clk_sdr)
   * - read meets write
     - a host stream read of the slot being written, where the header check
       must report the mix
     - run, passes (unit ``overlap`` case: every word is of the old or the new frame, and the headers before and after differ)
   * - FIFO occupancy
     - ``fifo_peak`` at most 360 (the bound above), at full line length with
       continuous host reads
     - run, passes: every capture unit case asserts 360, peaks up to 298 with back-to-back header polls (``polls``, ``line_polls``); at the top level (``capture_overflow``, commit be76b49) one-word reads back to back peak at 295 and reads cut after the address at 280, with no overflow
   * - dummy cycles
     - a stream read that meets a refresh in progress returns correct data
       after 14 dummy clocks
     - run against a refill source with the worst case of 18 clk_sdr (``tests/unit/host``), and at the top level (``stream_refresh``, commit be76b49): 21 of 77 stream reads met an AUTO REFRESH in their dummy clocks, every first word on time with at least 55.1 ns to spare
   * - status after the writes
     - every ``CAP_VALID`` rise and the frozen state find their header
       words in the SDRAM, with the writes held over a freeze and with a
       host flushing the stream every 300 clk_sdr
     - run on 2026-12-22, passes (unit ``tail`` case, and a monitor in every
       capture unit case): with the writes held the freeze showed 251 clk_pix after they
       were let go, and under the flushes 8 clk_pix after the freeze frame
       start. The planted faults (valid bit or frozen state that does not
       wait, no stall rule) are caught
   * - freeze read
     - a host that sends stream reads and ``CAP_STATUS`` reads in turn from
       four lines before the end of the trigger frame reads the trigger
       slot's header and last line in its first commands after the freeze
       shows, bit-exact with the model
     - run on 2026-12-22, passes (top-level ``freeze_read``, RTL of commit
       161a068). The final
       header was in the SDRAM 12.6 us after the last active line, and the
       freeze showed 8 clk_pix after its frame start. With the capture RTL
       of release commit d6dec6b the header read back as the start header
       (``00000000 00000001 03000016 00000000``) and all 128 words of the
       last line were old. Reading the slot at the end of the trigger frame
       without waiting (``+host_fault=early``) fails the same way
