# Units out of context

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
record).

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
