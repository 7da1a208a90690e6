filefish-hdr SDRAM controller
=============================

``sdram_ctrl`` runs the 64 MB SDR SDRAM in clk_sdr (120 MHz) for the capture
unit. It takes the capture write stream, refills the host's prefetch FIFO
from the SDRAM and keeps the refresh going. Every cycle it picks one request
in the priority order of the capture controller (see the capture
specification), one cycle ahead and from a register, and issues the next
command that request needs. A row stays
open after its burst, so a write burst that continues where the last one
stopped needs no ACTIVE, and late in a write page the row of the next page is
opened in the next bank while the burst runs. The unit consists of
``rtl/sdram_ctrl.sv`` and ``rtl/sd_pin_reg.sv``, the pin register.

Every pin is driven from a register in its I/O cell and the read data is
taken in the input register of its I/O cell, so the I/O timing depends on the
device and the board and not on placement. A command travels three stages. It
is chosen in the decision cycle, held for one cycle in a fabric register near
the logic and copied into the I/O register, which drives the pin from the
second clock edge after the decision. The fabric stage is there because the
I/O cells along the top edge are up to 2 ns of routing away from the logic.
Without it the probe build below reached 117.6 MHz, short of 120 MHz.


Timing parameters
-----------------

All figures in clk_sdr cycles come from one table of nanosecond values in
``sdram_ctrl.sv``, rounded up to whole cycles of 8.333 ns. The part is not
chosen yet, so every figure is assumed. The SDRAM model must check these
same numbers.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - clk_sdr cycles
     - Source
   * - ``tRCD``
     - 18 ns
     - 3
     - budgets page
   * - ``tRP``
     - 18 ns
     - 3
     - budgets page
   * - ``tWR``
     - two clocks
     - 2
     - budgets page
   * - CAS latency
     - 3
     - 3
     - budgets page
   * - ``tRFC``
     - 66 ns
     - 8
     - budgets page
   * - ``tRAS`` minimum
     - 42 ns
     - 6
     - assumed here
   * - ``tRAS`` maximum
     - 100 us
     - 12,000
     - assumed here
   * - ``tRC``
     - 60 ns
     - 8
     - assumed here
   * - ``tRRD``
     - 12 ns
     - 2
     - assumed here
   * - ``tMRD``
     - two clocks
     - 2
     - assumed here
   * - refresh
     - 8,192 in 64 ms
     - one per 936
     - budgets page, at most eight postponed

The dummy-clock table of the host port used 25 ns for ``tRCD``, which is the
same three cycles. The cycle counts are what the controller enforces, so a
part with ``tRCD`` up to 25 ns needs no change.

The module checks at elaboration that ``tRC`` is at most ``tRAS`` plus
``tRP``, that every wait is at least two cycles and that ``tRCD``, ``tRAS``
and ``tRC`` are at least three, which the command rules below rely on. It also checks the ``tRAS`` maximum against the refresh
interval (see Refresh).


Address map and mode
--------------------

A word address ``W`` maps to column ``W[8:0]``, bank ``W[10:9]`` and row
``W[23:11]``, so consecutive pages fall in consecutive banks. The mode
register is set to 0x037: burst length full page, sequential, CAS latency 3,
and programmed bursts for writes as well as reads.

We keep full-page bursts because they leave the command bus free while a
burst runs. A write stream then goes out as one WRITE followed by NOPs, and
the NOP slots carry the PRECHARGE and ACTIVE that open the next page's row in
the next bank. With a burst length of 1 every word would need its own WRITE,
and the next row could only be opened in a gap. Full-page bursts also decide
two rules that follow. A burst never ends by itself, so a read is always
stopped by a BURST TERMINATE, and during a gap in a write stream DQM is held
high because the burst goes on writing.


Write bursts
------------

The controller holds the write stream in a two-entry skid buffer, so
``wr_ready`` depends only on registers and on ``rst_sdr``. When a word enters
the buffer it is marked if its address is one above the word before it. A
word is written in the cycle it is taken, with DQM low and the data on the
pins in the same cycle as its command. The first word of a burst goes out
with a WRITE to its column. A marked word that follows a word taken in the
cycle before goes out on a NOP, as the continuation of the burst. Any cycle
without a word has DQM high, and the next word starts a new burst with its
own WRITE. That WRITE comes one cycle after the word has become the head
of the buffer, because the row flags of a new head word are registered (see
Command rules), so a gap costs one cycle more than its length.

The burst ends at a page end, because column 511 is never continued, and the
word at column 0 of the next page starts a new burst in the next bank. When
the head word of the buffer is at column 448 or above, a free command slot
is used to open the next page's row. If that bank holds another row it is
precharged first. With a backlog of 2,048 consecutive words in the
testbench, the controller took all four pages in 2,057 cycles, about two
cycles per page change.

A burst also ends when a request of higher priority arrives. The rows stay
open, and the next write reopens only what the other request closed.

``wr_done`` pulses once for every word written, one cycle after the word was
taken from the skid buffer. It is the registered take that the row flags
already use (``head_taken``), so it adds no logic. The word's beat reaches
the pins one cycle after the pulse. A word taken in a reset cycle or in the
cycle before one goes out with DQM high and is not written, although it gets
its pulse. The capture unit resets its count of written words with the same
``rst_sdr``, so those pulses are never counted as writes.


Host refills
------------

The first ``st_flush`` seen while ``ready`` starts the stream at
``st_flush_addr``. Whenever ``st_free`` shows room for 64 words beyond those
already requested, the controller reads the next 64 words, or fewer up to
the end of the page, because a full-page burst would wrap within its row. The first refill after a flush has priority 2 and the others priority 5.
While seven or more refreshes are postponed, a first refill reads only four
words (see Refresh).
While ``wr_urgent`` is asserted, priority 5 is not served at all, and a first
refill passes the writes only if the last first refill issued its READ at
least ``CUT_SPACING`` = 256 cycles earlier. Otherwise it waits at priority 5
and that host read underruns. The write FIFO bound that follows is derived in
the capture specification (360 entries).

A refill is one READ and, 64 cycles later, a BURST TERMINATE, which ends the
data CAS latency minus one cycles after it. DQM is low from the READ to the
TERMINATE, because it masks read data two cycles later. Once its READ is
out, a refill is cut only by a new flush.

Read data reach the input registers ``CAPTURE_DELAY`` = 6 cycles after the
READ was chosen. These are two cycles to the pin, the CAS latency and one more
cycle set by the I/O budget below. A pipe of valid bits marks these words and
gives ``st_we`` together with ``st_wdata``, which is the input register
itself.

The controller counts the words it has requested and not yet written to the
FIFO, and a written word leaves that count two cycles after its ``st_we``.
That allows ``st_free`` to lag ``st_we`` by up to two cycles.

A new ``st_flush`` cuts a refill at once. The controller issues BURST
TERMINATE in the flush cycle, clears the valid pipe, the request count and
the registered ``st_we``, and blocks ``st_we`` during the flush cycle itself,
so no word of the cut refill reaches the FIFO after the flush. A flush while
``ready`` is low is ignored, as the interface requires.


Bus turnaround
--------------

The bus enable ``dq_oe`` reaches the pads through the fabric and the top
level's inverter. In the probe build that path took 2.87 ns from the clock
(``posedge clk_sdr -> <async>``), and up to 3.30 ns in earlier runs of the
same probe, against no routing at all for the data in the I/O registers. The bus is therefore driven whenever no read is in flight,
and after a read it is turned on one cycle before the first write word can
use it.

After a BURST TERMINATE the SDRAM may drive the last word until ``tHZ``
after the clock edge CAS latency cycles later. Counted from the TERMINATE on
the pins, the enable comes five cycles later and the first write word six. A
READ turns the enable off on the pins together with the READ, and the SDRAM
starts driving two cycles later at the earliest.


Refresh
-------

A counter adds one postponed refresh every ``REFRESH_INTERVAL`` cycles and
every refresh takes one away. ``refresh_debt`` shows the count, which
saturates at 15 so that an overrun stays visible. The priority table of the
capture specification uses it at three levels: seven or more (priority 1),
four or more (priority 3) and one or more (priority 7). A refresh closes all
open rows with PRECHARGE ALL, waits ``tRP`` and issues AUTO REFRESH.

Against writes a refresh is committed once its PRECHARGE ALL is out. Without
that rule a priority-7 refresh and a slow write stream could take turns, each
arriving word reopening its row and the refresh closing it again. Against the
first refill of a stream read it is committed only from its AUTO REFRESH. A
flush that arrives while the refresh waits for ``tWR`` or ``tRP`` takes the
bus, and the refresh goes on after the refill. No AUTO REFRESH starts in a
flush cycle or while a first refill is due and allowed to pass, so a stream
read meets at most one refresh, and only one whose AUTO REFRESH is already
out.

The same holds at seven postponed (priority 1), with one change. The refresh
still lets a first refill that is due go first, but that refill reads only
four words, and from its READ until the AUTO REFRESH the refresh goes ahead
of every first refill (``refresh_yielded``). We rely on the host port's
command timing here. A first refill's READ goes out at most 12 cycles after
its flush (the worst case of 18 in Latencies less ``CAPTURE_DELAY``), the
TERMINATE four cycles later and PRECHARGE ALL two cycles after that, so the
refresh has its PRECHARGE ALL out at most 18 cycles after the flush. The port
hands a stream read over on its last address edge, eight clocks after chip
select falls, and chip select stays high for at least one clock between
commands, so two flushes are at least nine clocks (187.5 ns, 22.5 clk_sdr)
apart, even when the host cuts a read in its dummy clocks. The next flush
comes at least 22 cycles after the first and finds PRECHARGE ALL out for at
least four cycles. Its first word follows that PRECHARGE ALL by ``tRP``,
``tRFC``, ``tRCD`` and ``CAPTURE_DELAY`` (20 cycles), which is at most 16
cycles after the flush. A read that keeps chip select low through its dummy
clocks comes at least 57 cycles after the one before, and by then the
refresh is over.

Two simpler rules fail. If the urgent refresh takes the bus from a first
refill whose ACTIVE is out, the refill waits for ``tRAS``, PRECHARGE ALL,
``tRP`` and ``tRFC`` and then opens its row again, and its first word came
31 cycles after the flush against the 22 that the host port allows (see
Results). If the urgent refresh waits for every first refill, back-to-back
host reads hold it off without end. A short refill of 16 words passed
``stream_refresh_urgent`` too, but its PRECHARGE ALL comes up to 30 cycles
after the flush, so a read that follows a cut read meets the whole refresh
and takes 22 cycles, the full allowance.

After the urgent refresh the refreshes still owed above three follow at
priority 3, 8 cycles apart, and the stream's next refill waits for them. Its
first word can therefore come 62 cycles after the flush (four AUTO REFRESH
from cycle 21, then ``tRFC``, ``tRCD`` and ``CAPTURE_DELAY``). The four words
last the host 80 cycles from the first one, which is due by cycle 22, so a
longer read keeps 40 cycles in hand. While ``wr_urgent`` is asserted,
refills at priority 5 wait for the writes, and a longer read that starts at
seven postponed then underruns after its fourth word instead of after its
first 64.

Every refresh leaves all rows closed and priority 1 forces one within seven
intervals. It can still wait for a refill that is running (65 cycles) and
one short refill (18 cycles from its flush to PRECHARGE ALL), so a row is
never open for longer than 7 x 936 + 83 = 6,635 cycles (55 us), which is
well below the ``tRAS`` maximum of 12,000. A reset closes every row within a
few cycles (see Initialization and reset), so it never adds to this.

The interval is 936 cycles and not the 937.5 of 64 ms / 8,192. The SDRAM
refreshes its rows in turn, so every row must see its next refresh within
64 ms (7,680,000 cycles) even while seven refreshes are postponed. At 936
cycles the 8,192 refreshes take 7,667,712 cycles, which leaves 12,288 cycles
for the 6,552 that seven postponed refreshes can shift a row and the 83 that
priority 1 can wait. At 937 the
slack was 4,096 cycles, and the controller's unit testbench saw a row 1,541
cycles past 64 ms when host reads held the debt at seven.

The refresh count is held at 0 until the power-up wait ends, so the first
refresh is due one interval after the wait. From then on the count runs
through every reset, and so does the refresh itself. The two AUTO REFRESH of
the sequence after a release are not counted, because the SDRAM does not
need them (see Initialization and reset).


Command rules
-------------

The request is chosen in the cycle before from the registered state and
held in a register, so the priority chain is not in the command path. The
register holds one flag per request (refresh, refill and write), and a flag
is set only while ``ready`` is high and no read burst runs. Both can change
only in the cycle after a command, where the guard below holds back every
request anyway, so the flags never act on a stale ``ready`` or ``reading``.
The branch of the command choice then checks again that its request is
valid in the cycle itself (a write needs a head word, a refill needs room
and no flush). A flush is taken as a first refill in its own cycle, which
keeps the flush latency of the old choice. The cost is one cycle at each
change of request.

The bank state (open row per bank) and the timers follow the issued commands
one cycle late. The choice registers decoded copies of each command (ACTIVE
and PRECHARGE as one bit per bank, AUTO REFRESH, MODE REGISTER SET and BURST
TERMINATE), so the update logic starts from flops and not from a decode of
the command pins. For each of the three possible targets (the head word of
the write buffer, the stream address and the next page) four flags are
registered, computed from the next bank state so that they are as recent as
the bank state itself:

.. list-table::
   :header-rows: 1

   * - Flag
     - Meaning
   * - ``*_hit``
     - the target's bank is open on the target's row
   * - ``*_open``
     - the target's bank is open
   * - ``*_hit_go``
     - the request of the target is chosen and its READ or WRITE may go out
       (``tRCD``, and for a write the bus turnaround)
   * - ``*_miss_go``
     - the request is chosen and its PRECHARGE (bank open, ``tRAS`` and
       ``tWR``) or ACTIVE (bank idle, ``tRP``, ``tRC``, ``tRFC``, ``tMRD``
       and ``tRRD``) may go out

The next page has no ``ahead_hit_go``, because it never gets a WRITE of its
own. The write flags also include a valid head word. They are used only when
the head did not move, and then that has not changed either. With the
request folded into the flags, each branch of the choice adds only the guard
and the moves below, and the command, bank and address are formed from
exclusive one-bit intents. Bank and address are selected without the NOP
cases, because they matter only with a command. For the stream the flags
follow a flush address at once.

The row hit compares the target row with the open row of the target's bank
as it stands, so it misses an ACTIVE issued in the cycle before. That bank
has no permission at all in the next cycle, because ``tRCD``, ``tRAS`` and
``tRC`` are each three cycles or more, so the stale hit can never let a
command out. It saves a second compare against the issued row. The write
buffer's head is a register of its own for the same reason. Three rules keep
the late copies safe:

* The cycle after a command carries no other command. Continuation words and
  the TERMINATE of a refill are still allowed.
* A bank is not precharged in the cycle after one of its words.
* The flags of a target are used only when its target has not moved since
  the cycle before. The next-page target also holds while the head moves
  within its page, because its page is then the same.

Each wait of two or more cycles is loaded one cycle late with the wait minus
two, so the commands keep the exact spacing of the table above. Each
permission is written as the timer's next value being zero, which is the
load value when a command loads the timer and the running count otherwise.
The rules cost one cycle at a page change and after a TERMINATE. A write
that follows the cycle in which the head word arrived waits one cycle for
the flags.

The present form of the flags came from the out-of-context timing of the
capture unit at 160 MHz (see Results). It issues the same command in every
cycle as the form before it, which decoded the command pins and kept the
request, ``ready`` and ``reading`` apart from the flags, with the same bank
and address wherever the command uses them and the same DQM, write data and
``st_we``.


Initialization and reset
------------------------

Before the first clock edge the pin registers and the fabric stage in front
of them hold their power-up values, which are NOP on ``sdram_ras_n``,
``sdram_cas_n`` and ``sdram_we_n`` and 1111 on ``sdram_dqm``. In the fabric
version these are initial values equal to the reset values, and Yosys maps
them to ``TRELLIS_FF`` cells with ``REGSET`` SET (``GSR`` DISABLED). In the
I/O version the bits with a reset value of 1 are ``OFS1P3JX`` (synchronous
preset), which comes up set, and the others ``OFS1P3IX``. ``sdram_cke`` is
tied high and ``sdram_cs_n`` low, so they need no register.

The SDRAM needs its power-up wait only once, after its supply and clock
have come up, and the FPGA is configured well after that. The controller
therefore waits ``INIT_WAIT`` cycles (24,000, 200 us) with NOPs only after
the first release following configuration. The flag that selects the long
wait (``cold``) is set by its initial value alone and cleared when that wait
is over, so a ``rst_sys_sdr`` during the wait starts it again in full. While
``cold`` is set, the bank state, the timers, the refresh count and the
command stage are held cleared and the command pins carry NOP with
``sdram_cs_n`` low and ``sdram_cke`` high.

After the wait the controller issues PRECHARGE ALL, two AUTO REFRESH and
MODE REGISTER SET, spaced by ``tRP``, ``tRFC`` and ``tRFC``, and raises
``ready`` one cycle after MODE REGISTER SET. ACTIVE and AUTO REFRESH then
wait ``tMRD``. In the testbench ``ready`` came ``INIT_WAIT`` + 20 cycles
after the first release of ``rst_sys``.

Reset after start-up
~~~~~~~~~~~~~~~~~~~~

A reset can come at any time and last any time. ``rst_sdr`` follows the
host's capture reset, and both ``rst_sdr`` and ``rst_sys_sdr`` follow
``rst_n`` from the board, which the board can hold for milliseconds. The
rule is that the SDRAM sees the same command rules in a reset as outside
one: no row stays open past the ``tRAS`` maximum, and AUTO REFRESH keeps its
normal rate. The reset therefore ends the requests of the capture unit and
the host, but the bank state, the timers, the refresh count and the command
stage keep following the commands. In detail:

#. In the first cycle in which ``rst_sdr`` is high the command is still
   chosen under the normal rules, and it goes out. From the next cycle no
   write, read or ACTIVE is chosen, and the write buffer, the stream and the
   read pipe are emptied.
#. DQM goes high and ``dq_oe`` low at the edge that ends that first cycle.
   The words chosen in that cycle and in the one before are therefore not
   written, and a read burst stops driving two cycles later. A full-page
   burst runs on inside the SDRAM with DQM high until the next step ends it.
#. The first command of the reset is PRECHARGE ALL. With a row open it waits
   for ``tRAS`` of the last ACTIVE and ``tWR`` of the last written word. With
   every bank idle it waits for ``tRP``, ``tRFC`` and ``tMRD`` of the last
   PRECHARGE, AUTO REFRESH and MODE REGISTER SET, because the reset may
   follow any of them. The unit testbench saw it at most 8 cycles into the
   reset.
#. After that PRECHARGE ALL the controller issues one AUTO REFRESH whenever
   a refresh is owed and nothing else, so the rows stay closed and the
   refreshes come one interval (936 cycles) apart for as long as the reset
   lasts. A refresh whose PRECHARGE ALL went out before the reset gets its
   AUTO REFRESH after the close, and a refresh owed before the reset goes out
   at once.
#. On release the controller waits ``RESTART_WAIT`` = 8 cycles and then
   issues the sequence of the power-up, PRECHARGE ALL, two AUTO REFRESH and
   MODE REGISTER SET. The wait covers ``tRFC`` of an AUTO REFRESH chosen in
   the last reset cycle or in the cycle after it, which still follows the
   reset's request. ``ready`` came 28 cycles after the release in the
   testbench.

The SDRAM does not need the sequence after a release, because its mode
register and its rows were kept. We keep it because it costs 28 cycles and
leaves one path to ``ready`` for every release. Its two AUTO REFRESH are
extra and do not pay for owed refreshes.

The refresh count is not cleared, so a reset neither loses owed refreshes
nor shifts the 64 ms window of any row. Once the reset's close is out, every
bank is idle and the controller pays each refresh as it falls due, so the
count stays at one or below for the rest of the reset.

Because the SDRAM is refreshed all the time, every word that reached it
keeps its value through a reset of any length. A reset loses only the words
that had not reached it: those in the capture FIFO and the skid buffer and
the two words whose DQM the reset raised. These belong to the frame that the
reset stopped, which never gets its end header and stays not valid. The
older frames keep their data but not their validity, because the ring
clears ``CAP_VALID`` in the reset and all eight headers before it sets
``CAP_STATUS.ready`` (capture specification, Reset). A host read after the
reset therefore takes a slot as valid only after a frame written after the
reset has ended, and every word of that frame was written after the reset.

Closing the rows at the start of the reset and then stopping the refresh
would meet the ``tRAS`` maximum as well and save the refresh logic in the
reset, but a reset longer than about 62 us then breaks
the refresh rule (at most eight postponed). In a reset longer than about
48 us the rows whose refresh falls due may already pass their 64 ms window
(12,288 cycles of slack less the 6,552 of seven postponed refreshes, see
Refresh) and lose data. The design would never read such data as valid, for
the reasons above, but the SDRAM would leave its specification in every long
reset, and an SDRAM model would have to know about resets to tell that apart
from a controller fault. Keeping the refresh costs one more term than the
close alone, the refresh request in the reset, because the refresh
permissions and the count are already there.

``wr_ready`` is low while ``rst_sdr`` is high and until ``ready``, and the
skid buffer is emptied by the reset, so words it held are lost with the rest
of the capture FIFO.


Latencies
---------

The flush rows follow from the command rules and the timing table. They
are counted from the start of the flush cycle to the end of the first
``st_we`` cycle, where the prefetch FIFO takes the word. A sweep of the flush
over offsets -2 to +24 cycles from the start of a refresh with the write row
open, and 0 to 12 cycles after an ACTIVE of another row in the stream's bank,
saw at most 18 cycles in both cases (``sweep`` case of the controller's unit
testbench). The ``forced`` case moves the flush around the refresh forced at
seven postponed and saw at most 16. The release rows were measured in the
testbench.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - clk_sdr cycles
   * - command chosen
     - command on the pins
     - 2
   * - READ chosen
     - its first ``st_we`` (``CAPTURE_DELAY``)
     - 6
   * - ``st_flush``, stream bank closed and idle
     - first FIFO write
     - 10
   * - ``st_flush`` one cycle after an AUTO REFRESH
     - first FIFO write
     - 17
   * - ``st_flush`` one cycle after an ACTIVE of another row in the stream's
       bank (``tRAS``, then ``tRP`` and ``tRCD``)
     - first FIFO write
     - 18
   * - ``st_flush`` at seven postponed, anywhere around the forced refresh,
       and 22 or more cycles after the flush of a short refill
     - first FIFO write
     - 16
   * - release of ``rst_sdr``, or of ``rst_sys_sdr`` after the first
     - ``ready``
     - 28
   * - first release of ``rst_sys_sdr`` after configuration
     - ``ready``
     - ``INIT_WAIT`` + 20

The worst case is 18 cycles (150 ns) from the start of the flush cycle to the
FIFO write, and this is the figure that the dummy-clock table of the host
port needs in place of its ``tRFC``, ``tRCD``, CAS latency and capture rows.
With 14 dummy clocks (291.7 ns) and the other rows of that table (25.0 ns
into clk_sdr, 62.5 ns into clk_qspi and 20.8 ns for the shifter load), the
controller may take 183.3 ns, which is 22 cycles. The margin is 4 cycles
(33.3 ns). A cut write burst adds nothing to the worst case, because its
``tWR`` and ``tRP`` are shorter than the ``tRAS`` wait, and a refresh whose
PRECHARGE ALL is out but whose AUTO REFRESH is not yet yields to the flush.
A refresh forced at seven postponed adds nothing either, because it waits for
the READ of a short first refill and is out before the port's next flush
(see Refresh).

After a flush the prefetch FIFO is empty, and the controller refills it with
eight refills in a row. Only the first has priority 2, but the others at
priority 5 still win over a capture write until the write FIFO is half full,
so the FIFO reaches about 256 entries while a stream read runs. The capture
specification derives the bound from there.


I/O timing budget
-----------------

nextpnr does not time the path from an I/O register to its pad or from a pad
to its input register, so the budget below uses assumed device, SDRAM and
board figures. What nextpnr did confirm is that all 54 output registers and
32 input registers of the SDRAM pins were placed in I/O cells, and that the
logic feeding them meets 120 MHz in context.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - output register to pad, clk_sdr at the PLL to pin (``tCO``)
     - 4.0 to 6.0 ns
     - assumed
   * - skew between two top-bank output pins, ``sdram_clk`` included
     - 0.5 ns
     - assumed
   * - input register window at the pad, against clk_sdr at the PLL
     - setup 0.0 ns, hold 2.0 ns
     - assumed
   * - board flight time, one way
     - 0.3 to 0.6 ns
     - assumed
   * - clock trace against the other traces
     - 0.1 ns
     - assumed
   * - SDRAM input setup and hold (``tIS``, ``tIH``)
     - 1.5 ns, 0.8 ns
     - assumed
   * - SDRAM access time at CAS latency 3 (``tAC``)
     - 5.4 ns
     - assumed
   * - SDRAM output hold (``tOH``)
     - 2.7 ns
     - assumed
   * - SDRAM output to high impedance (``tHZ``)
     - 5.4 ns
     - assumed
   * - SDRAM output to low impedance (``tLZ``)
     - 1.0 ns
     - assumed
   * - FPGA output driver on or off after its enable
     - 3.0 ns
     - assumed

``sdram_clk`` comes from an ODDRX1F on ``clk_sdr_shift``, which runs ``phi``
behind clk_sdr. Its pin path is of the same kind as the register paths of the
other pins, so the SDRAM clock edge sits ``phi`` after the data change at the
SDRAM, within 0.6 ns of skew and trace difference.

Commands, address, DQM and write data need ``phi - 0.6 >= tIS`` and
``T - (phi + 0.6) >= tIH`` with ``T`` = 8.33 ns. That allows ``phi`` from
2.1 ns to 6.9 ns.

For a read, the SDRAM edge that takes the READ launched at clk_sdr edge
``k`` comes at ``k T + phi + tCO``. The word is valid at the SDRAM from
``tAC`` after the edge CAS latency minus one cycles later until ``tOH``
after the following edge, and at the FPGA pad one flight time later. The
input register takes it at edge ``k`` + CAS latency + 1. Setup needs
``phi + tCO(max) + tAC + flight(max) + setup <= 2 T``, so ``phi`` is at most
4.67 ns. Hold needs ``phi + tCO(min) + tOH + flight(min) >= T + hold``, so
``phi`` is at least 3.33 ns. The capture one edge earlier would need ``phi``
below -3.7 ns and is not possible.

The read window of 3.33 to 4.67 ns is the tighter one, and its center is
4.0 ns. The nearest PLL setting is 2.375 VCO periods of 1.667 ns, which is
3.96 ns (171 degrees), with margins of 0.63 ns for hold and 0.71 ns for setup
on the read, and 1.86 ns and 2.97 ns on the write. The present 180 degrees
(4.17 ns) gives 0.84 ns and 0.50 ns on the read. We therefore set
``CLKOS_FPHASE`` of PLL B from 4 to 3, with ``CLKOS_CPHASE`` staying 6.
The read window is only 1.33 ns wide with these assumed figures, so the
chosen part's data sheet and the board must be checked against it.

For the bus turnaround the enable takes up to 3.30 ns to the pad (measured,
see above) plus an assumed 3 ns to turn the driver on or off. With ``phi`` at
3.96 ns the SDRAM may drive until 41.0 ns after the TERMINATE's launch edge
(three cycles, ``phi``, ``tCO(max)``, ``tHZ`` and the flight time), and the
FPGA drives from 48.0 ns, or from 45.0 ns if its driver turned on at once.
The FPGA releases the bus 6.3 ns after a READ's launch edge, and the SDRAM
starts to drive at 25.6 ns at the earliest (two cycles, ``phi``,
``tCO(min)`` and ``tLZ``).


Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``INIT_WAIT``
     - 24,000
     - NOP cycles before the first initialization after configuration
       (200 us)
   * - ``REFRESH_INTERVAL``
     - 936
     - cycles per postponed refresh
   * - ``IO_REGISTERS``
     - 0
     - 1 places every pin register in its I/O cell (``OFS1P3IX``,
       ``OFS1P3JX`` and ``IFS1P3IX``, one per bit)

``IO_REGISTERS`` must be 1 in ``filefish_top``. It is 0 by default because
nextpnr rejects an I/O register that reaches no pad, which every
out-of-context build of the unit would hit. The primitives are instantiated
per bit because Yosys merges the four equal DQM flops before nextpnr could
give each its own I/O cell, and then packing fails. A simulation with
``IO_REGISTERS`` = 1 needs models of the three primitives.


Results
-------

The runs below were made on 2026-12-21 with the controller of this page,
on the working tree after commit 41bc690. The unit test figures are the same
as with the controller of that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/unit/sdram/run.sh``
     - FAIL in ``ctrl_retention_polls`` only, every planted fault caught.
       That case fails the same way with the controller of commit 41bc690
       (refresh debt up to 7, a row refreshed 1,541 cycles after the 64 ms
       window), and passes with ``REFRESH_INTERVAL`` = 936 in a copy
   * - ``tests/unit/capture/run.sh``
     - PASS, write FIFO peaks 172, 257 and 259 against the bound of 360
   * - ``polls`` and ``line_polls`` of the capture unit testbench, header
       polls of one and two words every 60 to 93 clk_sdr during active lines
     - PASS, write FIFO peaks 298 and 295 against 360
   * - ``sweep`` of the controller's unit testbench, a flush in every cycle
       around a refresh and an ACTIVE in the stream's bank
     - PASS, at most 18 cycles to the first FIFO write, with ``refill_room``
       set in the flush cycle (20 cycles without it)
   * - lockstep against the controller of commit 41bc690, random writes,
       flushes, ``st_free``, ``wr_urgent`` and resets, ``REFRESH_INTERVAL``
       937 and 120, three seeds each of 400,000 cycles, in a testbench
       outside the repository
     - PASS, no difference in 2.4 million cycles (31,000 to 41,000 commands
       and 17 to 23 resets per run), and three planted faults (a refill that
       ignores the word guard, a lookahead that ignores a moved head, a
       wrong next stream address) caught
   * - ``sdram_ctrl`` alone, ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5
       --out-of-context --placer static`` at 160 MHz, seeds 1, 2 and 3
     - 178.54, 183.12 and 192.42 MHz (158.23, 163.48 and 172.12 MHz with
       the controller of commit 41bc690)
   * - the commands of ``scripts/flow/ooc.sh`` on ``capture_sdram``, seeds
       1, 2 and 3
     - clk_sdr 172.92, 166.94 and 180.73 MHz, clk_pix 169.75, 161.86 and
       158.43 MHz, all met

The refill flags first took ``st_flush`` straight into a register, while the
stream address followed the registered ``flush_taken``. The capture unit
testbench drives ``st_flush`` with a non-blocking assignment right after a
clock edge, which Verilator schedules as blocking, so the flags saw the flush
one edge early and a READ went to an idle bank. The flags now select on
``flush_taken`` as well. Both forms are the same in hardware, because no
stream is active before ``ready``.

Before the flags took their present form, the capture unit reached 145.77,
156.10 and 153.35 MHz on clk_sdr on seeds 1 to 3. Its critical paths were
seven LUTs deep, from ``head_valid`` or ``guard`` through the command choice
into the issued command or the pin stage, and from ``bank_row`` through the
row compare into ``stream_hit``. Folding the request into the permissions,
registering the decoded command and leaving the issued row out of the
compare brought both sides to six LUTs or fewer. Two more paths were
shortened once the choice no longer limited the clock, the fill count of the
capture FIFO and the next stream address, which is now one increment of
``stream_addr[23:6]`` in place of the addition of ``stream_length``. The
critical paths of the capture unit are now the row compare into
``ahead_hit`` and ``head_hit`` (five LUTs) and the FIFO's empty flag. The
full design has not been placed and routed with this controller.

Restart after ``rst_sys``
~~~~~~~~~~~~~~~~~~~~~~~~~

The controller first took the power-up wait after every release of
``rst_sys_sdr``. In the top-level case ``rst_n_restart``, where ``rst_n`` is
held low for 10 us in frame 1, the SDRAM model then reported the ``tRAS``
maximum on banks 2 and 0, and the host bench saw 215.2 us without AUTO
REFRESH. The runs below were made on 2026-12-21 on the working tree after
commit 834ec1d, with ``cold`` set only by its initial value. The before
column is the controller of commit 2e871cd.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``tb/run_top.sh rst_n_restart`` (Verilator)
     - FAIL, ``tRAS max`` on banks 2 and 0, ``CAP_STATUS.ready`` read
       204.3 us after the release, 215.2 us (25,824 cycles) without AUTO
       REFRESH
     - PASS, no model error, ``CAP_STATUS.ready`` read 27.6 us after the
       release, at most 16.4 us (1,967 cycles) without AUTO REFRESH
   * - ``rst_sys_sdr`` asserted again after ``ready``, in an Icarus
       testbench outside the repository
     - ``ready`` ``INIT_WAIT`` + 20 cycles after the release
     - ``ready`` 28 cycles after the release, and ``INIT_WAIT`` + 20 after a
       ``rst_sys_sdr`` in the middle of the power-up wait
   * - ``tests/unit/sdram/run.sh``
     - PASS
     - PASS, the load, saturate, sweep and retention figures unchanged
   * - ``tests/unit/capture/run.sh``
     - PASS, write FIFO peaks 174, 255 and 259, polls up to 300
     - PASS, every figure unchanged
   * - ``make host-sim`` and ``tb/run_top.sh basic``
     - not run
     - PASS, both planted faults of ``host-sim`` caught
   * - ``scripts/flow/ooc.sh`` on ``capture_sdram``, seed 1
     - clk_sdr 172.92 MHz, clk_pix 169.75 MHz (earlier run, see above)
     - clk_sdr 181.65 MHz, clk_pix 170.10 MHz, both met
   * - ``tb/run_top.sh smoke --icarus``
     - FAIL, ``sdram_ras_n[0] is x`` at 202.8 us
     - FAIL, the same, and PASS with the prefetch FIFO change below in a
       copy

The smoke case fails in Icarus for a reason outside the controller. Its
command pins go unknown at 202.8 us, at the first AUTO REFRESH after
``ready``, because ``st_flush`` is unknown from the release of ``rst_sys``
on. The flush toggle of the prefetch FIFO (``stream_fifo``) is reset
asynchronously by ``rst_sys`` in clk_qspi. That reset is high from time 0,
Icarus misses its rising edge there and clk_qspi stands still, so the toggle
and the synchronizer behind it stay unknown. ``st_free`` is unknown for the
same reason, through the read pointer in clk_qspi. In a VCD of ``u_sdram``
the only other unknowns were registers not yet written (``bank_row`` and the
stream address), which no command term uses without its flag. The
controller of commit 41bc690 chose its command in if statements, which take
the else branch on an unknown condition, so the unknown never reached the
pins. The present AND and OR terms pass it on. With a power-up value of 0 on
the toggle, in a copy of ``stream_fifo.sv`` passed in ``DUT_FILES``, the
smoke case passes in Icarus, and with power-up values on the read pointer
as well ``st_free`` is known from the release.

Not run: the planted-fault run of the polls case, a reset in mid-refresh at
full load, a reset longer than one refresh interval, any timing check of the
pads, which nextpnr does not provide, a place-and-route run of the full
design with the present controller, ``rst_n_restart`` and the host cases in
Icarus, and the netlist smoke case with the power-up value of ``cold``.

Runs of the reset rule
~~~~~~~~~~~~~~~~~~~~~~

The controller of commit b793502 cleared its bank state and its refresh
count in every reset, left the rows open and stopped the refresh until the
release. The runs below were made on 2026-12-21 on the working tree after
commit b793502, before and after the change described in Reset after
start-up. The unit runs use the SDRAM model with the checks for a refresh
gap and for reads of lost words.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset_long`` of ``tests/unit/sdram``, resets of 150,000 and 20,000
       cycles
     - FAIL, ``refresh starvation`` from cycle 12,338, ``tRAS max`` on bank
       0 at cycle 14,052, a row open for 150,451 cycles, 151,007 cycles
       without AUTO REFRESH and 20,091 reads of lost words after the resets
     - PASS, PRECHARGE ALL chosen at most 8 cycles into a reset, 554 AUTO
       REFRESH in the resets at most 936 cycles apart, a row open for at
       most 2,127 cycles, the words that landed before the first reset and
       2,048 words written before it read back through the controller after
       the resets
   * - ``tests/unit/sdram/run.sh``
     - PASS (without the new cases)
     - PASS, every planted fault caught, including a controller without the
       close and the refresh in a reset (``tRAS max`` and ``refresh
       starvation``) and a close that does not wait (``tRFC``)
   * - ``sweep``
     - at most 10, 18 and 18 cycles
     - the same, trial for trial
   * - ``retention_polls``
     - margin 6,652 cycles to the 64 ms window, model debt at most 0
     - margin 6,661 cycles, model debt at most 1
   * - ``scripts/flow/ooc.sh`` on ``capture_sdram``, clk_sdr, seeds 1, 2
       and 3
     - 181.65, 187.34 and 187.90 MHz
     - 192.16, 188.22 and 182.55 MHz
   * - the same, clk_pix
     - 170.10, 167.98 and 175.90 MHz
     - 182.05, 181.09 and 175.72 MHz
   * - the same, ``TRELLIS_COMB`` and ``TRELLIS_FF``
     - 2,203 and 1,346
     - 2,192 and 1,348

The model's debt reaches 1 in ``load`` and ``retention`` and 2 in
``saturate``, where it stayed at 0 before. The count is now held at 0
through the power-up wait, where it used to count (two refreshes in the
unit bench, fifteen with the default ``INIT_WAIT``), so the controller no
longer starts with those refreshes back to back, which the model had
credited as refreshes ahead of time.

A first form of the change cleared the bank state with ``rst_sdr`` and
``cold`` together. It reached 181.32, 161.47 and 184.95 MHz on clk_sdr for
seeds 1 to 3, and the path of seed 2 ran from ``pre_mask`` through the row
compare into a set/reset input that Yosys had made of ``head_hit``.
Clearing with ``cold`` alone, which is a flop, gave the figures of the table.

The top-level runs below need changes to the host bench, the channel bench
and the capture unit bench, which still expect NOP throughout ``rst_sdr``:

.. list-table::
   :header-rows: 1

   * - Run (Verilator)
     - Result
   * - ``tests/unit/capture/run.sh`` with the present benches
     - FAIL in ``reset``, ``line_reset`` and ``icarus_reset`` only, with
       ``command 1 0 010 during rst_sdr`` (the close), model without error
   * - ``tb/run_top.sh rst_n_restart`` with the present benches
     - FAIL, ``SDRAM pins in rst_sdr`` and ``READ before MODE REGISTER
       SET``, because the host bench restarts the model's start-up checks at
       the fall of ``rst_n`` and the READ chosen in the first reset cycle
       goes out
   * - ``capture_reset``, ``resets`` and ``rst_n_1ms`` with the present
       benches
     - FAIL, ``SDRAM pins in rst_sdr`` (the close), model without error.
       ``rst_n_1ms`` also fails in the channel benches, which plan the
       sensor restart for a 10 us reset
   * - ``tests/unit/capture/run.sh``, its reset check as in the controller
       bench
     - PASS
   * - ``make host-sim`` (with ``rst_n_1ms``) and ``make top-sim`` in a copy
       with the benches changed
     - PASS, both planted faults of ``host-sim`` caught. ``host-sim`` took
       9 min 39 s with its builds, ``top-sim`` 9 min 5 s
   * - ``rst_n_restart``, ``capture_reset``, ``rst_n_1ms`` and
       ``rst_n_10ms`` in a copy with the benches changed
     - PASS, no model error, at most 2,271 cycles without AUTO REFRESH and
       rows open for at most 928 cycles over each whole run, the capture
       after the reset read back bit-exact. ``CAP_STATUS.ready`` read 27.6
       to 27.7 us after the release of ``rst_n``. 53.9, 68.7 and 121.8 s of
       simulation for ``rst_n_restart``, ``rst_n_1ms`` and ``rst_n_10ms``
       on a loaded machine

The release commit d6dec6b, with this controller, placed and routed on
seeds 1 to 4 with clk_sdr at 157.73 to 174.49 MHz, and on every seed every
SDRAM command, address, mask and data pin had its I/O register and
``sdram_clk`` its ODDRX1F, which this page's budget assumes
(``scripts/flow/check_io_regs.py``, ``runs/pnr/``). Not run: the top-level
reset cases in Icarus, and a reset unit test with ``IO_REGISTERS`` = 1.

Refresh forced at seven postponed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller of commit 2d2a3c6 put a refresh at seven postponed ahead of
everything, first refills included. In ``stream_refresh_urgent`` 18 one-word
reads met such a refresh. 16 had their first word after 22 cycles, the whole
allowance of the dummy clocks, and two after 31 and 28 cycles, which
underran. We traced both late reads with a copy of the controller that
printed every command. Counted from the flush cycle, trial 13 went as
follows:

.. code-block:: text

   +0   BURST TERMINATE of the running refill    debt 6
   +2   PRECHARGE, stream's bank (another row)
   +5   ACTIVE, stream's row
   +6                                             debt 7
   +11  PRECHARGE ALL (tRAS of the ACTIVE at +5)
   +14  AUTO REFRESH
   +22  ACTIVE, stream's row again (tRFC)
   +25  READ
   +31  first prefetch FIFO write

Trial 16 was the same without the PRECHARGE (ACTIVE at +2, PRECHARGE ALL at
+8, AUTO REFRESH at +11, READ at +22, write at +28). The refresh took the bus
from a refill whose ACTIVE was out, so it waited for ``tRAS`` and the refill
repeated its ACTIVE and ``tRCD`` after ``tRFC``. In the reads that took 22
cycles the refresh came before the refill's ACTIVE (trial 15: PRECHARGE of
the stream's bank at +2, AUTO REFRESH at +5, READ at +16), which costs
``tRFC`` and ``tRCD`` on top of the plain 10 cycles.

The refresh at seven now lets the first refill that is due read first, and
that refill reads four words (Refresh). A first version read 16 words. It
passed ``stream_refresh_urgent``, but in the controller's ``forced`` case a
flush 22 cycles behind the short refill's flush, as after a read cut in its
dummy clocks, took 22 cycles, because the refresh's PRECHARGE ALL came up to
30 cycles after the earlier flush. With four words it comes by cycle 18.

The before column is the controller of commit 2d2a3c6 and the after column
that of commit 7654646. The ``forced`` case ran with the testbench of
commit 63e792e in both columns, and every other run with the benches of its
own commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``stream_refresh_urgent`` (Verilator)
     - FAIL, 18 reads met the forced refresh, first word after 22 cycles
       (16 reads) and 28 and 31 cycles (2 reads, underrun), 42 s
     - PASS, 18 reads met it, first word after at most 14 cycles and at
       least 80.8 ns before edge 19, all 32 reads bit-exact, AUTO REFRESH
       chosen 117 to 173 ns after edge 8, 69 s on a loaded machine
   * - the same with ``+host_fault=spaced``
     - not run (failed as it must on commit 86d2d53)
     - FAIL as it must, ``0 stream reads met an AUTO REFRESH forced at
       priority 1``, 77 s
   * - ``forced`` of ``tests/unit/sdram``
     - FAIL, first FIFO write up to 31 cycles after the trial's flush and
       22 after the next
     - PASS, at most 16 and 14, and 16 behind a short refill. With the old
       priority planted in a copy (``ctrl_fault_forced``) up to 39 cycles,
       FAIL as it must
   * - ``sweep``
     - at most 10, 18 and 18 cycles
     - the same
   * - ``retention_polls``
     - margin 6,661 cycles to the 64 ms window, ``refresh_debt`` up to 7
     - margin 6,650 cycles, ``refresh_debt`` up to 7
   * - ``load``, ``saturate`` and ``retention``
     - write FIFO peaks 275 and 278, debt up to 4, margin 11,279 cycles
     - the same
   * - ``tests/unit/capture/run.sh``
     - PASS, write FIFO peaks 171, 255 and 259, polls 298 and 295
     - PASS, every figure the same
   * - ``stream_refresh``, ``freeze_read``, ``capture_overflow`` and
       ``capture`` (Verilator)
     - not run
     - PASS, all four
   * - the commands of ``scripts/flow/ooc.sh`` on ``capture_sdram``, seeds
       1, 2 and 3, clk_sdr
     - 183.92, 182.18 and 179.18 MHz
     - 174.46, 182.52 and 181.03 MHz
   * - the same, clk_pix
     - 158.23, 161.26 and 162.92 MHz
     - 158.20, 156.89 and 166.69 MHz
   * - the same, ``TRELLIS_COMB`` and ``TRELLIS_FF``
     - 2,297 and 1,442
     - 2,343 and 1,443

Not run: the host cases in Icarus and on the netlist, a stream read longer
than one word at seven postponed, a refresh forced at seven while the
capture writes, and a place-and-route run of the full design with this
controller.
