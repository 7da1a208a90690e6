filefish-hdr design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Each row below is a fault shown by
such a case, with the fix that the plan or the specification adopted, or the
reason for none, and the test or run that covers it. Rows R1 to R10 come from
the review of the architecture. R11 to R14 were found when the plan was worked
through the clock settings, the relock sequence and the trigger capture.
R15 to R18 were found while deriving the budgets and specifying the capture
and host units, and R19 to R21 when the pinout and clocks were placed and
routed with nextpnr. R22 to R31 come from a review of the trigger capture,
SDRAM controller, host port, sensor control and stale-line changes, made from
the requirements and the specifications only. R32 to R34 were found by unit and top-level tests
written from the specifications. R35 to R42 come from a review of the
receiver's frame-start move and the clear handshake of its counts, worked by
hand through the RTL and run on the receiver unit testbench, R43 from the
I/O timing budgets, and R44 from a four-state run of the host cases. R45 to
R53 were found in the placed and routed design of release 1.4 and main after
it, with directed cases at the pins and by working through the RTL, the
constraints and the flow, R54 and R55 in that of release 1.5 in the same
way, and R56 in that of release 1.6. A test that has no recorded
run is marked not yet run.

Rows G1 to G4 come from the review of the architecture's ghost rejection
section. Rows G5 to G8 come from a review of the ghost rejection change at commit
109553f, worked by hand through the specification and the RTL of the merge,
the host registers and the top level. The test arithmetic was also run on a
small ``am_merge`` testbench against the bit-exact model, and the broken table
loads of G5 on a testbench of ``host_regs`` alone. The top-level cases basic
and dropout were run with the test on and the default table. Rows G9 to G13
come from a review of the two-bound table of commit aedea04, worked through
the specification, ``am_merge.sv`` and the models with scratch scripts, a
still ramp of 2 million pixels per ratio and the ``tb_am_ghost`` bench driven
from the specification's rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A pool one pixel wide cannot keep up. The link brings 1.6 pixels per
       clk_word cycle, so 2,048 single-pixel writes need 15.5 us of a 10.4 us
       half line, and the merge would need two reads per clk_pix from one
       port.
     - high
     - Words of four pixels (40 bits), 512 per slot, 13 slots in 15 EBR. The
       writer stores a word every 2.5 clk_word cycles, and the reader
       alternates a long and a short word every four clk_pix.
     - top-level case wide (k = 0 and 4, pool occupancy assertion),
       ``tests/unit/merge`` at full line length
     - run, passes: case wide (k = 0 and k = 4) with the pool assertions
       on, merge unit at full line length
   * - R2
     - Raising chip select reset the whole QSPI side. The register request
       disappeared 10 ns after the last edge, before clk_pix (about 28 ns)
       could take it, so a write was lost or wrote zero. The prefetch read
       pointer fell to zero while the write pointer stayed, so the next
       stream read returned stale words.
     - high
     - Chip select clears only the bit counter and the shifter, and the
       request toggle and held data survive. Each stream read flushes the
       prefetch FIFO through a request synchronized into clk_sdr and starts
       at the pointer that clk_sdr returns, within 14 dummy clocks (12 at
       first, see R22).
     - host port tests: chip select half a clock after the last edge,
       back-to-back reads, minimum chip-select high time
     - run, passes: ``tests/unit/host`` (chip select half a clock after the
       last edge, back-to-back stream reads, minimum chip-select high time)
       and the top-level host cases
   * - R3
     - A sensor loss reset only the pool's write side. The Gray descriptors
       fell to zero in one edge (0110 to 0000 can be sampled as 0100), the
       event toggle fell and made a phantom line, and the reader kept slots
       the writer had freed. At k = 0 there is no spare slot, so the channel
       stalled for good. Statistics, builder and capture took blank data
       unflagged.
     - high
     - The receiver, both pool sides, the merge and the statistics and
       capture feeds are reset together. The scheduler and output framing
       keep running. Line events pass only while locked, and a frame with a
       loss marks its statistics incomplete, so the builder keeps the old
       exposure pair and curves.
     - top-level case dropout at k = 0 (relock within two frames, other
       channels bit-exact), reset case of ``tests/unit/merge``
     - run, passes: dropout, seeds 1 to 5, live again 0.20 to 0.23 frames after the restart
   * - R4
     - ``rst_sdr`` in mid-burst left a row open while the restarted
       controller took every bank as idle, so its first ACTIVE was illegal.
       Command flops reset to zero issue LOAD MODE on every clock, and the
       clk_pix side of the capture FIFO kept accepting 211 MB/s.
     - high
     - NOP (with DQM high) during reset, then PRECHARGE ALL, two AUTO REFRESH
       and MODE REGISTER SET. Both FIFO sides are in ``rst_sdr``, and capture
       restarts at the next frame with an empty ring.
     - capture test: ``rst_sdr`` in mid-burst against an SDRAM model that
       flags illegal commands, then capture and read-back
     - run, passes: ``tests/unit/sdram`` reset cases, ``tests/unit/capture``
       reset case and the top-level case capture_reset (no SDRAM model
       error, capture and read-back after the release)
   * - R5
     - At U5.11 one step is 1.39 output codes near 4,095. Rounding the pixel,
       the quad luma, the knots and the output in series spreads about 0.73
       code, so about 17% of bright pixels miss by more than one code and a
       sunlit scene fails the 99% target.
     - high
     - U5.13 through ``g``, the merge and the quad luma, 14-bit knots, one
       rounding at the output. U5.11 stays the capture and statistics format.
     - ``tests/model``, accuracy run in ``runs/accuracy`` on rendered scenes
       at full size
     - run, passes: worst frame 99.28% (``runs/accuracy``)
   * - R6
     - The clock monitor could not see clk_word. Sampled in clk_pix, 132 MHz
       aliases to 26.4 MHz and every channel reads as lost. Counted inside
       the receiver, the counter sits in ``rst_word`` during a loss and cannot
       see the clock return.
     - medium
     - A free-running Gray counter per clk_word, outside all resets, sampled
       in clk_pix over 4,096-cycle windows (5,120 counts nominal). CLKDIVF
       gets only a short reset pulse during the restart.
     - ``tests/unit/rx`` (clocks at the drift limits not flagged, a stopped
       clock flagged, its return relocked), top-level case dropout
     - run, passes: ``tests/unit/rx`` clock-loss and monitor cases
   * - R7
     - ``g`` is read on both ports for 93% of every line, so a host write
       waits up to 19.4 us, later writes of a table load are lost, and one
       frame is merged with two tables.
     - medium
     - Two banks per channel. The host writes the idle bank, the swap
       happens at a frame start, and a write while the swap is pending is
       refused with a sticky status. The same holds for all host-loaded
       tables that the pixel path reads.
     - host port test: table load during live video, output matched to the
       model frame by frame
     - run, passes: top-level case gtable (a table loaded over QSPI during
       live video, output matched to the model on both tables, a G_DATA
       write during the pending swap refused with its status bits)
   * - R8
     - The ring kept no record per slot. A channel change two frames before
       a trigger froze a mix of two channels that the host could not tell
       apart, and a trigger during a 2.1 s read-back was lost silently.
     - medium
     - A header per slot (channel, frame number, exposure pair, loss flag,
       valid) in the spare 2 MiB of its 8 MiB. A channel change clears all
       valid bits. Triggers are latched and counted while frozen or counting
       down.
     - capture tests: trigger after a channel change, trigger while frozen,
       header read-back
     - run, passes: ``tests/unit/capture`` latched and channel cases, and the
       top-level case capture (triggers while frozen counted, a channel change
       while frozen waiting for the re-arm, headers read back over QSPI)
   * - R9
     - A quad luma averaged over all four pixels sits 0.4 stop below green in
       raw daylight data, so green clips at 4,095 once ``Lout`` passes 3,093
       and neutral highlights turn magenta.
     - medium
     - Quad luma from the two greens only. Clamped pixels are counted.
     - accuracy run, scene with raw color ratios and neutral highlights
       (green must not clip below the top knot), ``tests/unit/tone``
     - run, passes: no green clips below the top knot (``runs/accuracy``)
   * - R10
     - The right half has 96 EBR against 112 on the left, and channels 0 and
       1 needed 86 of them, 89 after ghost rejection.
     - medium
     - No EBR in ``lvds_tx``, shared units' EBR on the left, the right half
       capped at 90 with ghost rejection. With the exponent table a channel
       needs 42, so the right half needs 84, and 88 with ghost rejection.
     - ``scripts/budget/budget.py`` (budgets page), EBR per half from the
       full-size place and route (``make pnr``)
     - run, passes: 85 or 86 EBR on the right on seeds 1 to 4 of the
       release commit d6dec6b, with every channel's logic in its own half
       (``runs/pnr``); 82 on 22deb14 with only the EBR floorplanned, and 93
       on seed 1 of e86a41b without any floorplan
   * - R11
     - PLL A at 24 x 22 / 5 needs a 4.8 MHz phase-detector input, below the
       ECP5 minimum of 10 MHz. nextpnr does not check the range, so the
       design would build and the PLL would be out of its specification.
     - high
     - A cascade. PLL C makes 105.6 MHz from 24 MHz (PFD 24 MHz, VCO 528 MHz),
       and PLL A takes it (PFD 105.6 MHz, VCO 633.6 MHz) for clk_pix and
       clk_tx.
     - ``scripts/pins/check_pll.py`` and its bad-input test, PLL settings in
       the clock plan
     - run, passes
   * - R12
     - The two sides of the pool left reset at different times, the write
       side at lock and the read side at a frame boundary. After a relock the
       toggle of the line events or the parity of the completion count could
       differ between them, so the reader would see a phantom line or miss
       one.
     - high
     - The read side is released first. The write port opens only at the
       next long frame start, so both sides start from slot 0 and count 0, and
       line events pass only while the write port is open (specification,
       Loss, relock and resets).
     - top-level case dropout with the restart at random phases and several
       counts, reset case of ``tests/unit/merge``
     - run, passes: merge unit reset cases and dropout
   * - R13
     - Nothing said how the free-running output rejoins a sensor that
       restarts at another point of its frame, so the host link would see a
       line of arbitrary length or a frame with two line 0s.
     - medium
     - The scheduler ends its line at a boundary, sends flagged
       vertical-blanking lines until its line count matches the sensor's,
       then follows the sensor. The host sees one short or long frame, all
       flagged. When the sensor's count is behind, the count wraps through
       lines 0 and 1 first, which adds one short blank frame, so the index
       never goes backwards.
     - top-level case dropout with random restart phases
     - run, passes: ``tests/unit/merge`` relock cases (every line blank
       until the first live line 0, forward-only index, one odd line) and
       dropout seeds 1 to 5. The first version blanked too few lines and
       repeated an index; the scheduler now wraps forward instead.
   * - R14
     - A sensor lost after a trigger stopped the freeze countdown, which
       counted the sensor's frames, so the ring kept being overwritten. A
       channel change at that point cleared the evidence.
     - medium
     - The countdown counts the frame starts of the channel's output
       scheduler, which runs during a loss. Missing frames are marked not
       valid in their headers, and a channel change waits until the countdown
       has ended and the host has re-armed (capture specification).
     - capture test: loss during the countdown
     - run, passes: ``tests/unit/capture`` loss case and the top-level case
       capture_loss (freeze on time, the lost frame with loss set and valid
       clear, the frames before it read back bit-exact)
   * - R15
     - At k = 4 the trailing line read with line ``n - 4`` arrives in the
       second half of slot ``n``. Its slot completes about 2,124 clk_pix after
       the event, while the read starts at ``READ_DELAY`` = 1,232. A directory
       that lists only completed slots, as the specification's Line pool
       section says, finds no slot, so every line at k = 4 is blanked.
     - high
     - The reader waits for complete slots. With R16's fix the pool
       publishes a slot once its last word is stored, and ``READ_DELAY`` is
       ``HTOTAL/2 + WIDTH/2 + 132`` (2,256 at full size), so the trailing half
       line at k = 4 is complete 98 clk_pix before it is read.
     - top-level case wide at k = 4, ``tests/unit/merge`` at full line length
       and k = 4
     - run, passes: case wide at k = 4 and the merge unit at full line length
   * - R16
     - With R15's fix, a sensor clock that stops in the middle of the
       trailing half line at k = 4 leaves the rest of that slot stale. The
       line being read is merged from old words and is not flagged, because
       the monitor flags the loss only at the end of its window.
     - medium (the requirement is a flagged, blanked channel)
     - The pool publishes a slot only when its last word is stored, and a
       slot cut short by the next header as incomplete. The reader reads only
       complete slots, with ``READ_DELAY`` raised to ``HTOTAL/2 + WIDTH/2 +
       132``, so the quad row of a stop goes out flagged blank. Latency is
       6.08 lines at full size and the pool keeps 1,196 clk_pix of margin
       (budgets page).
     - top-level cases dropout4 and full_dropout, which compare the frame
       holding the stop (every line bit-exact or flagged blank);
       ``tests/unit/merge`` at full line length with k = 4
     - run: dropout4 failed on commit a7ac58d on seeds 1 and 4, where a quad
       row came out unflagged with stale pixels (``runs/r16-stale-line``),
       and passes since commit 4e59284 (34 lines bit-exact, 6 blank);
       full_dropout passes at full size on commits 2c69383 and e86a41b
       (``runs/full-loss/``)
   * - R17
     - The specification does not say where the active ``g`` bank is held.
       If it is reset with the merge by ``rst_chan``, a table loaded and
       swapped in before a sensor loss is silently replaced by the old bank
       after relock.
     - medium
     - The active bank, a pending swap and the ``g`` write port are host
       state, reset by ``rst_sys`` only (host port specification).
     - host port test: table load and swap, then a dropout, output matched
       to the model after relock
     - run, passes: top-level case gtable_dropout (the swapped table still
       active after the relock, output matched to the model); a planted
       fault that resets the merge's bank state with ``rst_chan`` fails it
   * - R18
     - ``DEF_LAV``, ``DEF_LMIN`` and ``DEF_LMAX`` are read only by the curve
       fill after ``rst_sys``, which also resets them, so a host write to
       them has no effect.
     - low
     - ``DEF_LAV``, ``DEF_LMIN`` and ``DEF_LMAX`` are ``curve_builder``
       parameters (131,072, 65,536 and 196,608), and 0x040 to 0x048 leave the
       register map (read 0, writes ignored).
     - ``tests/unit/builder`` (fill after reset, register test reads 0 at
       0x040 to 0x048), ``tests/unit/host`` register test
     - run, passes
   * - R19
     - The plan put the two sensors of a side in different banks (2 and 3, or
       6 and 7). nextpnr gives the first edge clock of every bank index 0, so
       all four sensors took ECLK0 and packing failed to route a second
       sensor of a side to its CLKDIVF.
     - high
     - The two sensors of a side share one bank (3 on the right, 6 on the
       left), one clock on each of the bank's two PCLK pins, so nextpnr gives
       them ECLK0 and ECLK1 and CLKDIV0 and CLKDIV1. The outputs of that side
       moved to the A/B pairs of the other bank. Still 18 pairs per side.
     - pin probe place and route (``tests/pins``), ``scripts/pins/gen_lpf.py``
       bank rule
     - run, passes
   * - R20
     - nextpnr ignores an LPF ``LOCATE`` on a PLL without a message, so the
       PLL fed by the oscillator could land away from the oscillator's
       dedicated input. A DCCA in front of a PLL input, or an oscillator net
       that also clocks logic, leaves the PLL input unrouted or moves it onto
       a global, and nextpnr still exits 0.
     - medium
     - ``BEL`` attributes on the three PLLs, ``noglobal`` on ``clk_osc``, no
       DCCA before a PLL input, and a routed-netlist check that fails on an
       unrouted net.
     - ``scripts/pins/check_routed.py`` and its bad-input test
     - run, passes
   * - R21
     - The pin check only required a site and an I/O standard per port. A
       single-ended pin moved onto the complement ball of an LVDS pair, or a
       3.3 V standard in a 2.5 V bank, passed it and nextpnr.
     - medium
     - ``check_pins.py`` rejects a pin on the complement of a differential
       pair in use and a bank with mixed VCCIO, and the root pin check also
       compares the LPF with its pin table.
     - ``tests/pins/test_check_pins.sh`` (complement and mixed-bank cases),
       planted fault M003
     - run, passes
   * - R22
     - A refresh that starts with the write row open needs tWR, tRP and
       tRFC (13 clk_sdr) before the bank can open again. A stream read whose
       flush arrives just after such a refresh starts gets its first word at
       about 200 ns against the 187.5 ns that 12 dummy clocks leave, so about
       one stream read in 600 during active lines underruns. A refill cut just
       after its ACTIVE costs tRAS as well.
     - high
     - Stream reads have 14 dummy clocks. The controller's worst case from
       the flush to the first prefetch word is 18 clk_sdr (150 ns, SDRAM
       controller page), 291.7 ns in all against 258.3 ns needed, a margin of
       33 ns.
     - ``tests/unit/host`` with a refill source that answers 4 to 18 clk_sdr
       after the flush, ``tests/unit/sdram`` flush cases and the ``sweep``
       case (a flush in every cycle around a refresh and an ACTIVE)
     - run, passes (baca363): at most 18 clk_sdr to the first prefetch word.
       The sweep first found 20 with a full prefetch FIFO, fixed by opening
       ``refill_room`` in the flush cycle
   * - R23
     - A first refill cuts even an urgent capture burst. Back-to-back short
       stream reads (a two-word header poll every 0.77 us, or one-word reads)
       leave the capture about 11 cycles in 92, so the write FIFO fills in 10
       to 15 us and the frame is dropped. Refills at priority 5 also let the
       FIFO reach half full whenever a stream starts, so the derived 49-entry
       worst case was wrong (the unit tests saw 257 to 275).
     - medium
     - A first refill may cut an urgent burst only if the previous first
       refill's READ was at least 256 cycles earlier, and no ordinary refill
       runs while the FIFO is half full. Reads that lose underrun, which the
       host sees in ``CAP_STATUS.underrun``. The capture specification
       derives a bound of 360 entries.
     - capture test with back-to-back one- and two-word stream reads during
       active lines and the FIFO peak against the derived bound
     - run, passes (baca363): ``polls`` and ``line_polls`` of
       ``tests/unit/capture``, peaks 298 and 295 against 360; a copy with
       ``CUT_SPACING`` 1 reaches 361 and fails
   * - R24
     - After a relock ``rst_chan`` is released at lock, while the pool port
       opens only at the sensor's next line 0. A whole scheduler frame of
       blank lines can fall between the two with ``rst_chan`` low, so its
       capture header showed valid with loss clear and its statistics reached
       the builder. In the short geometry a lock at sensor line 24 or earlier
       is enough.
     - medium
     - A frame with a blank active line (``lt_blank``) is incomplete for the
       statistics, and the capture treats a blank active line like a reset
       (loss set, valid clear). The merge sends ``WIDTH`` zero pixels with
       ``lt_blank`` on such a line (specification, Statistics).
     - ``tests/unit/builder`` stats case with a blank line; a capture case
       with blank lines and a whole blank frame
     - run, passes: the builder stats case and the ``blank`` case of
       ``tests/unit/capture`` (baca363)
   * - R25
     - The SDRAM interface had no timing budget, no power-up wait before
       initialization and no tRAS, tRC, tRRD or tMRD, and the dummy-clock
       table assumed read data one clk_sdr earlier than the pads allow.
     - medium
     - The SDRAM controller page gives the output and input budget at the
       chosen phase (171 degrees, read data captured CAS latency + 1 edges
       after the READ), the 200 us wait after configuration (R33) and the
       full list of assumed figures, which the SDRAM model checks.
     - ``tests/unit/sdram`` (the model checks every figure and the power-up
       wait)
     - run, passes; the pad figures are assumed
   * - R26
     - A whole frame cannot be read from an armed ring and pass the header
       check: the slot is rewritten 234.7 ms after it completes, and the read
       takes 262.1 ms.
     - low
     - The capture specification says that the host must freeze the ring
       before reading it.
     - none needed beyond the specification
     - documented
   * - R27
     - The crossing list still named capture signals that the design no
       longer has, and missed the stream underrun from clk_qspi to clk_pix
       and the ``sensor_scl`` read-back.
     - low
     - The clock crossings page lists the crossings of the built units.
     - routed-delay check (``scripts/flow/check_crossings.py``)
     - run with the full-size place and route
   * - R28
     - Two I2C rules contradicted each other (a raw write refused when busy,
       and "one runs first" when both wait), and nothing said whether the
       master copies its registers at the start of a write.
     - low
     - A raw write in the cycle a pair would start wins and the pair follows
       it. The master copies device, register and value at START.
     - ``tests/unit/host`` sensor control case (raw write and refused raw
       write)
     - run, passes: the refused write, and a raw write one edge before and
       in the edge of the pair start going first with the bus carrying the
       values copied at START (``tests/unit/host``)
   * - R29
     - Three ``CAP_CTRL`` collisions had no outcome: arm and trigger in one
       cycle while frozen, ``REG_HOLD`` over the capture registers, and a
       read-modify-write that re-arms because ``arm`` reads back 1.
     - low
     - Arm is applied first, then the trigger counts as one while armed.
       ``CAP_CTRL`` and ``TRIG_FILTER`` are outside ``REG_HOLD``, and ``arm``
       and ``trigger`` read 0.
     - capture case with arm and trigger in one write while frozen and a
       read-modify-write of ``POST_FRAMES`` after a freeze
     - run, passes: ``collide`` case of ``tests/unit/capture`` (baca363),
       with a pin trigger swept from 2 cycles before to 2 after the arm
   * - R30
     - The I2C window still used the old 4.6 lines of merge delay, and rows
       R15 and R16 described the design before the ``READ_DELAY`` change.
     - low
     - The host port page uses ``D`` (5.03 and 5.15 lines) and gives the
       short-geometry margin of 0.85 line; R15 and R16 are updated.
     - ``tests/unit/host`` sensor control case, pairs inside the window at
       both dividers
     - run, passes
   * - R31
     - The channel-spread estimate of three clk_pix left out lane deskew,
       which adds up to six, so the measured 5.3 looked unexplained.
     - low
     - The budgets page bounds the spread at about 10 clk_pix.
     - top-level cases with lane skew of up to three words
     - run: spread 5.3 clk_pix on short frames
   * - R32
     - One refresh per 937 clk_sdr gives 8,192 refreshes in 63.97 ms, which
       leaves 4,096 cycles of the 64 ms for a row, while seven postponed
       refreshes can move its next refresh by 6,559. With the ring frozen
       and the host polling, 19 rows went 1,541 cycles past 64 ms.
     - medium
     - ``REFRESH_INTERVAL`` is 936, which leaves 12,288 cycles (SDRAM
       controller page, Refresh).
     - ``tests/unit/sdram`` ``retention`` and ``retention_polls`` (66 ms
       each, every row checked against 64 ms), planted interval of 938
     - run, passes: smallest row margins 11,286 and 6,652 cycles
   * - R33
     - The controller took the 200 us power-up wait after every
       ``rst_sys_sdr``. A board reset after start-up left the rows of the
       cut write bursts open past tRAS max and sent no AUTO REFRESH for
       215 us.
     - medium
     - ``cold`` is set only by its power-up value, so a later ``rst_sys``
       restarts the SDRAM after 8 cycles as ``rst_sdr`` does (SDRAM
       controller page, Initialization and reset).
     - top-level case ``rst_n_restart``
     - run, passes: ready 27.6 us after the release, longest time without
       AUTO REFRESH 16.4 us
   * - R34
     - In a four-state simulation a reset that is already high at time zero
       gives no edge, so the stream FIFO's flush toggle and read pointer
       stayed unknown while clk_qspi stood still. The reworked command
       choice of the SDRAM controller passed the unknown ``st_flush`` on to
       the SDRAM pins.
     - low
     - The three registers have power-up values, as every flop of the
       device has.
     - ``make top-sim``, smoke case in Icarus
     - run, passes
   * - R35
     - A frame start moved by one word (d = -1, +1) and by the bound (d = -16,
       +16). The start sync's ``XY`` of line 0 lands at flywheel position 2
       or 4 for d = -1 or +1, and at ``EARLY_XY`` or ``LATE_XY`` (537 and 19
       at full size, 87 and 19 in the short geometry) for the bound. The
       re-anchor is taken in the checked stage. If ``slot_strobe`` is high in
       that cycle the next word gets position 4 at once, otherwise ``pos`` is
       set to 3, so no word is skipped or numbered twice. An odd move shifts
       the line event by half a clk_word cycle (3.8 ns).
     - none
     - None needed.
     - receiver unit case ``move`` (d = -1, +1, -16, +16 short, -16 and +16
       at full size)
     - run, passes (commit 2c85544): lock kept, ``err_count`` unchanged,
       ``move_count`` up by one, every pixel word of the frame bit-exact
   * - R36
     - A move of the bound plus one (d = -17, +17). ``XY`` lands outside the
       window, the check at position 3 fails and its error is counted when
       the window closes at position 20. The frame is then framed 17 words
       off and the fourth bad half line drops lock, as the interface
       specification requires.
     - none
     - None needed.
     - receiver unit case ``overmove``, short and full size
     - run, passes (commit 2c85544): eight errors, one lock drop, no move
       counted, relock
   * - R37
     - A move in the first frame after a relock failed when the half line
       that completes the lock was the last short blanking half line itself.
       ``movable`` was loaded from ``state == LOCKED`` in the cycle in which
       the state became LOCKED, so line 0 arriving 3 words late was taken as
       a bad half line and the fourth misframed half line dropped lock again.
     - low
     - ``movable`` is loaded whenever the receiver is not searching. A half
       line that leaves the receiver in VERIFY clears it in the next cycle.
     - receiver unit case in ``tests/unit/rx`` with lock regained on each of
       the last three half lines before a moved line 0 (d = +3, -3)
     - run, passes since commit ec723fb: lock regained one, two and three
       half lines before a line 0 moved by +3 and -3, at k = 0 and 4, keeps
       lock with one move counted and every word bit-exact; the case lost
       lock with eight errors on commit b793502 when lock came back one half
       line ahead
   * - R38
     - The move window opened after every good short blanking half line. At
       k of 1 to 4 that includes the slots ahead of long lines 1 to k, whose
       start syncs equal that of line 0, so a start sync of long line 1 or 2
       moved by a few words was re-anchored and counted as a move. A bad
       start sync followed by a start-sync look-alike in pixel words 8 to 19
       re-anchored the flywheel on pixel data and lost lock.
     - low
     - The window opens only after a line slot whose long and short halves
       were both good blanking half lines (commit 2c85544), and a start sync
       is taken only when every word since the last end sync was idle
       (commit ec723fb). A move only cuts or stretches idle words.
     - receiver unit cases ``lineone`` and, for the look-alike, cases with a
       bad start sync and a look-alike in the window on long line 2 at k = 4
       and on line 0 at k = 0, and d = -17 with a look-alike
     - run, passes since commit ec723fb (receiver unit case ``window`` at
       k = 0 and 4: one error, no move, lock kept for a bad sync with a
       look-alike); ``lineone`` and ``window`` fail on commit b793502 as the
       row describes
   * - R39
     - A move at k = 4 through the pool, scheduler and output. Moved early by
       16 words, the line before it is ``HTOTAL - 32`` long, above
       ``MIN_LINE = WIDTH + 32``, so its start is not dropped. Moved late by
       9 words or more, the scheduler's flywheel makes a start request of
       its own, which the real event replaces long before its countdown
       ends. Line 0 is asked for by the event of slot 4, whose short half is
       behind the same move, so the read margin is unchanged, and ``D`` is
       counted from each line's own event, so the latency does not change.
     - none
     - None needed.
     - top-level case ``fsync`` (drifting sensor clocks, channel 2 at k = 4)
     - run, passes (commit afc0d7e): every line of every channel bit-exact,
       latency 2,562.9 to 2,569.7 clk_pix (6.42 lines), spread 6.8 clk_pix
   * - R40
     - The testbenches did not follow the change. The top-level line check
       held every line to ``HTOTAL``, so ``fsync`` failed on the blanking
       line that absorbs a move, no test read ``RX_MOVES``, and the host
       register unit test left the new ``rx_moves`` input open (``make unit``
       failed).
     - low
     - The line check accepts the one blanking line before a moved line 0 at
       ``HTOTAL + 2m`` words for a move of m words, the host bench compares
       ``RX_MOVES`` with the moves its sensors made, and the register unit
       test maps ``RX_MOVES``.
     - top-level ``fsync``, ``fsync_jitter``, ``fsync_host``;
       ``tests/unit/host``
     - run, passes (commits f89b317 and afc0d7e)
   * - R41
     - The clear handshake of the receiver counts, through power-up, a board
       reset with the sensor clock running and stopped, and a channel reset
       while errors count. clk_pix shows zero from the clear request until
       the acknowledge has gone, a channel reset touches neither the counts
       nor their clk_pix side, and the counts only step by one. The tightest
       case is a clk_word that stops after the request was seen and before
       the count took the clear; a mixed sample can reach the second
       synchronizer stage only in the cycle before ``count_shown`` rises,
       which holds because ``count_shown`` is a register. A runt clk_word edge
       from a failing sensor clock can still corrupt the count's own
       increment.
     - none
     - None needed.
     - top-level case ``count_reset``, whose monitor checks every clk_pix
       value of both counts against the values the counts held
     - run, passes (commit afc0d7e); a board reset with the sensor clock
       stopped is not run
   * - R42
     - The clock crossings page listed neither the receiver counts' Gray
       crossing into clk_pix nor the clear request and its acknowledge.
     - low
     - Listed (clock crossings page, Crossings). The Gray counts need a bit
       skew below one clk_word period, the bound the clock monitor's counter
       already sets for this pair of clocks.
     - routed-delay check on the full-size place and route
     - run, passes on seeds 1 to 4 of d6dec6b: clk_word to clk_pix at most
       4.22 ns and clk_pix to clk_word at most 3.78 ns on seed 1, against
       7.5 ns (``runs/pnr``)
   * - R43
     - The I/O budgets found two I2C misses in ``i2c_master``: SDA was
       released two steps after SCL at STOP (-68 ns against the 0.6 us STOP
       setup of fast mode) and the SDA filter took six samples, which span
       only 47.3 ns (-2.7 ns against the 50 ns spike limit).
     - low
     - SDA is released at phase 7 of the STOP slot (+244 ns) and the filter
       takes seven samples (+6.8 ns).
     - ``make io-timing``; ``tests/unit/host`` (sensor control with the I2C
       target)
     - run, passes (commit 372e76d)
   * - R44
     - The case of R34 for two ``qspi_port`` flops. The request toggle and
       the underrun toggle are reset only by ``rst_sys`` on ``qspi_sck``,
       which stands still until the first command, so in Icarus each loaded
       its own unknown inverse and every register read returned 0.
     - low
     - Both toggles have a power-up value of 0 (commit 6e5dbc0), as the
       GSR gives them on the device.
     - host case ``capture`` in Icarus
     - run, passes on 6e5dbc0 (4,185 s); failed with every register read
       returning 0 before the change
   * - R45
     - One bad start sync in the long half line of active slot 44, with the
       lock held, blanked output lines 40 to 95 of the frame: the receiver
       raises no line event, the scheduler's flywheel start left its step,
       and every later start needed the step.
     - high
     - A flywheel start stands in for the missing event while the channel is
       live and in step (R54).
     - top-level case ``bad_start`` (slot 44 on two channels, blanking slots
       ``HEIGHT`` and ``HEIGHT + 2``), merge unit cases ``skip``,
       ``skip_k4`` and ``line_skip``
     - run, passes on abf375c; failed on 91799e2 with lines 40 to 95 blank
   * - R46
     - A pair left waiting from an earlier blanking (no acknowledge, a loss
       in the window, a held bus) went out at the window start with the
       previous frame's values, and the new pair waited a blanking, so every
       later blanking carried a pair one frame old.
     - high
     - The builder's pair that arrives after a started pair follows it in
       the same blanking while the start window is open.
     - top-level case ``exposure_lag`` (a held sensor and a refused write),
       host unit bench waiting-pair cases
     - run, passes on abf375c; failed on 91799e2 with the pair a frame late
   * - R47
     - A channel reset, clock loss or lane-lock loss while the merge read
       odd line 77 sent line 76 and line 77 with B = 0 and wrong pixels.
     - high
     - The read side marks a line cut by a reset anywhere in its slot. The
       tone map blanks a cut line with its quad partner, and the even line
       already going out gets B = 1 in its end sync (interface
       specification, Output link).
     - top-level case ``chan_cut`` (cuts near the start, middle and end of
       line 77, a lane-lock loss), tone unit cut cases, merge unit case
       ``rstcut``
     - run, passes on abf375c; failed on 91799e2 with lines 76 and 77
       unflagged
   * - R48
     - The first output line after a board reset had B = 0, because the
       tone map's line flags reset to 0.
     - low
     - The flags reset to 1.
     - top-level case ``reset_blank`` and the line monitor of every case
     - run, passes on abf375c; failed on 91799e2 on line 119 of every channel
   * - R49
     - Every board reset counted a late swap, because the scheduler's first
       flywheel start was a frame start that came before the default fill,
       and the first live frame start after a blank frame counted another.
     - low
     - The tone map counts a late swap only where curves are owed, from
       the offer of a frame's statistics to their commit, so the frame
       starts before the default fill and after a blank frame count
       nothing.
     - top-level case ``rst_n_late_swaps``, merge unit cases
       ``first_short`` and ``first_full``
     - run, passes on abf375c; failed on 91799e2 with ``LATE_SWAPS`` 1
   * - R50
     - The asynchronously asserted outputs of the reset synchronizers fed
       LUTs and synchronous resets of logic that runs on through the reset,
       so flops that must agree could leave reset one clock apart (for
       example a WRITE with DQM low from ``sdram_ctrl``).
     - medium
     - ``cdc_reset_sync`` retimes its output through a flop of its domain,
       and the clk_word resets are taken from that output.
     - ``scripts/flow/check_reset_sync.py`` on the synthesized netlist in
       ``make test``, with planted designs in ``tests/flow``
     - run, passes on abf375c; 20 of 56 stages drove logic on 91799e2
   * - R51
     - The floorplan tied both stages of ``u_n_pipe``, a crossing pipe
       between the shared box and each merge, to the channel's half.
     - low
     - ``scripts/flow/floorplan.py`` frees every pipe instance of a channel.
     - ``tests/flow/test_floorplan_pipes.py`` on the synthesized netlist in
       ``make test``
     - run, passes on abf375c; 4 failures on 91799e2
   * - R52
     - The phase of the output serializer came from ``pix_toggle`` sampled
       on the rising clk_tx edge, a zero-cycle hold path between two clock
       networks that no tool measured.
     - medium
     - The toggle is sampled on the falling clk_tx edge, so the path has
       half a clk_tx period each side, and ``check_crossings.py`` bounds the
       clk_pix to falling clk_tx pair by 2.3 ns and fails when it is
       missing.
     - ``tests/flow/test_check_crossings.sh`` with planted reports,
       ``make pnr-seeds``
     - run, passes on abf375c
   * - R53
     - ``make pll-check`` checked no output frequency or phase of
       ``rtl/clock_gen.sv``, so PLL B's CLKOS moved to 0 degrees passed.
     - medium
     - ``make pll-check`` expects every clock with its phase, and its test
       rejects a copy with PLL B at CPHASE 4, FPHASE 0.
     - ``tests/pins/test_check_pll.sh`` in ``make test``
     - run, passes on abf375c
   * - R54
     - With both half lines of one active slot bad and the lock held, the
       flywheel start of that slot left line ``n - 4`` blank without a pool
       lookup, although it was whole in the pool, because it stood in only
       after a good header of the slot's trailing half line. At ``k = 3``
       and slot 63 lines 58 to 63 went out blank, and at ``k = 4`` the
       missing short half line counted no pool miss.
     - high
     - The flywheel start stands in whenever the channel is live and in
       step. After a sensor stop its line is whole in the pool or counts a
       miss, and a read that the loss interrupts is flagged as cut.
     - top-level case ``both_bad``, merge unit relock cases with a sensor
       stop (``relock_stand_in_cut``, ``line_relock_stand_in`` and five
       others)
     - run, passes on ada78b8; failed on 1bd5b32 with lines 58 and 59 of
       channel 0 blank and ``POOL_MISS[2]`` 1
   * - R55
     - ``LATE_SWAPS`` counted a late swap at the frame start after every
       incomplete frame, and at the flywheel frame starts of a loss or
       ``RESET_CTRL.chan``. The builder raises ``cw_commit`` in the cycle in
       which ``tile_stats`` still offers the bank, and the offer won, so
       curves stayed owed after every build.
     - medium
     - The commit clears the owed curves ahead of a new offer.
     - top-level case ``stats_incomplete``, and the counter checks of the
       reset cases
     - run, passes on ada78b8; failed on 1bd5b32 with ``LATE_SWAPS`` 1 on
       channels 0 to 2 after the incomplete frame
   * - R56
     - The receiver took E and V from lane 0 of a start sync that it
       rejected. The right end sync of that half line was then held against
       the wrong values and counted a second error, and a long half line
       whose lane 0 E read 1 left the previous long half line's blanking
       state in place, so a bad long half line in the last slot let a
       frame-start move through.
     - medium
     - E and V load only from a good start sync, the end sync is held
       against them only after one, and every bad half line clears the
       long-blanking state that opens the move window.
     - top-level cases ``bad_ev`` and ``bad_ev_move``, and the exact count
       of ``bad_start``
     - run, passes on 1e2b652; failed on 0da315d with ``RX_ERRORS`` 8
       against 5 (``bad_ev``) and a move taken with the lock held on
       channel 0 (``bad_ev_move``)
   * - G1
     - The test asked for weight in both exposures. At night with a ratio of
       16, a headlight that crosses a pixel between the exposures gives
       ``zL`` = 200 (asphalt) and ``zS`` = 1023, 6.4 stops above the long, but
       a saturated short has no weight, so the merge kept the asphalt and the
       headlight left the frame, the tile maximum and the builder's input. A
       black short beside ``zL`` = 900 (56 codes expected, about 18 sigma)
       was kept as the long as well.
     - medium
     - A clipped short is a one-sided bound: a saturated short is a ghost if
       ``lS - lL > N[zL]``, a black short if ``lL - lS > N[zL] + N[0]``
       (specification, Ghost rejection).
     - merge unit cases with a saturated and a black short beside a long
       with weight on both sides of the bound (``tests/unit/merge``,
       ``tb_am_ghost``); the headlight scene of the ghost figures
     - run, passes: ``tests/unit/merge`` (commit 48845a9 and earlier
       0091772); ``runs/ghost`` (6563152): the saturated short caught in
       82,421 of 82,456 pixels of headlight_crossing_night at ratio 7.17 and
       in every such pixel of the other rows
   * - G2
     - ``N`` as a multiple of the linearised deviation, indexed by the
       observed code, replaced still pixels 0.15% of the time at ratio 16 and
       0.63% at 64, against 0.1%, because upward noise at low codes meets a
       smaller threshold. A floating-point model with the root-sum rule
       decided differently from the bit-exact one on about 0.55% of still
       pixels, half of the accuracy budget.
     - medium
     - ``N`` from the tail of the code distribution of a still pixel
       observed at each code, with ``m`` fixed by simulation over the
       builder's ratios up to its bound of 25,600. The floating-point model
       uses the same sum rule with the unrounded thresholds.
     - still-pixel replacement at the smallest and largest ratios the
       builder chooses, and over the ratios of ``gen_tables.py --fit-m``;
       fraction of differing decisions in the accuracy run
     - run, passes: ``m`` = 2.75 replaces at most 0.0861% of still pixels at
       ratios 1 to 25,600 (``gen_tables.py --fit-m``, c4b628a); 0.0023% to
       0.0141% on the ghost scenes at ratios 1.00 and 7.17 (``runs/ghost``,
       6563152) and 0.0023% to 0.0164% at 1.00 and 11.00 (52e4b2c), where
       detection on the day scene misses its bar at 94.40% (README known
       issues); decisions differ on at most 0.0009% of the pixels of a
       frame at full size (``runs/accuracy``)
   * - G3
     - A board or channel reset in the middle of an N load (entries 0 to 599
       written, the test off) refused the rest, kept the EBR contents and
       brought the enable back on, so the next frame used a half-new table
       without the host knowing.
     - medium
     - ``N_CTRL`` enable and table-complete bits. Every ``N_DATA`` write,
       accepted or refused, clears complete, a commit sets it (after a whole
       load, G5), no reset touches it, and the merge applies the test only
       while both are set, taken at a frame start.
     - top-level case ``ntable_resets`` with ``rst_n`` and with
       ``RESET_CTRL.chan`` in the middle of a load, then the commit, bit-exact
       frame by frame; ``tests/unit/host`` (``tb_host_ghost``)
     - run, passes: ``ntable_rst_n`` and ``ntable_rst_chan`` (CI,
       ``make host-sim-ghost-resets``), each failing on its planted fault;
       ``tests/unit/host`` (``tb_host_ghost``, commit 48845a9)
   * - G4
     - The budget table still held the plan (41 EBR per channel, 176 on the
       device, about 102 multipliers), so the EBR count after the change read
       180 on the device and 84 on the right half, against the 172 and 87 or
       88 that the release 1.0 build gives.
     - low
     - The budgets page gives the build: 168 EBR in release 1.0 and 172 with
       ghost rejection, 52 multipliers, and 85 or 86 EBR on the right half
       before the change and 86 or 87 after it.
     - EBR per half and per unit in the place-and-route record of the
       release with ghost rejection
     - run on candidate commit 2d2a3c6, seeds 1 to 4: 172 EBR and 52
       multipliers on the device, 86 or 87 on the right half; run on
       commit 8d551af, whose RTL is that of release 1.1, seeds 1 to 4: 172
       EBR and 52 multipliers, 87, 85, 87 and 86 on the right half
       (``runs/pnr``)
   * - G5
     - A table load broken by a channel reset or by ``rst_sys`` and then
       committed turns the test on with entries at the wrong addresses. With
       ``N_DATA`` writes 600 to 699 refused during ``rst_chan``
       (``RESET_CTRL.chan`` or a loss), the last 324 words land in entries 600
       to 923 and ``N_ADDR`` ends at 924. The commit at the end of the load
       sequence still sets ``complete``, so ``ghost_want`` rises with 424
       entries wrong. After ``rst_sys`` in writes 600 to 699, ``N_ADDR``
       restarts at 0 and the last 324 words overwrite entries 0 to 323. The
       commit then enables a table with 748 wrong entries while ``refused``
       and ``IRQ_STATUS`` bit 5 read 0, so the host has no sign of it.
     - medium
     - A commit sets ``complete`` only if ``N_ADDR`` is 0 and no ``N_DATA``
       write was refused since the last ``N_ADDR`` write, and is ignored
       otherwise. One bit per channel holds the second condition. An
       ``N_ADDR`` write sets it, and a refused ``N_DATA`` write and
       ``rst_sys`` clear it. The load sequence reads ``N_CTRL`` after the
       commit and repeats the load while ``complete`` reads 0.
     - host register case with ``rst_sys``, a channel reset and a loss in the
       middle of an N load, each followed by the commit (``complete`` must
       read 0), and a top-level case with a loss in the middle of a load,
       bit-exact with the model frame by frame
     - fixed in commit dc4a868 with one change: a commit counts after 1,024
       accepted writes from a write of 0 to ``N_ADDR``, none refused
       (host port page). Run, passes: ``tb_host_ghost`` (whole loads, a
       commit one entry short, loads cut by ``chan_reset`` and ``rst_sys``,
       planted commit-any fault caught, 48845a9), and the top-level cases
       ``ntable_rst_n`` and ``ntable_rst_chan``, whose commits after the cut
       loads read back complete 0 and whose whole reloads turn the test on,
       bit-exact (CI). A loss rather than ``RESET_CTRL.chan`` in the middle of
       a load is not run at the top level; it asserts the same ``rst_chan``
   * - G6
     - Only the default table is ever tested. The top-level cases merge with
       the test on and the default ``N`` (basic and dropout pass on 109553f
       with 10 to 130 pixels replaced per channel and frame), but no
       testbench in ``tb/`` or ``tests/`` reads or writes 0x180 to 0x1BF, and
       the register and merge unit benches tie the new ports off (the merge
       with the test off). A load, a commit, an enable change, the refusals
       and ``GHOST_COUNT`` are never checked. The default table never sums above 239,924 (``N[1]`` twice),
       so a merge whose bound is cut to 18 bits decides every pixel as
       before, and a ``host_regs`` that accepts ``N_DATA`` in a channel reset
       is never written to. Neither would fail a check of ``make test``. On
       the merge testbench of this review, the cut bound replaces a pair with
       ``N[zL] = N[zS] = 131,072`` and lL 7,391 above lS, which the model
       keeps.
     - medium
     - An N block case in ``tests/unit/host`` (refusal in each state,
       ``complete``, commit, ``refused``, ``N_ADDR`` wrap) and a merge unit
       case with the test on against ``fixed.merge``, at the threshold and
       one past it in both signs, with a saturated and a black short, both
       codes clipped, and ``N[zL] + N[zS]`` at 2^18. The top level adds the
       cases of the architecture: test on and off, a load with a commit, an
       enable change at a frame start and a reset in the middle of a load.
     - the cases named, each made to fail once by a planted fault (bound cut
       to 18 bits, ``>=`` for ``>``, ``N[1023]`` added for a saturated short,
       no refusal in a channel reset)
     - run, passes: ``tests/unit/merge`` (``tb_am_ghost``: bounds in both
       signs, clipped codes, sums to 786,429 and a bound of 2^18 that wraps
       in 18 bits, seven faults planted in a copy of ``am_merge.sv``, among
       them the 18-bit bound, all caught), ``tests/unit/host``
       (``tb_host_ghost``, refusal in ``chan_reset`` planted and caught), and
       the top-level cases ``ghost_motion``, ``ntable``, ``ntable_rst_n``,
       ``ntable_rst_chan`` and ``ghost_dropout`` (CI), each failing on its
       planted fault; ``make mutants`` row M011 in the test's stage 4
   * - G7
     - The host documents do not describe the change. The host port page
       still gives ``IRQ_STATUS`` bit 5 as a refused ``g`` write and has no N
       block, so a driver that sees bit 5 after an ``N_DATA`` write refused
       in a loss reads ``G_CTRL`` and finds no refusal. No document gives
       0x180 to 0x18C, ``N_CTRL`` or ``GHOST_COUNT``. The ``align_merge`` port
       table and the reset section of the specification leave out the N
       port, ``ghost_want``, ``ghost_on`` and ``ghost_count``, and the refusal
       of N writes in a channel reset.
     - low
     - The host port page and the interface specification give the N block,
       bit 5 as a refused ``g`` or N write, and the load sequence with the
       check of G5. The specification adds the ports and the refusal.
     - the N block case of G6, written from the documented map
     - fixed: the host port page gives the N block, bit 5 for a refused
       ``g`` or N write and the load sequence with the whole-load rule of
       G5, the specification the ports and the refusal in a channel reset,
       and the integration guide the same for board and host teams
   * - G8
     - The specification says that the test adds a few clk_pix to the merge
       latency and gives no figure. The decision is made at stage 5 beside
       the divider and selected at stage 22, so the merge stays at 23 clk_pix
       and ``MERGE_LAT`` at 28 in every channel, as in release 1.0. A
       testbench written from the specification would expect a later merged
       line.
     - low
     - The specification states that the latency is unchanged
       (``PIPE_LAT`` 23, ``MERGE_LAT`` 28).
     - the line timing assertion of ``align_merge`` (``tests/unit/merge``)
     - fixed in the specification (Alignment, scheduling and latency, and
       Ghost rejection); ``tests/unit/merge`` passes with ``MERGE_LAT`` 28
   * - G9
     - One threshold per code served both signs of the difference. At ratio
       11.00 (2,024 / 184) the strip below a moving bumper is black in the
       noise-free short, read noise makes the short read 1, and ``N[1]`` is
       14.64 stops because a short of 1 can come from almost no charge at
       ratio 25,600. A long 2.5 to 7 stops above such a short was kept, and
       the day scene reached 94.400% detection against 95%.
     - medium
     - Two bounds per entry: ``N[z]`` bounds how far ``z`` reads above the
       true level and its low 15 bits ``V[z]`` how far below. A long above
       the short is tested against ``N[zL] + V[zS]``, a short above the long
       against ``N[zS] + V[zL]``, and the saturated short gains ``N[1023]``
       (specification, Ghost rejection). No EBR is added.
     - ``runs/ghost`` at ratios 1.00, 11.00 and 448; merge unit cases
       ``asym_*``, ``sat_bound_*`` and ``black_bound_*`` with the single-bound
       rule as a reference and a planted fault (``tests/unit/merge``)
     - run, passes: ``runs/ghost`` (aedea04), the day scene at 11.00 detected
       99.861% with still pixels replaced 0.0166%; ``tests/unit/merge``
       (fc900b3 on aedea04)
   * - G10
     - A table made for the single-bound rule is read wrongly. For a sensor
       of 4,000 electrons and 10 electrons read noise, the old entry ``N[3]``
       of 132,951 gives a bound below of 1,879 (0.23 stop) against the
       2.21 stops needed, and still pixels are replaced 0.62% to 2.70% of
       the time at ratios 4 to 256. Nothing in ``N_CTRL`` tells the formats
       apart. The nominal sensor's old table stays harmless.
     - medium
     - The integration guide and the host port page state that an entry
       carries the bound below in its low 15 bits and that a table from the
       tool of release 1.1 must be computed again. A format bit in
       ``N_CTRL`` was not added, because it would change the host registers
       and their tests for a table that only the tool writes.
     - none; the documents only
     - fixed in ``doc/integration.rst`` (Noise table for the fitted sensor)
       and ``doc/host.rst``, not tested
   * - G11
     - A sensor whose bound below reaches 4 stops at some code cannot be
       given a table (3,000 electrons with 12 electrons read noise reads up
       to 4.11 stops below at code 1). The tool refuses it, and the default
       table left running on such a sensor replaces 10.8% of still pixels at
       ratio 1 and 83.5% at 25,600.
     - medium
     - The tool refuses the sensor and writes nothing, and the integration
       guide tells the host to clear ``N_CTRL`` enable for it. A clamped
       bound below was rejected, because it still replaced up to 0.47% of
       still pixels on that sensor.
     - ``tests/model/test_noise_table.py``: refusal by the packer and by
       ``model/noise_table.py`` (exit code 2, no file)
     - run, passes (fc900b3 on aedea04); the limit is a known issue in the
       README
   * - G12
     - The specification said that every sum with ``lL`` or ``lS`` stays
       below 2^19. With ``lS`` of 262,143 and a bound of 294,910 the sum is
       557,053, and a 19-bit reading of ``lL > lS + BL`` wraps and marks
       ``lL`` = 40,000 as a ghost.
     - low
     - The specification gives the sums as exact integers up to 557,053 and
       says that the RTL compares the 18-bit magnitude of ``lL - lS`` with
       the 19-bit bound.
     - merge unit case ``ovf_sum_top`` with the reference fault ``wrap19``
     - run, passes (fc900b3 on aedea04)
   * - G13
     - At commit aedea04 the model tests and the merge unit script still held
       the single-bound rule and failed, the planted faults of ``run.sh`` no
       longer matched the RTL, and the test plan, the model page and the
       README still described one threshold per code.
     - high for landing
     - The tests were written again from the specification (commit
       fc900b3), and the documents updated with it.
     - ``make model-test``, ``tests/unit/merge``
     - run, passes (fc900b3 on aedea04)
