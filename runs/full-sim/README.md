# Full-size top-level run in Verilator

We ran the top-level testbench at the full sensor geometry: four 2048 x 1536
sensors at 2,200 clocks by 1,600 lines per exposure, 16 x 12 tiles of 64 x 64
quads and `MONITOR_WINDOW_LOG2` of 12. The case is `full`, two frames of the
model's basic case (`k` of 2, 0, 4 and 1 on channels 0 to 3), with the clock
offsets, start slots and lane skews of the Top-level test plan. Frame 0 goes
out through the default curves and frame 1 through the curves that the builder
made from frame 0's statistics.

Every pixel of both frames on all four channels matched the bit-exact model,
and every figure below meets its target.

## Release 1.7, RTL of 1e2b652

`make full-sim` passed on 2026-12-24 in a worktree of commit 1e2b652, beside
the full-size loss cases, place and route, the full-size capture and the
netlist, coverage and CI runs, in 4,750 s (4,744 s of simulation at 16.7 us
of simulated time per second): 3,072 lines compared on every channel, every
pixel bit-exact, latency 13,359.3 to 13,364.5 clk_pix (6.07 lines), spread
5.1 clk_pix, the figures of 2b030a0.

## Release 1.6, commit 2b030a0 (RTL of ada78b8)

`make full-sim` passed on 2026-12-24 in a worktree of commit 2b030a0, beside
the full-size loss cases, place and route, the full-size capture and the
netlist, coverage and CI runs, in 4,530 s (4,526 s of simulation at 18.0 us
of simulated time per second): 3,072 lines compared on every channel, every
pixel bit-exact, latency 13,359.3 to 13,364.5 clk_pix (6.07 lines), spread
5.1 clk_pix, the figures of abf375c.

## Release 1.5, commit abf375c

`make full-sim` ran in a worktree of commit abf375c beside the other release
runs and reached the target's default limit of 3,600 s; the target now has the
4-hour limit of the other full-size targets. The same command with
`TB_TIMEOUT=10800` then passed in 4,771 s (4,765 s of simulation at 15.8 us
of simulated time per second): 3,072 lines compared on every channel, every
pixel bit-exact, latency 13,359.3 to 13,364.5 clk_pix (6.07 lines), spread
5.1 clk_pix. The periods and rates below were measured on 3e05abb from a line
trace and were not measured again; the output framing and line timing have
not changed since, except for the B flags of blank and cut lines.

## Run

Run on 2026-12-21 from commit 3e05abb with Verilator 5.046, taking 734 s in
all (vectors 44 s, build 10 s, simulation 677 s at 98 us of simulated time per
second, 584 MB).

```sh
BUILD_DIR=build/fullsim TB_TOP=build/fullsim/tb_top.sv \
  DUT_FILES="$(echo build/fullsim/rtl_head/*.sv)" \
  tb/run_top.sh full -- +trace_channel=0
```

The testbench top of commit 3e05abb had no full-size geometry, so `TB_TOP`
pointed to a copy of it with a `GEOMETRY_FULL` branch in front of the wide
one; the next commit adds that branch to `tb/tb_top.sv`, after which
`make full-sim` runs the same case from the committed files.

Without that branch the testbench falls back to the short geometry,
the full vectors overrun its arrays and the simulator stops with `$readmem file
address beyond bounds of array`. As a second guard, `run_top.sh` now fails a
case whose testbench announces another picture size than the case's geometry.

The RTL files were exported from the commit (`git show 3e05abb:rtl/NAME.sv`)
into `build/fullsim/rtl_head` and passed in `DUT_FILES`, so the run used
exactly the committed RTL.

The testbench traces only one channel per run, so the same binary was run
three more times side by side with `+trace_channel=1`, `2` and `3`. All four
runs passed with the same summary lines.

## Results

| Figure | Target | ch0 | ch1 | ch2 | ch3 |
|---|---|---|---|---|---|
| Sensor clock offset | | +100 ppm | -100 ppm | +37 ppm | -61 ppm |
| Sensor lane rate (Mb/s) | 528 | 528.0528 | 527.9472 | 528.0195 | 527.9678 |
| Lines compared, bit-exact | 3,072 | 3,072 | 3,072 | 3,072 | 3,072 |
| Pixel mismatches | 0 | 0 | 0 | 0 | 0 |
| Latency min (clk_pix) | | 12,338.3 | 12,337.3 | 12,335.7 | 12,338.3 |
| Latency mean (clk_pix) | | 12,338.8 | 12,337.8 | 12,336.2 | 12,338.8 |
| Latency max (clk_pix) | below 17,600 | 12,339.3 | 12,338.3 | 12,336.7 | 12,339.3 |
| Latency max (lines) | below 8 | 5.609 | 5.608 | 5.608 | 5.609 |
| Output frame period (us) | the sensor's | 33,330.000 | 33,336.667 | 33,332.103 | 33,335.369 |
| Sensor frame period (us) | | 33,330.000 | 33,336.667 | 33,332.100 | 33,335.367 |
| Output frame rate (frames/s) | 30 | 30.0030 | 29.9970 | 30.0011 | 29.9982 |
| Output line period, mean (us) | the sensor's | 20.83125 | 20.83542 | 20.83256 | 20.83461 |
| Sensor line period (us) | | 20.83125 | 20.83542 | 20.83256 | 20.83460 |
| Lines of 2,199 / 2,200 / 2,201 words | 2,200 plus or minus 1 | 352 / 1,248 / 0 | 0 / 1,248 / 352 | 130 / 1,470 / 0 | 0 / 1,385 / 215 |
| Output word rate (MHz) | 105.6 | 105.600000 | 105.599999 | 105.599998 | 105.600001 |
| Output lane rate (Mb/s) | 422.4 | 422.4000 | 422.4000 | 422.4000 | 422.4000 |

The latency spread over every compared line of all four channels is 3.5 clk_pix
(12,335.7 to 12,339.3), against a limit of 16.

The output follows each sensor's frame timing to within the 1 ns resolution of
the time stamps, while its word clock stays at 105.6 MHz. It does so by
shortening or lengthening lines by one word. At +100 ppm channel 0 sends 352
lines of 2,199 words per frame, which is 2,200 words x 100 ppm x 1,600 lines.

## How the periods were measured

The testbench prints the latency and its spread but not the periods, so we
took them from the line trace. With `+trace_channel=c` the checker prints the
header of every output line of channel `c` with the simulation time at which it
parses the line's end XY word. That word sits at a fixed place in the line, so
the distance between two stamps is the distance between the two lines at the
`tx_data` pins. The stamps are in whole nanoseconds.

For each channel we used the two live line 0s (F set, B clear), which start
output frames 0 and 1.

* The frame period is the time between them, and the mean line period is that
  time over 1,600.
* The word rate is the sum of the 1,600 line lengths over the frame period. The
  trace gives each line's length in words as `previous N words` on the next line.
* The lane rate is four bits per word on each of the three lanes.

A short Python script outside the repository does this arithmetic and fails
on an unparsed trace line, a frame that is not lines 0 to 1599 in order, a
frame period more than 20 ns off the sensor's or a word rate more than 1 ppm
off 105.6 MHz.

The sensor figures are not measured. The sensor model places every edge at
its bit period of 1 / (528 MHz x (1 + offset)) from the start of its timeline,
and a line slot is 1,100 words of 10 bits, so its line period is 20.8333 us /
(1 + offset).

## Checks seen to fail

| Input | Result |
|---|---|
| Expected pixel changed in `ch1_out.hex` (frame 0 line 768 pixel 1024) and `ch3_out.hex` (frame 1 line 1535 pixel 2047) | `ch1 mismatch: frame 0 line 768 pixel 1024 expected 0ee got 0ef`, the same for ch3, `tb_top: FAIL full, 2 errors` |
| Testbench top that announces 96 x 256 in the `basic` case | `FAIL basic (verilator, testbench did not run the short geometry (256 x 96, line 400), ...)` |
| Period script, trace stamps stretched by 2 ppm | frame period 65.7 ns off the sensor's, word rate 105.599791 MHz |
| Period script, line 700 of frame 0 removed from the trace | frame 0 is not lines 0 to 1599 in order |
| Period script, one trace line cut short | unparsed trace line |

The `basic` case still passes with the picture-size check (26 s, same latency
as before).

## Log

```
ch0: 2 frames, 100 ppm, start 286.6 us, 16 slots before frame 0, 0 outages
tb_top: case full, 2048 x 1536, line 2200, end at 66155.0 us
[756322000] ch0 line 0 F 1 V 0 B 0 count 2, previous 2200 words, led 1
[777146000] ch0 line 1 F 0 V 0 B 0 count 2, previous 2199 words, led 1
[34086322000] ch0 line 0 F 1 V 0 B 0 count 3, previous 2200 words, led 1
ch0: 3072 lines compared, 28 blank, latency 12338.3 / 12338.8 / 12339.3 clk_pix (min / mean / max), 0 errors
ch1: 3072 lines compared, 24 blank, latency 12337.3 / 12337.8 / 12338.3 clk_pix (min / mean / max), 0 errors
ch2: 3072 lines compared, 22 blank, latency 12335.7 / 12336.2 / 12336.7 clk_pix (min / mean / max), 0 errors
ch3: 3072 lines compared, 26 blank, latency 12338.3 / 12338.8 / 12339.3 clk_pix (min / mean / max), 0 errors
tb_top: latency 12335.7 to 12339.3 clk_pix (5.61 lines), spread 3.5 clk_pix
tb_top: PASS full
- Verilator: $finish at 66ms; walltime 677.222 s; speed 98.068 us/s
```

The blank lines are the output's free-running lines before each receiver
locked, and each channel makes one line-index jump when it rejoins its sensor
ahead of frame 0, as in the wide case.

## Not covered

Only one frame period per channel was measured, from frame 0 to frame 1,
because the run ends in frame 1's vertical blanking. The oscillator runs at
exactly 24 MHz, so the word rate shows the PLL ratio but no oscillator error.
At full size we ran neither a dropout, a change of `k`, Icarus nor the
synthesized netlist.
