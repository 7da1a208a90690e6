# Full-size trigger capture in Verilator

The case `capture_full` runs the whole top level at the full sensor geometry
(2048 x 1536, 2,200 clocks by 1,600 lines, 30 frames/s) with eight frames of
the model's basic case on all four sensors. The host bench enables the capture
of channel 0 with `POST_FRAMES` = 7 and pulses the trigger pin in the middle of
sensor frame 0, so the ring must freeze at the ninth frame start holding
sensor frames 0 to 7. It then checks all eight slots word by word against the
model's U5.11 pixels through the SDRAM model's backdoor, reads every header
and the whole trigger frame over QSPI at 48 MHz (1,536 stream reads of 1,024
words), and prints the write rate over the capture, the capture's
`fifo_peak` and the SDRAM model's minimum refresh margin. The other three
sensors run their vectors as in the other full-size cases, so the merge, tone
map and output checks of all four channels run as well.

## Command

```sh
BUILD_DIR=build/capture-full TB_TIMEOUT=21600 tb/run_top.sh capture_full
```

The case line is in `tb/run_top.sh`, and `make capture-full` runs the same
command under `$(BUILD)`.

## What was run

The case has not been run to its end. On 2026-12-21 we wrote its vectors,
built it and ran its start on the working tree of that day, with `rtl/` copied
into the build folder (passed in `DUT_FILES`) and `tb_top.sv` with the host
bench wired in (passed in `TB_TOP`).

| Step | Result |
|---|---|
| Vectors (`write_vectors.py --geometry full --case basic --frames 8`) | written, 1.8 GB, about 3 minutes |
| Verilator build | passed |
| Simulation to 20 ms (`+stop_us=20000`) | started, no error, 877 to 883 output lines compared per channel, 415 s (48 us/s), 745 MB |
| Simulation to the end | not run |

The start ran on the RTL as in the tree, with the stream-read fault described
below. The trigger comes at 17.7 ms, so these 20 ms cover the reset, the host's
set-up and the first sensor frame, but not the countdown. We expect the end at
about 560 ms of simulated time, about 285 ms until the freeze and 263 ms for
the QSPI read-back of one frame. At the 48 us/s of the start that is about
three and a quarter hours, so the run needs `TB_TIMEOUT` well above the
default hour. This estimate has not been measured.

## Stream reads one word late, and the fix

The first short host cases read every stream one word late (the first word
returned was the one at the read address plus one):

```
tb error host: first capture: slot 0 header 00000000 04000010 00000060 00000000, expected 80000002 00000000 04000010 00000060
host: st_flush at 180000, SDRAM there 80000002 00000000
host: READ bank 0 column 000
host: st_we 00000000
```

The SDRAM held the right words and the READ went to the right column. The
cause was the testbench, not the controller. The controller takes read data
CAS latency + 1 edges after the READ leaves its pins, as the I/O budget of the
SDRAM controller page derives from the pad, board and SDRAM figures (tCO 4 to
6 ns on every pin including the SDRAM clock, tAC 5.4 ns). The top-level model
had none of those delays and saw the SDRAM clock only 171 degrees after
clk_sdr, so its data came about 10.9 ns early and the capture edge took the
next word. The controller's unit testbench clocks the model with clk_sdr
itself, which happens to put the data one clock later and hides the question.

The host bench now returns the model's read data one SDRAM clock period late,
which stands for tCO, tAC and the flight time (10.85 ns with the typical
figures). The capture edge then falls 4.3 ns after a word arrives and 4.0 ns
before it goes. With this, all six short host cases pass on the controller as
it is (`make host-sim`, 2026-12-21). A controller with the capture one cycle
earlier, which also passed them on the old bench, would fail the budget's
setup condition on the board.

Not checked here: the figures of the full run (write rate, FIFO peak, refresh
margin, read-back), and the host cases at full line length.
