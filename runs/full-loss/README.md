# Loss cases at full size in Verilator

We ran the top-level testbench at the full sensor geometry (2048 x 1536, 2,200
clocks by 1,600 lines, 16 x 12 tiles) with the default monitor window
(`MONITOR_WINDOW_LOG2` 12), three frames per case, with the sensor clock
offsets, start slots and lane skews of the other top-level cases and exposure
control in the loop: each sensor applies the pairs that the design sends over
I2C, and the testbench fails on a pair other than the model's.

## Release 1.7, RTL of 1e2b652

Run on 2026-12-24 with `make full-dropout`, `make full-lock` and
`make full-kswitch` in a worktree of commit 1e2b652, all three and the
full-sim case sharing one simulator built before them, beside place and
route, the full-size capture and the netlist, coverage and CI runs. All
three passed with the relock, latency and spread of release 1.6, after
6,531 s, 6,874 s and 6,783 s of simulation.

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0; 3,692 lines of channel 1 compared, 988 blank | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0; 3,694 lines of channel 1 compared, 985 blank | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

## Release 1.6, commit 2b030a0 (RTL of ada78b8)

Run on 2026-12-24 with `make full-dropout`, `make full-lock` and
`make full-kswitch` in a worktree of commit 2b030a0, all three and the
full-sim case sharing one simulator built before them, beside place and
route, the full-size capture and the netlist, coverage and CI runs (load up
to 41 on 15 cores). All three passed with the relock, latency and spread of
release 1.5, after 6,025 s, 6,213 s and 6,313 s of simulation (6,104 s,
6,290 s and 6,391 s with the vectors). In `full_dropout` the scheduler now
stands in for the events that the stopped sensor no longer sends until the
loss, and the channel bench found every line of channel 1 that came out
merged bit-exact (3,692 lines compared, 988 blank).

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

```
ch1: live again 1364.2 us (0.04 frames) after the sensor resumed, at line 0
ch1: 3692 lines compared, 988 blank, latency 13362.5 / 13363.0 / 13363.5 clk_pix (min / mean / max), 0 errors
tb_top: latency 13359.3 to 13364.5 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_dropout
- Verilator: $finish at 100ms; walltime 6025.329 s; speed 19.232 us/s
```

## Release 1.5, commit abf375c

Run on 2026-12-24 with `make full-dropout`, `make full-lock` and
`make full-kswitch` in a worktree of commit abf375c, the last two and the
full-sim case sharing the simulator that the first built, beside place and
route, the coverage, netlist and capture runs and a CI run (load 5 to 49 on
15 cores). All three passed with the figures of release 1.4 to the tenth of a
clk_pix, after 6,505 s, 6,736 s and 6,764 s of simulation (6,689 s, 6,831 s
and 6,860 s with the build and vectors). The channel bench now also requires
B = 1 on every line from a reset or loss to the first live line 0, and reads
B from the end sync as well.

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

```
ch1: live again 20081.0 us (0.60 frames) after the sensor resumed, at line 0
tb_top: latency 13359.3 to 13364.5 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_lock
- Verilator: $finish at 100ms; walltime 6735.801 s; speed 16.434 us/s
```

## Commit 6e5dbc0

Run on 2026-12-22 and 23 in a worktree of commit 6e5dbc0 (the RTL of aedea04
with power-up values on two `qspi_port` toggles) with `make full-dropout`,
`make full-lock` and `make full-kswitch`, the last two sharing the simulator
that the first built, beside place and route, the capture, coverage and
netlist runs (load 7 to 47 on 15 cores). All three passed with the figures of
aedea04 to the tenth of a clk_pix, after 5,861 s, 5,850 s and 5,727 s of
simulation (7,112 s, 5,983 s and 5,848 s with the build and vectors).

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

```
ch1: live again 20081.0 us (0.60 frames) after the sensor resumed, at line 0
tb_top: latency 13359.7 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_lock
- Verilator: $finish at 100ms; walltime 5849.945 s; speed 17.238 us/s
```

## Release 1.2, commit aedea04

Run on 2026-12-22 in a worktree of commit aedea04 (the two-bound ghost test)
with `make full-dropout`, `make full-lock` and `make full-kswitch` side by
side, each in its own build folder, beside four place-and-route seeds, a CI
run, the capture, coverage and netlist runs, at a load of up to 42 on 15
cores. The vectors have the ghost test on in every frame with the default
table. `full_dropout` and `full_kswitch` passed with the figures of release
1.1 to the tenth of a clk_pix, after 7,097 s and 7,049 s of simulation
(8,655 s and 8,635 s with the build). `full_lock` was stopped by the
time-out of 7,200 s before it ended; the time-out is now 14,400 s, and the
case ran again with `TB_TIMEOUT=14400 tb/run_top.sh full_lock`, the
command of the target, beside the capture and netlist runs and a CI run. It
passed in 7,450 s:

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

```
ch1: sensor stops at 47889.560 us in frame 1 line 625, resumes at 66972.489 us
ch1: live again 1364.2 us (0.04 frames) after the sensor resumed, at line 0
ch1: 3692 lines compared, 988 blank, latency 13360.9 / 13362.6 / 13363.9 clk_pix (min / mean / max), 0 errors
tb_top: latency 13359.7 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_dropout
```

## Release 1.1, commit 52e4b2c

Run on 2026-12-22 in a worktree of commit 52e4b2c (RTL of 66b6108: ghost
rejection in every merge, capture status after the writes, the forced
refresh rule) with `make full-dropout`, `make full-lock` and `make
full-kswitch` side by side, each in its own build folder, next to the
capture, coverage and netlist runs. The vectors have the ghost test on in
every frame with the default table, and the model replaces 251 to 2,447
pixels per channel and frame. All three passed, in 3,003 s, 3,067 s and
3,086 s, with the figures of release 1.0 to the tenth of a clk_pix:

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

The latency is unchanged because the ghost decision is made beside the
merge's divider and selected in its rounding stage (specification, Ghost
rejection).

```
ch1: live again 20081.0 us (0.60 frames) after the sensor resumed, at line 0
ch1: 3694 lines compared, 985 blank, latency 13362.9 / 13363.4 / 13363.9 clk_pix (min / mean / max), 0 errors
tb_top: latency 13359.7 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_lock
```

## Rerun on commit 830f7d7 (release RTL)

Run on 2026-12-21 in a worktree of commit 830f7d7, the receiver with the
frame-start move and the count clear handshake, with `make full-dropout`,
`make full-lock` and `make full-kswitch` side by side next to other runs. All
three passed, in 2,959 s, 3,117 s and 3,094 s, with the figures of e86a41b:

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

```
ch1: live again 1364.2 us (0.04 frames) after the sensor resumed, at line 0
ch1: 3692 lines compared, 988 blank, latency 13360.9 / 13362.6 / 13363.9 clk_pix (min / mean / max), 0 errors
tb_top: latency 13359.7 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_dropout
```

## Rerun on commit e86a41b

Run on 2026-12-21 on commit e86a41b (builder, SDRAM controller and host units
changed since 2c69383) with `make full-dropout`, `make full-lock` and `make
full-kswitch`, side by side next to other runs. All three passed, in 2,701 s,
2,781 s and 2,761 s, with the same relock figures as below.

| Case | Relock | Other channels | Latency, spread |
|---|---|---|---|
| `full_dropout` | 1,364.2 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_lock` | 20,081.0 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact | 6.07 lines, 5.1 clk_pix |
| `full_kswitch` | no loss | 4,608 lines on every channel, bit-exact | 6.07 lines, 5.1 clk_pix |

```
ch1: live again 1364.2 us (0.04 frames) after the sensor resumed, at line 0
tb_top: latency 13359.7 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_dropout
```

## Runs on commit 2c69383

Run on 2026-12-21 on commit 2c69383 with Verilator 5.046, the three cases side
by side, each in its own build folder:

```sh
TB_TIMEOUT=9000 BUILD_DIR=build/loss/full_dropout tb/run_top.sh full_dropout
TB_TIMEOUT=9000 BUILD_DIR=build/loss/full_lock    tb/run_top.sh full_lock
TB_TIMEOUT=9000 BUILD_DIR=build/loss/full_kswitch tb/run_top.sh full_kswitch
```

`make full-dropout`, `make full-lock` and `make full-kswitch` run the same
cases under `$(BUILD)`. All three passed, in 1,686 s, 1,741 s and 1,752 s.

| Case | Fault | Relock | Other channels |
|---|---|---|---|
| `full_dropout` | sensor 1's clock stops in frame 1 at line 625, inside a trailing half line at k = 4, for 19.1 ms | live again 1,364 us (0.04 frames) after the sensor resumed, at line 0 | 4,608 lines each, bit-exact |
| `full_lock` | sensor 1's XY words broken for 344 us (about 16 lines) from frame 1 line 625, clock running | live again 20,081 us (0.60 frames) after the lanes recovered, at line 0 | 4,608 lines each, bit-exact |
| `full_kswitch` | k changes every frame on every channel | no loss | 4,608 lines each, bit-exact |

```
ch1: sensor stops at 47889.560 us in frame 1 line 625, resumes at 66972.489 us
ch1: 908 lines sent during the outage, 908 of them active and blank
ch1: live again 1364.2 us (0.04 frames) after the sensor resumed, at line 0
ch1: frame 1 cut at line 625, 620 lines bit-exact, 6 blank, 620 must be live
tb_top: latency 13358.9 to 13364.1 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS full_dropout
```

In the frame that holds each fault, every line was bit-exact with the model
or flagged blank with zero pixels, and every line whose quad row was merged
before the fault was live. The lost channel's output kept its line timing,
with every line from the loss to the first live line 0 flagged blank. The
sensors took their exposure pairs with no I2C error in every case.

Latency in all three runs was 13,358.9 to 13,364.1 clk_pix (6.07 lines) with a
spread of 5.1 clk_pix between channels, against the limits of eight lines and
16 clk_pix.

## Not covered

Each case has one fault at one phase; the stop phase of `full_dropout` is the
testbench's fixed draw, not a sweep. The host port was idle in these runs,
which were made before the host bench was wired into `tb_top`.
