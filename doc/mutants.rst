Planted-fault checks
====================

CI plants known faults in copies of the design and its constraints and expects
the check that covers each file to fail. The faults are drawn at random by a
script, one line and one operator at a time, and kept in
``tests/mutants/table.csv``. The table is committed before any run, so a
fault is never chosen after seeing what the checks catch. ``make mutants`` runs
every active row and fails unless each one is caught.

Drawing faults
--------------

``scripts/mutants/draw.py --seed N --count K --target rtl|constraints`` picks
``K`` lines with a seeded generator and appends one row per line. The RTL target
covers ``rtl/*.sv`` (not ``rtl/sim`` or ``rtl/gen``). The constraints target
covers ``constraints/filefish.lpf`` and the flow settings in the ``Makefile``,
which are the Yosys and nextpnr command lines with the option variables they
use. ``--files`` narrows the draw to some of those files. ``--lines FIRST-LAST`` with a single file narrows it
further to a block of new logic, so that a fault lands in a change under test. The script first
picks a line among those where some operator applies, then the operator, then
the position in the line.

Some lines are never drawn. Simulation-only code (inside ```ifndef SYNTHESIS``,
assertions and ``initial`` blocks) is not part of the design. Parameter defaults
are overridden by the module that places the unit, and a changed loop bound
mostly indexes out of range, so parameter lines and ``for`` headers are skipped
too.

========================  ============  ===============================================
Operator                  Target        Change
========================  ============  ===============================================
``swap_add_sub``          RTL           binary ``+`` and ``-`` exchanged
``swap_lt_le``            RTL           ``<`` and ``<=`` exchanged (comparisons only)
``swap_gt_ge``            RTL           ``>`` and ``>=`` exchanged
``swap_eq_ne``            RTL           ``==`` and ``!=`` exchanged
``swap_and_or``           RTL           ``&&`` and ``||`` exchanged
``invert_condition``      RTL           ``if (c)`` becomes ``if (!(c))``
``constant_plus_one``     RTL           a decimal or hex constant n becomes n + 1
``constant_minus_one``    RTL           a decimal or hex constant n becomes n - 1
``drop_not``              RTL           one ``~`` or ``!`` removed
``stuck_at``              RTL           a one-bit literal flipped, or the right-hand
                                        side of an assignment held at ``'0`` or ``'1``
``swap_ternary``          RTL           the two branches of ``? :`` exchanged
``delete_locate``         constraints   a ``LOCATE`` line removed
``delete_iobuf``          constraints   an ``IOBUF`` line removed
``change_io_type``        constraints   LVDS to LVCMOS25, LVCMOS25 to LVCMOS33,
                                        LVCMOS33 to LVCMOS25
``change_site``           constraints   a ``SITE`` moved to the next ball of the same
                                        row in the package
``change_frequency``      constraints   a ``FREQUENCY`` doubled or halved
``drop_option``           flow          one tool option (with its value) removed
``change_device``         flow          package CABGA381 or speed grade 6
========================  ============  ===============================================

Each row gets its check from the file it changes. Unit testbenches are used
wherever they cover the file, to keep the run short.

=============================================================  ====================================
Files                                                          Check
=============================================================  ====================================
``sensor_rx.sv``, ``clk_monitor.sv``, ``lvds_tx.sv``           ``tests/unit/rx/run.sh``
``align_merge.sv``, ``am_*.sv``                                ``tests/unit/merge/run.sh``
``tone_map.sv``, ``tm_*.sv``                                   ``tests/unit/tone/run.sh``
``tile_stats.sv``, ``curve_builder.sv``, ``cb_*.sv``,          ``tests/unit/builder/run.sh``
``ts_*.sv``, ``host_regs.sv``
``sdram_ctrl.sv``, ``sd_*.sv``                                 ``tests/unit/sdram/run.sh``
``capture_sdram.sv``, ``cap_*.sv``                             ``tests/unit/capture/run.sh``
``qspi_port.sv``, ``stream_fifo.sv``, ``qs_*.sv``,             ``tests/unit/host/run.sh``
``sensor_ctrl.sv``, ``i2c_master.sv``
``filefish_top.sv``, ``clock_gen.sv``, ``cdc_lib.sv``          ``make lint && tb/run_top.sh basic``
``constraints/filefish.lpf``                                   ``make -C tests/pins checks``
``Makefile``                                                   ``make synth pack pin-check``
=============================================================  ====================================

The pin checks run the pin probe (which has the ``filefish_top`` port list)
through Yosys and nextpnr with the LPF, then ``check_pins.py``,
``check_pll.py`` and ``check_routed.py``. We use the probe and not the full
netlist because a constraints fault leaves the netlist unchanged and the probe
builds in a few seconds. ``cdc_lib.sv`` goes to the top-level testbench because
it is the only one that uses every synchronizer cell.

The table
---------

==============  =================================================================
Column          Content
==============  =================================================================
``id``          ``M001``, ``M002`` and so on, never reused
``seed``        seed of the draw that made the row
``target``      ``rtl`` or ``constraints``
``file``        file that holds the line
``line``        original line, stripped
``before``      nearest non-blank line above, stripped
``after``       nearest non-blank line below, stripped
``occurrence``  index among identical lines of the file at the time of the draw
``operator``    operator from the list above
``mutated``     line with the fault, stripped (empty for a deleted line)
``check``       command run from the root of the copy
``status``      ``active``, ``equivalent`` or ``retired``
``note``        reason for ``equivalent`` or ``retired``
==============  =================================================================

A row never leaves the table. A line that moves is found again by its text, and
by its neighbours and occurrence index when the text appears more than once.
When a line is renamed or rewritten, its ``line`` and ``mutated`` columns are
edited by hand so that the same fault follows it, keeping the id and the
operator. A fault that is shown to be equivalent is marked ``equivalent`` with
the reason, and another row is drawn. A row is ``retired`` only when its fault
no longer builds or its logic has been deleted. Later draws append rows and
never rewrite old ones.

Running
-------

``scripts/mutants/run_mutants.py --build DIR`` (``make mutants``) copies the
files that git tracks, with their working-tree content, into ``DIR/<id>`` for
each active row. The copy has no ``build`` link, so every check writes its
relative ``build/`` inside the copy and never into the real build folder.
``BUILD``, ``BUILD_DIR`` and ``MAKEFLAGS`` are cleared from the environment for
the same reason. The script finds the line, applies the fault and runs the
check, eight rows at a time with a limit of 1,800 s each.

With a row's fault in place the check runs with ``UNIT_PLANTED=0``. The unit
scripts then leave out their own planted faults and the runs that must fail
(``tests/lib/planted.sh``), so that the cases alone judge the fault. A script
given any other value than 0 or 1 stops with a failure.

Every check also runs once on an unchanged copy, whole (``UNIT_PLANTED=1``),
and must pass. Without this a check that fails for another reason (a missing
file, a broken tool) would be counted as a catch. In ``make test`` these runs
are the unit tests of the rx, merge, tone, capture and host scripts, which
``make test`` does not run a second time through ``make unit``. A failing one
prints the last lines of its log.

===========  ===================================================================
Result       Meaning
===========  ===================================================================
caught       the check failed with the fault in place
SURVIVED     the check passed with the fault in place
timeout      the check ran past its limit, counted as not caught
not found    the line is missing or ambiguous, the row must be fixed by hand
void         the check also fails on the unchanged copy
===========  ===================================================================

The script fails on anything but ``caught`` for an active row. It also fails
when the table has fewer than three active rows or none in the constraints or
flow settings, when the table differs from the committed one, and when a
committed version of the table has dropped a row or changed its operator.
``--untracked`` copies untracked files as well, and ``--uncommitted-table``
accepts a table that has not been committed yet. Both exist for runs on a
working tree before the table is committed and are never used in CI.

Current rows
------------

The table was drawn with seed 1 (two RTL rows and one constraints row) and seed
2 (one RTL row, drawn to replace the equivalent M002).

====  ============================  =====================  ==========================================  ==========
Id    File                          Operator               Fault                                       Result
====  ============================  =====================  ==========================================  ==========
M001  ``rtl/am_merge.sv``           ``stuck_at``           ``keep1 <= in_keep`` becomes ``'1``         caught
M002  ``rtl/sensor_rx.sv``          ``stuck_at``           ``sav_ok <= 1'b0`` at ``accept`` becomes    equivalent
                                                           ``1'b1``
M003  ``constraints/filefish.lpf``  ``change_site``        ``sensor_sda[2]`` moved from T2 to T3       SURVIVED
M004  ``rtl/tone_map.sv``           ``constant_plus_one``  ``run_trail <= {run_trail[0], late_run}``   caught
                                                           reads ``run_trail[1]``
====  ============================  =====================  ==========================================  ==========

The run used ``--untracked`` and ``--uncommitted-table`` because the table and
most of the RTL were not committed yet. It took 1.1 minutes. The unchanged
copies passed the pin checks in 10 s, the merge unit tests in 26 s and the tone
map unit tests in 64 s.

::

  M001  caught     rtl/am_merge.sv:93    %Warning-UNUSEDSIGNAL: ... Signal is not used: 'in_keep'
  M003  SURVIVED   constraints/filefish.lpf:76
  M004  caught     rtl/tone_map.sv:658   %Warning-UNUSEDSIGNAL: ... Bits of signal are not used: 'run_trail'[0]

M001 and M004 were both caught first by the Verilator lint step, because the
fault leaves a signal unused. We also ran each testbench with the lint lines
removed to see whether the simulation catches the fault by itself. It does for
both (the merge testbench reports non-zero pixels on blank lines, and the tone
map testbench reports output lines with no pixels).

M002 is equivalent. ``accept`` moves the receiver from SEARCH to VERIFY with
``skip_half`` set. The value stored in ``sav_ok`` there is overwritten at the
next SAV XY word, or cleared at the EAV that ends the skipped half line, before
anything reads it. Every reader (``half_good``, ``count_error``,
``line_good``, ``w_valid`` and ``w_last``) needs LOCKED or a cleared
``skip_half``. The receiver unit tests also pass with the fault in place.

M003 is a real fault that the pin checks miss. With ``sensor_sda[2]`` on T3,
the open-drain I2C pin lands on the complement ball of the ``sensor_data[15]``
LVDS pair (R3 and T3). ``check_pins.py`` only requires a site and an I/O
standard per port and no shared site, and nextpnr places the single-ended pin
on the PIOD of the pair without a warning. ``gen_lpf.py --compare`` rejects the
changed LPF, but it is not part of ``make -C tests/pins checks``. The row stays
active, so ``make mutants`` fails until the pin checks compare the LPF with the
pin table or reject a single-ended site on the complement of a pair in use.

Rows for the capture and host units
-----------------------------------

When the trigger capture, the SDRAM controller, the QSPI port and sensor
control were built, seed 3 drew three rows from ``cap_ring.sv``,
``qspi_port.sv`` and ``sensor_ctrl.sv``, committed before any run. Two
survived their checks in the first run (``make test``, 2026-12-21) and were
shown to be equivalent, so seed 4 drew two more from the same files and
``cap_regs.sv``.

====  ======================  ======================  ==============================================  ==========
Id    File                    Operator                Fault                                           Result
====  ======================  ======================  ==============================================  ==========
M005  ``rtl/cap_ring.sv``     ``stuck_at``            ``line_open_n = 1'b0`` at a frame end becomes   equivalent
                                                      ``1'b1``
M006  ``rtl/qspi_port.sv``    ``stuck_at``            the chip-select value of ``address`` becomes    equivalent
                                                      ``'1``
M007  ``rtl/qspi_port.sv``    ``constant_minus_one``  ``CMD_READ`` 0x03 becomes 0x02                  caught
M008  ``rtl/cap_ring.sv``     ``stuck_at``            ``first_n = 1'b1`` becomes ``1'b0``             caught
M009  ``rtl/cap_ring.sv``     ``stuck_at``            ``end_word0 <= end_word0_n`` becomes ``'0``     caught
====  ======================  ======================  ==============================================  ==========

M005 is a dead store. A frame ends only at a line start, at a blank line or
the next frame start, and every line has closed ``line_open`` with its last
word by then: its ``WIDTH`` words end ``MERGE_LAT + WIDTH`` cycles after its
``lt_start``, and the next ``lt_start`` comes at least ``WIDTH + 32`` cycles
later, even in the one short line of a relock. A full FIFO clears
``line_open`` on its own.

M006 is a dead store too. ``address`` is read only at a write's handover, on
count ``LAST_DUMMY``, and every command loads it first on count
``LAST_ADDRESS``, because chip select clears the count at each command start
and the count rises by one per edge.

In the CI run of a clean clone of b4bf22e, M007 was caught by the host unit
tests (the QSPI host model reports the data lines not driven in a read's data
phase), and M008 and M009 by the capture unit tests (the channel case fails,
and the lint step finds ``end_word0_n`` unused).


Row for the frame-start move
----------------------------

The receiver's frame-start move needed a fault in its own logic, which a
random draw over ``sensor_rx.sv`` would hit only by chance, so M010 was placed
by hand on the late bound of the move window and has no seed. It widens the
window by one word, so a move of +17 words is taken as a move. The receiver
unit tests catch it (``sensor_overmove`` and ``sensor_full_overmove_17``
report no error counted and one move), in 116 s in the CI run of a clean
clone of 830f7d7.

====  ======================  ======================  ==============================================  ==========
Id    File                    Operator                Fault                                           Result
====  ======================  ======================  ==============================================  ==========
M010  ``rtl/sensor_rx.sv``    ``constant_plus_one``   ``LATE_XY = 3 + MOVE_WORDS`` becomes            caught
                                                      ``4 + MOVE_WORDS``
====  ======================  ======================  ==============================================  ==========


Row for ghost rejection
-----------------------

The ghost test in ``rtl/am_merge.sv`` got a fault of its own, drawn by
``scripts/mutants/draw.py`` with seed 11 and ``--lines 236-241`` on that file,
the stage-4 block of the test, and committed before any run. The draw swapped ``!=`` and ``==`` in the condition that a long exposure
with weight is tested, so the test runs only on pixels where the long has no
weight and never where it should. In the CI run of a clean clone of 52e4b2c
the merge unit tests caught it in 64 s (``ghost_seed21`` fails).

====  ======================  ======================  ==============================================  ==========
Id    File                    Operator                Fault                                           Result
====  ======================  ======================  ==============================================  ==========
M011  ``rtl/am_merge.sv``     ``swap_eq_ne``          ``test4 <= ghost_on && keep3 && w_long3 !=      caught
                                                      9'd0;`` becomes ``== 9'd0``
====  ======================  ======================  ==============================================  ==========
