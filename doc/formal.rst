filefish-hdr protocol models
============================

Two blocks of filefish-hdr exist mainly to carry ordering rules across clock
domains. The line pool of each channel hands slots from the receiver's
clk_word to the merge in clk_pix and must come through a loss and relock of
its sensor in step. The host port hands register requests from a host clock
that stops between commands to clk_pix, and flushes the prefetch FIFO between
clk_sdr and clk_qspi at every stream read. We check both in Murphi as
messages between the two sides of each crossing, and a message that a side
does not expect in its state is an error. The models are
``formal/line_pool.m`` and ``formal/qspi_flush.m``.


Running the models
------------------

``make model`` at the top of the repository runs ``make -C formal``. Each run
generates a checker with rumur, compiles it with ``cc -O2 -mcx16`` and runs it
under ``timeout 300`` in ``build/formal``. A model run passes only if rumur
explores every state and reports no error, deadlock or failed liveness
property within the five minutes. A fault run changes one constant of a model
to a reading that we rejected and passes only if the checker stops on the
named error, so every group of checks is seen to fail once. Fault runs use one
thread, which makes the first error found the same on every run.

The figures below are from one run of ``make model`` on commit ec723fb on
the 15-thread build host, next to other jobs. ``qspi_flush`` took 206 s there
of its 300 s limit, and 102 s on a quieter machine. The line pool runs take about a
second per 120,000 states. Most of the
host port's time goes into proving its liveness property, and its safety
search alone takes a few seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and change
     - States
     - Rules fired
     - Time
     - Result
   * - ``line_pool``
     - line pool as checked
     - 180,010
     - 414,244
     - 2 s
     - no error
   * - ``line_pool_delay2``
     - ``DELAY`` 2, k up to 2, 7 slots, 5 active lines of 7
     - 1,413,319
     - 3,155,342
     - 22 s
     - no error
   * - ``qspi_flush``
     - host port as checked
     - 9,513,504
     - 35,713,920
     - 206 s
     - no error
   * - ``pool_four_slots``
     - ring of 4 slots
     - 8,352
     - 19,767
     - 0 s
     - writer reopened a slot that is being read
   * - ``pool_clear_at_open``
     - slot and count cleared when the port opens
     - 4,694
     - 10,132
     - 0 s
     - directory copied a slot that the writer did not publish
   * - ``pool_toggle_reset``
     - event toggle in ``rst_word`` and ``rst_chan``
     - 240
     - 415
     - 0 s
     - phantom line event
   * - ``pool_word_reset_clears``
     - ``rst_word`` closes and clears the port
     - 136
     - 244
     - 0 s
     - directory copied a slot that the writer did not publish
   * - ``pool_publish_at_end``
     - slot published after its last word
     - 4,289
     - 9,285
     - 1 s
     - active line missed while the sensor is live
   * - ``pool_one_frame``
     - relock limit of one frame
     - 11,656
     - 28,331
     - 0 s
     - no line read within the relock limit
   * - ``qspi_cs_resets``
     - chip select resets the whole port
     - 99
     - 201
     - 0 s
     - register write performed twice or without a command
   * - ``qspi_no_answer_in_reset``
     - no flush answer during ``rst_sdr``
     - 19,156
     - 58,600
     - 0 s
     - stream read returned a word from before its flush
   * - ``qspi_cut_words``
     - words of a cut refill still written
     - 8,453
     - 24,777
     - 1 s
     - stream read returned a word from before its flush
   * - ``qspi_read_pointer_jump``
     - clk_sdr follows the synchronized read pointer at once
     - 9,217
     - 25,450
     - 0 s
     - clk_sdr never sees the read pointer ahead of the write pointer
   * - ``qspi_early_answer``
     - answer accepted before the port's own request
     - 12,270
     - 37,233
     - 0 s
     - stream read returned a word from before its flush
   * - ``qspi_short_command``
     - two clocks before the handover
     - 8,127
     - 23,616
     - 0 s
     - stream read returned a word from before its flush
   * - ``qspi_short_dummy``
     - three dummy clocks for a register read
     - 273
     - 591
     - 0 s
     - register read data not ready after the dummy clocks
   * - ``qspi_slow_register_answer``
     - clk_pix answer of four host clocks
     - 5,142
     - 14,415
     - 0 s
     - register write lost before clk_pix took it


Line pool
---------

Time in the model moves in half lines, each starting with the sensor's
header. For every active half line, long or short, the writer in clk_word
takes the next slot of the ring, writes the slot's descriptor (exposure, line
index, frame flag) into a held register and advances a Gray-coded count of
published slots. A long header also flips the line-event toggle. The reader
in clk_pix samples each bit of the count on its own, so while one bit changes
it sees the old or the new value and never any other. For each step of the
count it copies the next descriptor of its own ring into its directory.

The scheduler takes the event of line slot ``n`` and, after the short header
of that slot has crossed, asks for line ``n - DELAY``. The reader looks up the
long and the short slot of that line, reads both until just before the header
after next, and then frees them. Without events the scheduler free-runs, and
a line whose number does not follow on from the last one is blank until line
0. This is the scheduler's rule when the model was written. The scheduler
has since changed how it rejoins a sensor that restarts behind its count (it
wraps forward through lines 0 and 1 instead of jumping back), which the model
does not include; the pool protocol it checks is the same.

The model runs with ``DELAY`` = 1 line in place of 4, k from 0 to 1, three
active lines in a frame of four, and a ring of five slots. For example, long
line ``m`` is published at half line ``2m``, asked for after the header of
half line ``2m + 3`` and freed before that of ``2m + 5``. At k = 0 every half
line opens a slot, so four other slots open while line ``m`` is held. The ring
therefore needs ``2 * DELAY + 3`` slots, five here, and with four the writer
reopens the slot being read (``pool_four_slots``). The second run at
``DELAY`` = 2 covers an offset strictly between 0 and ``DELAY``.

The same count gives 11 slots for ``DELAY`` = 4. The RTL, however, reads
line ``n - 4`` ``READ_DELAY`` after the event of slot ``n``, 5.03 lines in
all, and needs 12. Its 13 slots leave 1,193 clk_pix, about half a line
(Line-pool tests).

Loss and relock
~~~~~~~~~~~~~~~

A loss can strike between any two messages, in the middle of a slot, between
slots, or between a header and the crossing of its count. The model has three
kinds:

* loss of lane lock, with ``rst_chan`` within the same half line and no
  ``rst_word``,
* a stopped sensor clock, which freezes the writer, with ``rst_chan`` a
  monitor window later and ``rst_word`` when the clock returns,
* ``RESET_CTRL.chan`` from the host, with ``rst_chan`` and ``rst_word`` in
  either order.

Recovery follows the relock sequence of the specification. The clock
returns, ``rst_word`` is released, the receiver relocks at any line of the
frame, and ``rst_chan`` is released before the second header after the lock.
The reader reports ready once it is out of reset. The write port closes when
the writer sees the reader not ready, and opens again at a long frame start
seen while the reader is ready, so both sides restart from slot 0 and count 0.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Error reported
   * - ownership
     - writer reopened a slot that is being read, reader looked up a slot that
       the writer has reopened, slot reopened while it was read
   * - data
     - directory entry differs from the writer's descriptor, directory copied
       a slot that the writer did not publish, reader ring out of step with
       the writer
   * - order
     - lines read out of order, active line missed while the sensor is live,
       two slots hold the same long (or short) line
   * - unexpected messages
     - slot count moved by other than one, phantom line event, line event
       toggled again before the last one crossed
   * - progress
     - no line read within the relock limit (two frames after the receiver
       relocks), the liveness property that the reader always reaches another
       line, and rumur's deadlock check

A line must be read when its event comes from the sensor and the port has
been open, with the sensor live, since before the line's long header.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

The specification leaves the following open, and the model takes these
choices. The first two fix faults that the model found in the other readings.

* The write port closes when the writer sees ``rd_ready`` low, and its slot
  number and count return to zero in the same cycle. Nothing is published
  while it is closed. ``rst_word`` stops the headers and keeps the port from
  opening, and clears nothing in the pool.
* Both ends of the line-event toggle are outside ``rst_word`` and
  ``rst_chan``. The writer flips it only while the port is open, so no event
  can appear from a reset.
* ``rst_chan`` is released as soon as the receiver reports lock, as the
  specification says. The reader needs no further hold, because the port has
  long been closed and cleared by then.
* After reading a line the reader frees both slots. When only one exposure is
  found, the line is blank and the slot found is freed. An entry that no line
  asks for is replaced when the ring comes round.
* The count is three Gray bits for five slots. That is more than needed,
  because the reader copies each slot before the next one is published and
  the count moves once per half line.
* Every crossing that takes a few clocks settles before the next header,
  because a half line is 1,100 clk_pix. In particular the short header's
  count reaches the directory before the lookup, which comes 132 clk_pix
  after it. The steps of the relock sequence are monitor windows apart, so
  every crossing settles between them too.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no pixel words. It does not cover the reader following the
writer through a slot at k = ``DELAY``, or the stale line after a stop in the
middle of a short half line, which the specification accepts. The exposure
time in the descriptor and its log conversion are left out. The sensor and the
scheduler share the half-line grid, so clock drift and a relock at a phase
within a line are not covered, although the sensor may restart at any line.
The clock monitor is reduced to the order of its steps. The merge, the
statistics and capture feeds, the ``g`` banks, a host reset during a loss and
every other channel are left out. The RTL's directory scan, its stale-entry
window and its release mask are not modeled.

Counterexamples
~~~~~~~~~~~~~~~

``pool_clear_at_open``. The Loss, relock and resets section says that the
write port is enabled at the next long frame start, so both sides start from
slot 0 and count 0. If the writer clears its slot and count only then, a loss
of lane lock breaks the pool. The port opens at line 0 and publishes slot 0
(count 1), and lane lock drops right after that header. ``rst_chan`` resets
the reader to count 0, and the writer closes the port but keeps count 1,
because a lane-lock loss asserts no ``rst_word``. The receiver relocks and
``rst_chan`` is released. The reader then sees count 1 against its own 0 and
copies slot 0, whose descriptor is from before the loss. Clearing the slot
and count when the port closes fixes it.

``pool_toggle_reset``. The specification does not say which reset covers each
end of the event toggle. If the clk_pix end is reset with the read side, as
the fix of design review R3 suggests, the same loss makes a phantom line. The
header of line 0 flips the toggle to 1, and lane lock drops. ``rst_chan``
clears the clk_pix end to 0 while the clk_word end stays at 1, and the port is
still seen open. The next sample shows an event that was never sent, and the
scheduler jumps to it. Keeping both ends out of the channel resets fixes it.

``pool_word_reset_clears``. This is the choice of ``am_pool``, where
``rst_word`` closes the port and clears the slot and count. With
``RESET_CTRL.chan``, ``rst_word`` can reach the writer before ``rst_chan``
reaches the reader. The header of line 0 publishes slot 0 (count 1), the
reader sees count 1, and ``rst_word`` then clears the count before the reader
has copied the slot. The reader copies a descriptor that is no longer
published and next sees the count step back to 0.

``pool_four_slots``. With ``2 * DELAY + 2`` slots at k = 0 the writer reopens
the slot of long line 0 at the header of line 2 while line 0 is being read.

``pool_publish_at_end``. At k = ``DELAY`` the short line ``m`` arrives in the
second half of line slot ``m + DELAY``. Published after its last word, it is
not in the directory at the lookup, and every active line is missed while the
sensor is live. This is the case that made the specification publish a slot
at its header.

``pool_one_frame``. The receiver relocks just before the header of a long
frame start, and the header comes before the reader is ready, so the port
waits a whole frame. The first line is read one frame, ``DELAY`` lines and
one line after the lock, which passes the limit of one frame set in this run
and stays within the required two frames. At full size this is one frame and
about 5.5 lines, as the specification's relock estimate allows.

Differences from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

``am_pool`` closes the port and clears the slot and count on ``rst_word`` as
well as on a reader that is not ready, which is ``pool_word_reset_clears``.
In the RTL the reader resets itself when it sees the port close, and the
port state and the count come through synchronizers of the same depth. A
descriptor copy takes several clocks (``am_log2``), so it is cut by the reset
before it commits, and no line is affected. The RTL is correct by that timing
only, and clearing the count only while ``read_ready`` is low would remove
the dependence.

``align_merge`` resets the clk_word end of the event toggle with
``rst_word``, which can fake one event, and drops it with a three-clock delay
gated by the synchronized port state. The clk_pix end is reset by
``rst_sys_pix`` only. The model keeps both ends out of the channel resets
instead, which needs no gate.

``align_merge`` holds the reader in reset until it has seen the port closed
for eight clocks. The model shows that the relock order already ensures this,
so the hold is harmless and not needed. The RTL's four-bit count for 13
slots, its publication one clk_word after the descriptor, and its freeing of
a slot whose partner is missing all agree with the model.


Host port flush
---------------

A command in the model is one chip-select period of host clocks. A register
write hands over on its last data clock by flipping the request toggle with
its held data. A register read hands over on its last address clock, and
clk_pix answers with a toggle and held read data, which the port must see
through its synchronizer by the first data clock. A stream read flips the
flush toggle with its held address on its last address clock. clk_sdr answers
by copying that toggle to its acknowledge, holds its write pointer as the
start of the new stream, and refills from the new address.

After its own handover the port waits for the acknowledge to match its
toggle, and then sets its read pointer to the start. After the dummy clocks
it sends one word per clock while the FIFO has one, and all ones for the rest
of the command once it runs dry. The synchronizers in clk_qspi advance only on
host clock edges, so between commands they keep whatever they last held.
Chip select can rise after any clock and clears only the command's bit
counter and shifter. ``rst_sdr`` can be asserted and released at any time.

The model uses a FIFO of two words with two-bit Gray pointers. It has three
clocks up to the handover of a read (eight in the product), four up to that of
a write (16), three dummy clocks (8 and 12), one clock per word (8), and at
most two words per stream read. The refill moves one word at a time, up to
three per stream. clk_pix answers within three host clocks (``PIX_LATENCY``),
because the product's register read path, with ``READ_LATENCY`` 2 in
``filefish_top``, takes up to about 57 ns (66 ns if a synchronizer flop
resolves late) against 62.5 ns, and the model's register read therefore has
four dummy clocks. clk_sdr answers within two (about 33 ns against 41.7 ns),
and the synchronizers in clk_qspi have two stages (three in the product). Three clocks before the handover are the fewest
that work, and two fail (``qspi_short_command``). The product has eight,
against an answer in two and three synchronizer stages.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Error reported
   * - ownership
     - register write lost before clk_pix took it, register write performed
       twice or without a command, refill overwrote a word the host has not
       read
   * - data and order
     - stream read returned a word from before its flush, stream words out of
       order, register read returned a stale value
   * - unexpected messages
     - the invariant that clk_sdr never sees the read pointer ahead of the
       write pointer, register read data not ready after the dummy clocks
   * - progress
     - the liveness property that a stream read can always return a word, and
       rumur's deadlock check

Each word in the FIFO carries the label of its stream and its index, which
only the checker sees. Words that a flush discards are marked dead, so a read
of one is reported as a word from before the flush. Each register write flips
the register, so a stale read always shows.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* clk_sdr answers a flush by copying the request toggle to its acknowledge,
  so requests that arrive together get one answer.
* The port looks for the answer only after its own handover. Before it, the
  synchronizer still shows the answer to the previous stream read
  (``qspi_early_answer``).
* The flush request synchronizer, the acknowledge, the start pointer and the
  prefetch write pointer are outside ``rst_sdr``, and a flush is answered in
  reset as well. The refill waits for the release, so the read underruns, as
  the specification's table of meeting requests says.
* Words of a cut refill that land after the flush are dropped.
* After answering a flush, clk_sdr takes the start pointer as the read
  pointer until the synchronized read pointer shows the start.
* Whether the answer has been taken, and the underrun of the running command,
  belong to the command's bit counter and clear with chip select. The toggles,
  held data, pointers and synchronizer stages do not.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM is reduced to a refill word that lands after an arbitrary delay, so
refresh, row changes and capture writes appear only as that delay. The dummy
cycle budget of the host port specification is not checked, since it depends
on those timings. The register file is one register. Unknown commands,
unmapped addresses, status bits, ``rst_sys`` and the host's retry after an
underrun are left out. The write pointer crosses into clk_qspi as the value
at each edge, which is all a single Gray step can show.

Counterexamples
~~~~~~~~~~~~~~~

``qspi_no_answer_in_reset``. The specification does not say whether the
flush is answered during ``rst_sdr``, and its rule that no port accepts a
transfer in reset suggests not. Stream read A hands over and chip select
rises at once, and stream read B follows. ``rst_sdr`` is asserted before
clk_sdr has answered A and released one host clock later, so the answer to A
comes late. B flips the toggle back on its handover while its synchronizer
still holds the value from before A, so B takes that value as its answer. It
jumps to the start pointer of an older stream and returns a word that clk_sdr
discarded at the flush. A toggle can only match the newest request if every
answer comes within the clocks before the next handover, so the flush must be
answered in reset too.

``qspi_cut_words``. The specification says that clk_sdr cuts the refill and
answers with its write pointer. Stream read A is answered and its refill
issues a read, and stream read B's flush arrives while that word is in the
CAS pipeline. clk_sdr answers B with its write pointer, the word of A lands
there, and B sends it as its first word. The words of a cut burst must be
dropped, or the start must be taken after they land.

``qspi_read_pointer_jump``. The port's read pointer jumps from its old value
to the start at each stream read, so its Gray code crosses into clk_sdr with
several bits changing at once. In the run it jumps from 0 to 2 (00 to 11),
and clk_sdr samples the high bit first and sees 3 (10), ahead of its write
pointer at 2. clk_sdr would count three words in a FIFO of two, or with
unsigned arithmetic a free FIFO, and refill over words the host has not read.
At full size the jump crosses up to 512 words. clk_sdr must hold its view of
the read pointer at the start until the synchronized pointer shows it.

``qspi_early_answer``. A port that compares the answer with its toggle at any
time takes the answer of the previous stream read on the first clock of the
next one and sends the previous stream's words.

``qspi_short_command``. With two clocks before the handover, the answer to a
stream read cut at its handover is still in the second synchronizer stage
when the next stream read hands over, and the stale stage matches the new
toggle.

``qspi_short_dummy``. With two dummy clocks a register read samples its
acknowledge before clk_pix's answer has crossed.

``qspi_cs_resets``. This is the port before design review R2, where chip
select resets the whole port. A register read hands over and clk_pix takes it,
and chip select rises. The request toggle falls back, clk_pix sees a new
request with the cleared held data, and writes 0 to the register.

Differences from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The model follows ``qspi_port`` in its acknowledge: clk_pix sets it to a
copy of the request toggle on every access, write or read, and no separate
expected-acknowledge flop exists in clk_qspi. An earlier model flipped a
separate acknowledge on reads only (6,129,216 states); the RTL had dropped
that flop because it could be released on the other side of a host edge than
the request toggle, after which every read would return 0. The model with
the RTL's acknowledge ran on commit ec723fb with the figures above. A
synchronizer flop that resolves late can bring the register answer to about
66 ns, past the 62.5 ns that three host clocks allow, which the model does
not cover.


Directed tests
--------------

Each counterexample becomes a directed test for the unit or top-level
testbench. The six host-port tests are in ``tests/unit/host/tb_qspi_flush.sv``
and run in CI with the host unit tests; they passed on commit ec723fb in
Icarus (seeds 1 to 3, and once with ``READ_LATENCY`` 0) and in Verilator,
with 124 flushes per run, and six planted faults are each caught. They fail
with ``READ_LATENCY`` 8. ``flush_cut_burst`` checks only the word offered in
the flush cycle, not words dropped in the controller's own pipeline. The
line-pool tests are described below the table.

.. list-table::
   :header-rows: 1

   * - Test
     - Testbench
     - Checks
     - From
     - Status
   * - ``lane_lock_flap``
     - ``tests/unit/pool``
     - lane lock dropped for one line 0 to 40 clk_word after the port's first
       publication at a long frame start, with ``rst_word`` low throughout.
       No descriptor from before the loss is copied, and the channel is live
       and bit-exact from the next frame start.
     - ``pool_clear_at_open``
     - passes (commit 5a38b1c)
   * - ``lock_loss_toggle``
     - ``tests/unit/pool``
     - lane lock lost 0 to 10 clk_word after the header that sets the event
       toggle to 1, alone and with ``rst_word``. No toggle edge that the
       writer did not send reaches the scheduler.
     - ``pool_toggle_reset``
     - passes (commit 5a38b1c)
   * - ``host_reset_order``
     - ``tests/unit/pool``
     - ``rst_word`` 2 or 20 clk_word before ``rst_chan``, or 2 after it, 0 to
       12 clk_word after a publication, before and after its count has
       crossed. No
       directory entry is committed after the count clears.
     - ``pool_word_reset_clears``
     - passes (commit 5a38b1c)
   * - ``ring_full_k0``
     - ``tests/unit/pool``, full line length
     - k = 0, and no slot is reopened while it is read
     - ``pool_four_slots``
     - passes (commit 5a38b1c)
   * - ``short_line_at_delay``
     - ``tests/unit/pool``, full line length
     - k = 4, so each short line is published just before its lookup. No
       active line is missed.
     - ``pool_publish_at_end``
     - passes (commit 5a38b1c)
   * - ``relock_at_frame_start``
     - ``tests/unit/pool``
     - lock reported 2 to 240 clk_word before a long frame start header. The
       channel is live again within two frames.
     - ``pool_one_frame``
     - passes (commit 5a38b1c)
   * - ``flush_in_reset``
     - host port unit
     - two stream reads back to back during ``rst_sdr``, the first cut right
       after its address, then a stream read after the release. Every word
       is from its own command's address or all ones.
     - ``qspi_no_answer_in_reset``
     - run, passes (commit ec723fb)
   * - ``flush_cut_burst``
     - host port unit
     - a stream read whose flush arrives while a refill burst is in the CAS
       pipeline. The first word is from the new address.
     - ``qspi_cut_words``
     - run, passes (commit ec723fb)
   * - ``pointer_jump``
     - host port unit
     - stream reads that move the read pointer by 255 and 256 words, with an
       assertion that clk_sdr never counts more than 512 words in the FIFO
     - ``qspi_read_pointer_jump``
     - run, passes (commit ec723fb)
   * - ``stale_answer``
     - host port unit
     - a stream read cut on the clock after its handover, followed at once by
       a stream read of another address and one of the same address, each
       correct from its first word
     - ``qspi_early_answer``, ``qspi_short_command``
     - run, passes (commit ec723fb)
   * - ``slow_read_answer``
     - host port unit
     - a register read with clk_pix taking the full four cycles to answer,
       correct at the first data clock
     - ``qspi_short_dummy``
     - run, passes (commit ec723fb)
   * - ``phantom_write``
     - host port unit
     - a register read with chip select rising right after its handover
       edge and no further clock. No register changes.
     - ``qspi_cs_resets``
     - run, passes (commit ec723fb)

Line-pool tests
~~~~~~~~~~~~~~~

The line-pool tests drive ``align_merge`` from a sensor stand-in in
``tests/unit/pool/tb_pool_directed.sv`` and check the pool with the model's
own properties, taken from the RTL's state. A monitor time-stamps every
opening, publication and clear of a slot in clk_word and judges each
directory copy and each lookup in clk_pix against that history, at the edge
where it takes effect. It reports the model's errors by the same names
(ownership, data, order, unexpected messages), adds the count that the
reader sees, which may only step by one or drop to zero with the reader's
reset right behind, and checks every merged pixel pair against the frame,
line and exposure that the sensor sent. ``tests/unit/pool/run.sh`` runs 56
cases in the short geometry and at full line length (2,048 x 16), and
``make unit`` runs it. On commit 5a38b1c all passed in 67 s, builds
included. ``ring_full_k0`` and ``relock_at_frame_start`` were first meant for
the top level. They run in the unit bench, which can place a loss and a lock
to the clk_word cycle and see the pool's own state.

Every test that comes from a rejected reading of the model also runs with
that reading planted in a copy of the RTL, and each of these runs fails on
the model's error.

.. list-table::
   :header-rows: 1

   * - Reading planted in the RTL
     - Test
     - Error reported
   * - slot and count cleared by ``rst_word`` only
     - ``lane_lock_flap``
     - directory copied slot 0, which the writer did not publish
   * - clk_pix end of the toggle reset with the reader, and no event gate
     - ``lock_loss_toggle``, alone and with ``rst_word``
     - phantom line event reached the scheduler
   * - reader not reset when it sees the port close
     - ``host_reset_order``, ``rst_chan`` 20 clk_word late
     - slot count moved from 5 to 0 and the reader stayed out of reset
   * - a ring of 11 slots, the model's ``2 * DELAY + 3``
     - ``ring_full_k0``
     - writer reopened slot 0, which is being read
   * - lookup 112 clk_pix earlier
     - ``short_line_at_delay``
     - 64 pool misses, active line missed while the sensor is live
   * - relock limit of one frame (the testbench's limit)
     - ``relock_at_frame_start``
     - no line read within the relock limit of 1.0 frames

The runs give these figures. A slot opens again at least 1,192.7 clk_pix
after it was freed at full line length, which matches the 1,196 of the
specification. A copy of the RTL with 12 slots passed ``ring_full_k0`` with
92.7 clk_pix, and one with 11 fails. The RTL therefore needs 12 slots and
not the 11 that the model's count gives for ``DELAY`` = 4, because the
scheduler reads line ``n - 4`` ``READ_DELAY`` after the event of slot ``n``,
which is 5.03 lines and not four. The short slot at k = 4 reaches the
directory 85 clk_pix before its lookup (84 with the clocks 100 ppm apart),
against the specification's estimate of about 100. A lock reported up to 10
clk_word before a long frame start comes too late for that start, because
the reader's readiness needs a few clocks to reach clk_word, and the first
live line follows 1.04 frames after the lock (1.21 frames at full line
length, where a frame is only 24 lines). From 20 clk_word on, it follows
0.04 frames after the lock.

The count has four bits for 13 slots. When the port closes at count 15, the
reader sees the cleared count as one more publication and starts a copy of a
slot that is no longer published. The reader's own reset, which follows the
closed port through a synchronizer of the same depth, cuts that copy in
``am_log2`` before it commits. ``host_reset_order`` runs this case once
(port closed at count 15, reader at 14), and it passes by that timing
alone, as the RTL's other reset orders do.

Not covered: a sensor that stops in the middle of a half line (the
receiver's clock loss), a relock at another phase within a line, and more
than one channel. The tests at full line length have 16 active lines in a
frame of 24, so the ring drains in every vertical blanking.
