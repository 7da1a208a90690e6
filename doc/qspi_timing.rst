filefish-hdr QSPI pin timing
============================

The QSPI port is clocked by ``qspi_sck`` itself through the PCLKT0_0 pin and a
primary clock. The host drives its data on the falling edge and we sample it
on the rising edge, so the input has half a period of setup and half a period
of hold. We drive ``qspi_io`` on the falling edge, and the host samples it on
the next rising edge, so the data out has only half a period, 10.42 ns at
48 MHz.

The four data flops and the four tristate flops sit in the I/O cells of their
pins (OREG and TSREG of each SIOLOGIC), clocked by ``qspi_sck`` through the
cell's own clock inversion. That removes the 2.3 to 2.4 ns of routing from the
middle of the die to the bank 0 pads that the first estimate carried on the
pin path. The routing is still there, but it now sits on the half-period path
from the rising-edge shifter to the I/O cell, which has room for it. The input
sample flops stay in the fabric because the input already has more than 5 ns in
hand.

The drivers turn on at the falling edge that starts the last dummy clock (the
turnaround), one clock before the first data nibble. The enable therefore has
one and a half periods to reach the pads, and only the data lines are on a
half-period path.

nextpnr does not time a path from an I/O register to its pad, and it has no
setup check at the I/O cell inputs. It does not include the input and output
buffers, the clock tree of ``qspi_sck`` or the board either. Those figures are
assumed below and marked so.


Output, port to host
--------------------

The data time runs from the host's falling edge of ``qspi_sck`` to the host's
sampling edge half a period later. The enable time runs from the falling edge
that starts the turnaround to the first sampling edge, one and a half periods
later.

.. list-table::
   :header-rows: 1

   * - Step
     - Data lines
     - Output enable
     - Source
   * - ``qspi_sck`` trace, host to FPGA
     - 0.3 ns
     - 0.3 ns
     - assumed
   * - ``qspi_sck`` input buffer and primary clock tree
     - 2.5 ns
     - 2.5 ns
     - assumed
   * - I/O register clock to output (OREG, TSREG)
     - 1.0 ns
     - 1.0 ns
     - assumed
   * - LVCMOS33 output buffer
     - 2.5 ns
     - 2.5 ns
     - assumed
   * - data trace, FPGA to host
     - 0.3 ns
     - 0.3 ns
     - assumed
   * - host input setup
     - 2.0 ns
     - 2.0 ns
     - assumed
   * - Total
     - 8.6 ns
     - 8.6 ns
     -
   * - Time available at 48 MHz
     - 10.42 ns
     - 31.25 ns
     -
   * - Margin
     - 1.82 ns
     - 22.65 ns
     -

The data margin rests on the assumed I/O register and buffer delays, which
make up 3.5 ns of the 8.6 ns. It stays positive as long as they are at most
1.8 ns worse than assumed.


Input, host to port
-------------------

The host's data leave on its falling edge and are taken on the rising edge
half a period later.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Source
   * - host clock to output
     - 3.0 ns
     - assumed
   * - data trace, host to FPGA
     - 0.3 ns
     - assumed
   * - LVCMOS33 input buffer
     - 1.0 ns
     - assumed
   * - routing from the pad cell to the flop (``qspi_io[0]``, the worst)
     - 3.20 ns
     - nextpnr
   * - Data at the flop
     - 7.50 ns
     -
   * - capturing edge at the flop (10.42 ns + 0.3 ns trace + 2.5 ns clock tree)
     - 13.22 ns
     - partly assumed
   * - Setup margin
     - 5.72 ns
     -

The next nibble leaves the host a whole period after the first, so hold has
more than 7 ns in hand even with zero data delay. Moving the sample flops into
the input registers would save most of the 3.2 ns of routing, but it adds one
clock of latency to every decode and to the dummy-clock budget of the host
port page, and the margin does not need it.


Chip select
-----------

``qspi_cs_n`` resets the bit counter and the shifters in the fabric and sets
the tristate registers asynchronously. nextpnr gives 2.98 ns from the pad cell
to the furthest fabric reset pin and 0.29 ns of recovery. With the input buffer
(1.0 ns, assumed) and the trace, the release reaches the flops 4.6 ns after
chip select falls at the host. The host must leave at least half a period
between chip select falling and the first rising edge, which then leaves about
8.6 ns of margin. The I/O registers see the release after 0.63 ns of routing
and are first clocked on a falling edge, half a period later still. In the
full image nextpnr may report this path, or the ``rst_n`` release into the same
flops, as the worst unclocked path into ``qspi_sck``. The crossing check
bounds its routed delay with the recovery time at 11.9 ns, the half period
plus the assumed ``qspi_sck`` trace and clock tree less the chip-select trace
and input buffer.

When chip select rises, the lines are released after the trace (0.3 ns), the
input buffer (1.0 ns), the route to the I/O cell reset (0.63 ns, nextpnr), the
set of the tristate register (1.0 ns, assumed) and the output buffer (2.5 ns,
assumed), 5.4 ns in all. The host must not drive the lines earlier. It drives
them only after chip select falls again, at least one period later.


Half-period paths inside the port
---------------------------------

The I/O registers take their value on the falling edge from flops of the
rising edge. The data come straight from the shifter, and the enable passes
one LUT that inverts ``driving`` and feeds all four tristate registers. These
paths have half a period, 10.42 ns at 48 MHz. nextpnr reports the arrival at
the I/O cell inputs in its detailed net timing (``--detailed-timing-report``)
but does not check them, because the I/O cell is not a timing endpoint for it.
The margins below leave out the setup time of the I/O registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival, clock to output included
     - Margin to 10.42 ns
   * - ``shift_out`` to OREG (``qspi_io[1]``, the worst)
     - 3.17 ns
     - 7.25 ns
   * - ``driving`` to TSREG
     - 3.61 ns
     - 6.81 ns

No fabric flop runs on the falling edge any more, so the rising-to-falling
paths that nextpnr checked in the fabric are gone.


Pin registers
-------------

The flops are inferred with the ``syn_useioff`` attribute. Yosys moves it to
the flop cell, and nextpnr packs a flop that drives only its pad into the I/O
cell. In the pin run every ``qspi_io`` SIOLOGIC came out in mode ``IREG_OREG``
with ``CLKOMUX`` at ``INV``, OREG in reset mode and TSREG in set mode, and
every PIO took ``IOLDO`` and ``IOLTO``. The ``qspi_sck`` net reaches only clock
pins (one DCCA, 207 fabric flops, four SIOLOGIC and the EBR), and no fabric
flop has an inverted clock.

Three details matter when this code is changed:

* The data and tristate registers of one cell share the cell's reset input,
  so the data flops are reset by chip select as well.
* Synthesis merges four flops with the same input into one, which nextpnr then
  cannot place in four cells. The tristate process carries ``keep`` to avoid
  that.
* An out-of-context run has no pads, and nextpnr stops on a ``syn_useioff``
  flop it cannot place. Such a run must clear the attribute after synthesis
  (``setattr -unset syn_useioff t:TRELLIS_FF``).

Two other ways were tried in a scratch design and dropped. An OFS1P3DX with
its clock tied to ``~qspi_sck`` is packed, but the inversion becomes a LUT on
the clock net. A TRELLIS_FF instance with ``CLKMUX`` at ``INV`` does not
elaborate in ``read_slang``, which sees no parameters on that cell.


Runs
----

Both runs were made on 2026-12-21 with ``read_slang -D SYNTHESIS`` and
``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k --package CABGA756 --speed
8 --placer static --seed 1 --detailed-timing-report``. The pin run places
``qspi_port`` in a small wrapper with the QSPI pin constraints of
``constraints/filefish.lpf``, the port's clk_pix and clk_sdr on ``clk_osc``
and a register loopback in place of the register blocks. The out-of-context
run clears ``syn_useioff`` as described above and has ``qspi_sck`` at 64 MHz,
clk_pix at 140 MHz and clk_sdr at 160 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - ``qspi_sck``
     - Other clocks
   * - out of context
     - 161.76 MHz (target 64 MHz)
     - clk_pix 389.56 MHz, clk_sdr 190.04 MHz
   * - on the pins
     - 159.08 MHz (target 48 MHz)
     - ``clk_osc`` 184.91 MHz (target 24 MHz)

The two margins that were short in the first estimate, before and after the
I/O registers:

.. list-table::
   :header-rows: 1

   * - Path
     - Fabric flops
     - I/O registers, enable at the turnaround
   * - data out
     - -0.02 ns
     - 1.82 ns
   * - output enable
     - -0.79 ns
     - 22.65 ns
   * - input setup
     - 5.83 ns
     - 5.72 ns
   * - release after chip select rises
     - about 10 ns
     - 5.4 ns

Not measured: the I/O register clock to output, the buffer delays, the
``qspi_sck`` clock tree and every board and host figure, which are all
assumed. The full image has been routed with the port since commit 22deb14. On the
release commit d6dec6b, seeds 1 to 4, every ``qspi_io`` pin had its output
and enable registers in the I/O cell, as this budget assumes
(``scripts/flow/check_io_regs.py``, ``runs/pnr/``), but the delays above
were not recomputed from the placement. No hardware has been run.
