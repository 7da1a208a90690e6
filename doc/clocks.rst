Clock plan
==========

All pixel-side clocks come from one 24 MHz oscillator through two cascaded
PLLs, so ``clk_pix`` and ``clk_tx`` share a VCO and are phase aligned. A third
PLL makes the SDRAM clocks from the same oscillator. Each sensor's forwarded
264 MHz clock drives its own edge clock, and a CLKDIVF halves it to the 132 MHz
word clock of that sensor. The host drives the 48 MHz QSPI clock.

Clocks
------

=================  ==========  ==============================================  ====================
Clock              Frequency   Source                                          Network
=================  ==========  ==============================================  ====================
``clk_osc``        24 MHz      pin B3 (ULC_GPLL1T_IN)                          dedicated PLL input,
                                                                               general routing
``clk_ref``        105.6 MHz   PLL C CLKOP                                     general routing to
                                                                               PLL A
``clk_pix``        105.6 MHz   PLL A CLKOP                                     primary
``clk_tx``         211.2 MHz   PLL A CLKOS, 0 degrees to ``clk_pix``           primary
``clk_sdr``        120 MHz     PLL B CLKOP                                     primary
``clk_sdr_shift``  120 MHz     PLL B CLKOS, 171 degrees to ``clk_sdr``         primary
``eclk_rx[c]``     264 MHz     ``sensor_clk[c]`` through ECLKSYNCB             edge clock
``clk_word[c]``    132 MHz     CLKDIVF of ``eclk_rx[c]``, ``DIV "2.0"``        primary
``clk_qspi``       48 MHz      pin C17 (PCLKT0_0), bursts only                 primary
=================  ==========  ==============================================  ====================

``clk_sdr_shift`` drives only the ODDRX1F (D0 high, D1 low) behind
``sdram_clk``. The SDRAM interface timing budget (SDRAM controller page) sets
its phase to 171 degrees (3.96 ns behind ``clk_sdr``, CPHASE 6 and FPHASE 3),
the middle of the read window of 3.33 to 4.67 ns that the assumed figures
leave. A change only touches ``CLKOS_CPHASE`` and ``CLKOS_FPHASE`` of PLL B
and the phase that ``make pll-check`` expects.

PLL settings
------------

The PLL limits that every setting must meet are a phase-detector (PFD)
frequency of 10 to 400 MHz, a VCO of 400 to 800 MHz, an input of 8 to 400 MHz,
every divider output (the feedback one too) at 10 to 400 MHz, and dividers of
1 to 128. The output limit is the range that ``ecppll`` applies.

====  =================  =================  ========  =========  ========  =========  =========
PLL   Bel                Input              CLKI_DIV  PFD        Feedback  CLKFB_DIV  VCO
====  =================  =================  ========  =========  ========  =========  =========
C     X1/Y4/EHXPLL_UL    24 MHz, dedicated  1         24 MHz     INT_OS    11         528 MHz
A     X2/Y94/EHXPLL_LL   105.6 MHz, fabric  1         105.6 MHz  CLKOP     1          633.6 MHz
B     X125/Y4/EHXPLL_UR  24 MHz, fabric     1         24 MHz     CLKOP     5          600 MHz
====  =================  =================  ========  =========  ========  =========  =========

====  ======  =======  =========  =======  ==========================
PLL   Output  Divider  Frequency  Phase    Net
====  ======  =======  =========  =======  ==========================
C     CLKOP   5        105.6 MHz  0 deg    ``clk_ref``
C     CLKOS   2        264 MHz    0 deg    internal feedback only
A     CLKOP   6        105.6 MHz  0 deg    ``clk_pix``
A     CLKOS   3        211.2 MHz  0 deg    ``clk_tx``
B     CLKOP   5        120 MHz    0 deg    ``clk_sdr``
B     CLKOS   5        120 MHz    171 deg  ``clk_sdr_shift``
====  ======  =======  =========  =======  ==========================

The VCO is the PFD frequency times CLKFB_DIV times the divider of the feedback
output.

* PLL C runs its VCO at 24 x 11 x 2 = 528 MHz and CLKOP = 528 / 5 = 105.6 MHz.
* PLL A runs its VCO at 105.6 x 1 x 6 = 633.6 MHz, so CLKOP = 105.6 MHz and
  CLKOS = 633.6 / 3 = 211.2 MHz.
* PLL B runs its VCO at 24 x 5 x 5 = 600 MHz, so both outputs are 120 MHz.

PLL C exists because 105.6 MHz cannot come straight from 24 MHz. The ratio is
22/5, so a single PLL needs CLKI_DIV 5 and a PFD of 4.8 MHz. PLL C keeps the PFD
at 24 MHz by taking its feedback from a faster internal output. A CLKOS of
528 MHz (CLKOS_DIV 1 with CLKFB_DIV 22) would also work arithmetically, but it
is above the 400 MHz output limit, so we split the same factor of 22 into
CLKOS_DIV 2 and CLKFB_DIV 11. PFD and VCO do not change.

We take a CPHASE of DIV - 1 as zero phase, and every step above it delays the
output by one VCO period, with FPHASE adding eighths. PLL B's CLKOS then sits
2.375 VCO periods (3.96 ns) behind CLKOP, which is 171 degrees at 120 MHz.
``ecppll`` writes other CPHASE values (2 on both outputs for PLL A and B). The
two readings agree on the phases that matter here, ``clk_tx`` against
``clk_pix`` and ``clk_sdr_shift`` against ``clk_sdr``, but the zero point is an
assumption that no tool on this flow checks.

The three instances carry exactly these parameters, the loop filter attributes
that ``ecppll`` writes (``ICP_CURRENT "12"``, ``LPF_RESISTOR "8"``,
``MFG_ENABLE_FILTEROPAMP "1"``, ``MFG_GMCREF_SEL "2"``) and a ``BEL``
attribute. Every instance also has ``PLLRST_ENA``, ``INTFB_WAKE``,
``STDBY_ENABLE`` and ``DPHASE_SOURCE`` set to ``"DISABLED"`` and
``OUTDIVIDER_MUXA`` to ``OUTDIVIDER_MUXD`` set to ``"DIVA"`` to ``"DIVD"``.

.. code-block:: systemverilog

   // PLL C, CLKI = clk_osc, CLKFB = CLKINTFB
   (* BEL = "X1/Y4/EHXPLL_UL" *)
   .CLKI_DIV(1),
   .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
   .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0),
   .FEEDBK_PATH("INT_OS"), .CLKFB_DIV(11)

   // PLL A, CLKI = clk_ref, CLKFB = clk_pix
   (* BEL = "X2/Y94/EHXPLL_LL" *)
   .CLKI_DIV(1),
   .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
   .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0),
   .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(1)

   // PLL B, CLKI = clk_osc, CLKFB = clk_sdr
   (* BEL = "X125/Y4/EHXPLL_UR" *)
   .CLKI_DIV(1),
   .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
   .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(6), .CLKOS_FPHASE(3),
   .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(5)

What ecppll gives
~~~~~~~~~~~~~~~~~

================================================  ==========================================  ===================================
Request                                           Answer                                      Use
================================================  ==========================================  ===================================
``-i 24 -o 105.6``                                CLKI_DIV 5, CLKFB_DIV 22, CLKOP_DIV 5,      rejected, PFD 4.8 MHz, which
                                                  VCO 528 MHz                                 ``ecppll`` accepts
``-i 24 -o 105.6 --highres``                      CLKOP_DIV 22 as 24 MHz feedback,            legal, same VCO as PLL C
                                                  CLKOS_DIV 5, VCO 528 MHz
``-i 24 -o 528``                                  warns "Output frequency 528MHz not in       source of the output limit
                                                  range (10MHz, 400MHz)"
``-i 105.6 -o 105.6 --clkout1 211.2``             CLKOP_DIV 6, CLKOS_DIV 3, VCO 633.6 MHz     PLL A
``-i 24 -o 120 --clkout1 120 --phase1 180``       CLKFB_DIV 5, both dividers 5, CLKOS         PLL B
                                                  CPHASE 4 and FPHASE 4, VCO 600 MHz
``--feedback_clkout 1 --internal_feedback``       FEEDBK_PATH INT_OS with CLKI_DIV 5 and      not used, the VCO it implies is
(with ``--clkout1 264``)                          CLKFB_DIV 22                                211.2 MHz
================================================  ==========================================  ===================================

Edge clocks
-----------

Every sensor's forwarded clock enters on a PCLKT pin, passes an ECLKSYNCB and
becomes ``eclk_rx[c]`` at 264 MHz. A CLKDIVF with ``DIV "2.0"`` makes
``clk_word[c]`` at 132 MHz on the primary network. Each of the sensor's four
lanes has an IDDRX2F with ``ECLK = eclk_rx[c]``, ``SCLK = clk_word[c]`` and
``ALIGNWD`` tied low, which gives four bits per lane per word clock.

======  ============  ======================  ============  =================  ==============
Sensor  Clock pin     ECLKSYNCB               Edge clock    CLKDIVF            clk_word DCC
======  ============  ======================  ============  =================  ==============
0       P28 PCLKT3_1  X126/Y47/ECLKSYNC0_BK3  bank 3 ECLK0  X126/Y46/CLKDIV0   X123/Y46/RDCC4
1       R26 PCLKT3_0  X126/Y47/ECLKSYNC1_BK3  bank 3 ECLK1  X126/Y46/CLKDIV1   X123/Y46/RDCC1
2       P5 PCLKT6_1   X0/Y47/ECLKSYNC0_BK6    bank 6 ECLK0  X0/Y46/CLKDIV0     X3/Y46/LDCC4
3       R7 PCLKT6_0   X0/Y47/ECLKSYNC1_BK6    bank 6 ECLK1  X0/Y46/CLKDIV1     X3/Y46/LDCC1
======  ============  ======================  ============  =================  ==============

CLKDIVF 0 of a side only takes edge clock 0 of its banks and CLKDIVF 1 only
edge clock 1, and there are just these four CLKDIVF on the device. The two
sensors of a side therefore use different indices, and both sit in one bank
(see the pin and bank plan for why). nextpnr chooses the index itself as it
packs the IDDRX2F cells, first come first served within a bank, and it then
places the ECLKSYNCB and CLKDIVF to match. No LOC attribute or LPF constraint
reaches that choice, and none is used. Either order is legal because both
sensors share the bank. The lines to check in the nextpnr log are

.. code-block:: text

   Info: Promoted 'eclk_rx[0]' to bank 3 ECLK0.
   Info: Promoted 'eclk_rx[1]' to bank 3 ECLK1.
   Info: Promoted 'eclk_rx[2]' to bank 6 ECLK0.
   Info: Promoted 'eclk_rx[3]' to bank 6 ECLK1.

The outputs use no edge clock. Each output lane is an ODDRX1F on ``clk_tx``
(211.2 MHz, 422.4 Mb/s), and the forwarded clock lane is one more ODDRX1F with
D0 high and D1 low.

Placement and routing of the clock sources
------------------------------------------

=====================  ===========================  ======================================================
Primitive              Placed at                    How
=====================  ===========================  ======================================================
PLL C                  X1/Y4/EHXPLL_UL              ``BEL`` attribute, on the dedicated input of B3
PLL A                  X2/Y94/EHXPLL_LL             ``BEL`` attribute
PLL B                  X125/Y4/EHXPLL_UR            ``BEL`` attribute
ECLKSYNCB, CLKDIVF     see the edge clock table     nextpnr, from the banks of the IDDRX2F cells
DCCs                   ``clk_pix`` X3/Y46/LDCC3,    nextpnr global promotion
                       ``clk_tx`` X3/Y46/LDCC6,
                       ``clk_sdr`` X67/Y0/TDCC0,
                       ``clk_sdr_shift``
                       X67/Y0/TDCC5, ``clk_qspi``
                       X67/Y0/TDCC2
=====================  ===========================  ======================================================

The PLLs need ``BEL`` attributes in the RTL. nextpnr silently ignores an LPF
``LOCATE COMP`` on a PLL and places PLLs by itself, and without constraints it
put PLL B, not PLL C, on the dedicated input of ``clk_osc``.

``clk_osc`` reaches PLL C on the dedicated pad path. It reaches PLL B through
general routing, about twenty hex wires along the top
edge. ``clk_ref`` reaches PLL A through about fifteen hex wires down the left
edge. The routing graph has no direct path from one PLL to another, and the
obvious fix of putting a DCCA in front of the PLL inputs does not work with
nextpnr 0.11. Its global router only lets globals 0 to 7 drive anything but a
flip-flop, IOLOGIC or DCU clock pin, and a PLL CLKI counts as such a load. The
promoted clocks take globals 0 to 7 first, so the router skips the DCCA net
without a message, leaves it unrouted and still exits with success.
``tests/cases/pins/pll_dcc_input.sv`` reproduces this, and
``scripts/pins/check_routed.py`` catches it. So the PLL inputs stay on general
routing, and their extra jitter is not estimated by any tool here.

``clk_osc`` carries the ``noglobal`` attribute. Without it, five or more
flip-flops on ``clk_osc`` make nextpnr promote it, and the promotion moves every
load except CLKFB onto the new global, PLL C's CLKI included. A trial with an
8-bit power-on counter showed PLL C fed from the global instead of the pad.
The RTL must keep the attribute on ``clk_osc``.

Constraints
-----------

The LPF carries ``FREQUENCY PORT`` for the three external clocks
(``clk_osc`` 24 MHz, ``sensor_clk[0..3]`` 264 MHz and ``qspi_sck`` 48 MHz).
nextpnr derives the rest. In the probe it derived 105.6 MHz for ``clk_ref`` and
``clk_pix``, 211.2 MHz for ``clk_tx``, 120 MHz for ``clk_sdr`` and
``clk_sdr_shift``, 264.1 MHz for each ``eclk_rx`` and 132.0 MHz for each
``clk_word``. The RTL carries the three PLL ``BEL`` attributes and
``noglobal`` on ``clk_osc``, and nothing else constrains clock placement.

What nextpnr checks and what it does not
----------------------------------------

We tried each case below on the probe with nextpnr 0.11 and ecppack.

=============================================  ===========================================  ===========================
Case                                           nextpnr and ecppack                          Our check
=============================================  ===========================================  ===========================
port without ``LOCATE``                        error                                        ``check_pins.py``
port without ``IO_TYPE``                       accepted as the default standard             ``check_pins.py``
LPF entry for a port that does not exist       ignored                                      ``check_pins.py``
LVDS output on a C/D pair                      nextpnr accepts, ecppack fails with          ``gen_lpf.py``
                                               "cannot set OUTPUT_LVDS"
LVCMOS25 and LVCMOS33 outputs in one bank      error, incompatible IO voltages              ``gen_lpf.py``
sensor clock off a PCLK pin                    error, no dedicated edge clock route         ``gen_lpf.py``
sensors of a side in two banks                 packer error on the CLKDIVF route            ``gen_lpf.py``
PFD, VCO and output frequency of a PLL         not checked, 24 x 22 / 5 and a 528 MHz       ``check_pll.py``
                                               CLKOS both pass and derive 105.6 MHz
PLL location in the LPF                        ignored                                      ``BEL`` attribute
DCCA net that is left unrouted                 not reported                                 ``check_routed.py``
register paths inside one clock                checked against the period, from a falling   none needed
                                               to a rising edge against half of it
register paths from one clock to another       maximum delay per pair of edges, no bound,   ``check_crossings.py``
                                               also ``clk_pix`` to ``clk_tx``
PLL output frequency and phase                 frequency derived, phase ignored             ``check_pll.py`` with
                                                                                            ``--expect``
=============================================  ===========================================  ===========================

nextpnr does not time the IDDRX2F capture against the forwarded sensor clock,
the output lanes against their forwarded clock, the SDRAM pins or the QSPI
pins. Those belong to the I/O timing budgets, together with the 422.4 Mb/s
ODDRX1F rate. Every crossing, ``clk_pix`` to ``clk_tx`` included, is reported
only as a maximum delay per pair of edges, and ``check_crossings.py`` bounds
it (clock crossings, Routed-delay check). nextpnr treats ``clk_pix`` and
``clk_tx`` as unrelated clocks although they share a VCO, so it would never
see the zero-cycle hold path that a rising-edge sample of ``pix_toggle`` makes.
``lvds_tx`` therefore samples it on the falling ``clk_tx`` edge. nextpnr times
the path from that flop to the rising edge against half the ``clk_tx`` period.
When it is the worst path of the clock, the log calls it ``Critical path
report for clock 'clk_tx' (negedge -> posedge)`` and the fmax of ``clk_tx`` is
500 divided by its delay in ns.

``check_pll.py`` reads a synthesized netlist (or elaborates a SystemVerilog
file itself) and the LPF, follows each PLL input back to a port or another PLL,
and checks every limit above. With ``--expect`` it also checks the frequency and
phase of named clock nets. ``make pll-check`` runs it on ``rtl/clock_gen.sv``
with every clock of the table above (the ``PLL_EXPECT`` list of the Makefile).
On the probe it prints

.. code-block:: text

   pll_pix: in 105.600 MHz, CLKI_DIV 1, PFD 105.600 MHz, CLKFB_DIV 1 from CLKOP, VCO 633.600 MHz, CLKOP /6 105.600 MHz 0.0 deg, CLKOS /3 211.200 MHz 0.0 deg
   pll_ref: in 24.000 MHz, CLKI_DIV 1, PFD 24.000 MHz, CLKFB_DIV 11 from INT_OS, VCO 528.000 MHz, CLKOP /5 105.600 MHz 0.0 deg, CLKOS /2 264.000 MHz 0.0 deg
   pll_sdr: in 24.000 MHz, CLKI_DIV 1, PFD 24.000 MHz, CLKFB_DIV 5 from CLKOP, VCO 600.000 MHz, CLKOP /5 120.000 MHz 0.0 deg, CLKOS /5 120.000 MHz 171.0 deg
   check_pll: PASS, 3 PLLs

and on the two bad cases in ``tests/cases/pins`` and a copy of
``rtl/clock_gen.sv`` with PLL B's CLKOS at CPHASE 4 and FPHASE 0, which
``tests/pins/test_check_pll.sh`` makes

.. code-block:: text

   check_pll: pll: PFD 4.800 MHz outside 10 to 400 MHz
   check_pll: pll: CLKOS output 528.000 MHz outside 10 to 400 MHz
   check_pll: clk_sdr_shift: phase 0.0 deg, expected 171 deg

Probe build
-----------

``tests/pins/pin_probe_top.sv`` has exactly the ports of ``filefish_top``, all
three PLLs, the four capture chains (ECLKSYNCB, CLKDIVF and four IDDRX2F each),
the twelve data and four clock ODDRX1F of the outputs and the ODDRX1F of
``sdram_clk``. Every other output sits at its idle level. It is built with
``make -C tests/pins probe``, which runs yosys ``synth_ecp5``, nextpnr with the
committed LPF and no allow-fail or allow-unconstrained option, and ecppack. The
run used 123 of 365 I/Os, 32 IOLOGIC, 1 SIOLOGIC, 3 of 4 PLLs, 4 of 4 CLKDIVF,
4 of 10 ECLKSYNCB, 9 of 56 DCCs, 94 flip-flops and 59 LUTs, with no warning
from nextpnr.

==================  ===========  ===============
Clock               Constraint   Probe fmax
==================  ===========  ===============
``clk_word[0..3]``  132.0 MHz    353.9 MHz worst
``clk_pix``         105.6 MHz    161.8 MHz
``clk_tx``          211.2 MHz    555.3 MHz
``clk_sdr``         120.0 MHz    316.9 MHz
``clk_qspi``        48.0 MHz     497.8 MHz
==================  ===========  ===============

These figures only show that the clock structure closes with almost no logic.
The real design has to close on its own.
