filefish-hdr floorplan
======================

Each channel sits next to its pins. Sensors 0 and 1 and outputs 0 and 1 are
on the right side of the die (banks 3 and 2), sensors 2 and 3 and outputs 2 and
3 on the left (banks 6 and 7), so channels 0 and 1 fill the right half and
channels 2 and 3 the left. The shared units (curve builder, trigger capture
with the SDRAM controller, QSPI port with its prefetch FIFO, host registers,
sensor control and the system reset synchronizers) sit in a box at the top
centre, under the SDRAM and QSPI pins in banks 0 and 1 and between the
channels they serve. The PLLs are at the corners: PLL C upper left on the
oscillator's dedicated input, PLL A lower left, PLL B upper right (pin and
clock plans).

The EBR are the tightest resource. At column 63, where the floorplan splits
the die, the right half has 100 EBR sites and the left 108 (the budgets page
splits at the centre clock muxes, column 67.5, and counts 96 and 112). The
right half must hold the two right channels' 41 EBR each and no more than 8
others, for a cap of 90.

Synthesis keeps the channels apart
----------------------------------

A region constraint can only follow cell names, and a name is only a true
owner when no cell serves two channels. With the design flattened by
``read_slang``, Yosys merged logic that is identical in the four channels.
The tone maps' curve-write decode, for example, fed by the same builder
outputs in every channel, was kept once under one channel's name and drove
the curve banks of all four, across the die.

``make synth`` therefore reads the design with ``read_slang
--keep-hierarchy`` and sets ``keep_hierarchy`` on every unit instantiated in
the top level (``setattr -set keep_hierarchy 1 filefish_top/t:*$filefish_top.*``
in the Makefile) before ``synth_ecp5``. ``read_slang`` names each module after
its instance (``tone_map$filefish_top.g_chan[2].u_tone``), so no two
instances share a module and every cell name starts with its unit. The units
below those stay flattened into their parents. nextpnr reads the
hierarchical netlist and names each cell by its full path, and ``make pack``
and ``make pin-check`` pass on it.

We count, in nextpnr's netlist, the nets driven by a cell under one
channel's name with a load under another's:

========================================  ===============  =============
Netlist of commit b793502                 Cross-channel    Result
                                          nets
========================================  ===============  =============
flattened (``make synth`` before)         57               logic shared
hierarchy kept (``make synth`` now)       0                none shared
========================================  ===============  =============

``scripts/flow/floorplan.py`` repeats this count before it constrains
anything and stops nextpnr when a net joins two channels. On the flattened
netlist of b793502 it stopped with ``57 nets join two channels`` and nextpnr
exited 1.

Keeping the hierarchy costs 2.5% more LUTs and 1% more flip-flops, because
merged logic now exists once per channel and no constant or unused output
crosses a unit boundary. We have not broken the increase down by unit.

=================  =========  ===============
Yosys ``stat``     Flattened  Hierarchy kept
(commit b793502)
=================  =========  ===============
LUT4               25,621     26,266
CCU2C              5,050      5,080
TRELLIS_FF         49,324     49,826
TRELLIS_DPR16X4    185        185
DP16KD             168        168
MULT18X18D         52         52
=================  =========  ===============

After packing, nextpnr places 39,537 and 40,250 TRELLIS_COMB and 49,230 and
49,732 TRELLIS_FF for the two netlists (seed 1, ``runs/pnr-floorplan``).

Regions
-------

``scripts/flow/floorplan.py`` runs in nextpnr before placement
(``--pre-place`` in ``scripts/flow/pnr.sh``) and puts every logic cell,
distributed RAM, EBR and multiplier in a region by the first part of its
name:

=========  ==================  =========  =========================================
Region     Columns             Rows       Cells
=========  ==================  =========  =========================================
right      63 to 126           0 to 95    ``g_chan[0]`` and ``g_chan[1]``
left       0 to 62             0 to 95    ``g_chan[2]`` and ``g_chan[3]``
shared     40 to 92            0 to 27    ``u_builder``, ``u_capture``, ``u_qspi``,
                                          ``u_host_regs``, ``u_sensor_ctrl``,
                                          ``u_clock_gen`` and the reset
                                          synchronizers ``u_rst_*``
=========  ==================  =========  =========================================

The shared box reaches down to row 27, so it holds the multipliers of row 10
and the EBR of row 22 that the builder (4 multipliers, 2 EBR), the capture
FIFO and the prefetch FIFO need. The floorplan prints what each region holds
(commit b793502):

=========  =================  =================  =========  ==========
Region     TRELLIS_COMB       TRELLIS_FF         DP16KD     MULT18X18D
=========  =================  =================  =========  ==========
right      15,362 of 42,160   21,310 of 42,160   82 of 100  24 of 75
shared     6,659 of 10,176    5,378 of 10,176    4 of 23    4 of 24
left       15,297 of 41,480   21,310 of 41,480   82 of 108  24 of 81
=========  =================  =================  =========  ==========

The crossing pipes of each channel and the top level's own cells (the status
and counter pipes, the register bus stage, a few hundred gates) stay free.
The pipes' two stages are there to cover the distance between a channel and
the shared box, so the placer may spread them along it. A crossing pipe is
any ``u_*_pipe`` instance directly under ``g_chan[c]``: ``u_feed_pipe`` and
``u_time_pipe`` toward the builder and capture, ``u_g_pipe`` and ``u_n_pipe``
from the host registers with the ``g`` and ``N`` table writes and
``ghost_want``. On commit b793502 the free cells numbered 4,666, with
``u_n_pipe`` still held in the channel's half. Freeing it adds its 60
flip-flops per channel. On the netlist of commit 558ca8d the floorplan left
5,194 cells free (seed 1, stopped after the floorplan had run).

``tests/flow/test_floorplan_pipes.py`` checks this rule on the synthesized
netlist in ``make test`` (``netlist-check``). It takes as crossing pipes the
``pipe_delay`` instances of a channel that share a net with a unit of the
shared box, requires the same set of ``pipe_delay`` instances as
``rtl/filefish_top.sv`` writes, and fails when a crossing pipe's cell gets a
region or another cell of a channel gets none. With the pattern that left
out ``u_n_pipe`` it failed on all four channels (60 of 60 cells in a
region).

Every region is a plain rectangle, and the halves include the shared box, so
channel logic may use what the shared units leave free there. We first cut
the box out of each half. nextpnr's refining placer then stopped making
progress on both seeds we tried (more than 20 minutes in its first
iteration, where it normally takes seconds), and we stopped the runs.
As we read the placer's source, a swap may push the displaced cell outside its
region, and the search for a new site looks only in a window around the
cell's position clamped to the region's bounding box. A cell pushed into the
notch finds no site of its own region there and the search never ends. The
same swap explains a small leak that remains: on seeds 1 to 4 of b793502,
26 to 45 of the 85,721 constrained cells ended outside their region, by at
most 6 tiles, nearly all of them flip-flops of the shared units just below
or beside the box. No EBR left its region.

After routing, ``scripts/flow/pnr.sh`` runs ``floorplan.py --check`` on the
routed netlist. It counts the cells outside their region and fails the run,
before ``ecppack``, when an EBR is outside its region or the right half holds
more than 90 EBR. It passes on seeds 1 to 4 of (c) below. It fails on seed 1
of (b), whose builder EBR sits at column 60, row 46, outside the shared box,
and on a copy of (c) seed 1 with six of channel 2's EBR moved 64 columns to
the right (seven failures, 91 EBR on the right half).

Why the whole logic is constrained
----------------------------------

We placed and routed commit b793502 on seeds 1 to 4 in three ways: (a) the
flattened netlist with only the EBR constrained, as before, (b) the
hierarchy kept with only the EBR constrained, and (c) the hierarchy kept with
the regions above. The run record ``runs/pnr-floorplan`` has every clock,
crossing and path.

======  =============================  ====================  =====================
Seed    (a) flattened, EBR only        (b) hierarchy,        (c) hierarchy,
                                       EBR only              regions
======  =============================  ====================  =====================
1       clk_pix 121.83                 clk_pix 115.38        clk_pix 129.68
2       clk_pix 108.92                 clk_pix 107.61        clk_pix 125.13
3       clk_word[3] 120.93, missed     clk_pix 121.77        clk_pix 129.50
4       clk_pix 118.37                 clk_pix 122.25        clk_pix 122.41
======  =============================  ====================  =====================

The table gives the tightest clock of each run in MHz. The clk_pix target is
105.6 MHz and the clk_word target 132.0 MHz.

We keep (c). It met every clock on all four seeds, and its worst clk_pix
margin is 15.9% (seed 4) against 1.9% for (b) (seed 2) and 3.1% for (a)
(seed 2). (a) missed clk_word[3] on seed 3, where the placer had put channel
3's ``move_seen`` flop, whose sensor is on the left edge, at column 80 near
the top of the right half:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source g_chan[3].u_rx.all_same_TRELLIS_FF_Q.Q
   Info:    routing  5.35  8.27 Net g_chan[3].u_rx.anchor_due_LUT4_D_Z[2] (21,75) -> (80,13)
   Info:                          Sink g_chan[3].u_rx.move_seen_TRELLIS_FF_Q.M
   Info: 0.94 ns logic, 7.33 ns routing

On (b) the worst clk_pix path (seed 2, 9.29 ns) ran inside channel 1's
merge, from the slot directory at row 75 to a LUT at row 32 and back to row
81. On (c) the worst clk_pix path of seeds 1 to 3 is the register read path
inside the shared box (7.71 to 7.99 ns, from ``reg_addr`` through the host
register multiplexers into ``port_rdata``), and on seed 4 a path in channel
0's merge (8.17 ns). The worst crossing stayed at 52 to 64% of its bound in
every run. clk_sdr is lower on (c), 150.33 to 157.11 MHz against 156.94 to
176.77 MHz on (a), with the SDRAM controller held in the box, and still 25%
above its target of 120 MHz. nextpnr took 712 to 834 s on (c) and 798 to
1093 s on (a) and (b).

EBR per half
------------

Each channel's 41 EBR landed on its own side on every run. On (a) and (b) the
builder's 2, the capture FIFO and the prefetch FIFO were held on the left,
which gave 86 left and 82 right. On (c) they follow the shared units into
the box, which straddles column 63, and the right half held 84 to 86 EBR on
seeds 1 to 4 of b793502, below the cap of 90.

Earlier, without any constraint, seed 1 of commit e86a41b put 93 EBR on the
right, above the cap, with channel blocks spilling across the split, and that
first made us constrain the EBR.

Release run
-----------

The release commit d6dec6b ran with this floorplan on seeds 1 to 4
(``runs/pnr/``). Every clock met with clk_pix at 123.79 to 128.42 MHz, a worst
margin of 17.2%, the right half held 85 or 86 EBR, and 36 to 49 constrained
cells ended outside their region, by at most 9 tiles.
