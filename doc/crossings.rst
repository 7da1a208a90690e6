filefish-hdr clock crossings and resets
=======================================

clk_pix, clk_tx and clk_sdr come from PLLs on the 24 MHz oscillator, each
sensor's clk_word comes from its own forwarded clock, and clk_qspi runs only
while the host clocks a transfer. Their frequencies and PLL settings are in
the clock plan. This page lists each place where a signal passes from one
clock to another, how it is synchronized, and the routed-delay bound that
makes the synchronizer correct, followed by the reset tree.


Routed-delay check
------------------

nextpnr ignores false-path and max-delay constraints. It times a path between
two clocks as a cross-domain path, prints its delay (``Max delay posedge A ->
posedge B``) and lists the worst one per pair of clock edges under
``critical_paths`` in its JSON report, but does not fail on it. The project
therefore checks each crossing's routed delay from that report after place
and route (``scripts/flow/check_crossings.py``). The check fails if a pair
exceeds its bound, if a pair that is not listed below appears (an unplanned
crossing), if the pair into the falling ``clk_tx`` edge is missing, or if the
report or its ``critical_paths`` section is missing. An unclocked path may
start only at ``rst_n``, into the reset of a synchronizer stage, or at
``rst_n`` or ``qspi_cs_n``, into the reset of a clk_qspi flop within 11.9 ns
(QSPI pin timing, Chip select). Because nextpnr reports
only the worst path of a pair, a pair's bound is the tightest bound of the
crossings it carries. A routed delay here is nextpnr's figure for the whole
path, clock to output, routing and setup, which also bounds the skew between
the bits of a bus because no bit can be slower than the worst one. nextpnr
does not time the clock networks, so neither the figure nor the bounds below
allow for the skew between two clocks, which no tool here measures.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Set by
   * - clk_word[c]
     - clk_pix
     - 7.5 ns
     - the clock monitor's Gray counter
   * - clk_pix
     - clk_word[c]
     - 7.5 ns
     - one clk_word period
   * - clk_pix
     - clk_tx, rising edge
     - 4.7 ns
     - one clk_tx period, the output word
   * - clk_pix
     - clk_tx, falling edge
     - 2.3 ns
     - half a clk_tx period, the ``lvds_tx`` phase sample
   * - clk_pix
     - clk_sdr
     - 8.3 ns
     - the capture FIFO's write pointer
   * - clk_sdr
     - clk_pix
     - 8.3 ns
     - the capture FIFO's read pointer and written-word count
   * - clk_sdr
     - clk_qspi
     - 8.3 ns
     - the prefetch FIFO's write pointer
   * - clk_qspi
     - clk_sdr
     - 8.3 ns
     - the flush request and the read pointer
   * - clk_qspi
     - clk_pix
     - 9.4 ns
     - the register request
   * - clk_pix
     - clk_qspi
     - 20.8 ns
     - the register acknowledge


Crossings
---------

The synchronizers are cells of ``rtl/cdc_lib.sv``. Two rules give the bounds.
A Gray-coded count may change at most one bit per source cycle, so the skew
between its bits must stay below the shorter of the source and destination
periods, or the destination can sample two changes in flight and see a value
that never existed. Held data with a toggle must settle before the
destination uses it, and the destination uses it one cycle after the second
synchronizer flop sees the toggle, so its delay must stay below one
destination period.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Synchronizer
     - Bound
   * - clk_word[c] to clk_pix, line pool
     - slot completion count (Gray), slot descriptors held until the slot is
       rewritten, line-event toggle, lane lock, write-port state
     - ``cdc_gray_sync`` for the count, descriptors copied after the count is
       seen, ``cdc_toggle_event`` for events, ``cdc_sync_bit`` for levels
     - 9.4 ns. The count moves once per half line, so one clk_pix period is
       the limit. The event toggle's delay adds to the channel's latency, and
       this bound keeps its share of the spread between channels at three
       clk_pix.
   * - clk_word[c] to clk_pix, clock monitor
     - free-running Gray counter, outside every reset
     - ``cdc_gray_sync``
     - 7.5 ns. The counter steps every clk_word cycle (7.58 ns). One bad sample
       makes a window read wrong and drops ``clk_good``, which resets the
       channel.
   * - clk_word[c] to clk_pix, receiver counts
     - ``err_count`` and ``move_count`` (Gray), the clear acknowledge
     - ``cdc_gray_sync`` for the counts, ``cdc_sync_bit`` for the acknowledge
     - 9.4 ns. Each count steps at most once per half line. The counts drop
       to zero only in the clear handshake below, while clk_pix shows zero.
   * - clk_pix to clk_word[c]
     - read-side ready, ``rst_word`` request, receiver count clear
     - ``cdc_sync_bit``, ``cdc_reset_sync``
     - 7.5 ns, one clk_word period
   * - clk_pix to eclk_rx[c]
     - ECLKSYNCB stop and CLKDIVF reset from the clock monitor
     - none. These are asynchronous controls, and the monitor holds each step
       for at least four clk_pix.
     - 37 ns between the two signals, so that the reset pulse always falls
       inside the stop
   * - clk_pix to clk_tx
     - output word and framing, clk_pix phase toggle
     - related clocks from one PLL with rising edges aligned. The word is
       held for a whole clk_pix period and taken at the rising clk_tx edge one
       clk_tx period after it was launched. The phase comes from the clk_pix
       toggle flop ``pix_toggle`` sampled on the falling clk_tx edge, and the
       rest of the serializer runs on the rising edge from that sample.
     - 4.7 ns for the word, one clk_tx period. Its hold margin is also a
       clk_tx period, because the word changes at the next clk_pix edge.
       2.3 ns for the toggle, half a clk_tx period (2.37 ns). Its hold margin
       is the other half period, because the falling edge before the clk_pix
       edge comes 2.37 ns earlier. A sample on the rising edge would race the
       clk_pix edge that coincides with it. nextpnr does not pull the
       falling-edge flop towards ``pix_toggle``, because that side is a
       cross-domain path, so only the routed check keeps the toggle inside
       its bound.
   * - clk_pix to clk_sdr, capture FIFO
     - write pointer (Gray). Every piece of ring state, headers included,
       travels in the FIFO entries, so nothing else crosses.
     - ``cdc_gray_sync``
     - 8.3 ns, the shorter clk_sdr period
   * - clk_sdr to clk_pix, capture FIFO
     - read pointer (Gray), count of words written into the SDRAM (Gray, 11
       bits, one step per ``wr_done``), controller ``ready``
     - ``cdc_gray_sync``, ``cdc_sync_bit``
     - 8.3 ns for the pointer and the count, which can step every clk_sdr
       cycle, and 9.4 ns for ``ready``
   * - clk_pix to clk_sdr and clk_pix, ``rst_sdr``
     - ``RESET_CTRL.sdr`` ORed with ``rst_sys``
     - ``cdc_reset_sync`` in each of the two domains
     - none. The chain is set asynchronously and its output taken by a
       retiming flop, see the reset tree below.
   * - clk_sdr to clk_qspi, prefetch FIFO
     - write pointer (Gray), flush answer with the held start pointer
     - ``qs_sync`` (two stages for the pointer, three for the answer) clocked
       by ``qspi_sck``, toggle with held data
     - 8.3 ns for the pointer, 20.8 ns for the acknowledge
   * - clk_qspi to clk_sdr
     - read pointer (Gray), flush request with the held word address
     - ``cdc_gray_sync``, ``cdc_sync_bit`` for the toggle with held data
     - 8.3 ns
   * - clk_qspi to clk_pix, registers
     - request toggle with held command, address and write data
     - toggle with held data
     - 9.4 ns
   * - clk_pix to clk_qspi, registers
     - acknowledge toggle with held read data
     - toggle with held data, three ``qs_sync`` stages clocked by
       ``qspi_sck``
     - 20.8 ns
   * - clk_qspi to clk_pix, stream underrun
     - underrun toggle, flipped once per command that runs dry
     - ``cdc_sync_bit``, an edge in clk_pix makes the ``underrun`` strobe
     - 9.4 ns
   * - pins to clk_pix
     - ``trigger_in``, ``sensor_sda``, ``sensor_scl`` (read back for the
       held-bus check)
     - two flops and a glitch filter (``cdc_sync_bit`` for the trigger, two
       flops inside ``i2c_master`` for the I2C lines)
     - none. A pin has no launching clock and nextpnr reports no path.
   * - PLL locks and ``rst_n`` to every domain
     - reset request
     - ``cdc_reset_sync``, asynchronous assertion into the chain, a
       retiming flop, release after four clocks
     - none. The chain has no launching clock, and the retiming flop's
       output is an ordinary path of its domain.

The receiver's error and move counts are cleared by a level handshake, never
by a reset of clk_word, so every value seen in clk_pix is one the count held.
From ``rst_sys`` clk_pix holds the clear request until the clk_word side's
acknowledge comes back, and shows zero from the request until the acknowledge
has gone again. While the request is seen in clk_word both counts are held at
zero, so the Gray synchronizer only ever samples a count that is standing
still at zero or stepping up by one. A channel reset (``RESET_CTRL.chan`` or a
clock loss) does not clear them. With a stopped sensor clock the clear waits,
and clk_pix shows zero until the clock runs.

The edge clock and clk_word of a sensor meet only inside the IDDRX2F, which
takes both. No signal passes between the clk_word domains of two sensors.

The register request works although clk_qspi stops between transfers. The held
data and the toggle change together on the last rising edge of a command, and
the next command cannot change them for at least eight clk_qspi (167 ns), while
clk_pix takes the request within four of its cycles (38 ns). The acknowledge is
different. Its synchronizer in clk_qspi only advances on host clock edges,
which is why a register read has dummy cycles.


Reset tree
----------

Unit resets are synchronous and active high inside its domain, as the
specification's unit interfaces say. The reset request from the pins and
PLLs is asynchronous. ``cdc_reset_sync`` sets its chain of three flops at once
and clears it over three clocks of the domain, and one more flop of that
clock retimes the chain's output. That retiming flop is the only load of the
chain, so the reset reaches every flop of the domain at the same edge, one
clock after the request. Releases come four clocks after the request clears.

The retiming flop matters where logic runs on through a reset. The SDRAM
controller's bank state, timers and command stage keep running in
``rst_sdr`` while the write and refill permissions are cleared. If the
chain's output went straight to those flops, it could rise late in a clk_sdr
cycle and reach some of them one clock after the others, and the command
stage would then see a write permission without its burst state. A WRITE
with DQM low to bank 0 could go out in the reset. No zero-delay simulation
shows that, so ``scripts/flow/check_reset_sync.py`` checks the synthesized
netlist in ``make test`` (``netlist-check``). It finds every stage of a
reset synchronizer, a flop set or reset asynchronously, without clock enable,
whose D is its release value or the output of another stage. The output of
a stage may drive only asynchronous set or reset pins and the D input of a
flop on the same clock, never a LUT, a synchronous set or reset or a clock
enable. On the netlist of 91799e2 it failed on 20 of its 56 stages.

A domain whose clock is stopped takes the reset at the clock's first edge,
when the retiming flop samples it. The logic therefore runs one edge on its
old state after a stopped clock returns, and clk_word two, because the
receiver and the pool write port take their own copies of ``rst_word`` from
one more flop each. Nothing of those edges reaches clk_pix, because the pool
reader stays in ``rst_chan`` until the clock monitor has seen two good
windows of the returned clock. The retiming flops power up in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Domains
     - Released
   * - ``rst_sys``
     - ``rst_n`` low, or PLL A, B or C not locked
     - every domain, through ``cdc_reset_sync`` in clk_pix, clk_tx, clk_sdr
       and each clk_word[c]. The clk_qspi side of the host port takes it
       asynchronously, see below.
     - four clocks after the last of them clears
   * - ``rst_word[c]``
     - ``rst_sys``, loss of the sensor clock or lane lock, or
       ``RESET_CTRL.chan``
     - clk_word[c], through ``cdc_reset_sync`` and one more flop for each
       of its two loads
     - by the clock monitor after two good windows and the edge-clock
       restart. The pool write port stays closed until the next long frame
       start seen while the read side is ready.
   * - ``rst_chan[c]``
     - ``rst_sys``, the same loss, ``RESET_CTRL.chan``, or the curve fill
       after ``rst_sys`` not yet done
     - clk_pix
     - as soon as the channel is live again
   * - ``rst_sdr``
     - ``rst_sys`` or ``RESET_CTRL.sdr``
     - clk_sdr through ``cdc_reset_sync``, and the clk_pix side of the
       capture FIFO through a ``cdc_reset_sync`` of its own
     - four clk_sdr after the request clears
   * - QSPI chip select high
     - ``qspi_cs_n``
     - bit counter and shifter in clk_qspi, cleared asynchronously
     - when chip select falls

The PLL cascade means a loss of lock in PLL C also drops PLL A. Both are in
the request, so ``rst_sys`` holds until the pair has locked again.

The clk_qspi side of the host port has no clock between transfers, so a
synchronized release could swallow the first clocks of a transfer. Its request
toggle and held data are therefore reset asynchronously by ``rst_sys`` and
released asynchronously. That is safe because these flops change only on the
last edge of a command. The clk_pix side ignores requests during ``rst_sys``,
so a read then returns zero, and the host waits until ``ID`` reads correctly
before it writes.

What each reset does to its neighbors, in addition to the specification's
reset table:

.. list-table::
   :header-rows: 1

   * - Reset
     - Neighbors
     - First access after release
   * - ``rst_sys``
     - Outputs hold safe levels. The SDRAM pins hold DQM high and, after the
       command of the first reset cycle, carry only PRECHARGE ALL and AUTO
       REFRESH, the sensors are held in reset, the QSPI data pins are released
       and ``host_irq_n`` is high.
     - A register request in the first clk_pix cycle after release is taken.
       The pixel path starts when the curve fill is done.
   * - ``rst_word[c]``
     - The clock monitor's Gray counter keeps counting. The other channels and
       the shared units see nothing.
     - Receiver words in the first cycle are refused by the closed write port
       and no line event passes until the next long frame start.
   * - ``rst_chan[c]``
     - The tone map and ``lvds_tx`` send flagged blank lines. If the channel
       is the captured one, its frame is written with the loss flag and not
       valid, and a trigger countdown keeps counting the scheduler's frames.
       The ``g`` banks, the active bank and a pending swap are host state and
       keep their values.
     - The read side starts from slot 0 and completion count 0, matching the
       write side, which opens at the next long frame start.
   * - ``rst_sdr``
     - The ring is emptied and a frozen ring is lost. A host stream read in
       progress receives all-ones words and sets ``CAP_STATUS.underrun``. The
       prefetch FIFO's write pointer is held, not cleared, so both of its sides
       stay consistent. Trigger counts are kept.
     - A capture word in the first cycle is refused. Capture resumes at the
       channel's next frame start after the SDRAM is initialized.
   * - chip select high
     - A register request already handed to clk_pix completes. An unfinished
       command has no effect.
     - A command starting on the first clock after chip select falls is
       received whole.
