# Smoke test on the synthesized netlist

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

Not run on the complete design. On commit f608889 (pixel path only) the
netlist passed the smoke case in Icarus with the RTL's figures, in 2 h 24 min
(26 min compile of a 238 MB vvp file, 1 h 58 min run). `netlist_smoke.sh
OUT_DIR --icarus` adds this run.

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
