# Units out of context

## Release 1.7 (RTL of 1e2b652)

Run on 2026-12-24 with `make ooc` at nice 5 in a worktree of commit 1e2b652,
beside place and route, the full-size capture and the netlist run. Every
unit is a third above its clock. Only `sensor_rx` changed: taking E and V
from a good start sync only costs 8 LUTs, and it reaches 210.97 MHz against
176.03 (216.64 on 8b76ed8). Every other unit gave the figures of 8b76ed8 to
the last digit.

| Unit | TRELLIS_COMB | EBR | Multipliers | Clocks (target) |
|---|---|---|---|---|
| tone_map | 2,835 | 20 | 11 | clk_pix 178.92 MHz (140.02) |
| align_merge | 2,820 | 18 | 1 | clk_pix 155.98 (140.02), clk_word 224.16 (176.03) |
| sensor_rx | 1,095 | 0 | 0 | clk_word 210.97 (176.03) |
| tile_stats | 1,381 | 4 | 0 | clk_pix 172.56 (140.02) |
| curve_builder | 2,520 | 2 | 4 | clk_pix 168.27 (140.02) |
| lvds_tx | 173 | 0 | 0 | clk_pix 189.36 (140.02), clk_tx 550.66 (282.01) |
| capture_sdram | 2,343 | 1 | 0 | clk_pix 158.20 (140.02), clk_sdr 174.46 (160.00) |
| qspi_port | 268 | 1 | 0 | clk_pix 352.11 (140.02), clk_sdr 193.84 (160.00), qspi_sck 166.31 (64.00) |
| host_regs | 831 | 0 | 0 | clk_pix 149.77 (140.02) |
| sensor_ctrl | 1,028 | 0 | 0 | clk_pix 188.08 (140.02) |
| clk_monitor | 97 | 0 | 0 | clk_pix 221.19 (140.02), clk_word 742.39 (176.03) |

The host line is 2,515 against the customer's 1,800, as on 8b76ed8.

## Release 1.6 (commit 8b76ed8, RTL of ada78b8)

Run on 2026-12-24 with `make ooc` at nice 2 in a worktree of commit 8b76ed8,
beside the full-size simulations, the full-size capture and the netlist and
coverage runs. Every unit is a third above its clock. Only `align_merge`
changed: without the trailing-header crossing and the held step it has 27
LUTs fewer and reaches 155.98 MHz against 140.02 (142.84 on abf375c).
Every other unit gave the figures of abf375c to the last digit except
`tone_map`, whose late-swap rule changed order only (166.42 MHz on abf375c).

| Unit | TRELLIS_COMB | EBR | Multipliers | Clocks (target) |
|---|---|---|---|---|
| tone_map | 2,835 | 20 | 11 | clk_pix 178.92 MHz (140.02) |
| align_merge | 2,820 | 18 | 1 | clk_pix 155.98 (140.02), clk_word 224.16 (176.03) |
| sensor_rx | 1,087 | 0 | 0 | clk_word 216.64 (176.03) |
| tile_stats | 1,381 | 4 | 0 | clk_pix 172.56 (140.02) |
| curve_builder | 2,520 | 2 | 4 | clk_pix 168.27 (140.02) |
| lvds_tx | 173 | 0 | 0 | clk_pix 189.36 (140.02), clk_tx 550.66 (282.01) |
| capture_sdram | 2,343 | 1 | 0 | clk_pix 158.20 (140.02), clk_sdr 174.46 (160.00) |
| qspi_port | 268 | 1 | 0 | clk_pix 352.11 (140.02), clk_sdr 193.84 (160.00), qspi_sck 166.31 (64.00) |
| host_regs | 831 | 0 | 0 | clk_pix 149.77 (140.02) |
| sensor_ctrl | 1,028 | 0 | 0 | clk_pix 188.08 (140.02) |
| clk_monitor | 97 | 0 | 0 | clk_pix 221.19 (140.02), clk_word 742.39 (176.03) |

The host line is 2,515 against the customer's 1,800, as on abf375c. The
merge with ghost rejection is 2,820 against the 2,912 that a tenth over
release 1.0's 2,648 allows.

## Release 1.5 (commit abf375c)

Run on 2026-12-24 with `make ooc` at nice 5 in a worktree of commit abf375c,
beside place and route, the full-size runs and the coverage run. Every unit
is a third above its clock. `align_merge` has the least margin, 142.84 MHz
against 140.02 (153.37 on 6e5dbc0), after the cut line and the trailing-header
event of the scheduler were added. `sensor_ctrl` gained 2 LUTs with the pair
that follows a started one in the same blanking.

| Unit | TRELLIS_COMB | EBR | Multipliers | Clocks (target) |
|---|---|---|---|---|
| tone_map | 2,835 | 20 | 11 | clk_pix 166.42 MHz (140.02) |
| align_merge | 2,847 | 18 | 1 | clk_pix 142.84 (140.02), clk_word 217.44 (176.03) |
| sensor_rx | 1,087 | 0 | 0 | clk_word 216.64 (176.03) |
| tile_stats | 1,381 | 4 | 0 | clk_pix 172.56 (140.02) |
| curve_builder | 2,520 | 2 | 4 | clk_pix 168.27 (140.02) |
| lvds_tx | 173 | 0 | 0 | clk_pix 189.36 (140.02), clk_tx 550.66 (282.01) |
| capture_sdram | 2,343 | 1 | 0 | clk_pix 158.20 (140.02), clk_sdr 174.46 (160.00) |
| qspi_port | 268 | 1 | 0 | clk_pix 352.11 (140.02), clk_sdr 193.84 (160.00), qspi_sck 166.31 (64.00) |
| host_regs | 831 | 0 | 0 | clk_pix 149.77 (140.02) |
| sensor_ctrl | 1,028 | 0 | 0 | clk_pix 188.08 (140.02) |
| clk_monitor | 97 | 0 | 0 | clk_pix 221.19 (140.02), clk_word 742.39 (176.03) |

The host line (host registers, sensor control, four clock monitors and the
QSPI port as counted since release 1.0) is 831 + 1,028 + 4 x 97 + 268 = 2,515
against the customer's 1,800. The merge with ghost rejection is 2,847 against
the 2,912 that a tenth over release 1.0's 2,648 allows.

## Host line, second reduction (commits a0624a1 to e6da124)

Run on 2026-12-23 with `scripts/flow/ooc.sh OUT UNIT` for the four units of
the host line (the commands of `make ooc`), in a worktree of commit e6da124,
beside other simulations. The figures of 6e5dbc0 are those of its run below,
which the same commands gave again to the last digit on 6213da5, whose RTL is
that of 6e5dbc0.

Before any change we measured where the LUTs of the line went on 6e5dbc0, with
Yosys `synth_ecp5 -nowidelut` as in `ooc.sh`, in two ways: by removing one part
from a copy of a unit and synthesizing it again, and by sharing each LUT4 (a
CCU2C counts two) among the flops and outputs that it feeds. Each
`i2c_master` was also synthesized with its hierarchy kept.

| Part on 6e5dbc0 | LUTs | How measured |
|---|---|---|
| host_regs read select (`reg_rdata`) | 611 | shared by what it feeds |
| of which the 24 counter words and 4 ghost counts | 428 LUT4 | removed (339 and 89) |
| host_regs `G_ADDR` and `N_ADDR` counters with load, increment and channel select | 293 | shared by what it feeds |
| host_regs whole-load flags and complete (`n_whole`, `n_loading`, `n_complete`) | 76 | shared by what it feeds |
| sensor_ctrl choice of each write's register and value per channel, and `send_short` | 397 LUT4 | removed |
| four `i2c_master` | 492 | hierarchy kept: 111 LUT4 and 6 CCU2C each |
| of which each master's 40-bit shift register with its load select | 44 | shared by what it feeds |
| qspi_port | 268 | TRELLIS_COMB out of context |
| four clk_monitor | 404 | TRELLIS_COMB out of context, 63 LUT4 and 14 CCU2C each |

The host registers spent most on reading the counters and on eight 10-bit
table pointers kept in flops, each with its own load, increment and compares.
Sensor control spent most on choosing, per channel, which register and value
a write loads, and on the shift register that each master loads from that
choice.

### Changes

| Commit | Change | Unit | TRELLIS_COMB before | after |
|---|---|---|---|---|
| a0624a1 | `G_ADDR` and `N_ADDR` of all channels in one 8 x 10 distributed RAM with one increment and one compare for the addressed channel, and the counters read by channel first and ORed in after the other registers | host_regs | 1,157 (6e5dbc0) | 866 |
| c679ab2 | one shared start path for the four masters, one channel per cycle, loaded from registered selects, with `EXP_MANUAL`, the builder's pairs and the kept short times in distributed RAM, and in each master a copy of its write whose bits one-hot step, bit and byte rings pick | sensor_ctrl | 1,313 (6e5dbc0) | 1,027 |
| 554191d | refused bit and whole-load flags of each channel moved into the table-state RAM | host_regs | 866 | 831 |
| 2a367e0 | the clk_word counter counts in Gray code itself | clk_monitor | 101 (6e5dbc0) | 97 |
| 82accd0 | no pair or short-write grant in a cycle with a register write or a builder pair | sensor_ctrl | 1,027 | 1,026 |

```
host_regs: utilization
  TRELLIS_COMB        831 / 83640
  TRELLIS_FF          504 / 83640
  TRELLIS_RAMW          9 / 10455
clocks
  clk_pix                                    149.77 MHz  (target 140.02)  met
sensor_ctrl: utilization
  TRELLIS_COMB       1026 / 83640
  TRELLIS_FF          532 / 83640
  TRELLIS_RAMW         28 / 10455
clocks
  clk_pix                                    181.46 MHz  (target 140.02)  met
clk_monitor: utilization
  TRELLIS_COMB         97 / 83640
  TRELLIS_FF           76 / 83640
clocks
  clk_pix                                    221.19 MHz  (target 140.02)  met
  clk_word                                   742.39 MHz  (target 176.03)  met
```

| Unit | Copies | TRELLIS_COMB 6e5dbc0 | TRELLIS_COMB e6da124 | TRELLIS_FF 6e5dbc0, e6da124 | Clock | Fmax 6e5dbc0 | Fmax e6da124 | Constraint |
|---|---|---|---|---|---|---|---|---|
| qspi_port | 1 | 268 | 268 | 390, 390 | qspi_sck | 166.31 MHz | 166.31 MHz | 64 |
| qspi_port | | | | | clk_pix | 352.11 MHz | 352.11 MHz | 140 |
| qspi_port | | | | | clk_sdr | 193.84 MHz | 193.84 MHz | 160 |
| host_regs | 1 | 1,157 | 831 | 602, 504 | clk_pix | 183.65 MHz | 149.77 MHz | 140 |
| sensor_ctrl | 1 | 1,313 | 1,026 | 756, 532 | clk_pix | 182.78 MHz | 181.46 MHz | 140 |
| clk_monitor | 4 | 101 | 97 | 79, 76 | clk_pix | 232.67 MHz | 221.19 MHz | 140 |
| clk_monitor | | | | | clk_word | 693.48 MHz | 742.39 MHz | 176 |
| Host line | | 3,142 | 2,513 | | | | | 1,800 |

The host line goes from 3,142 to 2,513 TRELLIS_COMB (20% less) and still
misses the customer's 1,800 by 713. Distributed RAM rises from 13 to 37
TRELLIS_RAMW. The line uses no more EBR than before, the one DP16KD of
`qspi_port`. Every clock of every unit stays a third above its target. The
limiting clk_pix path of host_regs runs from a written flag of the table-state
RAM through the entry select and the increment into the RAM's write data
(2.06 ns logic, 4.62 ns routing). That of sensor_ctrl runs from `I2C_DEV`
through a channel's start request and the grant into the load channel
register (1.76 ns logic, 3.75 ns routing).

### Behaviour

The registers, their bits, reset values and read timing are unchanged, and so
is the I2C sequence of every write. Two things seen at the pins change, both
inside the host page's sensor control. A master now copies its write in the
cycle after its grant, so its bus acts one clk_pix (9.5 ns) later than on
6e5dbc0, while `I2C_STATUS` shows it busy from the same cycle as before. A
pair or short write waits while another channel has the start path, and in a
cycle with a register write or a builder pair, a few cycles at most, so that
the copy holds the values of the grant cycle (host page, Start path, and
Meeting requests). `g_addr` and `n_addr` now come from one register, and so do
`g_data` and `n_data`. The merge writes its tables with them only under `g_we`
and `n_we`.

### What did not pay

The first shared start path was combinational from the requests through the
grant and the pair RAM into the masters' copies, 13 LUT levels, and sensor_ctrl
reached 111.14 MHz at 1,072 TRELLIS_COMB, so the load now runs from registered
selects in the next cycle. Three read-path forms gave more LUT4 than those
committed. A one-hot AND-OR of the counter words with `keep` on the selects
gave 940 and 1,031 against 791 for host_regs on the working tree of a0624a1,
the pixel read-back masked and sign-marked on the write side 811 against 802,
and the I2C read-back masked on the write side 749 against 729 for
sensor_ctrl.

### Why 1,800 is out of reach

A one-hot select maps a counter word to about 0.69 LUT4 per bit, but it has
to come from flops, and host_regs answers in the cycle of `reg_re`, which its
unit bench checks, so the 28 words stay at about 0.86 LUT4 per bit, 430 or so.
The four masters keep about 85 each, since four buses run at once and each
needs its own timing, copy and bit choice. With the four clock monitors at 97
and `qspi_port` at 268 that is about 1,400 before any register file, sequencer
or pair store. Sharing one copy RAM between the masters, with each master's
next bit read ahead in turn, would save about 50 more and was not tried.

### Tests

All on the RTL of e6da124, at nice 10 on three cores, beside other runs at a
load of 10 to 47 on 15 cores. The rx script ran on 2a367e0, whose files under
test are those of e6da124.

| Check | Result | Wall time |
|---|---|---|
| `make lint` | passed | 16 s |
| `tests/unit/host/run.sh` | passed, all 41 planted faults caught | 390 s |
| `tests/unit/rx/run.sh` | 85 passed, 0 failed | 353 s |
| `make top-build` | smoke passed | 381 s |
| `make host-sim-capture host-sim-resets host-sim-ghost host-sim-ghost-resets host-sim-stream` | 21 cases passed, 12 planted faults failed with their expected messages | 2,079 s |
| `make top-sim` | 5 cases passed | 475 s |
| `ooc.sh` for the four units | every clock met | 215 s |

Three planted faults of the host script follow their rewritten lines: the
refused `G_DATA` write now in the busy select and the refusal flag of
host_regs, the pair that wins over a raw write in the two start requests of
sensor_ctrl, and the device byte taken from the input in the byte table of
`i2c_master`. Each is still caught:

```
host: planted fault regs_g_not_refused detected: ERROR 120264.3 ns: unexpected g_we 0x8
host: planted fault sensor_pair_wins detected: ERROR 16166071.3 ns: channel 1 register: 0x00000202, expected 0x00000204
host: planted fault sensor_device_live detected: ERROR 16784675.4 ns: channel 1 device byte on the bus after I2C_DEV changed at START: 0x00000024, expected 0x0000006c
```

Not run: `make test` as a whole, `make mutants`, `top-sim-icarus`,
`top-sim-sync`, the other unit scripts, the whole-design synthesis and place
and route, coverage, the netlist smoke test and the full-size runs.


On 7b572bb, whose `i2c_master` picks the data bit from a flat copy of the
five bytes so that Icarus builds it, `ooc.sh OUT sensor_ctrl` gives 1,026
TRELLIS_COMB again, with clk_pix at 174.67 MHz (target 140.02).

## Run of commit 6e5dbc0 (power-up values on two qspi_port toggles)

Run on 2026-12-22 with `make ooc` in a worktree of commit 6e5dbc0, beside
place and route and full-size simulations. Only `qspi_port.sv` changed
against aedea04. Every unit meets every clock a third above its target. Every
unit but `qspi_port` gives the figures of aedea04 to the last digit.

| Unit | Clock | Fmax 6e5dbc0 | Fmax aedea04 | Constraint | TRELLIS_COMB 6e5dbc0 (aedea04) | TRELLIS_FF 6e5dbc0 |
|---|---|---|---|---|---|---|
| qspi_port | qspi_sck | 166.31 MHz | 165.04 | 64 | 268 (262) | 390 |
| qspi_port | clk_pix | 352.11 MHz | 437.25 | 140 | | |
| qspi_port | clk_sdr | 193.84 MHz | 183.89 | 160 | | |

The port gains 6 TRELLIS_COMB, so the host line (host registers, sensor
control, `qspi_port` and four clock monitors) is 3,142 against the
customer's 1,800, and the sum of the units, each times its copies, is 41,229.
The merge is unchanged at 2,840 TRELLIS_COMB, 18 EBR and 1 multiplier,
153.37 MHz at clk_pix.

```
qspi_port: utilization
  DP16KD                1 / 208
  TRELLIS_COMB        268 / 83640
  TRELLIS_FF          390 / 83640
clocks
  clk_pix                                    352.11 MHz  (target 140.02)  met
  clk_sdr                                    193.84 MHz  (target 160.00)  met
  qspi_sck                                   166.31 MHz  (target 64.00)  met
```

## Run of commit aedea04 (two bounds per code in the ghost test)

Run on 2026-12-22 with `make ooc` in a worktree of commit aedea04, in 672 s
next to other simulations. Only `am_merge.sv` changed against 52e4b2c: each
sign of the difference takes its own bound, `N[zL] + V[zS]` or
`N[zS] + V[zL]`, so the merge forms two 19-bit bounds and makes two compares
where it made one bound, a select and one compare. Every unit meets every
clock a third above its target, and every other unit gives the figures of
52e4b2c below to the last digit.

| Unit | Clock | Fmax aedea04 | Fmax 52e4b2c | Fmax release 1.0 | TRELLIS_COMB aedea04 (52e4b2c, 1.0) | EBR (1.0) | MULT18X18D (1.0) | Bar with ghost rejection |
|---|---|---|---|---|---|---|---|---|
| align_merge | clk_pix | 153.37 MHz | 155.62 | 157.11 | 2,840 (2,786, 2,648) | 18 (17) | 1 (1) | 2,912, 18, 1 |
| align_merge | clk_word | 222.72 MHz | 240.10 | 235.52 | | | | |

The merge stays within the tenth: 2,840 of 2,912 TRELLIS_COMB (7.3% over
release 1.0), 18 of 18 EBR, 1 of 1 MULT18X18D, with 3,952 flops. Its limiting
clk_pix path is still the slot directory's stale compare, 1.83 ns into a
carry chain from `fetch_full`, not the ghost test. The sum of the units, each
times its copies, is 41,223 TRELLIS_COMB.

```
align_merge: utilization
  DP16KD               18 / 208
  MULT18X18D            1 / 156
  TRELLIS_COMB       2840 / 83640
  TRELLIS_FF         3952 / 83640
clocks
  clk_pix                                    153.37 MHz  (target 140.02)  met
  clk_word                                   222.72 MHz  (target 176.03)  met
```

## Run of commit 52e4b2c (release 1.1 RTL, that of 66b6108)

Run on 2026-12-22 with `scripts/flow/ooc.sh OUT UNIT` for each unit, five
units side by side (the commands of `make ooc`: synth_ecp5 -nowidelut,
nextpnr-ecp5 --out-of-context --placer static, seed 1), in a worktree of
commit 52e4b2c. Its RTL is that of 66b6108 and 8d551af: release 1.0 with
ghost rejection in the merge, the N block in host_regs, the capture status
after the SDRAM writes and the forced-refresh rule of the controller. Each
clock is a third above its target. Every unit meets every clock. The
release 1.0 figures are those of the run of 830f7d7 below.

| Unit | Copies | Clock | Fmax 52e4b2c | Fmax release 1.0 | Constraint | TRELLIS_COMB 52e4b2c (1.0) | EBR (1.0) | MULT18X18D (1.0) | Customer's LUTs, RAMs, multipliers |
|---|---|---|---|---|---|---|---|---|---|
| sensor_rx | 4 | clk_word | 216.64 MHz | 216.64 | 176 | 1,087 (1,087) | 0 (0) | 0 (0) | 1,400, 1, 0 |
| align_merge | 4 | clk_pix | 155.62 MHz | 157.11 | 140 | 2,786 (2,648) | 18 (17) | 1 (1) | 2,800, 11, 6 |
| align_merge | | clk_word | 240.10 MHz | 235.52 | 176 | | | | |
| tile_stats | 4 | clk_pix | 172.56 MHz | 172.56 | 140 | 1,381 (1,381) | 4 (4) | 0 (0) | 1,600, 4, 2 |
| curve_builder | 1 | clk_pix | 168.27 MHz | 168.27 | 140 | 2,520 (2,520) | 2 (2) | 4 (4) | 3,000, 2, 6 |
| tone_map | 4 | clk_pix | 182.12 MHz | 182.12 | 140 | 2,827 (2,827) | 20 (20) | 11 (11) | 4,200, 16, 16 |
| lvds_tx | 4 | clk_pix | 195.50 MHz | 195.50 | 140 | 171 (171) | 0 (0) | 0 (0) | 900, 2, 0 |
| lvds_tx | | clk_tx | 648.51 MHz | 648.51 | 282 | | | | |
| capture_sdram | 1 | clk_pix | 158.20 MHz | 182.05 | 140 | 2,343 (2,192) | 1 (1) | 0 (0) | 2,600, 8, 0 |
| capture_sdram | | clk_sdr | 174.46 MHz | 192.16 | 160 | | | | |
| qspi_port | 1 | qspi_sck | 165.04 MHz | 165.04 | 64 | 262 (262) | 1 (1) | 0 (0) | 1,800, 2, 0 for this line and the next three |
| qspi_port | | clk_pix | 437.25 MHz | 437.25 | 140 | | | | |
| qspi_port | | clk_sdr | 183.89 MHz | 183.89 | 160 | | | | |
| host_regs | 1 | clk_pix | 183.65 MHz | 185.46 | 140 | 1,157 (791) | 0 (0) | 0 (0) | |
| sensor_ctrl | 1 | clk_pix | 182.78 MHz | 182.78 | 140 | 1,313 (1,313) | 0 (0) | 0 (0) | |
| clk_monitor | 4 | clk_pix | 232.67 MHz | 232.67 | 140 | 101 (101) | 0 (0) | 0 (0) | |
| clk_monitor | | clk_word | 693.48 MHz | 693.48 | 176 | | | | |

The merge meets the specification's bar of a tenth over release 1.0: 2,786
of 2,912 TRELLIS_COMB (5.2% more), 18 of 18 EBR, 1 of 1 MULT18X18D, and
clk_pix at 155.62 MHz against 140. Its flops rise from 3,754 to 3,932. Its
limiting clk_pix path is still the slot directory's stale compare (2.92 ns
logic, 3.51 ns routing), not the ghost test.

The units whose RTL is unchanged since 830f7d7 give the same figures to the
last digit, as the same netlist on the same seed must. Three units changed:

- host_regs, 791 to 1,157 TRELLIS_COMB: the N block of the ghost rejection
  registers (`N_ADDR` with its load and increment, `N_DATA` routing,
  `N_CTRL`, the 22-bit `GHOST_COUNT` read select, the refusal decode) and,
  since fba372b (1,047), the whole-load rule: two flags per channel (a load
  that started at entry 0, a whole table written) and the compares of each
  channel's `N_ADDR` counter with 1,023 and 0. Its limiting path runs from
  the `N_ADDR` counter (`n_next`) through the write decode to the counter's
  own next value, 1.94 ns logic and 3.50 ns routing.
- capture_sdram, 2,192 to 2,343: the written-word count with its Gray
  crossing and the slot and freeze marks, and the four-word first refill at
  seven postponed refreshes. clk_sdr falls from 192.16 to 174.46 MHz, with
  the path from the refresh debt to the read count (1.82 ns logic, 3.91 ns
  routing); clk_pix falls from 182.05 to 158.20 MHz, with the path from the
  ring's step state to the write FIFO's data input (1.47 ns logic, 4.85 ns
  routing). Both are still a third above their clocks.
- align_merge, as above.

The host line of the customer's table reads 262 + 1,157 + 1,313 + 4 x 101 =
3,136 TRELLIS_COMB against the 1,800 it already missed at 2,770 in release
1.0 (README known issues). The sum of the units with their copies is 41,007
TRELLIS_COMB, against 41,419 placed in the whole design of the same RTL
(`runs/pnr/`, 8d551af).

```
align_merge: utilization
  DP16KD               18 / 208
  MULT18X18D            1 / 156
  TRELLIS_COMB       2786 / 83640
  TRELLIS_FF         3932 / 83640
  TRELLIS_RAMW         15 / 10455
clocks
  clk_pix                                    155.62 MHz  (target 140.02)  met
  clk_word                                   240.10 MHz  (target 176.03)  met
capture_sdram: utilization
  DP16KD                1 / 208
  TRELLIS_COMB       2343 / 83640
  TRELLIS_FF         1443 / 83640
clocks
  clk_pix                                    158.20 MHz  (target 140.02)  met
  clk_sdr                                    174.46 MHz  (target 160.00)  met
host_regs: utilization
  TRELLIS_COMB       1157 / 83640
  TRELLIS_FF          602 / 83640
  TRELLIS_RAMW          5 / 10455
clocks
  clk_pix                                    183.65 MHz  (target 140.02)  met
```

## Ghost rejection, run of commit fba372b against the release RTL (830f7d7)

Run on 2026-12-22 with `scripts/flow/ooc.sh OUT align_merge host_regs` (the
commands of `make ooc`: synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context
--placer static, seed 1, clk_pix at 140 MHz and clk_word at 176 MHz), once on
the release RTL (830f7d7, whose RTL is that of b981104) and once on commit
fba372b, which adds ghost rejection to the merge and the `N` ports to
host_regs. Seeds 2 and 3 ran the same nextpnr command with `--seed` on the
same netlists. The specification's bar for the merge is a tenth over release
1.0: 2,912 TRELLIS_COMB, 18 EBR and 1 MULT18X18D, with clk_pix at 140 MHz.

| Unit | Clock | 830f7d7 | fba372b | Bar |
|---|---|---|---|---|
| align_merge | clk_pix, seed 1 | 157.11 MHz | 155.62 MHz | 140 |
| align_merge | clk_pix, seed 2 | 148.70 MHz | 157.28 MHz | 140 |
| align_merge | clk_pix, seed 3 | 153.52 MHz | 159.21 MHz | 140 |
| align_merge | clk_word, seed 1 | 235.52 MHz | 240.10 MHz | 176 |
| align_merge | TRELLIS_COMB | 2,648 | 2,786 | 2,912 |
| align_merge | TRELLIS_FF | 3,754 | 3,932 | |
| align_merge | EBR (DP16KD) | 17 | 18 | 18 |
| align_merge | MULT18X18D | 1 | 1 | 1 |
| host_regs | clk_pix, seed 1 | 185.46 MHz | 176.15 MHz | 140 |
| host_regs | TRELLIS_COMB | 791 | 1,047 | |
| host_regs | TRELLIS_FF | 527 | 594 | |

The merge meets every bar. The test costs 138 TRELLIS_COMB: the bound sum
and its choice, the 19-bit compare, the step select in the rounding stage, the
22-bit running count and `ghost_count`, and the address select of the `N`
table's port A. Its flops (178 more) are mostly the decision and the
difference carried beside the divider. Neither clock's limit moved into the
new logic. The limiting clk_pix path is still the slot directory's stale
compare, as on the release RTL:

```
fba372b, seed 1: Source u_directory.target_TRELLIS_FF_Q_3.Q -> ... -> u_directory.compare_stale_TRELLIS_FF_Q.DI
                 2.92 ns logic, 3.51 ns routing
Info: Max frequency for clock  'clk_pix': 155.62 MHz (PASS at 140.02 MHz)
```

host_regs grows by 256 TRELLIS_COMB, about 60 per channel: the `N_ADDR`
counter with its load and increment, the 22-bit `GHOST_COUNT` and `N_ADDR`
read selects (a 4:1 select is three LUT4 per bit without wide LUTs), the
refusal decode and the `n_addr` output select. The specification sets no bar
for host_regs alone. With it the host line of the customer's table (qspi_port,
host_regs, sensor_ctrl and four clock monitors) reads 262 + 1,047 + 1,313 +
4 x 101 = 3,026 TRELLIS_COMB against the 1,800 that it already missed at
2,770. Its limiting path is the `G_ADDR` increment, as before.

The whole design went through `make pnr SEED=1` on commit 5eb1194 (RTL of
fba372b) as a check of the budgets, with the release flow and floorplan.
Every clock met, the crossing, floorplan and I/O register checks passed and
ecppack packed the bitstream. nextpnr took 1,264 s on a loaded machine.

| Full design, seed 1 | d6dec6b (release) | 5eb1194 |
|---|---|---|
| clk_pix (105.6 MHz) | 123.79 MHz | 131.08 MHz |
| clk_sdr (120 MHz) | 158.43 MHz | 151.84 MHz |
| clk_word[0] to [3] (132 MHz) | 193.35 to 210.66 MHz | 184.50 to 206.19 MHz |
| EBR on the device | 168 of 208 | 172 of 208 |
| EBR on the right half (cap 90) | 85 | 86 |
| MULT18X18D | 52 | 52 |
| TRELLIS_COMB | 40,223 | 41,075 |

```
EBR used: 172 (left half 86, right half 86, split at column 63)
  channel 0: 42 EBR, 0 left, 42 right
floorplan: 86 EBR on the right half (cap 90); 47 of 87539 constrained cells outside their region, at most 5 tiles; 0 failures
```

The right half holds 86 EBR: 84 in channels 0 and 1 and 2 of the shared
units' 4, where the release's seed 1 placed 3 of them. With 3 or 4 shared
blocks on the right, as on the release's seeds, it would read 87 or 88 as
budgeted, under the cap either way.

The limiting clk_pix path is the host register read path (`reg_addr` to
`port_rdata`, 1.65 ns logic, 5.97 ns routing), the same path as on the
release's seed 1.

Not run: seeds 2 to 4 of the whole design, and the release's netlist
simulation and four-state runs with the change.

## Run of commit 830f7d7 (release RTL)

Run on 2026-12-21 with `scripts/flow/ooc.sh` (the commands of `make ooc`:
synth_ecp5 -nowidelut, nextpnr-ecp5 --out-of-context --placer static, seed 1)
in a worktree of commit 830f7d7, whose RTL is that of the release; later
commits change tests, documents and flow scripts only. Each clock is a third
above its target. Every unit meets every clock. Since e86a41b the receiver
gained the frame-start move and the count clear, host_regs the RX_MOVES
register, i2c_master its longer STOP and filter, and the SDRAM controller the
close and refresh in a reset.

| Unit | Copies | Clock | Fmax | Constraint | TRELLIS_COMB | EBR | MULT18X18D | Customer's LUTs, RAMs, multipliers |
|---|---|---|---|---|---|---|---|---|
| sensor_rx | 4 | clk_word | 216.64 MHz | 176 | 1,087 | 0 | 0 | 1,400, 1, 0 |
| align_merge | 4 | clk_pix | 157.11 MHz | 140 | 2,648 | 17 | 1 | 2,800, 11, 6 |
| align_merge | | clk_word | 235.52 MHz | 176 | | | | |
| tile_stats | 4 | clk_pix | 172.56 MHz | 140 | 1,381 | 4 | 0 | 1,600, 4, 2 |
| curve_builder | 1 | clk_pix | 168.27 MHz | 140 | 2,520 | 2 | 4 | 3,000, 2, 6 |
| tone_map | 4 | clk_pix | 182.12 MHz | 140 | 2,827 | 20 | 11 | 4,200, 16, 16 |
| lvds_tx | 4 | clk_pix | 195.50 MHz | 140 | 171 | 0 | 0 | 900, 2, 0 |
| lvds_tx | | clk_tx | 648.51 MHz | 282 | | | | |
| capture_sdram | 1 | clk_pix | 182.05 MHz | 140 | 2,192 | 1 | 0 | 2,600, 8, 0 |
| capture_sdram | | clk_sdr | 192.16 MHz | 160 | | | | |
| qspi_port | 1 | qspi_sck | 165.04 MHz | 64 | 262 | 1 | 0 | 1,800, 2, 0 for this line and the next three |
| qspi_port | | clk_pix | 437.25 MHz | 140 | | | | |
| qspi_port | | clk_sdr | 183.89 MHz | 160 | | | | |
| host_regs | 1 | clk_pix | 185.46 MHz | 140 | 791 | 0 | 0 | |
| sensor_ctrl | 1 | clk_pix | 182.78 MHz | 140 | 1,313 | 0 | 0 | |
| clk_monitor | 4 | clk_pix | 232.67 MHz | 140 | 101 | 0 | 0 | |
| clk_monitor | | clk_word | 693.48 MHz | 176 | | | | |

TRELLIS_COMB counts LUT4s and the two LUTs of each carry cell. host_regs also
uses 5 TRELLIS_RAMW and sensor_ctrl 8, tile_stats 8 (distributed RAM). The
host line is 262 + 791 + 1,313 + 4 x 101 = 2,770 TRELLIS_COMB against the
customer's 1,800 (2,717 on e86a41b; RX_MOVES and its read multiplexer account
for most of the 53 more). The reasons for the differences from the
customer's table are in the release record, `runs/pnr/`.

```
sensor_rx: utilization
  TRELLIS_COMB       1087 / 83640
  TRELLIS_FF          936 / 83640
clocks
  clk_word                                   216.64 MHz  (target 176.03)  met
capture_sdram: utilization
  DP16KD                1 / 208
  TRELLIS_COMB       2192 / 83640
  TRELLIS_FF         1348 / 83640
clocks
  clk_pix                                    182.05 MHz  (target 140.02)  met
  clk_sdr                                    192.16 MHz  (target 160.00)  met
```

## Run of commit e86a41b

Run on 2026-12-21 with `make ooc` (`scripts/flow/ooc.sh`, synth_ecp5
-nowidelut, nextpnr-ecp5 --out-of-context --placer static, seed 1) at commit
e86a41b. clk_monitor was added to the script after that commit and run on its
own with the same commands (`scripts/flow/ooc.sh OUT clk_monitor`, no RTL
change). Each clock is a third above its target (clk_pix 140, clk_word 176,
clk_tx 282, clk_sdr 160, qspi_sck 64 MHz). Every unit meets every clock.

| Unit | Clock | Fmax | Constraint | TRELLIS_COMB | EBR | MULT18X18D | Customer's LUTs |
|---|---|---|---|---|---|---|---|
| tone_map | clk_pix | 182.12 MHz | 140 | 2,827 | 20 | 11 | 4,200 |
| align_merge | clk_pix | 151.81 MHz | 140 | 2,633 | 17 | 1 | 2,800 |
| align_merge | clk_word | 250.82 MHz | 176 | | | | |
| sensor_rx | clk_word | 228.89 MHz | 176 | 976 | 0 | 0 | 1,400 |
| tile_stats | clk_pix | 172.56 MHz | 140 | 1,381 | 4 | 0 | 1,600 |
| curve_builder | clk_pix | 168.27 MHz | 140 | 2,520 | 2 | 4 | 3,000 |
| lvds_tx | clk_pix | 195.50 MHz | 140 | 171 | 0 | 0 | 900 |
| lvds_tx | clk_tx | 648.51 MHz | 282 | | | | |
| capture_sdram | clk_pix | 170.10 MHz | 140 | 2,203 | 1 | 0 | 2,600 |
| capture_sdram | clk_sdr | 181.65 MHz | 160 | | | | |
| qspi_port | qspi_sck | 165.04 MHz | 64 | 262 | 1 | 0 | see below |
| qspi_port | clk_pix | 437.25 MHz | 140 | | | | |
| qspi_port | clk_sdr | 183.89 MHz | 160 | | | | |
| host_regs | clk_pix | 191.28 MHz | 140 | 735 | 0 | 0 | see below |
| sensor_ctrl | clk_pix | 193.72 MHz | 140 | 1,316 | 0 | 0 | see below |
| clk_monitor (one of four) | clk_pix | 232.67 MHz | 140 | 101 | 0 | 0 | see below |
| clk_monitor | clk_word | 693.48 MHz | 176 | | | | |

```
capture_sdram: clk_pix 170.10 MHz (target 140.02) met, clk_sdr 181.65 MHz (target 160.00) met
curve_builder: clk_pix 168.27 MHz (target 140.02) met
```

The customer's line "host registers, sensor control, clock monitors" has
1,800 LUTs. qspi_port, host_regs, sensor_ctrl and four clock monitors use
262 + 735 + 1,316 + 4 x 101 = 2,717 TRELLIS_COMB, which misses it. Before the
changes of commit 64d8267 the same units used 3,188 (262 + 847 + 1,415 +
4 x 166, commit 41bc690). Of what is left, about 500 are the four I2C
masters, about 366 the per-channel selection of each write's register and
value, and about 306 the read multiplexer of the 20 counters in host_regs
(Yosys statistics of the units, working tree of 64d8267). The four masters
cannot share one engine in time, because at the short geometry's divider of
8 every master steps on every cycle.

The builder went from 3,161 to 2,520 TRELLIS_COMB and from 140.45 MHz to
168.27 MHz in commit 2e871cd. Seeds 2 and 3, run on that working tree with
the same nextpnr command, gave 169.98 and 172.71 MHz (before: 143.84 and
142.92 MHz). Its critical paths are now the multiplier paths and the first
stage of the curve pipe.

## capture_sdram after the command-choice rework (working tree after 41bc690)

Run on 2026-12-21 on the working tree after commit 41bc690, with the commands
of `scripts/flow/ooc.sh` (seed 1 by the script itself, seeds 2 and 3 by the
same commands with `--seed`). Before is `sdram_ctrl.sv` and `cap_fifo.sv` of
commit 41bc690, after is the reworked pair. Nothing else in the unit changed.

| capture_sdram | Seed 1 | Seed 2 | Seed 3 | Constraint |
|---|---|---|---|---|
| clk_sdr before | **145.77 MHz, missed** | **156.10 MHz, missed** | **153.35 MHz, missed** | 160 |
| clk_sdr after | 172.92 MHz | 166.94 MHz | 180.73 MHz | 160 |
| clk_pix before | 158.23 MHz | 157.75 MHz | 156.99 MHz | 140 |
| clk_pix after | 169.75 MHz | 161.86 MHz | 158.43 MHz | 140 |

TRELLIS_COMB went from 2,277 to 2,191 and TRELLIS_FF from 1,353 to 1,346
(seed 1). `sdram_ctrl` alone at 160 MHz went from 158.23, 163.48 and
172.12 MHz to 178.54, 183.12 and 192.42 MHz on seeds 1 to 3.

The three seeds failed on three different paths, all seven LUTs deep inside
the controller: from the request and guard flags through the command choice
into the issued command or the pin stage, and from the open rows through the
row compare into the stream's hit flag. The logic was deep because the
choice decoded the issued command again for the bank state, kept the request,
`ready` and `reading` apart from the bank permissions, and compared each
target's row against both the open row and the row of an ACTIVE just issued.

```
before, seed 1: Source u_sdram.head_valid_TRELLIS_FF_Q.Q -> u_sdram.issued_command_TRELLIS_FF_Q.DI
                1.65 ns logic, 5.20 ns routing
before, seed 3: Source u_sdram.bank_row_TRELLIS_FF_Q_24.Q -> u_sdram.stream_hit_TRELLIS_FF_Q.DI
                1.65 ns logic, 4.87 ns routing
after, seed 1:  Source u_fifo.write_seen_held_TRELLIS_FF_Q_1.Q -> u_fifo.empty_TRELLIS_FF_Q.DI
                1.82 ns logic, 3.96 ns routing
after, seed 2:  Source u_sdram.head_entry_TRELLIS_FF_Q_39.Q -> u_sdram.ahead_hit_TRELLIS_FF_Q.LSR
                1.58 ns logic, 4.41 ns routing
Info: Max frequency for clock 'clk_sdr': 172.92 MHz (PASS at 160.00 MHz)
```

The fix registers one flag per request that already includes `ready` and
`!reading`, and folds that flag into each target's permissions, one for the
READ or WRITE on a hit and one for the PRECHARGE or ACTIVE on a miss. The
choice registers one-hot copies of the command it issues (ACTIVE and
PRECHARGE per bank, AUTO REFRESH, MODE REGISTER SET, TERMINATE) for the bank
state, and the row compare ignores an ACTIVE of the cycle before, which is
safe because that bank has no permission in the next cycle. The controller
issues the same commands cycle for cycle as before, which a lockstep
comparison of 2.4 million random cycles showed (SDRAM controller
specification, Results), so no latency changed.

With the choice at six LUTs, a first version reached 164.58, 174.86 and
168.15 MHz, and a later edit that only passed two arrays to a function as
arguments gave 159.31 MHz on seed 1. The limit there was the capture FIFO's
read side, where `read` from the controller's `wr_ready` fed an adder and
then the subtraction of the fill count, two carry chains in series. Both
outcomes of each count are now formed from flops and `read` or `retire` only
selects, and the empty flag is registered the same way. The next limit was
the next stream address, `stream_addr + stream_length`, which is now one
increment of `stream_addr[23:6]`. The remaining paths are the row compare
into a hit flag's synchronous reset (five LUTs) and the FIFO's empty flag.

The sdram and capture unit scripts give the same figures as before and
`make host-sim` passes. The refresh interval then changed from 937 to 936
cycles (review row R32), after these runs.

Not run: the full design with this controller. No other unit contains it.

## Run of commit a1f5fa7

Run on 2026-12-21 with `scripts/flow/ooc.sh` (`make ooc`) at commit a1f5fa7,
every unit of the design, with the project's recipe: `synth_ecp5 -nowidelut`
(and `setattr -unset syn_useioff`, because I/O-cell flops cannot be placed
without pads), then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --seed 1`, each clock constrained a third
above its target (clk_pix 140 MHz, clk_word 176 MHz, clk_tx 282 MHz, clk_sdr
160 MHz, qspi_sck 64 MHz). The script exited 1 because capture_sdram missed
clk_sdr.

| Unit | Clock | Fmax | Constraint | TRELLIS_COMB | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| tone_map | clk_pix | 182.12 MHz | 140 | 2,827 | 20 | 11 |
| align_merge | clk_pix | 151.81 MHz | 140 | 2,633 | 17 | 1 |
| align_merge | clk_word | 250.82 MHz | 176 | | | |
| sensor_rx | clk_word | 228.89 MHz | 176 | 976 | 0 | 0 |
| tile_stats | clk_pix | 172.56 MHz | 140 | 1,381 | 4 | 0 |
| curve_builder | clk_pix | 140.45 MHz | 140 | 3,161 | 2 | 4 |
| lvds_tx | clk_pix | 195.50 MHz | 140 | 171 | 0 | 0 |
| lvds_tx | clk_tx | 648.51 MHz | 282 | | | |
| capture_sdram | clk_pix | 150.83 MHz | 140 | 2,261 | 1 | 0 |
| capture_sdram | clk_sdr | **153.87 MHz, missed** | 160 | | | |
| qspi_port | qspi_sck | 149.66 MHz | 64 | 294 | 1 | 0 |
| qspi_port | clk_pix | 408.00 MHz | 140 | | | |
| qspi_port | clk_sdr | 184.37 MHz | 160 | | | |
| host_regs | clk_pix | 201.25 MHz | 140 | 847 | 0 | 0 |
| sensor_ctrl | clk_pix | 162.60 MHz | 140 | 1,415 | 0 | 0 |

Every unit but capture_sdram meets its constraint; curve_builder has 0.3%
margin after the exposure control was added. The capture unit's clk_sdr path
runs inside the SDRAM controller's command choice, nine LUT levels from the
issued command through the precharge and activate permissions into the
stream's precharge flag:

```
Source u_sdram.issued_command -> act_mask -> rw_next -> pre_next -> pre_ok_next -> ... -> stream_pre_ok.DI
6.50 ns
```

Three attempts on that path have not met 160 MHz on every seed: the first
controller reached 153.2 MHz alone; registering the request choice gave 162.4
to 168.0 MHz alone but 156.0 MHz inside capture_sdram; the same with the
refill flags fixed gave 160.7, 155.3 and 163.5 MHz on seeds 1 to 3 alone and
162.65 MHz inside capture_sdram on seed 1. The committed version measures
153.87 MHz here. In the full design clk_sdr meets 120 MHz (place-and-route
record). The fourth attempt, recorded above, meets 160 MHz on seeds 1 to 3.

## Earlier run (commit ed8ad10)

Run on 2026-12-21 with `make ooc` (`scripts/flow/ooc.sh`) at commit ed8ad10,
with the project's recipe: `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --seed 1`, each clock
constrained a third above its target (clk_pix 140 MHz, clk_word 176 MHz,
clk_tx 282 MHz).

| Unit | Clock | Fmax | Constraint | LUT4 + carry (TRELLIS_COMB) | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| tone_map | clk_pix | 170.79 MHz | 140 | 2,816 | 20 | 11 |
| align_merge | clk_pix | 150.33 MHz | 140 | 2,442 | 17 | 1 |
| align_merge | clk_word | 240.04 MHz | 176 | | | |
| sensor_rx | clk_word | 228.89 MHz | 176 | 976 | 0 | 0 |
| tile_stats | clk_pix | 172.56 MHz | 140 | 1,381 | 4 | 0 |
| curve_builder | clk_pix | 158.10 MHz | 140 | 1,946 | 1 | 4 |
| lvds_tx | clk_pix | 195.50 MHz | 140 | 171 | 0 | 0 |
| lvds_tx | clk_tx | 648.51 MHz | 282 | | | |

Every unit meets its constraint. After the relock change of commit 5612c01,
which registers the scheduler's start decision a clock ahead, the same recipe
gave align_merge 156.10 MHz on clk_pix and 233.81 MHz on clk_word, with 2,511
LUT4 and 3,611 flip-flops. Before the receiver was pipelined, sensor_rx
reached 174.25 MHz on seed 1 and missed 176 MHz; its limiting path was the
flywheel's anchor compare, six LUT levels into a clock enable:

```
Source phase_TRELLIS_FF_Q_2.Q -> slot_strobe_LUT4_Z -> anchor_pending_LUT4_C_Z_LUT4_D -> ... -> framing_LUT4_C_Z_LUT4_D -> aligned_pos_TRELLIS_FF_Q_2.CE
1.48 ns logic, 4.26 ns routing
```

Registering the slot strobe, the anchor compare and the position decodes a
cycle ahead and adding a stage to the skew judgement gave 228.9, 229.5 and
229.8 MHz on seeds 1 to 3, with the receiver's outputs unchanged cycle for
cycle against the old version in a lockstep comparison.

The tone map's critical path is a register to MULT18X18D to register hop
(3.46 ns logic, 2.2 to 2.5 ns routing); going further would need the
multiplier's internal registers, which Yosys does not infer.
