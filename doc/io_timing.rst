filefish-hdr sensor, output and slow I/O timing
===============================================

Each sensor's forwarded 264 MHz clock enters on a PCLKT pin, passes an
ECLKSYNCB and clocks the four IDDRX2F cells of its lanes on the edge clock,
with a CLKDIVF making ``clk_word``. Every data lane passes a DELAYG in
``ECLK_CENTERED`` mode before its IDDRX2F. The output lanes and their
forwarded clocks leave through ODDRX1F cells on ``clk_tx``. The slow pins
(I2C, trigger, frame sync, sensor reset and interrupt) are driven and sampled
by ``clk_pix`` flops in the fabric.

nextpnr times none of these pins against their forwarded clocks or the parts
at the far end, so the budgets below are built from the device documents and
from assumed figures. Every figure names its source. A figure marked assumed
comes from no document that we could read and must be checked against the
chosen sensor, host processor and board. ``scripts/budget/io_timing.py``
recomputes every margin on this page and exits nonzero when one is negative
(``--set TERM=NS`` replaces a term, so a new figure can be tried at once).
On commit b981104 every margin is positive and the script exits 0.

Documents cited:

* ECP5 and ECP5-5G High-Speed I/O Interface, technical note (the technical
  note below), section 2, External Interface Description, and the sections
  Receive Centered Interface and Transmit Aligned Interfaces of its timing
  analysis for high-speed DDR interfaces. The note takes its figures from the
  ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics. We
  could not read that table itself.
* I2C-bus specification and user manual, characteristics of the SDA and SCL
  bus lines for Fast-mode devices.
* Project Trellis timing database for speed grade 8, which nextpnr uses.


Sensor capture
--------------

The interface is what the technical note calls a generic x2 receive with a
centered clock (GDDRX2_RX.ECLK.Centered). The note's section 2 says that a
centered interface must balance the clock and the data delay to the first
flip-flop, so that the setup and hold that the source provides are kept. The
clock reaches the IDDRX2F through the ECLKSYNCB and the edge clock tree, and
the data needs a matching delay. That is the DELAYG with ``DEL_MODE
"ECLK_CENTERED"``, for which nextpnr writes 11 delay steps into the I/O cell.
The setup and hold at the pins that the technical note gives for this mode
(Receive Centered Interface, 0.320 ns each at the 400 MHz maximum of the
mode) hold with this delay in place.

A bit lasts 1.894 ns at 528 Mb/s, and the clock edge sits in its middle, so
each side has half a bit. Every term below takes from both sides.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side
     - Hold side
     - Source
   * - half a bit at 528 Mb/s
     - 0.947 ns
     - 0.947 ns
     - interface specification, sensor link
   * - sensor clock-to-data skew at its pins
     - -0.150 ns
     - -0.150 ns
     - assumed
   * - sensor clock duty-cycle error, which moves the falling edge
     - -0.050 ns
     - -0.050 ns
     - assumed
   * - board traces, clock pair against data pair (5 mm at 6 ps/mm)
     - -0.030 ns
     - -0.030 ns
     - assumed
   * - connector and cable, pair to pair
     - -0.050 ns
     - -0.050 ns
     - assumed
   * - intersymbol interference and crosstalk
     - -0.050 ns
     - -0.050 ns
     - assumed
   * - FPGA setup and hold at the pins, GDDRX2_RX.ECLK.Centered
     - -0.320 ns
     - -0.320 ns
     - technical note, Receive Centered Interface
   * - Margin
     - 0.297 ns
     - 0.297 ns
     -

The FPGA figure covers the IDDRX2F, the DELAYG, the edge clock insertion and
the spread of the edge clock over the bank. We take it to hold for speed
grade 8 at 264 MHz, below the mode's maximum, since it is given at the pins
and not as a fraction of the bit.

Lane-to-lane skew enters the bit timing only through each lane's own skew
against the clock, which the board and cable rows cover for the worst lane.
Whole-word skew between lanes is the receiver's business, and the sensor link
tolerates up to three words. Jitter of the sensor clock is common to the data
and its forwarded clock and cancels except over the few picoseconds of skew
between them, so it has no row.

Before the DELAYG was added (b793502) the data reached the register 11 steps
earlier against the clock. No document at hand gives the step size. At an
assumed 25 ps per step the window moves by 0.275 ns towards hold, which
leaves 0.572 ns for setup and only 0.022 ns for hold. Any error in the
assumed figures would then be a hold miss, so we added the delay.

Note that read_slang writes the default ``DEL_VALUE`` of 0 into the netlist,
and nextpnr lets an integer ``DEL_VALUE`` override the mode. A DELAYG with
only ``DEL_MODE`` set therefore gets zero delay without a warning (we saw
this in a scratch design). The RTL sets ``DEL_VALUE`` to the string
``"DELAY0"``, which nextpnr ignores, and the routed configuration of the run
below carries ``DEL_VALUE 0001011`` (11) on every sensor data pin.


Output lanes
------------

Each output lane is an ODDRX1F on ``clk_tx`` (211.2 MHz on the primary
network), and the forwarded clock is one more ODDRX1F in the same bank with
D0 high and D1 low. The clock edges are aligned with the bit edges, and the
host samples a quarter clock period after each edge, so each side has half a
bit (1.184 ns at 422.4 Mb/s). This is the technical note's x1 transmit with an
aligned clock (GDDRX1_TX.SCLK.Aligned). The outputs use no edge clock.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side
     - Hold side
     - Source
   * - quarter clock period at 211.2 MHz
     - 1.184 ns
     - 1.184 ns
     - interface specification, output link
   * - FPGA data-to-clock skew at the pins
     - -0.200 ns
     - -0.200 ns
     - assumed
   * - ``clk_tx`` half-period jitter, PLL C and PLL A with general-routing
       inputs
     - -0.150 ns
     - -0.150 ns
     - assumed
   * - ``clk_tx`` duty-cycle error at the pins
     - -0.100 ns
     - -0.100 ns
     - assumed
   * - board and connector, pair to pair
     - -0.050 ns
     - -0.050 ns
     - assumed
   * - error of the host's quarter-period shift
     - -0.100 ns
     - -0.100 ns
     - assumed
   * - host receiver setup and hold
     - -0.300 ns
     - -0.300 ns
     - assumed
   * - Margin
     - 0.284 ns
     - 0.284 ns
     -

The skew of the x1 aligned mode was not in the pages of the technical note
that we could read. Its example for the x2 aligned mode at 400 MHz (Transmit
Aligned Interfaces) gives 0.16 ns either way, and we assume 0.200 ns for the
x1 mode on the primary clock. The Trellis database gives every pin the same
ODDRX1F clock to output (0.739 to 0.743 ns) and LVDS driver (0.957 to
0.959 ns), so what remains is the primary clock skew between the I/O cells
of one bank, which nextpnr does not report.

Jitter and duty-cycle error of ``clk_tx`` count because the falling edge
ends the first bit of each pair, and the host's shift is a fixed delay from
the clock edge. ``clk_tx`` comes from PLL A, whose input is PLL C's output
over general routing (clock plan). The data sheet's PLL jitter figures assume
a clean input on a dedicated path, so they do not apply, and the 0.150 ns is
our estimate with no measurement behind it. The margin absorbs up to 0.434 ns
of half-period jitter.


Slow I/O
--------

I2C runs at 400 kHz in eight steps of 312.5 ns per SCL period (host port
specification). The I2C rows assume pull-ups and bus capacitance that give an
RC of 110 ns (2.2 kohm and 50 pF), so a released line reaches 30% after 39 ns
and 70% after 132 ns. The I2C limits are the fast-mode figures of the I2C-bus
specification.

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
     - Design
     - Margin
   * - ``sensor_scl``
     - low at least 1.3 us, high at least 0.6 us
     - 1.60 us and 0.81 us
     - 0.30 us and 0.21 us
   * - ``sensor_scl``, ``sensor_sda``
     - rise time (30% to 70%) at most 300 ns
     - 93 ns
     - 207 ns
   * - ``sensor_sda``
     - data setup at least 100 ns, data valid at most 0.9 us
     - 1.16 us and 0.44 us
     - 1.06 us and 0.46 us
   * - ``sensor_sda``
     - data hold after SCL falls at least 0, and past the 300 ns that a
       device bridges inside
     - 312.5 ns
     - 312.5 ns, and 12.5 ns past 300 ns
   * - ``sensor_sda``
     - START hold at least 0.6 us, bus free at least 1.3 us
     - 0.94 us and 2.50 us
     - 0.34 us and 1.20 us
   * - ``sensor_sda``
     - STOP setup at least 0.6 us
     - 0.84 us (SDA released three steps after SCL)
     - 244 ns
   * - ``sensor_sda`` input
     - spikes up to 50 ns suppressed
     - a level must hold for seven ``clk_pix`` samples, so spikes under
       56.8 ns are always rejected
     - 6.8 ns
   * - ``sensor_sda`` input
     - target data valid 0.9 us after SCL falls
     - sampled 2.42 us after SCL falls (end of the high phase, less the
       synchronizer and filter)
     - 1.51 us
   * - ``trigger_in``
     - reject glitches up to 0.1 us (assumed), take detector pulses of
       10 ms or more (assumed)
     - two-flop synchronizer and ``TRIG_FILTER`` = 106 ``clk_pix``, so
       under 0.99 us always rejected and from 1.02 us always taken
     - 0.89 us and about 10 ms
   * - ``sensor_fsync``
     - high at least 1 us for the sensor (assumed)
     - 2,200 ``clk_pix``, 20.8 us
     - 19.8 us
   * - ``sensor_fsync``
     - four frame starts within 16 ``clk_pix`` (requirements), each move
       within ``MOVE_WORDS`` = 16 words (interface specification)
     - the sensor samples the pulse on its own clock, one word (2 ``clk_pix``)
       of uncertainty, plus 10 ns of skew between the four pins (assumed)
     - 12.9 ``clk_pix`` and 15 words
   * - ``sensor_reset_n``
     - low at least 1 ms (assumed), low before configuration ends
     - 131,072 ``clk_pix``, 1.24 ms, flop starting at 0, and a board
       pull-down (assumed) before configuration ends
     - 0.24 ms
   * - ``host_irq_n``
     - a level without glitches
     - a ``clk_pix`` flop, one cycle after ``IRQ_STATUS`` (host port
       specification)
     - no timing limit

The frame-sync pulse is launched from a ``clk_pix`` flop and sampled by the
sensor on a clock of its own phase, so no setup or hold can be kept at the
sensor. What the sensor does with a pulse near its sampling edge is the one
word of uncertainty in the interface specification, and the receiver absorbs
it as a frame-start move.


Margins
-------

Every margin on this page is positive. The sensor and output margins of
about 0.3 ns rest on assumed sensor, host, board and jitter figures, and on a
data sheet figure read through the technical note. The first version of this
budget found two I2C misses in ``i2c_master``: SDA was released two steps
after SCL at STOP (-68 ns against the 0.6 us STOP setup) and the SDA filter
needed only six samples (-2.7 ns against the 50 ns spike limit). SDA is now
released at phase 7 of the STOP slot and the filter takes seven samples.


Runs
----

The DELAYG was added on b793502. ``make lint`` passed. The ECP5 primitive
testbench checks the DELAYG model (11 steps of 25 ps for ``ECLK_CENTERED`` and
3 steps for ``USER_DEFINED`` 3, on 3,250 edges each), and it failed as
expected on a copy of the model with zero steps for ``ECLK_CENTERED``.
``tests/unit/rx/run.sh`` and ``tb/run_top.sh basic`` passed with the delay in
the data path.

Place and route ran with ``make synth`` and ``make pnr SEED=1`` on b793502,
before and with the change, nextpnr-ecp5 0.11.1 and the committed LPF and
floorplan.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - b793502
     - with DELAYG
   * - clk_pix
     - 105.6 MHz
     - 121.83 MHz
     - 127.47 MHz
   * - clk_tx
     - 211.2 MHz
     - 476.42 MHz
     - 521.10 MHz
   * - clk_word[0] to [3], worst
     - 132.0 MHz
     - 157.80 MHz
     - 170.01 MHz
   * - clk_sdr
     - 120.0 MHz
     - 169.69 MHz
     - 175.96 MHz
   * - qspi_sck
     - 48.0 MHz
     - 160.28 MHz
     - 146.41 MHz

Both runs exited 0 with no hold violation printed, passed the crossing check
(25 clock pairs) and packed. Besides the 16 DELAYG, the synthesized netlist
with the change has 19 more CCU2C and 13 more LUT4, a difference we did not
trace. The placements therefore differ, and the fmax changes are of the size
that a new seed gives. In the routed configuration with the change, exactly
the 16 sensor data I/O cells carry ``DEL_VALUE 0001011`` and every other I/O
cell 0. In the run of b793502 all carry 0. ``make pin-check`` and ``make
pack`` passed on the new netlist.

``scripts/budget/io_timing.py`` prints the margins of this page and exits 1
on any miss. It did so on the two I2C misses of b793502 and exits 0 since
the ``i2c_master`` change; ``make io-timing`` runs it in CI. With ``--set sensor_skew=0.5`` it also reports the
sensor setup and hold margins as misses (-0.053 ns), and an unknown term
stops it with an error.

Not run or not known: the data sheet's own table, the DELAYG step size and
the edge clock insertion delay, a sensor or host data sheet, the board, and
hardware. nextpnr does not time the DELAYG, so the runs show only that the
design still places, routes and meets its clocks with the delay cells.
