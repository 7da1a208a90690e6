# Line coverage of the top-level testbench

## Release 1.7, commit 5752270

Run on 2026-12-24 with `make coverage` in a worktree of commit 5752270, whose
RTL and testbench are those of the release, in about 2,100 s beside the
full-size runs, the netlist run and a CI run. Its 41 cases are those of
release 1.6 and the two of the release 1.7 mend (bad_ev, bad_ev_move).
Every case passed, and the target of 90% is met with 98.0% (3,544 of 3,615
lines). `sensor_rx.sv` gained one line and misses the same three as on
8b76ed8, a gather time-out in the sync search and a half line that fails
while the receiver verifies its lock. `tone_map.sv` line 226, the late-swap
increment, is still reached only in the tone unit bench.

```
rtl/sensor_rx.sv            306    303   99.0%
rtl/host_regs.sv            203    183   90.1%
rtl/i2c_master.sv            96     86   89.6%
rtl/tone_map.sv             266    263   98.9%
rtl/sensor_rx.sv: 249 565-566
rtl/tone_map.sv: 226 356-357
coverage: total 98.0% of 3615 lines
```

## Release 1.6, commit 8b76ed8

Run on 2026-12-24 with `make coverage` in a worktree of commit 8b76ed8, in
about 1,900 s beside the full-size runs, place and route and a CI run. Its
39 cases are those of release 1.5 and the two of the release 1.6 mends
(both_bad, stats_incomplete). Every case passed, and the target of 90% is
met with 98.0% (3,543 of 3,614 lines). The scheduler lost its held step and
the pool its trailing-header event, so both have fewer lines.

One line that the cases of fb5eec5 reached is now missed. `tone_map.sv`
line 226 counts a late swap, and since the mend of R55 no top-level case
makes a build late, so no case counts one. The tone unit bench counts them
against its expected figures. `am_pool.sv` lines 133 to 135 (136 to 138 on
fb5eec5) end a half line that a header cut short, which no top-level case
sends. i2c_master.sv stays the
one file below 90%, with the missed lines of 52e4b2c below.

```
rtl/align_merge.sv          166    165   99.4%
rtl/am_pool.sv               85     82   96.5%
rtl/am_scheduler.sv          55     55  100.0%
rtl/host_regs.sv            203    183   90.1%
rtl/i2c_master.sv            96     86   89.6%
rtl/tone_map.sv             266    263   98.9%
rtl/am_pool.sv: 133-135
rtl/tone_map.sv: 226 356-357
coverage: total 98.0% of 3614 lines
```

## Release 1.5, commit fb5eec5

Run on 2026-12-24 with `make coverage` in a worktree of commit fb5eec5, whose
RTL and testbench are those of abf375c, in about 1,440 s beside the
full-size runs. The script now runs four cases at once (`COVERAGE_JOBS`), and
its 37 cases are those of release 1.3 and the five cases of the release 1.5
mends (exposure_lag, rst_n_late_swaps, reset_blank, bad_start, chan_cut).
Every case passed, and the target of 90% is met with 98.1% (3,554 of 3,624
lines). `am_scheduler.sv` and `lvds_tx.sv` are covered in full by line,
which does not show that every condition was taken: no case sends two bad
half lines in one slot, so the scheduler's held step is never set (README,
known issues). i2c_master.sv stays the one file below 90%, with the missed
lines of 52e4b2c below.

```
rtl/align_merge.sv          166    165   99.4%
rtl/am_scheduler.sv          62     62  100.0%
rtl/host_regs.sv            203    183   90.1%
rtl/i2c_master.sv            96     86   89.6%
rtl/sensor_ctrl.sv          133    124   93.2%
rtl/tone_map.sv             266    264   99.2%
rtl/i2c_master.sv: 70-71 83 181-183 215-218
coverage: total 98.1% of 3624 lines
```

## Release 1.3, commit 3f7c2a1

Run on 2026-12-23 with `make coverage` in a worktree of commit 3f7c2a1, whose
RTL is that of 6e5dbc0, in about 6,300 s beside the full-size capture and
netlist runs and a CI run. A first start on 6e5dbc0 stopped at its first case
with `tb/run_top.sh rebuilt the short simulator without coverage`: since
run_top.sh rebuilds on the content of its sources, it replaced the coverage
build, which has no content key. The coverage script now passes
`TB_PREBUILT=1`, which makes run_top.sh use the simulator in the folder as it
is (commit 3f7c2a1). All 32 top-level cases passed, and the target of 90% is
met with 98.0% (3,507 of 3,580 lines). `qspi_port.sv` is covered in full (89
of 89 lines, with the two power-up values). i2c_master.sv stays the one file
below 90%, with the missed lines of 52e4b2c below, and host_regs.sv and
sensor_ctrl.sv miss the lines listed there too.

```
rtl/qspi_port.sv             89     89  100.0%
rtl/host_regs.sv            222    202   91.0%
rtl/i2c_master.sv            84     72   85.7%
rtl/sensor_ctrl.sv          115    105   91.3%
rtl/i2c_master.sv: 74-75 87 132-134 168-171 175-176
coverage: total 98.0% of 3580 lines
```

## Release 1.2, commit aedea04

Run on 2026-12-22 with `make coverage` in a worktree of commit aedea04 (the
two-bound ghost test), in 9,571 s beside the full-size runs, four
place-and-route seeds and two CI runs. All 32 top-level cases of the run of
52e4b2c below passed, and the target of 90% is met with 98.0% (3,505 of 3,578
lines). The ghost test of am_merge.sv is covered in full (120 of 120 lines,
one more than before for the second bound). i2c_master.sv stays the one
file below 90%, with the missed lines of 52e4b2c, and host_regs.sv,
cap_ring.sv and sdram_ctrl.sv miss the lines listed there too.

```
rtl/am_merge.sv             120    120  100.0%
rtl/host_regs.sv            222    202   91.0%
rtl/i2c_master.sv            84     72   85.7%
rtl/host_regs.sv: 425-431 437-449
rtl/i2c_master.sv: 74-75 87 132-134 168-171 175-176
coverage: total 98.0% of 3578 lines
```

## Release 1.1, commit 52e4b2c

Run on 2026-12-22 with `make coverage` (`scripts/verif/coverage.sh OUT
--require 90`) in a worktree of commit 52e4b2c, in 3,234 s next to the
full-size runs. It runs all 32 top-level cases of the script: those of the
release 1.0 run below and stream_refresh_urgent, freeze_read, rst_n_stopped,
count_saturate, count_loss, move_relock, ghost_motion, ntable, ntable_rst_n,
ntable_rst_chan and ghost_dropout. Every case passed. The target of 90% is
met with 98.0% (3,504 of 3,577 lines).

| File | Lines | Covered | Coverage | Missed lines |
|---|---|---|---|---|
| i2c_master.sv | 84 | 72 | 85.7% | the SDA filter count and the step counter, which the short geometry's divider of 8 never uses, and the held-bus and NACK paths, which the host unit tests run (as in release 1.0) |
| host_regs.sv | 222 | 202 | 91.0% | the field mask and reset-value functions of registers that no top-level case writes or reads back (the register unit test covers them) |
| sensor_ctrl.sv | 115 | 105 | 91.3% | raw-write refusal and held-bus reporting |
| every other file | | | 96.5% or more | |

i2c_master.sv is the one file below 90%, as in release 1.0. The new logic
of release 1.1 is covered: am_merge.sv (the ghost test) at 100%, the N block
of host_regs.sv in full (its missed lines are the two functions named
above), and the written-word marks of cap_ring.sv and the forced refresh of
sdram_ctrl.sv in full. cap_ring.sv misses a re-arm with a trigger latched
while frozen and the trigger's own latch in that state (376 to 378 and 396),
and sdram_ctrl.sv only its constant function `cycles`, which runs at
elaboration (54 and 55).

```
rtl/am_merge.sv             119    119  100.0%
rtl/host_regs.sv            222    202   91.0%
rtl/i2c_master.sv            84     72   85.7%
rtl/host_regs.sv: 425-431 437-449
rtl/i2c_master.sv: 74-75 87 132-134 168-171 175-176
rtl/cap_ring.sv: 376-378 396
rtl/sdram_ctrl.sv: 54-55
coverage: total 98.0% of 3577 lines
```

## Run of commit 65ecf1e (release RTL)

Run on 2026-12-21 with `make coverage` (`scripts/verif/coverage.sh
build/coverage --require 90`) in a worktree of commit 65ecf1e, whose RTL is
that of 830f7d7 and of the release, over basic, kswitch, dropout on seeds 1
and 2, dropout4, lock, capture, capture_loss, capture_reset, gtable,
gtable_dropout, resets, fsync_host, rst_n_restart, rst_n_1ms, fsync,
fsync_jitter, count_reset, capture_overflow, stream_refresh and wide. Every
case passed. The target of 90% is met with 97.8% (3,358 of 3,432 lines).

| File | Lines | Covered | Coverage | Missed lines |
|---|---|---|---|---|
| host_regs.sv | 170 | 150 | 88.2% | the field mask and reset-value functions for registers that no top-level case writes or reads back (the register unit test covers them) |
| i2c_master.sv | 84 | 72 | 85.7% | the SDA filter count and the step counter, which the short geometry's divider of 8 never uses (filter of one sample, one cycle per step), and the held-bus and NACK paths, which the host unit tests run |
| sensor_ctrl.sv | 115 | 105 | 91.3% | raw-write refusal and held-bus reporting |
| sensor_rx.sv | 305 | 302 | 99.0% | a gather time-out in the sync search, and a half line that fails while the receiver verifies its lock |
| every other file | | | 96.5% or more | |

```
rtl/host_regs.sv: 315-321 327-339
rtl/i2c_master.sv: 74-75 87 132-134 168-171 175-176
rtl/sensor_rx.sv: 249 559-560
coverage: total 97.8% of 3432 lines
```

## Run of commit e86a41b

Run on 2026-12-21 with `make coverage` (`scripts/verif/coverage.sh
build/coverage --require 90`) in a worktree of commit 9879bd5, whose RTL and
testbench are those of e86a41b, over the same cases as below (basic, kswitch,
dropout on seeds 1 and 2, dropout4, lock, capture, capture_loss,
capture_reset, gtable, gtable_dropout, resets and wide). Every case passed.
The newer cases `fsync_host` and `rst_n_restart` are not in the script's list.

The target of 90% is met with 97.1% (3,263 of 3,362 lines). The files below
90% and the changed units:

| File | Lines | Covered | Coverage |
|---|---|---|---|
| host_regs.sv | 169 | 133 | 78.7% |
| i2c_master.sv | 83 | 71 | 85.5% |
| sensor_ctrl.sv | 115 | 104 | 90.4% |
| cb_exposure.sv | 160 | 150 | 93.8% |
| curve_builder.sv | 274 | 268 | 97.8% |
| sdram_ctrl.sv | 289 | 286 | 99.0% |
| cap_ring.sv | 285 | 278 | 97.5% |
| stream_fifo.sv, qspi_port.sv, clk_monitor.sv, cap_fifo.sv | 47, 87, 71, 32 | all | 100.0% |

```
rtl/host_regs.sv: 177-179 181-190 313-319 325-337 373-374 390
rtl/i2c_master.sv: 72-73 85 130-132 164-167 171-172
coverage: total 97.1% of 3362 lines
```

The lines left in host_regs are mostly register writes and reads that no
top-level case makes, and in i2c_master the held-bus and NACK paths, which
the host unit tests run (`tests/unit/host`) but the top level does not.

## Run of commit b4bf22e

Run on 2026-12-21 on commit b4bf22e, with no local change in rtl/ or tb/, over
the cases basic, kswitch, dropout on seeds 1 and 2, dropout4, lock, capture,
capture_loss, capture_reset, gtable, gtable_dropout, resets and wide. The
script now builds the simulators with the host bench, the QSPI host, the
SDRAM model and the I2C targets, as `tb/run_top.sh` does.

```sh
scripts/verif/coverage.sh build/coverage --require 90
```

The target of 90% is met with 96.8% (3,216 of 3,324 lines); every case passed.

| File | Lines | Covered | Coverage |
|---|---|---|---|
| align_merge.sv | 154 | 153 | 99.4% |
| am_directory.sv | 102 | 101 | 99.0% |
| am_divider.sv | 10 | 10 | 100.0% |
| am_log2.sv | 39 | 38 | 97.4% |
| am_merge.sv | 84 | 84 | 100.0% |
| am_pool.sv | 85 | 82 | 96.5% |
| am_scheduler.sv | 55 | 55 | 100.0% |
| cap_feed.sv | 49 | 49 | 100.0% |
| cap_fifo.sv | 30 | 30 | 100.0% |
| cap_regs.sv | 40 | 39 | 97.5% |
| cap_ring.sv | 285 | 274 | 96.1% |
| cap_trigger.sv | 15 | 15 | 100.0% |
| cap_writer.sv | 25 | 25 | 100.0% |
| capture_sdram.sv | 6 | 6 | 100.0% |
| cb_curve_pipe.sv | 54 | 54 | 100.0% |
| cb_divider.sv | 20 | 20 | 100.0% |
| cb_exposure.sv | 151 | 137 | 90.7% |
| cdc_lib.sv | 22 | 22 | 100.0% |
| clk_monitor.sv | 66 | 66 | 100.0% |
| clock_gen.sv | 0 | 0 | - |
| curve_builder.sv | 266 | 260 | 97.7% |
| filefish_top.sv | 30 | 30 | 100.0% |
| host_regs.sv | 144 | 117 | 81.2% |
| i2c_master.sv | 87 | 75 | 86.2% |
| lvds_tx.sv | 70 | 70 | 100.0% |
| pipe_delay.sv | 6 | 6 | 100.0% |
| qs_sync.sv | 6 | 6 | 100.0% |
| qspi_port.sv | 87 | 87 | 100.0% |
| sd_pin_reg.sv | 0 | 0 | - |
| sdram_ctrl.sv | 312 | 300 | 96.2% |
| sensor_ctrl.sv | 106 | 94 | 88.7% |
| sensor_rx.sv | 252 | 249 | 98.8% |
| stream_fifo.sv | 44 | 44 | 100.0% |
| tile_stats.sv | 194 | 192 | 99.0% |
| tm_curve_bank.sv | 19 | 19 | 100.0% |
| tm_delay.sv | 9 | 9 | 100.0% |
| tm_divider.sv | 9 | 9 | 100.0% |
| tm_gain.sv | 75 | 75 | 100.0% |
| tm_lane.sv | 56 | 56 | 100.0% |
| tone_map.sv | 260 | 258 | 99.2% |
| **total** | 3324 | 3216 | 96.8% |

The lowest file is `host_regs.sv` at 81.2%: no top-level case writes or reads
the pixel-path registers (`TONE_CTRL` to `EXP_THRESH`) over QSPI, so their
write and read multiplexer lines stay unvisited; the unit test of
`tests/unit/host` covers them but is not part of this figure. Uncovered lines:

```
rtl/align_merge.sv: 150
rtl/am_directory.sv: 101
rtl/am_log2.sv: 82
rtl/am_pool.sv: 133-135
rtl/cap_regs.sv: 79
rtl/cap_ring.sv: 221-224 348-350 368 383-385
rtl/cb_exposure.sv: 137-139 143-145 230 233 249-253 313
rtl/curve_builder.sv: 383-384 418-419 638-639
rtl/host_regs.sv: 177-179 181-190 317-330
rtl/i2c_master.sv: 72-73 85 134-136 169-172 176-177
rtl/sdram_ctrl.sv: 51-52 337 403-407 465 467-469
rtl/sensor_ctrl.sv: 185-186 196 207-208 285-291
rtl/sensor_rx.sv: 232 455-456
rtl/tile_stats.sv: 329-330
rtl/tone_map.sv: 341-342
```

## Earlier run, commit f608889

Run on 2026-12-21 on commit f608889, with no local change in rtl/ or tb/.

The release criteria ask that the testbench covers 90% of the RTL's lines. We
measure it with Verilator's line coverage (`--coverage-line`, no user or toggle
points) over the cases basic, kswitch, dropout on seeds 1 and 2, dropout4 and
wide. The two simulators (short and wide geometry) are built with the sources
and flags of `tb/run_top.sh` plus `--coverage-line`, and `tb/run_top.sh` then
runs and judges each case as usual. The six data files are merged with
`verilator_coverage` and counted per source line of `rtl/*.sv`. The primitive
models in `rtl/sim/` and the testbench are left out.

```sh
scripts/verif/coverage.sh build/coverage --require 90
```

The run took 3 min 0 s on 15 threads, about 20 s of it for the two builds.
The script fails if a case fails, if a run leaves no coverage data or a data
file does not parse, and with `--require 90` also below the target. It prints
the table below and the uncovered line ranges of every file, and leaves the
annotated sources in `build/coverage/annotate/`.

Note how Verilator counts. Only procedural code carries line points, so
continuous assignments and instance connections are not counted, and
`clock_gen.sv` (instances and assignments only) has none. A line counts as
covered when any instance executes it, for example one of the four channels.

### Result

The target of 90% is met with 97.6% (1868 of 1913 lines).

| File | Lines | Covered | Coverage |
|---|---|---|---|
| align_merge.sv | 138 | 136 | 98.6% |
| am_directory.sv | 88 | 87 | 98.9% |
| am_divider.sv | 10 | 10 | 100.0% |
| am_log2.sv | 39 | 38 | 97.4% |
| am_merge.sv | 84 | 80 | 95.2% |
| am_pool.sv | 74 | 74 | 100.0% |
| am_scheduler.sv | 55 | 55 | 100.0% |
| cb_curve_pipe.sv | 54 | 54 | 100.0% |
| cb_divider.sv | 20 | 20 | 100.0% |
| cdc_lib.sv | 22 | 22 | 100.0% |
| clk_monitor.sv | 65 | 65 | 100.0% |
| clock_gen.sv | 0 | 0 | no line points |
| curve_builder.sv | 233 | 227 | 97.4% |
| filefish_top.sv | 10 | 10 | 100.0% |
| host_regs.sv | 79 | 58 | 73.4% |
| lvds_tx.sv | 70 | 70 | 100.0% |
| sensor_rx.sv | 252 | 246 | 97.6% |
| tile_stats.sv | 194 | 192 | 99.0% |
| tm_curve_bank.sv | 19 | 19 | 100.0% |
| tm_delay.sv | 9 | 9 | 100.0% |
| tm_divider.sv | 9 | 9 | 100.0% |
| tm_gain.sv | 75 | 75 | 100.0% |
| tm_lane.sv | 56 | 56 | 100.0% |
| tone_map.sv | 258 | 256 | 99.2% |
| Total | 1913 | 1868 | 97.6% |

Every reset branch is reached. Commit 5612c01 gave the same figures. On
ed8ad10, before the relock fix, the run gave 97.7% (1861 of 1905). The fix
added eight lines to `am_scheduler.sv`, all covered, and the pool-miss counter
in `align_merge.sv` is no longer reached because a rejoin no longer misses
the pool.

## What the testbench does not reach

| File and lines | Code | Why |
|---|---|---|
| host_regs.sv 99-102, 104-117 | writes of the control registers | the top level ties `reg_we`, `reg_addr` and `reg_wdata` to zero until the QSPI register port is built |
| host_regs.sv 166, 168-169 | read multiplexer of ID, channel status and fields | the same, `reg_addr` stays at zero |
| am_merge.sv 48-50, 52 | swap of the g-table banks | `g_swap` is tied low at the top level until host writes of the g table exist |
| curve_builder.sv 278-279 | global curve mode (`tile_local` low) | set only by a host write of `A_TONE_CTRL`, whose reset value selects local curves |
| sensor_rx.sv 455-456 | a lock attempt that fails in VERIFY | the test streams hold no false sync pattern, so every candidate word boundary verifies |
| sensor_rx.sv 466-469 | loss of lock after `BAD_TO_DROP` bad half lines | the dropout cases stop the sensor and its clock, so the channel is dropped by the clock monitor and not by bad codes on a running link |
| align_merge.sv 137 | a port that reopens during the read-side reset hold | the port never reopens within the eight clocks after it closes |
| align_merge.sv 242 | pool-miss counter | a live line always finds its pool entries (an error path) |
| am_directory.sv 94, am_log2.sv 82, curve_builder.sv 313-314 and 535-536, tile_stats.sv 329-330 | `default` arms of state machines | recovery from unused state encodings, unreachable in simulation |
| tone_map.sv 340-341 | both `return` statements of `clamp_d` | executed on every call (line 339 counts 7.9 million), but Verilator places no hit on a line that returns from a function |

The host-register paths are the largest gap, 21 lines. They need a QSPI
register port, or a testbench that drives `host_regs` directly, and a case for
a sensor that keeps its clock but sends bad codes would reach the receiver's
own loss of lock. No case was added for this record.

## Checks of the script

We made the script fail once on each kind of bad input. With `TB_TIMEOUT=1`
every case timed out and the script stopped with `coverage: FAIL, a run
failed`. The data check rejects a file cut off at 20 kB, which
`verilator_coverage` itself merges without complaint. The report rejects an info
file with a malformed `DA` record, one without `end_of_record` and one
without any line of `rtl/*.sv`, and `--require 98` stops with `coverage:
below the required 98.0%`.
