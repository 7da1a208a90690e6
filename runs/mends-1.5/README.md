# Mends of release 1.5: cases and checks before and after

Release 1.5 mends seven faults of the RTL and flow of release 1.4 and main
after it, and two checks that were weaker than the requirements (review rows
R45 to R53). Each mend has a top-level case or a check of the synthesized or
placed design that failed on main at 91799e2 and passes on abf375c. The runs
below were made in worktrees of the branches and of the merged commits on
2026-12-24.

## Top-level cases

| Case | On 91799e2 | On abf375c |
|---|---|---|
| `bad_start` (R45) | fails, 312 errors: `tb error ch0: frame 1 line 40 is blank`, lines 40 to 95 lost on channels 0 and 1, 92 to 95 and 94 to 95 on channels 2 and 3, then frame 2 with the old curves and pair | passes |
| `exposure_lag` (R46) | fails, 679 errors: `tb error ch1: frame 3 starts with T 1920 / 16, the model predicts 1920 / 32` | passes |
| `chan_cut` (R47) | fails, 11 errors: `frame 1 line 76 is not flagged blank and 212 pixels differ from the model`, `frame 1 line 77 is not flagged blank` | passes |
| `reset_blank` (R48) | fails, 8 errors: `line 119 has B = 0 in its start sync and header and end sync before the first live line 0` on every channel, after power-up and after `rst_n` | passes |
| `rst_n_late_swaps` (R49) | fails: `after power-up: LATE_SWAPS[0] reads 1, 0 expected once the default fill is done`, and the same after `rst_n` | passes |

Three intermediate states failed on the way and changed the mends:

- With the cut window of the first tone-map mend, which ended two clk_pix
  after a line's last pixel entered the merge, `chan_cut` failed on
  channel 0: `RESET_CTRL.chan` acted at merged pixel 240 of line 77, and
  line 77 left whole with B = 0. A loss blanks the output from the next line,
  so a reset anywhere in the slot of a read line now cuts it.
- With the first scheduler mend, which stood in for a missing event only
  after the pool had published a slot, `bad_start` failed on channel 3
  (`frame 1 line 94 is blank`): slot `HEIGHT + 2` has a blank trailing half
  line, so nothing was published. The stand-in now rests on the good header
  of the trailing half line, blank or not, and a start that cannot stand in
  holds the step while the channel stays live.
- With the scheduler's count started on line `HEIGHT` after `rst_sys` (the
  first mend of R49), `make host-wide` failed in `capture_wide` and
  `gtable_wide` on dadc1c0 with `tb error ch2: frame 0 line 0 is blank` and
  `frame 0 line 0 sent twice`: a sensor whose first event came in its
  blanking found the count ahead and the scheduler wrapped through line 0.
  `capture_wide` passed on a copy with the old reset value and the late-swap
  rule of the tone map alone, which is what abf375c has. On the same
  intermediate RTL, `rst_n_late_swaps` with the old tone-map rule failed
  with `after the first live frames: LATE_SWAPS[0] reads 1`.

## Checks of the netlist and the layout

| Check | On 91799e2 | On abf375c |
|---|---|---|
| `check_reset_sync.py` on the synthesized netlist (R50) | fails: 20 of 56 synchronizer stages drive logic, for example `rst_pix` into 142 LUT inputs and 1,738 synchronous resets, `rst_sdr` into 3 LUT inputs and 92 synchronous resets | 48 stages, 0 driving logic |
| `test_floorplan_pipes.py` on the synthesized netlist (R51) | 4 failures, `g_chan[0..3].u_n_pipe` with 60 of 60 cells in a region | 16 crossing pipes, 0 failures |
| `check_crossings.py`, clk_pix to the falling clk_tx edge (R52) | no such pair: the phase was sampled on the rising edge, a zero-cycle hold path that no check measured | bounded by 2.3 ns on every seed (`runs/pnr/`); a planted report at 2.6 ns and one without the pair fail |
| `check_pll.py --expect` on `rtl/clock_gen.sv` (R53) | not run on the design; a copy with PLL B's CLKOS at CPHASE 4, FPHASE 0 passed `make pll-check` | passes; the moved copy fails with `clk_sdr_shift: phase 0.0 deg, expected 171 deg` |

The first layout of the falling-edge sample (seed 1 of aeabda5) failed its
bound: nextpnr placed channel 0's falling-edge flop 29 columns away, the
crossing took 2.556 ns against 2.3 ns and clk_tx reached 160.88 MHz. The
sample now passes through one more rising-edge flop with no other load, and
seeds 1 to 3 of d01d971 met every clock (seed 1 with 0.24 ns of the half
period left). The netlist cell probe of `make netlist-smoke` then stopped on
dadc1c0 at the new cell mode (`TRELLIS_FF CLKMUX="INV"` with no reset), which
the probe now runs.
