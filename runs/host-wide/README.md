# Host cases at full line length

The host cases `capture`, `gtable` and `resets` also run at the wide geometry
(2048 x 96 active, 2,200 clocks by 120 lines), which has the full line length
and so the full write rate into the capture FIFO and SDRAM, on frames short
enough to simulate in minutes. `resets_wide` uses the `lock4` vectors
(channel 1 at k = 4), the only lock case that the vector writer offers at this
geometry.

```sh
make host-wide      # tb/run_top.sh capture_wide gtable_wide resets_wide
```

## Release 1.7, commit 5752270

Run on 2026-12-24 with `make host-wide` and `make rst-n-10ms` in a worktree
of commit 5752270 (RTL of 1e2b652), beside the full-size runs, the coverage
run and a CI run. All three host cases passed with the figures of 8b76ed8,
and `LATE_SWAPS` was 0 on every channel at the end of each.

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 1,327 s | both captures froze 8.0 clk_pix after their frame start; 294,997 SDRAM words written, no model error; 480 lines compared per channel, latency 13,359.3 to 13,364.5 clk_pix |
| `gtable_wide` | 765 s | every frame bit-exact, no model error |
| `resets_wide` | 598 s | channel 1 live again 1,454.1 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

`make rst-n-10ms` passed in 264 s: all 19,195 ID reads in the reset returned
0, the first read to return the ID started 49.3 ns after the release, and the
SDRAM model flagged nothing (refresh debt at most 0, margin 8 of 8).

## Release 1.6, commit 8b76ed8

Run on 2026-12-24 with `make host-wide` and `make rst-n-10ms` in a worktree
of commit 8b76ed8, beside the full-size runs, the coverage run and a CI run.
All three host cases passed with the figures of abf375c, and the host bench
now requires `LATE_SWAPS` 0 on every channel, which each case read at the
end of its run.

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 1,339 s | both captures froze 8.0 clk_pix after their frame start; 294,997 SDRAM words written, no model error; 480 lines compared per channel, latency 13,359.3 to 13,364.5 clk_pix |
| `gtable_wide` | 593 s | every frame bit-exact, no model error |
| `resets_wide` | 414 s | channel 1 live again 1,454.1 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

`make rst-n-10ms` passed in 334 s: all 19,195 ID reads in the reset returned
0, the first read to return the ID started 49.3 ns after the release, and the
SDRAM model flagged nothing (refresh debt at most 0, margin 8 of 8).

## Release 1.5, commit abf375c

Run on 2026-12-24 with `make host-wide` and `make rst-n-10ms` in a worktree
of commit abf375c, beside place and route, the full-size runs and the
coverage run. All three host cases passed. On dadc1c0, whose scheduler
started its line count on line `HEIGHT` after `rst_sys`, `capture_wide` and
`gtable_wide` had failed with `tb error ch2: frame 0 line 0 is blank` and
`frame 0 line 0 sent twice` (`runs/mends-1.5/`).

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 1,223 s | both captures froze 8.0 clk_pix after their frame start; 294,997 SDRAM words written, no model error; 480 lines compared per channel, latency 13,359.3 to 13,364.5 clk_pix |
| `gtable_wide` | 495 s | every frame bit-exact, no model error |
| `resets_wide` | 455 s | channel 1 live again 1,454.1 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

`make rst-n-10ms` passed in 374 s: all 19,195 ID reads in the reset returned
0, the first read to return the ID started 49.3 ns after the release, and the
SDRAM model flagged nothing (refresh debt at most 0, margin 8 of 8).

## Commit 6e5dbc0

Run on 2026-12-23 with `make host-wide` in a worktree of commit 6e5dbc0 (the
RTL of aedea04 with power-up values on two `qspi_port` toggles), beside the
capture, coverage and netlist runs and place and route. All three passed, in
58 min 34 s, with the figures of aedea04:

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 2,159 s | both captures froze 8.0 clk_pix after their frame start; 294,997 SDRAM words written, no model error |
| `gtable_wide` | 660 s | every frame bit-exact, no model error |
| `resets_wide` | 695 s | channel 1 live again 1,454.2 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

`make rst-n-10ms` passed on the same commit in 1,149 s: every ID read in the
reset (19,195) returned 0, the first read to return the ID started 49.3 ns
after the release, and the SDRAM model flagged nothing.

## Release 1.2, commit aedea04

Run on 2026-12-22 with `make host-wide` in a worktree of commit aedea04 (the
two-bound ghost test), beside the full-size runs at a load of about 12 on 15
cores, so each case took two to three times as long as on 52e4b2c. All three
passed, in 70 min 18 s, with the figures of release 1.1:

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 2,659 s | both captures froze 8.0 clk_pix after their frame start; the second capture's trigger frame (98,304 words) read back over QSPI bit-exact in 16.4 ms; 294,997 SDRAM words written, no model error |
| `gtable_wide` | 787 s | every frame bit-exact, no model error |
| `resets_wide` | 771 s | channel 1 live again 1,454.2 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

`make rst-n-10ms` (the board reset case with `rst_n` held 10 ms, short
frames) passed on the same commit in 1,208 s: every ID read in the reset
(19,195) returned 0, the first read to return the ID started 49.3 ns after
the release, and the SDRAM model flagged nothing.

## Release 1.1, commit 52e4b2c

Run on 2026-12-22 in a worktree of commit 52e4b2c (RTL of 66b6108, with
ghost rejection on and the capture status after the writes) in Verilator
5.046, next to the full-size runs. All three passed, in 29 min 7 s.

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 1,016 s | both captures froze 8.0 clk_pix after their frame start (5.0 in release 1.0, since the frozen state now waits for the written-word count); the second capture's trigger frame (98,304 words) read back over QSPI bit-exact in 16.4 ms; 294,997 SDRAM words written, no model error |
| `gtable_wide` | 373 s | channel 2's g table loaded during live video and swapped; every frame bit-exact |
| `resets_wide` | 358 s | the SDRAM reset landed in a write burst; channel 1 live again 1,454.2 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

```
[3100412000] host: first capture froze 8.0 clk_pix after scheduler frame start 2 (trigger in 1, 0 post frames)
[27182402000] host: second capture slot 0 holds sensor frame 2 of channel 0 bit-exact (98304 words, 16433.7 us)
tb_top: latency 13359.8 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS capture_wide
```

`make rst-n-10ms` (the board reset case with `rst_n` held 10 ms, short
frames) passed on the same commit in 472 s. Every ID read in the reset
returned 0, the first read to return the ID started 49.3 ns after the
release, 47 registers read their reset values afterwards, and the SDRAM
model flagged nothing (longest row open 928 cycles against 12,000, longest
time between AUTO REFRESH 2,053 cycles against 15,937).

## Commit e86a41b

Run on 2026-12-21 on commit e86a41b in Verilator 5.046, next to other runs.
All three passed, in 21 min 52 s.

| Case | Time | Result |
|---|---|---|
| `capture_wide` | 732 s | both captures froze 5.0 clk_pix after their frame start; the second capture's trigger frame (98,304 words) read back over QSPI bit-exact in 16.4 ms; 294,997 SDRAM words written, no model error |
| `gtable_wide` | 297 s | channel 2's g table loaded during live video and swapped; every frame bit-exact on the old and the new table |
| `resets_wide` | 283 s | the SDRAM reset landed in a write burst, the first stream read after it underran and the next was served; channel 1 live again 1,454.2 us (0.58 frames) after its channel reset, at line 0; 422,909 SDRAM words written, no model error |

```
host: second capture slot 0 holds sensor frame 2 of channel 0 bit-exact (98304 words, 16433.7 us)
tb_top: latency 13359.8 to 13364.9 clk_pix (6.07 lines), spread 5.1 clk_pix
tb_top: PASS capture_wide
```

The latency at this geometry is 6.07 lines with a spread of 5.1 clk_pix, as
at full size. Not run at this geometry: `capture_loss`, `capture_reset`,
`gtable_dropout`, `fsync_host` and `rst_n_restart`.
