filefish-hdr budgets
====================

Each channel's units are placed in the die half next to its pins, channels 0
and 1 on the right and channels 2 and 3 on the left. The builder, the capture
unit and the host logic take their block RAM from the left half, which has more
of it. The block RAM and multiplier figures on this page are those of the
build. The logic figures are still the customer's estimates, and the built
units' own counts are in the place-and-route record (``runs/pnr``).
``scripts/budget/budget.py`` counts the device's sites in the Trellis tilegrid
and recomputes the derivation from the sizes in the specification that the
plan used, and it exits nonzero when a limit is missed
(``scripts/budget/test_budget.sh`` shows it rejecting a bad input).


Device halves
-------------

We split the die at the center clock mux, between columns 67 and 68 of the
tilegrid. That is also the boundary between top banks 0 and 1. Each site is
counted once even where the tilegrid lists it under several tiles.

.. list-table::
   :header-rows: 1

   * - Resource
     - Left half
     - Right half
     - Device
   * - LUT4
     - 44,880
     - 38,760
     - 83,640
   * - EBR (18 Kb)
     - 112
     - 96
     - 208
   * - MULT18X18D
     - 84
     - 72
     - 156


Logic
-----

The LUT figures are the customer's per-unit estimates. Our units add the pool
control, the Gray counters, the clock monitors and the reset logic, which are
small against these numbers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - LUT4 each
     - LUT4 total
   * - ``sensor_rx``
     - 4
     - 1,400
     - 5,600
   * - ``align_merge``
     - 4
     - 2,800
     - 11,200
   * - ``tile_stats``
     - 4
     - 1,600
     - 6,400
   * - ``curve_builder``
     - 1
     - 3,000
     - 3,000
   * - ``tone_map``
     - 4
     - 4,200
     - 16,800
   * - ``lvds_tx``
     - 4
     - 900
     - 3,600
   * - ``capture_sdram``
     - 1
     - 2,600
     - 2,600
   * - ``host_ctrl``
     - 1
     - 1,800
     - 1,800
   * - Total
     -
     -
     - 51,000

That is 61.0% of 83,640. Ghost rejection may grow each merge by a tenth (280
LUT4), which gives 52,120 (62.3%). A channel needs 10,900 LUT4 before ghost
rejection, so the right half holds 2 x (10,900 + 280) = 22,360 of 38,760
(57.7%) and the left half the same plus 7,400 for the shared units, 29,760 of
44,880 (66.3%).


Block RAM
---------

One EBR holds 18,432 bits. The counts per unit are those of the
out-of-context runs (``runs/ooc``), release 1.0 on commit 830f7d7 and ghost
rejection on commit fba372b.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Unit
     - Copies
     - Release 1.0
     - With ghost rejection
     - Memories
   * - ``sensor_rx``
     - 4
     - 0
     - 0
     - none, the line buffers are the merge's pool
   * - ``align_merge``
     - 4
     - 17
     - 18
     - line pool 15, ``g`` banks 2, ``N`` 1 (with ghost rejection)
   * - ``tile_stats``
     - 4
     - 4
     - 4
     - two banks of 644 words of 24 bits, two blocks each
   * - ``tone_map``
     - 4
     - 20
     - 20
     - curves 16, quad-luma line 2, per-quad ``Lout`` 1, ``EXP_TBL`` and
       ``EXP_DIF`` 1
   * - ``lvds_tx``
     - 4
     - 0
     - 0
     - none, the words are serialized from registers
   * - Channel
     -
     - 41
     - 42
     -
   * - ``curve_builder``
     - 1
     - 2
     - 2
     -
   * - ``capture_sdram``
     - 1
     - 1
     - 1
     - write FIFO of 512 words
   * - ``qspi_port``
     - 1
     - 1
     - 1
     - prefetch FIFO
   * - Shared units
     -
     - 4
     - 4
     - ``host_regs``, ``sensor_ctrl`` and the clock monitors use none
   * - Device
     -
     - 168
     - 172
     - of 208

The line pool holds 13 slots of 512 words of 40 bits. The 36 low bits of a
slot fill one block in 512 x 36 mode (13 blocks), and the 4 high bits of all
slots are 13 x 512 = 6,656 entries, two blocks in 4096 x 4 mode. The bit
count alone, 266,240 bits, already needs 15 blocks. Each ``g`` bank and the
``N`` table are 1,024 x 18 bits, one block each. A tone-map curve group holds
48 tiles x 33 words = 1,584 of its 2,048 words of 18 bits, two blocks per
bank, and four groups of two banks make 16. The merge's bar for ghost
rejection is a tenth over its release 1.0 count of 17, which is 18, and the
``N`` table takes exactly that one block.

The right half is where the budget is tight, with 96 blocks and a cap of 90
(review row R10). Channels 0 and 1 are held on the right by the floorplan,
and the shared units' 4 blocks sit in a box at the top centre, so each seed
places some of them on either side. The per-half counts below are
after routing, as the place-and-route flow's EBR check counts them.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.0, d6dec6b
     - With ghost rejection, 2d2a3c6
     - Available
   * - right half, channels 0 and 1
     - 82
     - 84
     -
   * - right half, shared units
     - 3 or 4
     - 2 or 3
     -
   * - right half
     - 85 or 86
     - 86 or 87
     - 90 of 96 (cap)
   * - left half
     - 82 or 83
     - 85 or 86
     - 112
   * - device
     - 168 (80.8%)
     - 172 (82.7%)
     - 208

Both columns come from place and route of the whole design on seeds 1 to 4
with every clock met, release 1.0 on commit d6dec6b (``runs/pnr``) and
ghost rejection on candidate commit 2d2a3c6. The left half of 2d2a3c6 is the
device count less the right half. With ghost rejection the right half keeps
3 blocks to the cap on its worst seed, so one more block in each of its
channels still fits (89) and two more in each do not (91).

The plan derived 42 blocks per channel, with one in the receiver, and kept
the customer's 12 for the shared units, so it expected 180 blocks on the
device and 84 on the right half, and 188 and 88 with ghost rejection rounded
up to two blocks per merge. The build has no block in the receiver and only
4 in the shared units, and ghost rejection took one block per merge. ``scripts/budget/budget.py`` still checks the plan's
derivation.


Multipliers
-----------

Yosys maps each product to a MULT18X18D, even a 10 x 5 bit one. The counts
are those of the out-of-context runs of commit 830f7d7 (``runs/ooc``), and
ghost rejection added none (commit fba372b).

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Unit
     - Copies
     - Built each
     - Customer each
     - Products
   * - ``sensor_rx``
     - 4
     - 0
     - 0
     -
   * - ``align_merge``
     - 4
     - 1
     - 6
     - ``|lS - lL| * a`` of the weighted merge, 18 x 16 bits. The
       ``log2_fx`` interpolation is a serial shift-add, and the ghost test
       adds and compares only.
   * - ``tile_stats``
     - 4
     - 0
     - 2
     - sums, extremes and counts only, with ``Lav`` from a serial divider
   * - ``curve_builder``
     - 1
     - 4
     - 6
     - ``SP`` interpolation (1), ``C * R`` in two parts (2), ``Cn`` times the
       display range (1). The tile shift ``D`` is a serial shift-add.
   * - ``tone_map``
     - 4
     - 11
     - 16
     - per lane of two: the knot interpolation, the intensity difference
       times ``IW_SLOPE``, ``wd * wi`` and ``a * v`` (8), then ``wx * wy``
       (1), ``EXP_DIF * r`` (1) and ``Lout * m`` (1)
   * - Device
     -
     - 52
     - 102
     - of 156

The tone map blends the four neighbours of a quad in two lanes over the quad's
two cycles, so each neighbour product exists twice rather than four times, and
only one of the four corner weights is multiplied because the others follow
from ``wx0 + wx1 = 128``. A channel needs 12, the right half 24 of 72 and the
device 52 of 156, which is what place and route of d6dec6b and of 2d2a3c6
report for the device. The plan took the larger of the customer's figure and
its own derivation for each unit (6 in the merge, 18 in the tone map) and one
more per merge for ghost rejection, and so expected 114.


Clocking primitives
-------------------

.. list-table::
   :header-rows: 1

   * - Primitive
     - Used
     - Device
     - Use
   * - PLL
     - 3
     - 4
     - PLL C makes 105.6 MHz from 24 MHz for PLL A (clk_pix, clk_tx), PLL B
       makes clk_sdr and the SDRAM pin clock
   * - CLKDIVF
     - 4
     - 4
     - one per sensor
   * - ECLKSYNCB
     - 4
     - 8
     - one per sensor

The PLL cascade exists because 24 x 22 / 5 needs a 4.8 MHz phase-detector
input, below the 10 MHz minimum. Its settings are in the clock plan.


Latency
-------

The merge reads line ``n`` a constant ``D = 4 * HTOTAL + READ_DELAY`` after the
leading line's event, with ``READ_DELAY = HTOTAL/2 + WIDTH/2 + 132``. The
``WIDTH/2`` term lets the trailing half line of slot ``n`` complete before it
is read at ``k = 4``, so the reader never meets a word that has not arrived.

.. list-table::
   :header-rows: 1

   * - Term
     - clk_pix
   * - ``D`` = 4 x 2,200 + 2,256
     - 11,056
   * - tone map line
     - 2,200
   * - receiver, event synchronizer, merge, tone map and transmitter
       pipelines (measured in the short geometry)
     - 125
   * - leading SAV to first pixel
     - -16
   * - Total
     - 13,365

That is 6.08 lines (126.6 us) against the limit of eight lines (17,600
clk_pix), a margin of 1.92 lines. In the short geometry ``D`` is 4 x 400 + 460
= 2,060, and the top-level testbench measured 2,563.7 to 2,568.9 clk_pix (6.42
lines) over all compared lines of the four channels (``tb/run_top.sh basic``,
2026-12-21), which is where the pipeline figure comes from. At full size the
testbench measured 6.07 lines (``runs/full-loss/``, commit e86a41b). Channels differ by two clk_pix of synchronizer
uncertainty, one of routing (the event toggle's bound on the clock crossings
page), about one for the word phase in clk_word, and up to six from lane
deskew: latency is measured from pixel 0 on lane 0, and with lane 3 three
words late the receiver holds lanes 0 to 2 for three words. That bounds the
spread at about 10 clk_pix against the limit of 16, and the same run measured
5.3.

The wait costs the pool some margin. A long slot is read until ``D + WIDTH``
= 13,104 clk_pix after its event and rewritten 13 half lines (14,300 clk_pix)
after it was written, a margin of 1,196 clk_pix. In the short geometry the
figures are 2,316 and 2,600, a margin of 284. The slot assertions of
``tests/unit/merge`` check this at full line length with ``k`` at 0, 2 and 4.


SDRAM bandwidth
---------------

The SDRAM is 64 MB of 32-bit words at 120 MHz. The figures marked assumed
stand until a part is chosen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - clk_sdr cycles
   * - page
     - 512 words, from 64 MB in four banks of 8,192 rows, the most that
       ``sdram_ba`` and ``sdram_a`` address (assumed)
     -
   * - ``tRCD``, ``tRP``
     - 18 ns each (assumed)
     - 3 each
   * - ``tWR``
     - two clocks (assumed)
     - 2
   * - CAS latency
     - 3 (assumed)
     - 3
   * - ``tRFC``
     - 66 ns (assumed)
     - 8
   * - refresh
     - 8,192 per 64 ms
     - one per 936

The capture writes 2,048 x 1,536 x 2 bytes (6 MiB) x 30 frames/s = 188.7 MB/s
on average, and 2 bytes x 105.6 MHz = 211.2 MB/s (52.8 M words/s) during
active lines. The host reads at up to 48 MHz x 4 bits = 24 MB/s.

A page write takes ``tRCD`` + 512 words + ``tWR`` + ``tRP`` = 520 cycles. A
refresh costs at most 16 cycles, because it may have to close and reopen a
row (``tWR`` + ``tRP`` + ``tRFC`` + ``tRCD``). The write capacity is then
480 MB/s x 512/520 x (1 - 16/936) = 464.5 MB/s. A host refill of 64 words
takes 81 cycles, since it closes the write row, opens its own, waits the CAS
latency and reopens the write row afterwards.

During active lines the bus is busy 44.7% with writes, 6.3% with host reads
and 1.7% with refresh, 52.7% in all. Against the customer's figure of 336
MB/s usable, writes and reads together need 235.2 MB/s (70%). We design
against the customer's figure because it is the lower one.

Reading back the whole ring (8 x 6 MiB) takes 2.1 s at 24 MB/s, and one
frame 0.26 s, which is 7.9 frame periods.


Builder schedule
----------------

The builder produces one word per cycle, 32 knots and the tile mean for each
tile. From each statistics bank it reads ``Lav``, ``Lmin``, ``Lmax``, the tile
means and the 66 words of the exposure control (64 histogram bins, a dark and a
saturated count). The exposure words are read in cycles in which the port is
otherwise idle, mostly while the divider forms ``f2`` and ``R``, and the
exposure pair is computed beside the tile stream, so neither adds a cycle to
a build. In the worst case all four channels end their frames together.

.. list-table::
   :header-rows: 1

   * - Geometry
     - Curve words
     - Four builds
     - Vertical blanking
     - Margin
   * - full
     - 4 x 192 x 33 = 25,344
     - 4 x 6,460 = 25,840
     - 64 x 2,200 = 140,800
     - 5.4 x
   * - short
     - 4 x 48 x 33 = 6,336
     - 4 x 1,708 = 6,832
     - 24 x 400 = 9,600
     - 1.41 x

A build is counted from ``st_ready`` to ``st_done`` with no wait on
``bank_pending``. The figures come from ``tests/unit/builder/run.sh``
(``served in`` lines) run on 2026-12-21, and they are the same as before the
exposure control was added. The short geometry is the tight one. Any further
per-channel setup beyond about 690 cycles would make the last channel's swap
late in the testbench, although the product has ample margin.
