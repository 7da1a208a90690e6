# Smoke test on the synthesized netlist

## Release 1.7, commit 72790c5 (RTL of 1e2b652)

Run on 2026-12-24 in a worktree of commit 72790c5 with
`TB_TIMEOUT=21600 scripts/verif/netlist_smoke.sh OUT --icarus smoke capture`
at nice -3, beside place and route, the full-size runs, the full-size
capture, the coverage run and CI runs. The first start, on 1e2b652, stopped
at the comparison of the `capture` figures with and without probes
(`capture figures with HOST_PINS_ONLY differ from those with probes`),
because the host bench of release 1.6 prints the tone map's own late-swap
count only where probes reach it. The figures that the script compares now
leave that line out (72790c5). Every step then passed.

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree (46 s), and the planted falling-edge fault is caught (5 s) |
| synthesis at the short geometry | 168 s; 25,730 LUT4, 5,011 CCU2C, 50,166 TRELLIS_FF, 164 DP16KD, 52 MULT18X18D, 36 cell modes; the mode check fails without the falling-edge flops, as it must |
| smoke and capture on the RTL | pass in 292 s, and with `HOST_PINS_ONLY` in 211 s, figures equal |
| smoke on the netlist, Verilator | pass in 1,705 s with the RTL's figures; a changed latency is caught |
| capture on the netlist, Verilator | pass in 845 s, every host line equal to the RTL's; a changed host line is caught |
| smoke on the netlist, four-state in Icarus | pass in 6,528 s with the RTL's figures (`smoke_figures.diff` empty): latency 6.42 lines, spread 5.2 clk_pix, 96 lines compared per channel |

```
PASS smoke (icarus, 1 frames, 6528 s)
netlist_smoke: smoke --icarus on the netlist passed with the RTL's figures in 6528 s
netlist_smoke: PASS
```

## Release 1.6, commit fed4eb8 (RTL of ada78b8)

Run on 2026-12-24 in a worktree of commit fed4eb8 with
`TB_TIMEOUT=21600 scripts/verif/netlist_smoke.sh OUT --icarus smoke capture`
at nice -3, beside place and route, the full-size runs and the coverage and
CI runs. Every step passed, the four-state run in Icarus included, for the
first time since 52e4b2c.

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree (57 s), and the planted falling-edge fault is caught (9 s) |
| synthesis at the short geometry | 189 s; 25,778 LUT4, 5,017 CCU2C, 50,166 TRELLIS_FF, 164 DP16KD, 52 MULT18X18D, 36 cell modes; the mode check fails without the falling-edge flops, as it must |
| smoke and capture on the RTL | pass in 302 s, and with probes and with `HOST_PINS_ONLY` in 211 s, figures equal |
| smoke on the netlist, Verilator | pass in 1,875 s with the RTL's figures; a changed latency is caught |
| capture on the netlist, Verilator | pass in 841 s, every host line equal to the RTL's; a changed host line is caught |
| smoke on the netlist, four-state in Icarus | pass in 5,277 s with the RTL's figures (`smoke_figures.diff` empty): latency 6.42 lines, spread 5.2 clk_pix, 96 lines compared per channel |

```
PASS smoke (icarus, 1 frames, 5277 s)
netlist_smoke: smoke --icarus on the netlist passed with the RTL's figures in 5277 s
netlist_smoke: PASS
```

## Release 1.5, commit abf375c

Run on 2026-12-24 in a worktree of commit abf375c with `make netlist-smoke`
(`scripts/verif/netlist_smoke.sh OUT`, smoke in Verilator), beside place and
route, the full-size runs and the coverage run. The first start, on dadc1c0,
stopped at the cell-mode check: the serializer's new falling-edge flop with no
reset (`TRELLIS_FF CLKMUX="INV"`, no `SRMODE`) was a mode that the cell probe
had not run, so the probe now has such a flop.

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree (56 s), and the planted falling-edge fault is caught |
| synthesis at the short geometry | 258 s; 25,818 LUT4, 5,017 CCU2C, 50,198 TRELLIS_FF, 164 DP16KD, 52 MULT18X18D, 36 cell modes; the mode check fails without the falling-edge flops, as it must |
| smoke on the RTL | pass in 129 s |
| smoke on the netlist, Verilator | pass in 1,680 s with the RTL's figures; a changed latency is caught |
| smoke and capture again with `scripts/verif/netlist_smoke.sh OUT smoke capture` | pass: on the RTL, with probes and with `HOST_PINS_ONLY`, figures equal; smoke on the netlist in 2,267 s with the RTL's figures; capture on the netlist in 651 s, every host line equal to the RTL's; a changed latency and a changed host line are caught |
| smoke on the netlist, four-state in Icarus | not started; it needs more than four hours of one core |

## Release 1.4, RTL of 6e5dbc0, run on commit 1f98c85

Run on 2026-12-23 in a worktree of commit 1f98c85 (RTL of 6e5dbc0) with
`scripts/verif/netlist_smoke.sh OUT --icarus smoke capture`, beside CI runs
and place and route at loads of 5 to 60. Because the script runs the
four-state step last, the same step (`run_top.sh smoke --icarus` with the
script's `TB_TOP` and `DUT_FILES`) was also started by hand at 07:06 on the
netlist the script had written, in a folder of its own, at nice -10 from
08:28.

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree (455 s), and the planted falling-edge fault is caught |
| synthesis at the short geometry | 676 s; 26,476 LUT4, 50,464 TRELLIS_FF, 164 DP16KD, 52 MULT18X18D, 35 cell modes |
| smoke and capture on the RTL, with probes and with `HOST_PINS_ONLY` | pass, figures equal |
| smoke on the netlist, Verilator | pass in 4,074 s with the RTL's figures; a changed latency is caught |
| capture on the netlist, Verilator | pass in 2,225 s, every host line equal to the RTL's; a changed host line is caught |
| smoke on the netlist, four-state in Icarus, by hand | not ended at 11:55 after 3 h 53 min of CPU (7,392 s on 52e4b2c); not a pass |
| the same step in the script | started about 08:30 at nice 15, not ended; not a pass |

## Release 1.3, commit 6e5dbc0

Run on 2026-12-22 and 23 in a worktree of commit 6e5dbc0 (power-up values on
two `qspi_port` toggles) with `scripts/verif/netlist_smoke.sh OUT --icarus
smoke capture`, beside place and route, the full-size runs, the coverage run
and CI runs, at a load of 7 to 62 on 15 cores.

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree with Yosys's mapping (120 s), and the planted falling-edge fault is caught |
| synthesis at the short geometry | 475 s; 26,476 LUT4, 50,464 TRELLIS_FF, 164 DP16KD, 52 MULT18X18D, 35 cell modes, every one run by the probe |
| smoke and capture on the RTL, with probes and with `HOST_PINS_ONLY` | pass, and the figures of the two builds are equal |
| smoke on the netlist, Verilator | pass in 3,204 s with the RTL's figures; a changed latency is caught |
| capture on the netlist, Verilator | pass in 1,187 s, with every host line equal to the RTL's; a changed host line is caught |
| smoke on the netlist, four-state in Icarus | started at about 01:25 and not ended at 04:15, after 2 h 50 min (7,392 s on 52e4b2c on a quieter machine); not counted as a pass |

The same script was started on aedea04 at 22:52 beside it. Its Verilator
steps passed (smoke on the netlist in 3,588 s, capture in 1,157 s); its
Icarus run started at the same time had not ended either.

```
netlist_smoke: commit 6e5dbc0
netlist_smoke: smoke on the netlist passed with the RTL's figures in 3204 s
netlist_smoke: a changed latency is caught, as it must be
netlist_smoke: smoke capture on the netlist passed with the RTL's figures in 1187 s
netlist_smoke: a changed host line is caught, as it must be
```

## Release 1.2, commit aedea04

Run on 2026-12-22 in a worktree of commit aedea04 (the two-bound ghost test)
with `TB_TIMEOUT=21600 scripts/verif/netlist_smoke.sh OUT --icarus smoke
capture`, beside the full-size runs, place and route and two CI runs, so each
step took two to three times as long as on 52e4b2c.

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree with Yosys's mapping (149 s), and the planted falling-edge fault is caught |
| synthesis at the short geometry | 1,324 s; 26,477 LUT4 |
| smoke and capture on the RTL, with probes and with `HOST_PINS_ONLY` | pass, and the figures of the two builds are equal |
| smoke on the netlist, Verilator | pass in 2,217 s with the RTL's figures; a changed latency is caught |
| capture on the netlist, Verilator | pass in 1,102 s, with every host line equal to the RTL's; a changed host line is caught |
| smoke on the netlist, four-state in Icarus | started at about 18:25 and not ended when this record was made (the run took 7,392 s on 52e4b2c on a quieter machine); not counted as a pass |

```
netlist_smoke: smoke on the netlist passed with the RTL's figures in 2217 s
netlist_smoke: a changed latency is caught, as it must be
netlist_smoke: smoke capture on the netlist passed with the RTL's figures in 1271 s
netlist_smoke: a changed host line is caught, as it must be
```

## Release 1.1, commit 52e4b2c

Run on 2026-12-22 in a worktree of commit 52e4b2c (RTL of 66b6108, with
ghost rejection, the N registers, the capture status after the writes and
the forced-refresh rule) with `scripts/verif/netlist_smoke.sh OUT --icarus
smoke capture`, next to the full-size runs. Every step passed:

| Step | Result |
|---|---|
| cell probe, Verilator and Icarus | the models agree with Yosys's mapping (35 s), and the planted falling-edge fault is caught |
| synthesis at the short geometry | 160 s; 26,526 LUT4, 50,384 TRELLIS_FF, 164 DP16KD, 52 MULT18X18D, 35 cell modes, every one run by the probe |
| smoke and capture on the RTL, with probes and with `HOST_PINS_ONLY` | pass, and the figures of the two builds are equal |
| smoke on the netlist, Verilator | pass in 973 s with the RTL's figures; a changed latency is caught |
| capture on the netlist, Verilator | pass in 388 s, with every host line equal to the RTL's (`capture_host.diff` empty); a changed host line is caught |
| smoke on the netlist, four-state in Icarus | pass in 7,392 s with the RTL's figures (`smoke_figures.diff` empty) |

The smoke case runs with the ghost test on in every channel from reset and
the default `N` table in the netlist's EBR initial values, so the netlist's
merged pixels match the model's with ghost rejection.

```
netlist_smoke: commit 52e4b2c
netlist_smoke: smoke on the netlist passed with the RTL's figures in 973 s
netlist_smoke: smoke capture on the netlist passed with the RTL's figures in 455 s
netlist_smoke: a changed host line is caught, as it must be
netlist_smoke: smoke --icarus on the netlist passed with the RTL's figures in 7392 s
netlist_smoke: PASS
```

## Commit 9879bd5

Run on 2026-12-21 on commit 9879bd5 (RTL and testbench of e86a41b) with the
cell probe of commit 978a334, which was uncommitted during the run. The design
is complete here: four channels, builder, trigger capture with the SDRAM
controller, QSPI port, host registers and sensor control. An earlier run of
the same script on commit baca363 passed the same way; on 9879bd5 the first
attempt stopped at the cell check, because the SDRAM controller's power-up
flag (`cold`, review row R33) brought a flop mode that the probe had not run
(`TRELLIS_FF CEMUX="CE" ... REGSET="SET"` with no reset). The probe now has a
flop with a power-up value and an enable, and the check passes.

The release criteria ask that the testbench's smoke test passes on the
synthesized netlist. We synthesize `filefish_top` at the short geometry with
the commands of the synth target (`read_slang -D SYNTHESIS`, `synth_ecp5
-nowidelut`), adding only parameters and a netlist writer:

| Parameter | Value |
|---|---|
| WIDTH, HEIGHT | 256, 96 |
| HTOTAL, VTOTAL | 400, 120 |
| TILES_X, TILES_Y | 8, 6 |
| TILE_QX_LOG2, TILE_QY_LOG2 | 4, 3 |
| MONITOR_WINDOW_LOG2 | 10 |
| I2C_DIVIDER, SENSOR_RESET_CYCLES, SDRAM_INIT_WAIT | 8, 16,384, 24,000 (the testbench's settings) |

After `synth_ecp5` the top module is renamed `filefish_top_netlist` and
written with `write_verilog -noattr`. A generated `filefish_top` takes the
testbench's parameters, stops with `$fatal` unless they are the synthesized
ones, and announces the netlist in the log. The testbench is built with
`HOST_PINS_ONLY`, so the host bench reaches the design only through its pins
(QSPI, SDRAM, I2C, trigger) and never through hierarchical probes, which the
netlist does not have. The same cases then run on the RTL and on the netlist,
each in a build folder of its own.

```sh
make netlist-smoke        # scripts/verif/netlist_smoke.sh build/netlist-smoke
```

## Cell models

Every cell of the netlist runs on a model of ours. `scripts/verif/netlist_prep.py`
fails if a cell has no model or two, or if a cell appears with a parameter
set (mode) that the probe below has not run. The netlist holds 33 modes.

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 48,066 | `scripts/verif/ecp5_fabric_sim.sv` |
| LUT4 | 24,718 | same |
| CCU2C | 4,719 | same |
| TRELLIS_DPR16X4 | 181 | same |
| DP16KD | 160 | same |
| MULT18X18D | 52 | same |
| TRELLIS_IO | 44 | same |
| ODDRX1F, IDDRX2F, CLKDIVF, ECLKSYNCB, EHXPLLL | 17, 16, 4, 4, 3 | `rtl/sim/ecp5_prims.sv` |

Before the design, the script checks the models against Yosys's own mapping.
`scripts/verif/cell_check.sv` holds a probe with a RAM of every port width
(1, 2, 4, 9, 18 and 36 bits, loaded with `$readmemh`), byte enables,
read-before-write RAMs, a distributed RAM, three multipliers, flops with every
reset, set, enable and clock setting of the design (falling-edge flops
included), the I/O cell flops and a bidirectional pad. The probe is
synthesized with the same flow, and its RTL and netlist run side by side in
Verilator and in Icarus and must agree on every cycle. Three checks of the
script are seen to fail on every run:

| Planted fault | Result |
|---|---|
| falling-edge TRELLIS_FF model clocked on the rising edge | probe fails on `fall_seen` |
| the probe's falling-edge flop modes removed from the covered list | mode check fails with `a mode that the probe has not run: TRELLIS_FF ... CLKMUX="INV"` |
| one latency figure of the netlist run changed | the figure comparison fails |

The earlier record (commit f608889) also planted seven faults in the RAM and
multiplier models, each caught by the probe, and a rounding fault in
`tm_gain.sv`, which made the smoke case fail with 384 pixel errors. Those were
not repeated here.

## Result

The smoke case passes on the netlist in Verilator, and every result line of
the log (channels, latencies, I2C target, SDRAM model, host) is the same as on
the RTL; the script compares them and fails on any difference. The sensor
control wrote exposure pairs over I2C, and the SDRAM controller initialized
and refreshed the SDRAM model with no error.

| Channel | Lines compared | Blank lines | I2C writes | Latency, RTL and netlist (clk_pix) |
|---|---|---|---|---|
| 0 | 96 | 89 | 0 | 2568.0 / 2568.5 / 2568.9 |
| 1 | 96 | 86 | 2 | 2564.4 / 2564.9 / 2565.4 |
| 2 | 96 | 83 | 2 | 2563.7 / 2564.1 / 2564.7 |
| 3 | 96 | 88 | 1 | 2564.1 / 2564.6 / 2565.1 |

```
tb_top: latency 2563.7 to 2568.9 clk_pix (6.42 lines), spread 5.3 clk_pix
sdram_model: errors 0
sdram_model: commands active 8 read 0 write 8 burst_terminate 0 precharge 9 refresh 87 mode 1 nop 89698
```

| Step | Time |
|---|---|
| cell probe, both simulators | 56 s |
| planted model fault | 9 s |
| synthesis | 224 s |
| smoke on the RTL (build and run) | 82 s |
| smoke on the netlist (build and run) | 1,377 s |
| total | 29 min 14 s |

The smoke case is one frame and carries no QSPI traffic, so the capture ring,
the stream reads and the register file ran only from reset. The host cases
need hierarchical probes and have not run on the netlist.

## Four-state run in Icarus

Run on 2026-12-22 on commit ee3bcac, whose RTL is that of the release and
whose synthesis is that of `make synth` (each unit's hierarchy kept,
flattened only for the simulation netlist), with
`TB_TIMEOUT=21600 scripts/verif/netlist_smoke.sh OUT --icarus`. The complete
design's netlist passed the smoke case in Icarus with the RTL's figures in
5,633 s, after the Verilator netlist run (1,329 s) of the same script; the
figure files of the RTL and the netlist are equal (`smoke_figures.diff`
empty).

```
PASS smoke (icarus, 1 frames, 5633 s)
netlist_smoke: smoke --icarus on the netlist passed with the RTL's figures in 5633 s
netlist_smoke: PASS
```

The default time-out of 3,600 s per run was too short for this run, and a
first attempt on 830f7d7 was stopped for that reason; the script now gives
the four-state run 21,600 s unless `TB_TIMEOUT` says otherwise. On commit f608889 (pixel path only) the netlist had passed
the same way in 2 h 24 min (26 min compile of a 238 MB vvp file, 1 h 58 min
run). `netlist_smoke.sh OUT_DIR --icarus` adds this run.

## Initial values

No difference between netlist and RTL showed up, so we found no effect of
initial values. Note what the netlist runs cannot show. Our TRELLIS_FF
model starts every flop at its REGSET value, our DP16KD starts at INITVAL
(zero where the RTL gives no contents) with its output register at zero, and
TRELLIS_DPR16X4 starts at its INITVAL. No flop or RAM of the netlist starts
unknown, so an unreset flop that the RTL leaves unknown in Icarus is known in the
netlist. The four-state check of the RTL in Icarus (`make top-sim`) remains
the one that finds a missing reset.

## Not checked

- The wide and full geometries, which need their own synthesis.
- Timing. The netlist runs with zero delays and no SDF.
- Modes that Yosys does not use here: DP16KD output registers, chip-select
  decoding other than "0b000", resets other than tied low, and the
  multiplier's registers and cascade. The models stop with `$fatal` on
  OUTREG and on any multiplier register.
- Two DP16KD ports that write one 18-bit entry on the same edge, which no RAM
  of the design does.

## Capture case

Run on 2026-12-22 on commit ee3bcac, with the changes to `tb/host_bench.sv`
and `scripts/verif/netlist_smoke.sh` that let the case run without probes
uncommitted during the run:

```sh
scripts/verif/netlist_smoke.sh build/netlist-capture2 capture
```

The script does everything of the smoke run above and then runs `capture`
three times. The RTL runs it with the bench's probes and again with
`HOST_PINS_ONLY`, and the result lines of the two must be equal. The netlist
runs it with `HOST_PINS_ONLY`, and must give the same result lines and the
same host bench lines as that second RTL run, simulated times included. The
netlist is the one synthesized for the smoke case in the same run.

A first run 40 minutes earlier gave the same figures and host lines. The
script was then changed so that a case without host lines (`basic`, say) can
still be given (a path not run since), and the run was repeated.
`netlist_smoke.sh build/netlist-smoke-only` ran alongside with no case and
passed as before, with the RTL's figures, in 25 min 56 s. Its channel figures
are those in the table above, and its SDRAM model counts (72 AUTO REFRESH,
89,713 NOP) differ from the lines above, which come from an earlier commit.

### Probes and what replaced them

`case_capture` and the tasks it calls used these nets inside the DUT.

| Probe | Used for | In a `HOST_PINS_ONLY` build |
|---|---|---|
| `ch_lt_start & ch_lt_frame` at `clk_pix` | scheduler frame starts, which time the freeze, give `CAP_FRAME` and match frames to sensor frames | line 0 on the output lanes, as the channel benches' checkers decode it, 488.5 clk_pix earlier |
| `dq_oe`, `dq_out` | write data for the SDRAM model | `sdram_dq` pins, in every byte that neither the model nor the returned read data drive |
| `rx_errors_pix` | `RX_ERRORS` against the receiver | `RX_ERRORS` must still read 0 |
| `pool_miss`, `late_swaps`, `clamp_count` | `POOL_MISS`, `LATE_SWAPS`, `CLAMP_COUNT` against the DUT's buses | not compared with the DUT; the registers are printed, and the netlist's must equal the RTL's |
| `clk_count` | printed only | `CLK_COUNT` register printed (its range check stays) |

The lag from the scheduler's frame start to the first pixel of line 0 at the
lanes was measured on the RTL. A first run with 500 clk_pix put every start
108.901 ns early, so the bench uses 488.5 clk_pix, and a build with probes
now compares the two sets of starts at the end of `capture`:

```
host_bench: channel 2, 10 frame starts from the output lanes, 10 matched, 10 expected, mean offset 0.0004 ns, worst 0.0020 ns
host_bench: channel 0, 10 frame starts from the output lanes, 10 matched, 10 expected, mean offset 0.0005 ns, worst 0.0010 ns
```

The lanes show a start about 7 us after it happens, while the freeze comes
within 16 clk_pix of it and the bench reads `CAP_FRAME` a few microseconds
later. The pins-only bench therefore goes on with the starts it has and does
the checks that need a later one at the end of the case: the freeze time,
`CAP_FRAME`, and the scheduler frames taken for the trigger and the re-arm.
The register reads keep the times of the bench with probes, which is why the
two RTL runs give equal figures, down to the SDRAM model's NOP count. The
freeze lines appear at the end of the log for that reason.

The bench returns the SDRAM's read data one clock late on the pins, as
before. In a pins-only build it gives the model the pin value of every byte
that neither the model nor that returned data drive, which is the write data
of the DUT's pads. The model's own contention check sees only its own data
there, so the bench checks at the pins instead that a returned byte reads
back unchanged. Verilator ORs the two drivers of a net, so a pad that drives
at the same time shows only where it drives a 1 over a returned 0. The cell
models of `rtl/sim` and `scripts/verif` were not changed.

### Result

`capture` passes on the netlist in Verilator. The trigger through the pin,
both freezes on `host_irq_n`, `CAP_STATUS`, `TRIG_INFO`, `TRIG_COUNT`,
`CAP_VALID`, `CAP_FRAME`, 17 reads of slot headers, lines 0 and 95 of the
first trigger frame and the whole second trigger frame (12,288 words) read
back over QSPI all agree with the model. The result lines equal those of both
RTL runs, and the 25 host bench lines equal those of the pins-only RTL run,
times included.

```
[4307710000] host: second capture slot 0 holds sensor frame 2 of channel 0 bit-exact (12288 words, 2098.0 us)
[4307710000] host: first capture froze 5.0 clk_pix after scheduler frame start 2 (trigger in 1, 0 post frames)
[4307710000] host: second capture froze 5.0 clk_pix after scheduler frame start 5 (trigger in 3, 1 post frames)
sdram_model: commands active 708 read 1041 write 19317 burst_terminate 1040 precharge 471 refresh 528 mode 1 nop 493791
host: 166 QSPI commands, 36949 SDRAM words written, 0 errors
```

The bench with probes prints the same freeze lines at 799.293 and 2,185.097
us, when the freezes are checked there.

| Figure | RTL, probes | RTL, `HOST_PINS_ONLY` | Netlist |
|---|---|---|---|
| first freeze after the frame start (clk_pix) | 5.0 | 5.0 | 5.0 |
| second freeze after the frame start (clk_pix) | 5.0 | 5.0 | 5.0 |
| words read back bit-exact | 12,288 | 12,288 | 12,288 |
| SDRAM words written | 36,949 | 36,949 | 36,949 |
| READ, WRITE, AUTO REFRESH commands | 1,041, 19,317, 528 | same | same |
| QSPI commands | 166 | 166 | 166 |
| SDRAM model errors | 0 | 0 | 0 |
| latency, channels 0 to 3 (clk_pix) | 2563.7 to 2568.9 | same | same |
| `CLAMP_COUNT`, channels 0 to 3 | 247, 50, 656, 245 | same | same |
| `LATE_SWAPS`, `POOL_MISS`, `RX_ERRORS` | 1, 0, 0 on every channel | same | same |

On the RTL with probes, `tb/run_top.sh capture basic` gave logs equal to
those of ee3bcac without the changes, but for the two `host_bench:` lines of
the lane comparison in `capture`, and `make lint` passed.

`CLK_COUNT` read 1,280 on every channel in the pins-only runs. The bench with
probes prints the DUT's bus instead, which showed 1,279 on channel 1 at the
time of printing.

| Step | Time |
|---|---|
| cell probe, both simulators, and planted model fault | 51 s |
| synthesis | 168 s |
| smoke and capture on the RTL with probes (build and run) | 244 s |
| capture on the RTL with `HOST_PINS_ONLY` (build and run) | 180 s |
| smoke on the netlist (1,058 s build, 79 s run) | 1,139 s |
| capture on the netlist (run, 8.7 us/s) | 497 s |
| total | 38 min 5 s |

### Checks seen to fail

| Planted fault | Result |
|---|---|
| lag of 500 clk_pix in the bench with probes | both channels' starts 108.901 ns off, `capture` fails (with a false start at 0 us, since removed) |
| `+host_fault=lag`, lanes 20 clk_pix late, RTL with `HOST_PINS_ONLY` | `first capture: host_irq_n fell at 799.273 us, the freeze is due at 799.415 us` |
| `+host_fault=contention`, returned data left on the bus, same build | `sdram_dq byte 0 is 02 while the SDRAM returns 00` at 344.8 us |
| one host line of the netlist run changed | the host line comparison fails (in every run of the script) |

The same pins-only build passed `capture` without a fault. The deferred
check of the scheduler frames taken for the trigger and the re-arm was not
seen to fail.

### Not checked on the netlist

- `POOL_MISS`, `LATE_SWAPS` and `CLAMP_COUNT` against the DUT's own buses.
  The netlist's registers equal the RTL's, and the RTL run compares them.
- The receiver count monitor of `tb_top`, as in the smoke case.
- Contention on `sdram_dq` where a pad drives a 0 over returned data, or the
  same value. The model's own contention check cannot run here.
- The other host cases, which still need probes, and `capture` in Icarus.
- The lag at other geometries. An RTL run of `capture_wide` with an earlier
  version of the bench found the starts about 17,045 ns later than 488.5
  clk_pix predicts, near HTOTAL + 88.5 clk_pix, and not equally late (mean
  17,043.9 ns, largest 17,045.5 ns on channel 0). We did not trace why.
  The bench compares the starts only in `capture`, and a pins-only build
  refuses every other host case.
