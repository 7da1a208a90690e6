filefish-hdr floorplan
======================

Each channel sits next to its pins. Sensors 0 and 1 and outputs 0 and 1 are
on the right side of the die (banks 3 and 2), sensors 2 and 3 and outputs 2 and
3 on the left (banks 6 and 7), so channels 0 and 1 fill the right half and
channels 2 and 3 the left. The builder and the host registers sit along the top
center, close to the SDRAM and QSPI pins in banks 0 and 1 and between the
channels they serve. The PLLs are at the corners: PLL C upper left on the
oscillator's dedicated input, PLL A lower left, PLL B upper right (pin and
clock plans).

The split matters for the EBR, the tightest resource. The right half has 96
EBR sites and the left 112 (budgets page), so the right half must hold the two
right channels' 40 EBR each and no more than 10 others, and the shared units
take their EBR from the left.

Constraints
-----------

Only the EBR are constrained. ``scripts/flow/floorplan.py`` runs in nextpnr
before placement (``--pre-place`` in ``scripts/flow/pnr.sh``) and puts every
DP16KD of channels 0 and 1 in a region of columns 63 to 126 and every other
DP16KD (channels 2 and 3, builder, capture FIFO, prefetch FIFO) in columns 0
to 62. That gives 82 EBR on the right and 86 on the left by construction.

Logic is left to the placer, which is pulled to each channel's side by its
pins and its EBR. Yosys shares some logic between channels whose function is
identical (in one run the clk_pix critical path ran from channel 2's
exposure-log unit into channel 0's directory), and a cell that serves two
channels cannot be confined to one side, so we do not constrain logic.

Without the constraint, seed 1 of commit e86a41b put 93 EBR on the right,
above the cap of 90, with channel blocks spilling across the split. With it,
on the same netlist, all four seeds met every clock (``runs/pnr``).

What was placed
---------------

The full-size runs of ``runs/pnr`` (commit 22deb14, seeds 1 to 4) have 82
EBR on the right and 86 on the left on every seed, each channel's 41 on its
own side. In the picture of seed 1 the capture unit, SDRAM controller, QSPI
port and sensor control (grey) sit along the top centre, and the builder in
the middle of the die between the channels' tone maps. The
placement picture of seed 1 is ``runs/pnr/placement-seed1.png``.

Without the constraint, on commit e86a41b, seeds 1 to 4 put 93, 80, 79 and
75 EBR on the right.
