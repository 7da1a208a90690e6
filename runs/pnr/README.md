# Full-size place and route

## Release 1.7 (RTL of 1e2b652), seeds 1 to 4

Run on 2026-12-24 with `make pnr-seeds` in a worktree of commit 1e2b652, at
nice 5 beside the full-size capture, the full-size simulations and the
netlist run. No allow-fail or allow-unconstrained option. nextpnr met every
clock on seeds 1, 3 and 4 (exit 0 after 989 s, 949 s and 1,010 s) and
missed clk_tx on seed 2 (exit 1 after 941 s). ecppack packed seeds 1 and 3.
The floorplan and I/O register checks passed on all four.

On seed 4 the crossing check failed. nextpnr reported the chip select's
release into a QSPI shifter as the worst unclocked path into `qspi_sck`,
where the other seeds show the `rst_n` release into the same flops, and the
check had no rule for it:

```
FAIL <async> -> $glbnet$qspi_sck$TRELLIS_IO_IN: unclocked path from qspi_cs_n$tr_io to u_qspi.shift_out_TRELLIS_FF_Q_1.LSR
check_crossings: 26 clock pairs, 1 failures
```

The path is budgeted in `doc/qspi_timing.rst` (Chip select), so commit
b844ed3 bounds both starts into the clk_qspi resets at 11.9 ns, with a
planted report at 12.3 ns that fails. The check of b844ed3 passes the
reports of seeds 1 to 3 as before, and `make pnr SEED=4` on b844ed3 (same
synthesis, placement and figures, 910 s) passed it with 4.923 ns and packed
the bitstream.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 115.87 | 120.12 | 120.24 | 113.57 |
| clk_tx | 211.2 MHz | 421.23 | 199.76 (missed) | 426.99 | 332.01 |
| clk_word[0] | 132.0 MHz | 192.01 | 157.98 | 184.71 | 190.95 |
| clk_word[1] | 132.0 MHz | 199.92 | 200.36 | 199.68 | 194.97 |
| clk_word[2] | 132.0 MHz | 177.05 | 208.64 | 146.89 | 176.15 |
| clk_word[3] | 132.0 MHz | 195.20 | 209.51 | 178.38 | 216.22 |
| clk_sdr | 120.0 MHz | 150.99 | 147.47 | 143.51 | 143.66 |
| qspi_sck | 48.0 MHz | 160.54 | 158.65 | 161.94 | 158.96 |
| clk_pix to falling clk_tx (bound 2.3 ns) | | 0.970 ns | 2.136 ns | 1.111 ns | 1.306 ns |
| falling to rising clk_tx (half period 2.367 ns) | | 1.187 ns | 2.503 ns | 1.171 ns | 1.506 ns |
| right-half EBR | at most 90 | 87 | 87 | 87 | 86 |
| cells outside their region | | 89, at most 6 tiles | 61, at most 9 tiles | 19, at most 8 tiles | 58, at most 8 tiles |

The design places 41,001 TRELLIS_COMB, 50,846 TRELLIS_FF, 209 TRELLIS_RAMW,
172 EBR and 52 multipliers. Seed 2 misses on the serializer's half-cycle
path, as seeds 2 and 4 of fed4eb8 did, with `toggle_fall` of channel 0 placed
22 columns from `toggle_rise`:

```
Info: Critical path report for clock '$glbnet$clk_tx' (negedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_chan[0].u_tx.toggle_fall_TRELLIS_FF_Q.Q
Info:    routing  2.11  2.50 Net g_chan[0].u_tx.toggle_fall (100,16) -> (122,26)
ERROR: Max frequency for clock                 '$glbnet$clk_tx': 199.76 MHz (FAIL at 211.24 MHz)
```

nextpnr printed no hold violation on any seed; no other tool checked hold.
clk_pix on the committed seed has 9.7% in hand (14.1% on fed4eb8).

![placement of seed 1](placement-seed1.png)

`placement-seed1.png` is the placement of seed 1 of 1e2b652, made by
`scripts/flow/placement.py` from the routed netlist (the earlier pictures are
in the history of this folder).

## Release 1.6 (commit fed4eb8, RTL of ada78b8), seeds 1 to 4

Run on 2026-12-24 with `make pnr-seeds` in a worktree of commit fed4eb8, at
nice 2 beside the top-level cases of `make test`, the full-size capture and
the netlist runs. No allow-fail or allow-unconstrained option. nextpnr met
every clock on seeds 1 and 3 (exit 0 after 1,344 s and 1,212 s) and ecppack
packed both bitstreams. On seeds 2 and 4 it missed clk_tx and exited 1 after
1,308 s and 1,484 s, so no bitstream was packed for them. The crossing,
floorplan and I/O register checks passed on all four.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 120.74 | 122.32 | 122.79 | 116.09 |
| clk_tx | 211.2 MHz | 235.63 | 152.49 (missed) | 245.70 | 183.15 (missed) |
| clk_word[0] | 132.0 MHz | 168.66 | 181.65 | 190.40 | 170.33 |
| clk_word[1] | 132.0 MHz | 198.93 | 169.15 | 169.06 | 192.38 |
| clk_word[2] | 132.0 MHz | 182.75 | 171.59 | 188.50 | 185.94 |
| clk_word[3] | 132.0 MHz | 204.33 | 184.74 | 192.53 | 198.29 |
| clk_sdr | 120.0 MHz | 148.59 | 155.06 | 152.63 | 151.01 |
| qspi_sck | 48.0 MHz | 162.65 | 156.23 | 163.67 | 140.49 |
| clk_pix to falling clk_tx (bound 2.3 ns) | | 2.004 ns | 1.905 ns | 1.878 ns | 1.925 ns |
| falling to rising clk_tx (half period 2.367 ns) | | 2.122 ns | 3.279 ns | 2.035 ns | 2.730 ns |
| right-half EBR | at most 90 | 87 | 87 | 87 | 88 |
| cells outside their region | | 62, at most 4 tiles | 39, at most 11 tiles | 64, at most 9 tiles | 40, at most 11 tiles |

The design places 41,109 TRELLIS_COMB, 50,846 TRELLIS_FF, 209 TRELLIS_RAMW,
172 EBR and 52 multipliers, 41 LUTs fewer than abf375c after the
trailing-header crossing left the merge. The seeds that miss fail on the
serializer's half-cycle path from the falling-edge sample `toggle_fall` to
`toggle_rise`. On seed 2 of channel 0 they are placed at (88,53) and
(124,27), and the net takes 2.88 ns:

```
Info: Critical path report for clock '$glbnet$clk_tx' (negedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_chan[0].u_tx.toggle_fall_TRELLIS_FF_Q.Q
Info:    routing  2.88  3.28 Net g_chan[0].u_tx.toggle_fall (88,53) -> (124,27)
ERROR: Max frequency for clock                 '$glbnet$clk_tx': 152.49 MHz (FAIL at 211.24 MHz)
```

Nothing holds `toggle_fall` near the serializer, because its input comes
from clk_pix and the placer pulls it toward the tone map. On abf375c the same
path took 1.44 to 2.13 ns on seeds 1 to 4. The committed seed 1 meets it with
0.245 ns of the half period left, and seed 3 with 0.332 ns (README known
issue 21).


## Release 1.5 (commit abf375c), seeds 1 to 4

Run on 2026-12-24 with `make pnr-seeds` in a worktree of commit abf375c, at
the same time as the full-size simulations, the coverage run and `make ooc`.
No allow-fail or allow-unconstrained option. nextpnr exited 0 on every seed
(988 s, 937 s, 896 s and 1,033 s), the crossing, floorplan and I/O register
checks passed and ecppack packed every bitstream. The same commands on
dadc1c0, whose RTL differs only in the scheduler's reset value of its line
count, gave the same figures to the last digit, because that value changes
only LUT contents.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 118.08 | 118.08 | 119.59 | 122.71 |
| clk_tx | 211.2 MHz | 235.29 | 303.21 | 335.12 | 346.98 |
| clk_word[0] | 132.0 MHz | 183.49 | 199.12 | 168.35 | 160.10 |
| clk_word[1] | 132.0 MHz | 186.71 | 190.66 | 195.47 | 185.98 |
| clk_word[2] | 132.0 MHz | 192.16 | 192.34 | 201.45 | 193.72 |
| clk_word[3] | 132.0 MHz | 201.65 | 188.36 | 207.08 | 207.30 |
| clk_sdr | 120.0 MHz | 146.35 | 136.02 | 158.15 | 137.16 |
| qspi_sck | 48.0 MHz | 162.26 | 156.59 | 161.58 | 156.42 |
| clk_pix to falling clk_tx (bound 2.3 ns) | | 1.710 ns | 1.413 ns | 1.411 ns | 1.456 ns |
| falling to rising clk_tx (half period 2.367 ns) | | 2.125 ns | 1.649 ns | 1.492 ns | 1.441 ns |
| right-half EBR | at most 90 | 87 | 86 | 87 | 87 |
| cells outside their region | | 48, at most 8 tiles | 68, at most 6 tiles | 54, at most 5 tiles | 50, at most 6 tiles |

The design places 41,150 TRELLIS_COMB, 50,878 TRELLIS_FF, 209 TRELLIS_RAMW,
172 EBR and 52 multipliers. The crossing check now lists 26 clock pairs: the
serializer's phase sample on the falling clk_tx edge is a pair of its own,
bounded by 2.3 ns, and the word on the rising edge keeps its 4.7 ns. clk_tx
falls from 468 to 582 MHz in release 1.4 to 235 to 347 MHz, because its
critical path is now the half-cycle path from the falling-edge sample to its
rising-edge flop; on seed 1 it leaves 0.24 ns of the half period. On seed 1
the slowest clk_word to clk_pix crossing is 4.60 ns (7.5 ns) and clk_sdr to
clk_pix 1.82 ns (8.3 ns). The clk_pix critical path runs into `host_regs`
(its write enable and `g_pending`) on every seed, 6.2 to 6.4 ns.


## Commit 7b572bb, host line's second reduction, seeds 2 to 4 (after release 1.4)

Run on 2026-12-23 with `make pnr-seeds SEEDS="2 3 4"` at nice 10 in a
worktree of commit 7b572bb (the RTL of main after release 1.4), beside the
release's capture and netlist runs. Every clock met on every seed; nextpnr
exited 0 (1,493 s, 1,594 s and 1,526 s), the crossing (25 pairs), floorplan
and I/O register checks passed and ecppack packed the bitstream. With seed 1
of 5f37f8c below, the RTL meets every clock on four seeds, but seed 1 ran on
a netlist whose `i2c_master` indexes its bytes differently.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_pix | 105.6 MHz | 123.93 | 123.49 | 118.41 |
| clk_tx | 211.2 MHz | 541.42 | 532.77 | 466.42 |
| clk_word[0] | 132.0 MHz | 177.05 | 175.99 | 184.20 |
| clk_word[1] | 132.0 MHz | 181.55 | 200.72 | 207.68 |
| clk_word[2] | 132.0 MHz | 196.93 | 191.64 | 189.57 |
| clk_word[3] | 132.0 MHz | 205.80 | 181.75 | 212.99 |
| clk_sdr | 120.0 MHz | 134.93 | 141.02 | 154.30 |
| qspi_sck | 48.0 MHz | 157.11 | 154.27 | 151.95 |
| right-half EBR | at most 90 | 87 | 86 | 87 |
| cells outside their region | | 30, at most 6 tiles | 48, at most 6 tiles | 46, at most 14 tiles |

The design places 41,099 TRELLIS_COMB and 209 TRELLIS_RAMW. On every seed the
clk_pix critical path runs from `reg_addr` to the `host_regs` read data
(1.84 ns logic, 6.23 to 6.61 ns routing). clk_sdr falls to 134.93 MHz on seed
2 (12.4% over 120 MHz) against 149.59 MHz at worst on 6e5dbc0, although no
clk_sdr logic changed; this was not traced.

## Commit 5f37f8c, host line's second reduction, seed 1 (after release 1.4)

Run on 2026-12-23 with `make pnr SEED=1` in a worktree of commit 5f37f8c,
which adds to release 1.4 the smaller `host_regs`, `sensor_ctrl`,
`i2c_master` and `clk_monitor` (`runs/ooc/`). The merged `i2c_master` of
7b572bb differs from it only in how the data bit indexes the five bytes.
Flow, floorplan and LPF as below, no allow-fail or allow-unconstrained
option; nextpnr exited 0, the crossing, floorplan and I/O register checks
passed and ecppack packed the bitstream. Only seed 1 was run, beside the
release's full-size capture and netlist runs and two CI runs (load 5 to 60).

| Clock | Target | 5f37f8c seed 1 | 6e5dbc0 seed 1 | 6e5dbc0 worst of four |
|---|---|---|---|---|
| clk_pix | 105.6 MHz | 120.37 | 124.94 | 124.94 |
| clk_tx | 211.2 MHz | 468.16 | 490.44 | 490.44 |
| clk_word[0] | 132.0 MHz | 178.95 | 188.18 | 158.05 |
| clk_word[1] | 132.0 MHz | 195.73 | 200.64 | 196.31 |
| clk_word[2] | 132.0 MHz | 189.39 | 185.25 | 180.57 |
| clk_word[3] | 132.0 MHz | 198.29 | 188.32 | 143.00 |
| clk_sdr | 120.0 MHz | 143.86 | 151.68 | 149.59 |
| qspi_sck | 48.0 MHz | 154.44 | 164.28 | 157.31 |

The design places 41,101 TRELLIS_COMB and 209 TRELLIS_RAMW against 41,560 and
185 on 6e5dbc0, and 172 EBR as before (87 on the right half). 47 of 87,410 constrained cells end
outside their region, by at most 18 tiles (13 on 6e5dbc0). Every one of the
25 crossings is within its bound. The clk_pix critical path runs from
`reg_addr` to the `host_regs` read data, 1.84 ns logic and 6.47 ns routing,
as on three seeds of 6e5dbc0. Seeds 2 to 4 were not run, so this commit does
not yet meet the release rule of the committed seed and one other.

```
Info: Max frequency for clock                '$glbnet$clk_sdr': 143.86 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pix': 120.37 MHz (PASS at 105.61 MHz)
EBR used: 172 (left half 85, right half 87, split at column 63)
floorplan: 87 EBR on the right half (cap 90); 47 of 87410 constrained cells outside their region, at most 18 tiles; 0 failures
check_crossings: 25 clock pairs, 0 failures
```

## Commit 6e5dbc0, power-up values on two qspi_port toggles, seeds 1 to 4

Run on 2026-12-22 and 23 with `make pnr-seeds` (seeds 1 to 4 side by side)
in a worktree of commit 6e5dbc0. Against aedea04 below only `qspi_port.sv`
changed: its request and underrun toggles have a power-up value of 0. The
flow, the floorplan and the LPF are those of release 1.0;
`git diff d6dec6b 6e5dbc0 -- constraints/` is empty. nextpnr-ecp5 0.11.1,
`--85k --package CABGA756 --speed 8 --placer static`, no allow-fail or
allow-unconstrained option. Every clock met on every seed, the committed seed
1 included; nextpnr exited 0, the crossing, floorplan and I/O register checks
passed and ecppack packed the bitstream on all four. Full-size simulations, a
CI run and the out-of-context runs shared the machine (load 14 to 47 on 15
cores).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | aedea04, worst seed |
|---|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 124.94 | 129.13 | 128.75 | 126.18 | 120.19 |
| clk_tx | 211.2 MHz | 490.44 | 539.37 | 582.41 | 535.05 | 529.94 |
| clk_word[0] | 132.0 MHz | 188.18 | 188.71 | 175.72 | 158.05 | 159.82 |
| clk_word[1] | 132.0 MHz | 200.64 | 198.89 | 202.59 | 196.31 | 184.37 |
| clk_word[2] | 132.0 MHz | 185.25 | 180.57 | 185.77 | 203.25 | 155.98 |
| clk_word[3] | 132.0 MHz | 188.32 | 191.90 | 197.55 | 143.00 | 182.92 |
| clk_sdr | 120.0 MHz | 151.68 | 149.77 | 153.00 | 149.59 | 136.76 |
| qspi_sck | 48.0 MHz | 164.28 | 157.31 | 160.41 | 162.84 | 154.34 |
| nextpnr run time | | 4,981 s | 4,856 s | 4,664 s | 4,678 s | |

The worst clk_pix margin is 18.3% (seed 1, 124.94 MHz) against 13.8% on
aedea04, and the worst clk_sdr margin 24.7% (seed 4, 149.59 MHz) against
14.0%. The two flops cannot account for this. The design is the same but for
their initial values, so the difference is placement. The worst clk_word is
143.00 MHz (seed 4, channel 3, 8.3%).

| Seed | clk_pix critical path, from | To | Logic, routing |
|---|---|---|---|
| 1 | `reg_addr` (host register address) | `port_rdata` (register read data) | 1.65 ns, 6.35 ns |
| 2 | `reg_addr` | `port_rdata` | 1.65 ns, 6.09 ns |
| 3 | merge `read_reset` (channel 0) | slot directory `u_log2.table_word` | 1.65 ns, 6.11 ns |
| 4 | `reg_addr` | `port_rdata` | 1.65 ns, 6.27 ns |

Hold: nextpnr printed no hold violation on any seed; no other tool checked
hold. Crossings, from the routed report of seed 1
(`scripts/flow/check_crossings.py`, 25 clock pairs, no failure on any seed):

```
ok   $glbnet$g_chan[0].clk_word -> $glbnet$clk_pix: 3.878 ns (bound 7.5 ns)
ok   $glbnet$clk_pix -> $glbnet$g_chan[2].clk_word: 3.587 ns (bound 7.5 ns)
ok   $glbnet$clk_sdr -> $glbnet$clk_pix: 1.668 ns (bound 8.3 ns)
ok   $glbnet$clk_pix -> $glbnet$clk_tx: 1.353 ns (bound 4.7 ns)
check_crossings: 25 clock pairs, 0 failures
```

| Resource | Used | aedea04 | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 41,560 | 41,561 | 83,640 |
| TRELLIS_FF | 51,144 | 51,144 | 83,640 |
| DP16KD (EBR) | 172 | 172 | 208 |
| MULT18X18D | 52 | 52 | 156 |
| TRELLIS_RAMW (distributed RAM) | 185 | 185 | 10,455 |
| TRELLIS_IO | 123 | 123 | 365 |

```
floorplan: right  TRELLIS_COMB 15696/42160, TRELLIS_FF 21838/42160, TRELLIS_RAMW 86/5270, DP16KD 84/100, MULT18X18D 24/75
floorplan: shared TRELLIS_COMB 7152/10176, TRELLIS_FF 5550/10176, TRELLIS_RAMW 13/1272, DP16KD 4/23, MULT18X18D 4/24
floorplan: left   TRELLIS_COMB 15676/41480, TRELLIS_FF 21838/41480, TRELLIS_RAMW 86/5185, DP16KD 84/108, MULT18X18D 24/81
```

EBR per die half after routing (split at column 63): right 87 on every seed
against the cap of 90, 172 on the device, each channel's 42 EBR on its own
side. 38 to 52 of the 88,159 constrained cells ended outside their region, by
at most 13 tiles (seed 4).

The per-unit table below (aedea04) holds for 6e5dbc0 but for the host line,
whose `qspi_port` is 268 TRELLIS_COMB out of context instead of 262, so the
line is 3,142 against the customer's 1,800 (`runs/ooc/`, 6e5dbc0).

The picture of this layout is in the history of this folder.

## Commit aedea04, two bounds per code in the ghost test, seeds 1 to 4

Run on 2026-12-22 with `make pnr-seeds` (seeds 1 to 4 side by side) in a
worktree of commit aedea04. Against 8d551af below only `am_merge.sv` and the
default N table changed: each sign of the ghost test's difference takes its
own bound, two 19-bit sums and two compares. The flow, the floorplan and the
LPF are those of release 1.0; `git diff d6dec6b aedea04 -- constraints/` is
empty. nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer
static`, no allow-fail or allow-unconstrained option. Every clock met on
every seed, the committed seed 1 included; nextpnr exited 0, the crossing,
floorplan and I/O register checks passed and ecppack packed the bitstream on
all four. The machine ran the full-size simulations and a CI run beside the
four seeds, at a load of up to 42 on 15 cores, so each seed took about an
hour.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 8d551af, worst seed |
|---|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 123.44 | 122.94 | 125.98 | 120.19 | 124.47 |
| clk_tx | 211.2 MHz | 549.45 | 542.89 | 529.94 | 596.30 | 501.76 |
| clk_word[0] | 132.0 MHz | 159.82 | 179.21 | 190.73 | 177.40 | 176.21 |
| clk_word[1] | 132.0 MHz | 184.37 | 198.77 | 202.14 | 207.25 | 187.69 |
| clk_word[2] | 132.0 MHz | 186.95 | 173.52 | 155.98 | 179.99 | 156.27 |
| clk_word[3] | 132.0 MHz | 197.82 | 182.92 | 203.09 | 213.54 | 173.58 |
| clk_sdr | 120.0 MHz | 136.76 | 143.70 | 150.42 | 154.39 | 139.41 |
| qspi_sck | 48.0 MHz | 161.86 | 154.34 | 160.77 | 159.69 | 151.38 |
| nextpnr run time | | 3,576 s | 3,533 s | 3,693 s | 3,528 s | |

The clk_pix margin is 13.8% on the worst seed (seed 4, 120.19 MHz), against
17.9% on 8d551af. The ghost test is on no seed's critical clk_pix path:

| Seed | From | To | Logic, routing |
|---|---|---|---|
| 1 | `reg_addr` (host register address) | `port_rdata` (register read data) | 1.65 ns, 6.45 ns |
| 2 | `reg_addr` | `port_rdata` | 1.65 ns, 6.48 ns |
| 3 | builder `span` | builder `shift` (reset input) | 2.21 ns, 5.73 ns |
| 4 | builder `span` | builder `shift` (reset input) | 2.15 ns, 6.17 ns |

These paths are in units whose RTL did not change, so the lower figures come
from placement, not from the merge; 8d551af had the host register path on
three seeds. clk_sdr is lowest on seed 1 (136.76 MHz, 14.0%). Hold: nextpnr
printed no hold violation on any seed; no other tool checked hold.

Crossings, from the routed report of seed 1 (`scripts/flow/check_crossings.py`,
25 clock pairs, no failure on any seed):

```
ok   $glbnet$g_chan[0].clk_word -> $glbnet$clk_pix: 4.276 ns (bound 7.5 ns)
ok   $glbnet$clk_pix -> $glbnet$g_chan[2].clk_word: 3.687 ns (bound 7.5 ns)
ok   $glbnet$clk_sdr -> $glbnet$clk_pix: 1.793 ns (bound 8.3 ns)
ok   $glbnet$clk_pix -> $glbnet$clk_tx: 1.496 ns (bound 4.7 ns)
check_crossings: 25 clock pairs, 0 failures
```

| Resource | Used | 8d551af | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 41,561 | 41,419 | 83,640 |
| TRELLIS_FF | 51,144 | 51,064 | 83,640 |
| DP16KD (EBR) | 172 | 172 | 208 |
| MULT18X18D | 52 | 52 | 156 |
| TRELLIS_RAMW (distributed RAM) | 185 | 185 | 10,455 |
| TRELLIS_IO | 123 | 123 | 365 |

```
floorplan: right  TRELLIS_COMB 15696/42160, TRELLIS_FF 21838/42160, TRELLIS_RAMW 86/5270, DP16KD 84/100, MULT18X18D 24/75
floorplan: shared TRELLIS_COMB 7153/10176, TRELLIS_FF 5550/10176, TRELLIS_RAMW 13/1272, DP16KD 4/23, MULT18X18D 4/24
floorplan: left   TRELLIS_COMB 15676/41480, TRELLIS_FF 21838/41480, TRELLIS_RAMW 86/5185, DP16KD 84/108, MULT18X18D 24/81
```

EBR per die half after routing (split at column 63): right 87, 87, 87 and 88
on seeds 1 to 4 against the cap of 90, 172 on the device, each channel's 42
EBR on its own side. 32 to 57 of the 88,160 constrained cells ended outside
their region, by at most 7 tiles.

Per unit, from the out-of-context runs of the same commit (`runs/ooc/`,
TRELLIS_COMB), beside the customer's estimates:

| Unit | Copies | LUTs each (customer) | EBR each (customer) | Multipliers each (customer) | Reason for a large difference |
|---|---|---|---|---|---|
| Sensor receiver and demux | 4 | 1,087 (1,400) | 0 (1) | 0 (0) | the line buffers sit in the merge's pool, so the receiver needs no RAM |
| Alignment and radiance merge | 4 | 2,840 (2,800); 8d551af 2,786, release 1.0 2,648, limit with ghost rejection 2,912 | 18 (11); release 1.0 17, limit 18 | 1 (6); release 1.0 1, limit 1 | the pool holds both exposures of 13 half lines (15 EBR) plus two `g` banks and the N table; the response curve and weights are tables, and the one product is the step (lS - lL) x a of the weighted merge |
| Tile statistics and histograms | 4 | 1,381 (1,600) | 4 (4) | 0 (2) | sums, extremes and counts only, with a serial divider |
| Curve and exposure builder | 1 | 2,520 (3,000) | 2 (2) | 4 (6) | the tile shift and one product are serial shift-adds |
| Tone-map interpolation and gain | 4 | 2,827 (4,200) | 20 (16) | 11 (16) | the curve banks, a line buffer and the quad memory take 20 blocks; the four neighbours of a quad are blended in two lanes, so each product exists twice rather than four times |
| Output lane transmitter | 4 | 171 (900) | 0 (2) | 0 (0) | the word is serialized by ODDRX1F from registers, no FIFO RAM (review row R10) |
| Trigger capture and SDRAM controller | 1 | 2,343 (2,600) | 1 (8) | 0 (0) | the write FIFO is one EBR of 512 words; the ring lives in the SDRAM |
| Host registers, sensor control, clock monitors | 1 | 3,136 (1,800) | 1 (2) | 0 (0) | a miss: four I2C masters, per-channel write selection, the counter read multiplexer and now the N block (README known issues) |
| Total | | 41,223 (51,000) | 172 (148) | 52 (102) | |

The merge is 2,840 of the 2,912 TRELLIS_COMB that the tenth allows, with 18 of
18 EBR and 1 of 1 multiplier. The out-of-context sum is 41,223 against 41,561
placed in the whole design.

The placement picture of seed 1 of aedea04 is in the history of this folder.

## Commit 8d551af, ghost rejection, seeds 1 to 4

Run on 2026-12-22 with `make pnr-seeds` (seeds 1 to 4 side by side) in a
worktree of commit 8d551af, whose RTL is that of 66b6108: release 1.0 with
ghost rejection in every merge (the N table, the test and `GHOST_COUNT`), the
N registers in `host_regs`, capture status that waits for the SDRAM writes,
and the controller's rule for a refresh forced at seven postponed. The flow,
the floorplan and the LPF are those of release 1.0; `git diff d6dec6b --
constraints/` is empty. nextpnr-ecp5 0.11.1, `--85k --package CABGA756
--speed 8 --placer static`, no allow-fail or allow-unconstrained option.
Every clock met on every seed, the committed seed 1 included; nextpnr exited
0, the crossing, floorplan and I/O register checks passed and ecppack packed
the bitstream on all four. The machine ran other simulations beside the four
seeds, so the run times are longer than those of release 1.0.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, worst seed |
|---|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 124.47 | 128.68 | 127.80 | 124.49 | 123.79 |
| clk_tx | 211.2 MHz | 588.24 | 541.42 | 549.75 | 501.76 | 385.65 |
| clk_word[0] | 132.0 MHz | 200.60 | 179.34 | 176.21 | 179.53 | 180.51 |
| clk_word[1] | 132.0 MHz | 209.38 | 187.69 | 192.09 | 199.68 | 197.78 |
| clk_word[2] | 132.0 MHz | 156.27 | 176.55 | 187.41 | 207.51 | 188.43 |
| clk_word[3] | 132.0 MHz | 173.58 | 187.72 | 194.21 | 187.16 | 193.72 |
| clk_sdr | 120.0 MHz | 150.06 | 152.42 | 147.82 | 139.41 | 157.73 |
| qspi_sck | 48.0 MHz | 151.38 | 162.44 | 151.63 | 159.72 | 152.95 |
| nextpnr run time | | 1,458 s | 1,083 s | 1,410 s | 1,479 s | |

The clk_pix margin is 17.9% on the worst seed (seed 1), against 17.2% in
release 1.0. clk_sdr lost margin (139.41 MHz on seed 4, 16.2%), as the
controller's forced-refresh rule and the write-done count were added; it is
still met on every seed. Hold: nextpnr printed no hold violation on any seed;
no other tool checked hold.

Critical paths of clk_pix (routed, from the nextpnr log):

| Seed | From | To |
|---|---|---|
| 1 | channel 1 merge `read_reset` | channel 1 merge directory, `log2` table word |
| 2 | `reg_addr` (host register address) | `port_rdata` (register read data) |
| 3 | `reg_addr` | `port_rdata` |
| 4 | `reg_addr` | `port_rdata` |

The host register read path leads on three seeds, as on seed 1 of release
1.0; the N block adds four `N_CTRL` and four `GHOST_COUNT` words to its
multiplexer. No path of the ghost test is critical on any seed.

Crossings, from the routed report of seed 1 (`scripts/flow/check_crossings.py`,
25 clock pairs, no failure on any seed). The capture's new write-done count
crosses from clk_sdr to clk_pix:

```
ok   $glbnet$g_chan[0].clk_word -> $glbnet$clk_pix: 3.973 ns (bound 7.5 ns)
ok   $glbnet$clk_pix -> $glbnet$g_chan[2].clk_word: 3.895 ns (bound 7.5 ns)
ok   $glbnet$clk_sdr -> $glbnet$clk_pix: 2.094 ns (bound 8.3 ns)
ok   $glbnet$clk_pix -> $glbnet$clk_tx: 1.639 ns (bound 4.7 ns)
check_crossings: 25 clock pairs, 0 failures
```

### Utilization

| Resource | Used | Release 1.0 | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 41,419 | 40,223 | 83,640 |
| TRELLIS_FF | 51,064 | 49,758 | 83,640 |
| DP16KD (EBR) | 172 | 168 | 208 |
| MULT18X18D | 52 | 52 | 156 |
| TRELLIS_RAMW (distributed RAM) | 185 | 185 | 10,455 |
| TRELLIS_IO | 123 | 123 | 365 |

Per region, as the floorplan constrains the cells (the same on every seed):

```
floorplan: right  TRELLIS_COMB 15645/42160, TRELLIS_FF 21798/42160, TRELLIS_RAMW 86/5270, DP16KD 84/100, MULT18X18D 24/75
floorplan: shared TRELLIS_COMB 7153/10176, TRELLIS_FF 5550/10176, TRELLIS_RAMW 13/1272, DP16KD 4/23, MULT18X18D 4/24
floorplan: left   TRELLIS_COMB 15617/41480, TRELLIS_FF 21798/41480, TRELLIS_RAMW 86/5185, DP16KD 84/108, MULT18X18D 24/81
```

EBR per die half after routing (split at column 63): right 87, 85, 87 and 86
on seeds 1 to 4 against the cap of 90 (release 1.0: 85 or 86), 172 on the
device; each channel's 42 EBR on its own side. 46 to 60 of the 87,970
constrained cells ended outside their region, by at most 9 tiles.

### Units against the customer's table

Per unit from the out-of-context runs of the same RTL (`runs/ooc/`, commit
8d551af, TRELLIS_COMB), beside the customer's estimates and, for the merge,
the release 1.0 figures against the tenth that ghost rejection may add.

| Unit | Copies | LUTs each (customer) | EBR each (customer) | Multipliers each (customer) | Reason for a large difference |
|---|---|---|---|---|---|
| Sensor receiver and demux | 4 | 1,087 (1,400) | 0 (1) | 0 (0) | the line buffers sit in the merge's pool, so the receiver needs no RAM |
| Alignment and radiance merge | 4 | 2,786 (2,800); release 1.0 2,648, limit with ghost rejection 2,912 | 18 (11); release 1.0 17, limit 18 | 1 (6); release 1.0 1, limit 1 | the pool holds both exposures of 13 half lines (15 EBR) plus two `g` banks and the N table; the response curve and weights are tables, and the one product is the step (lS - lL) x a of the weighted merge |
| Tile statistics and histograms | 4 | 1,381 (1,600) | 4 (4) | 0 (2) | sums, extremes and counts only, with a serial divider |
| Curve and exposure builder | 1 | 2,520 (3,000) | 2 (2) | 4 (6) | the tile shift and one product are serial shift-adds |
| Tone-map interpolation and gain | 4 | 2,827 (4,200) | 20 (16) | 11 (16) | the curve banks, a line buffer and the quad memory take 20 blocks; the four neighbours of a quad are blended in two lanes, so each product exists twice rather than four times |
| Output lane transmitter | 4 | 171 (900) | 0 (2) | 0 (0) | the word is serialized by ODDRX1F from registers, no FIFO RAM (review row R10) |
| Trigger capture and SDRAM controller | 1 | 2,343 (2,600) | 1 (8) | 0 (0) | the write FIFO is one EBR of 512 words; the ring lives in the SDRAM |
| Host registers, sensor control, clock monitors | 1 | 3,136 (1,800) | 1 (2) | 0 (0) | a miss: four I2C masters, per-channel write selection, the counter read multiplexer and now the N block (README known issues) |
| Total | | 41,007 (51,000) | 172 (148) | 52 (102) | |

The merge stays within the tenth: 2,786 of 2,912 LUT4, 18 of 18 EBR, 1 of 1
multiplier. The out-of-context sum is 41,007 LUTs against 41,419 placed in
the whole design.

The placement picture of seed 1 of 8d551af, made by
`scripts/flow/placement.py` from the routed netlist, is in the history of
this folder.

## Release 1.0, commit d6dec6b, seeds 1 to 4

Run on 2026-12-21 and 2026-12-22 with `make pnr-seeds` (seeds 1 to 4 side by
side) in a worktree of commit d6dec6b, on the netlist that `make synth` made
there: each unit's hierarchy kept, every channel's logic in its own die half
and the shared units in a box at the top centre (`doc/floorplan.rst`).
nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static`,
the committed LPF, no allow-fail or allow-unconstrained option. Every clock
met on every seed, the committed seed 1 included. nextpnr exited 0, and the
crossing, floorplan and I/O register checks passed and ecppack packed the
bitstream on all four.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 123.79 | 125.83 | 128.42 | 127.00 |
| clk_tx | 211.2 MHz | 502.51 | 385.65 | 570.13 | 541.42 |
| clk_word[0] | 132.0 MHz | 193.35 | 183.05 | 180.51 | 190.37 |
| clk_word[1] | 132.0 MHz | 207.08 | 208.46 | 197.78 | 209.78 |
| clk_word[2] | 132.0 MHz | 202.76 | 197.63 | 192.79 | 188.43 |
| clk_word[3] | 132.0 MHz | 210.66 | 197.71 | 207.17 | 193.72 |
| clk_sdr | 120.0 MHz | 158.43 | 174.49 | 157.73 | 170.24 |
| qspi_sck | 48.0 MHz | 157.88 | 157.83 | 152.95 | 158.98 |
| nextpnr run time | | 818 s | 763 s | 773 s | 767 s |

The clk_pix margin is 17.2% on the worst seed (seed 1), against 8.8% on
22deb14 with only the EBR floorplanned. Hold: nextpnr printed no hold
violation on any seed; no other tool checked hold.

Critical paths of clk_pix (routed, from the nextpnr log):

| Seed | From | To | Logic, routing |
|---|---|---|---|
| 1 | `reg_addr` (host register address) | `port_rdata` (register read data) | 1.65 ns, 6.42 ns |
| 2 | channel 0 merge directory `hit_long` | channel 0 merge `release_mask` | 1.48 ns, 6.47 ns |
| 3 | channel 2 merge `w_long3` | channel 2 merge `base4` | 1.29 ns, 6.49 ns |
| 4 | channel 2 tone-map lane `a_10` | the lane's gain product | 3.46 ns, 4.41 ns |

Crossings, from the routed report of seed 1 (`scripts/flow/check_crossings.py`,
25 clock pairs, no failure on any seed):

```
ok   $glbnet$g_chan[0].clk_word -> $glbnet$clk_pix: 4.216 ns (bound 7.5 ns)
ok   $glbnet$clk_pix -> $glbnet$g_chan[1].clk_word: 3.782 ns (bound 7.5 ns)
ok   $glbnet$clk_sdr -> $glbnet$qspi_sck$TRELLIS_IO_IN: 2.171 ns (bound 8.3 ns)
ok   $glbnet$clk_sdr -> <async>: 3.094 ns to g_dq_pins[31].u_dq.T (bound 8.3 ns, SDRAM bus enable, one clk_sdr period, doc/sdram.rst Bus turnaround)
check_crossings: 25 clock pairs, 0 failures
```

The receiver counts' Gray crossing and their clear handshake (review row R42)
are among the clk_word to clk_pix and clk_pix to clk_word pairs, whose worst
routed delays on seed 1 are 4.22 ns and 3.78 ns against 7.5 ns.

### Utilization

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 40,223 | 83,640 |
| TRELLIS_FF | 49,758 | 83,640 |
| DP16KD (EBR) | 168 | 208 |
| MULT18X18D | 52 | 156 |
| TRELLIS_RAMW (distributed RAM) | 185 | 10,455 |
| TRELLIS_IO | 123 | 365 |
| IOLOGIC, SIOLOGIC | 32, 59 | 224, 141 |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA | 3, 4, 4, 9 | 4, 10, 4, 56 |

Per region, as the floorplan constrains the cells (the same on every seed;
4,670 cells of the crossing pipes and top-level glue are free):

```
floorplan: right  TRELLIS_COMB 15370/42160, TRELLIS_FF 21322/42160, TRELLIS_RAMW 86/5270, DP16KD 82/100, MULT18X18D 24/75
floorplan: shared TRELLIS_COMB 6654/10176, TRELLIS_FF 5380/10176, TRELLIS_RAMW 13/1272, DP16KD 4/23, MULT18X18D 4/24
floorplan: left   TRELLIS_COMB 15263/41480, TRELLIS_FF 21322/41480, TRELLIS_RAMW 86/5185, DP16KD 82/108, MULT18X18D 24/81
```

EBR per die half after routing (split at column 63): right 85, 85, 86 and 85
on seeds 1 to 4 (cap 90), left 83, 83, 82 and 83; every channel's 41 EBR on
its own side. 36 to 49 of the 85,716 constrained cells ended outside their
region, by at most 9 tiles (`doc/floorplan.rst`).

### Units against the customer's table

Per unit from the out-of-context runs of the release RTL (`runs/ooc/`,
commit 830f7d7, TRELLIS_COMB), beside the customer's estimates.

| Unit | Copies | LUTs each (customer) | EBR each (customer) | Multipliers each (customer) | Reason for a large difference |
|---|---|---|---|---|---|
| Sensor receiver and demux | 4 | 1,087 (1,400) | 0 (1) | 0 (0) | the line buffers sit in the merge's pool, so the receiver needs no RAM |
| Alignment and radiance merge | 4 | 2,648 (2,800) | 17 (11) | 1 (6) | the pool holds both exposures of 13 half lines (15 EBR) plus two `g` banks; the response curve and weights are tables, and the only product left is the `log2` interpolation |
| Tile statistics and histograms | 4 | 1,381 (1,600) | 4 (4) | 0 (2) | sums, extremes and counts only, with a serial divider |
| Curve and exposure builder | 1 | 2,520 (3,000) | 2 (2) | 4 (6) | the tile shift and one product are serial shift-adds |
| Tone-map interpolation and gain | 4 | 2,827 (4,200) | 20 (16) | 11 (16) | the curve banks (2,048 x 18 bits each), a line buffer of a whole line and the quad memory take 20 blocks; the four neighbours of a quad are blended in two lanes over the quad's two cycles, so each product exists twice rather than four times |
| Output lane transmitter | 4 | 171 (900) | 0 (2) | 0 (0) | the word is serialized by ODDRX1F from registers, no FIFO RAM (review row R10) |
| Trigger capture and SDRAM controller | 1 | 2,192 (2,600) | 1 (8) | 0 (0) | the write FIFO is one EBR of 512 words; the ring lives in the SDRAM |
| Host registers, sensor control, clock monitors | 1 | 2,770 (1,800) | 1 (2) | 0 (0) | a miss: four I2C masters, per-channel write selection and the counter read multiplexer (README known issues) |
| Total | | 39,938 (51,000) | 168 (148) | 52 (102) | |

The out-of-context sum is 39,938 LUTs against 40,223 placed in the whole
design, which adds the crossing pipes, reset synchronizers and top-level
glue. No unit was padded or cut to match the customer's figures.

The placement picture of seed 1 of d6dec6b was made by
`scripts/flow/placement.py` and replaced by that of 8d551af.

## Commit 22deb14, EBR floorplan only, seeds 1 to 4

Run on 2026-12-21 with `make pnr-seeds` (seeds 1 to 4 side by side) in a
worktree of commit 22deb14, on the netlist that `make synth` made there: the
complete design with trigger capture, SDRAM controller, QSPI port, host
registers and sensor control, and the EBR floorplan of
`scripts/flow/floorplan.py`. nextpnr-ecp5 0.11.1, `--85k --package CABGA756
--speed 8 --placer static`, the committed LPF, no allow-fail or
allow-unconstrained option.

Every clock met on every seed, including the committed seed 1. nextpnr exited
0, the crossing check passed and ecppack packed the bitstream on all four.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 114.89 | 119.49 | 129.68 | 121.42 |
| clk_tx | 211.2 MHz | 497.51 | 515.46 | 531.07 | 545.26 |
| clk_word[0] | 132.0 MHz | 168.18 | 196.81 | 181.55 | 186.50 |
| clk_word[1] | 132.0 MHz | 158.45 | 165.76 | 160.54 | 152.91 |
| clk_word[2] | 132.0 MHz | 187.97 | 184.77 | 174.40 | 180.77 |
| clk_word[3] | 132.0 MHz | 174.64 | 165.84 | 168.07 | 176.52 |
| clk_sdr | 120.0 MHz | 164.18 | 166.64 | 168.98 | 176.96 |
| qspi_sck | 48.0 MHz | 150.60 | 165.89 | 157.80 | 163.85 |
| run time | | 928 s | 914 s | 950 s | 1007 s |

Hold: nextpnr printed no hold violation on any seed. We have not checked hold
with any other tool.

## Utilization (seed 1)

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 38,962 | 83,640 |
| TRELLIS_FF | 48,778 | 83,640 |
| DP16KD (EBR) | 168 | 208 |
| MULT18X18D | 52 | 156 |
| TRELLIS_RAMW (distributed RAM) | 185 | 10,455 |
| IOLOGIC and SIOLOGIC (I/O-cell flops) | 32 and 59 | 224 and 141 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 4 | 10 |
| TRELLIS_IO | 123 | 365 |

EBR per die half, split at column 63 (`scripts/flow/placement.py`). The
floorplan puts each channel's 41 EBR on its own side and the builder's 2, the
capture FIFO and the prefetch FIFO on the left.

| Seed | Left | Right | Right-half cap |
|---|---|---|---|
| 1 | 86 | 82 | 90 |
| 2 | 86 | 82 | 90 |
| 3 | 86 | 82 | 90 |
| 4 | 86 | 82 | 90 |

## Clock crossings

Worst routed delay of each pair over the four seeds, from
`check_crossings.py`:

| Pair | Worst | Bound |
|---|---|---|
| clk_pix to clk_sdr | 1.81 ns | 8.3 ns |
| clk_pix to clk_tx | 1.55 ns | 4.7 ns |
| clk_pix to clk_word[c] | 4.34 ns | 7.5 ns |
| clk_pix to qspi_sck | 1.70 ns | 20.8 ns |
| clk_sdr to SDRAM bus enable pins | 4.14 ns | 8.3 ns |
| clk_sdr to clk_pix | 1.12 ns | 8.3 ns |
| clk_sdr to qspi_sck | 2.40 ns | 8.3 ns |
| clk_word[c] to clk_pix | 4.05 ns | 7.5 ns |
| qspi_sck to clk_pix | 1.54 ns | 9.4 ns |
| qspi_sck to clk_sdr | 1.21 ns | 8.3 ns |

The SDRAM and QSPI data, command and QSPI enable flops sit in the I/O cells,
which nextpnr does not time to the pad; their budgets are in
`doc/sdram.rst` and `doc/qspi_timing.rst`.

## What the timing took in this round

| Commit | Change | clk_pix (seeds 1 to 4) | Right-half EBR |
|---|---|---|---|
| e86a41b | none | 111.51, 112.44, 122.77, 111.54 | 93, 80, 79, 75 |
| 978a334 (script of the commit, e86a41b netlist) | EBR of channels 0 and 1 in columns 63 to 125, all other EBR in 0 to 62 | 113.31, 119.49, 118.76, 115.17 | 82 on every seed |
| f416956 | the same regions over the whole grid (to column 126 and row 95) | 114.13, 127.42, 106.22, 119.45 | 82 |
| 22deb14 (this record) | the merge's `begin_line` registered one cycle ahead | 114.89, 119.49, 129.68, 121.42 | 82 |

Unconstrained, seed 1 of e86a41b put 93 EBR on the right half, above the cap
of 90 (review row R10), so the EBR got region constraints. Widening the
regions to the whole grid moved no EBR site but still changed the placement,
and seed 3 then met clk_pix by only 0.6% on a path in channel 1's merge: from
the lead count through the `begin_line` compare (three LUTs) to a read-side
LUT that the placer had put at the die centre and back.

```
Info:   clk-to-q  0.40  0.40 Source g_chan[1].u_merge.lead_count_TRELLIS_FF_Q_2.Q
Info:    routing  2.70  5.66 Net g_chan[1].u_merge.begin_line (111,38) -> (69,55)
Info:    routing  2.63  8.48 Net g_chan[1].u_merge.read_line_LUT4_C_Z[1] (69,55) -> (109,68)
Info: 1.58 ns logic, 7.83 ns routing
```

`begin_line` is now a flop loaded with the compare of the next count, which
has the same value in every cycle (merge unit tests and `make test` pass on
22deb14). The worst clk_pix path of seed 1 is now in channel 1's merge
again, from the slot directory's hit flags through `read_line` and
`next_wanted` into the pool's release mask, with 1.65 ns of logic and 7.05 ns
of routing (8.70 ns).

## Placement picture

`placement-seed1.png` (one pixel block per tile; nextpnr's X to the right, Y
down, so the top edge of the picture is the top of the die): receiver
orange, merge light blue, tone map green, statistics yellow, transmitter pink,
builder dark orange, host registers blue; channels 0 to 3 from the lightest
to the darkest shade. The capture unit, the SDRAM controller, the QSPI port
and sensor control have no colour of their own and show grey.

## Previous run, commit b4bf22e (no floorplan)

Run on 2026-12-21 with `make pnr-seeds` (seeds 1 to 4 side by side) in a
fresh clone of commit b4bf22e, on the netlist that `make synth` made there:
the complete design with trigger capture, SDRAM controller, QSPI port, host
registers and sensor control. nextpnr-ecp5 0.11.1, `--85k --package CABGA756
--speed 8 --placer static`, the committed LPF, no allow-fail or
allow-unconstrained option.

Every clock met on every seed, including the committed seed 1, and nextpnr
exited 0 on all four.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 116.08 | 120.37 | 115.55 | 111.42 |
| clk_tx | 211.2 MHz | 570.13 | 591.02 | 554.63 | 522.47 |
| clk_word[0] | 132.0 MHz | 195.54 | 190.04 | 193.31 | 188.75 |
| clk_word[1] | 132.0 MHz | 173.49 | 179.79 | 184.84 | 162.65 |
| clk_word[2] | 132.0 MHz | 172.50 | 181.82 | 178.70 | 168.27 |
| clk_word[3] | 132.0 MHz | 189.43 | 197.51 | 148.46 | 178.03 |
| clk_sdr | 120.0 MHz | 157.68 | 155.84 | 151.93 | 144.72 |
| qspi_sck | 48.0 MHz | 157.73 | 153.75 | 159.06 | 137.02 |
| run time | | 817 s | 785 s | 794 s | 831 s |

The crossing check failed on seed 2, whose worst clk_pix to unclocked path
ran to the output enable of an I2C pin (`g_i2c_pins[2].u_scl.T`, 6.87 ns),
for which `check_crossings.py` had no budget, so `pnr.sh` stopped before
ecppack on that seed. The I2C lines are timed in whole clk_pix cycles (1.56
us low and 0.94 us high at 400 kHz), so the check now bounds those enables at
one clk_pix period, and a bad-input case for the interface bounds was added
to its test. Rerun on the same four routed reports the check passes on every
seed, and ecppack packed seed 2 by hand from its routed configuration. The
other three seeds packed in the run.

Hold: nextpnr printed no hold violation on any seed. We have not checked hold
with any other tool.

### Utilization (seed 1)

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 40,152 | 83,640 |
| TRELLIS_FF | 48,936 | 83,640 |
| DP16KD (EBR) | 168 | 208 |
| MULT18X18D | 52 | 156 |
| IOLOGIC and SIOLOGIC (I/O-cell flops) | 32 and 59 | 224 and 141 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 4 | 10 |
| TRELLIS_IO | 123 | 365 |

The other seeds differ by at most 150 TRELLIS_COMB. Each channel uses 41 EBR,
the builder 2, the capture FIFO and the prefetch FIFO one each. EBR per die
half, split at column 63 (`scripts/flow/placement.py`):

| Seed | Left | Right | Right-half cap |
|---|---|---|---|
| 1 | 83 | 85 | 90 |
| 2 | 100 | 68 | 90 |
| 3 | 95 | 73 | 90 |
| 4 | 91 | 77 | 90 |

No floorplan constraint is imposed, and the channels do not keep to their
halves: on seed 1 channel 3 put 18 of its 41 EBR on the right.

### Clock crossings

Worst routed delay of each pair over the four seeds, from
`check_crossings.py`:

| Pair | Worst | Bound |
|---|---|---|
| clk_word[c] to clk_pix | 3.95 ns | 7.5 ns |
| clk_pix to clk_word[c] | 4.78 ns | 7.5 ns |
| clk_pix to clk_tx | 1.78 ns | 4.7 ns |
| clk_pix to clk_sdr | 2.11 ns | 8.3 ns |
| clk_sdr to clk_pix | 1.56 ns | 8.3 ns |
| clk_sdr to qspi_sck | 2.36 ns | 8.3 ns |
| qspi_sck to clk_sdr | 1.19 ns | 8.3 ns |
| qspi_sck to clk_pix | 1.36 ns | 9.4 ns |
| clk_pix to qspi_sck | 1.57 ns | 20.8 ns |
| clk_sdr to the SDRAM bus enable pins | 4.65 ns | 8.3 ns |

The SDRAM and QSPI data, command and QSPI enable flops sit in the I/O cells,
which nextpnr does not time to the pad; their budgets are in
`doc/sdram.rst` and `doc/qspi_timing.rst`.

### What the timing took

The first route of the complete design (commit 4e59284 plus the top level of
that afternoon) missed clk_pix at 98.7 MHz. Its critical path ran from a
channel's line index at the die edge straight into sensor control's window
compare in the middle. Four changes followed, each after reading the
failing path:

| Run | Change | clk_pix (seeds) |
|---|---|---|
| 1 | none | 98.67 (1) |
| 2 | two register stages on every channel-to-shared-unit signal | 102.53 (1) |
| 3 | sensor control registers its window compare | 85.01, 99.02 (1, 2); path from the clock monitor's lock into the merge's read side |
| 4 | the merge and statistics take the live flag from a register of their own | 108.89, 102.98, 113.03 (1 to 3); seed 2 failed on the register bus decode, seed 1 on clk_word[3] (129.35 MHz) at the reset fan-out |
| 5 | register bus with one stage each way, and one more synchronizer stage of rst_word for the receiver and the pool | 125.99, 111.77, 105.69, 109.57 (1 to 4) |
| this record | the same RTL in a clean clone | 116.08, 120.37, 115.55, 111.42 |

Runs 1 to 5 were made in the working tree. The critical clk_pix path of seed
1 here is the register read path, from the bus address through the host and
capture register multiplexers into the port's read data register:

```
Info:   clk-to-q  0.40  0.40 Source reg_addr_TRELLIS_FF_Q_2.Q
Info:    routing  2.11  2.50 Net reg_addr[3] (75,3) -> (64,27)
...
Info:      setup  0.00  8.61 Source port_rdata_TRELLIS_FF_Q_26.DI
Info: 1.65 ns logic, 6.96 ns routing
```

## Previous run, commit 5612c01 (before the capture and host units)

Run on 2026-12-21 with `make pnr-seeds` (seeds 1 to 4 side by side) on the
netlist synthesized by `make synth` from commit 5612c01. nextpnr-ecp5 0.11.1,
`--85k --package CABGA756 --speed 8 --placer static`, the committed LPF, no
allow-fail or allow-unconstrained option; ecppack packed every seed.

Every clock met on every seed, including the committed seed 1.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_pix | 105.6 MHz | 130.31 | 132.57 | 137.10 | 139.41 |
| clk_tx | 211.2 MHz | 496.28 | 532.77 | 506.07 | 456.41 |
| clk_word[0] | 132.0 MHz | 203.71 | 203.42 | 197.08 | 207.81 |
| clk_word[1] | 132.0 MHz | 211.24 | 176.71 | 212.99 | 190.66 |
| clk_word[2] | 132.0 MHz | 219.44 | 211.69 | 212.00 | 215.75 |
| clk_word[3] | 132.0 MHz | 193.87 | 214.96 | 193.27 | 205.68 |
| clk_sdr | 120.0 MHz | 1284 | 1412 | 1406 | 1406 |
| run time | | 508 s | 442 s | 539 s | 492 s |

clk_sdr carries only the SDRAM pin clock's ODDRX1F and its reset until the
capture unit is built, and clk_qspi carries no logic yet, so neither figure
says anything about those units.

## Run before that, commit a99a73b

Before the receiver pipelining and the relock change, the same four seeds
met every clock too: clk_pix 132.66 to 144.09 MHz, clk_tx 476.64 to 532.48
MHz, clk_word 153.94 to 216.59 MHz, right half 66 to 85 EBR, crossings at
most 3.97 ns (clk_word to clk_pix) and 1.78 ns (clk_pix to clk_tx). On seed 1
of that run the clk_pix critical path ran from channel 2's exposure-log unit
into channel 0's directory, because Yosys had merged logic that is identical in
the four channels; it met with 26% margin.
