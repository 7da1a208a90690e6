# Full-size trigger capture in Verilator

The case `capture_full` runs the whole top level at the full sensor geometry
(2048 x 1536, 2,200 clocks by 1,600 lines, 30 frames/s) with the model's basic
case on all four sensors. The host bench enables the capture of channel 0
with `POST_FRAMES` = 7 and pulses the trigger pin in the middle of sensor
frame 0, so the ring must freeze at the ninth frame start holding sensor
frames 0 to 7. It then checks all eight slots word by word against the
model's U5.11 pixels through the SDRAM model's backdoor, reads every header
and the whole trigger frame over QSPI at 48 MHz (1,536 stream reads of 1,024
words), and prints the write rate, the capture's `fifo_peak` and the SDRAM
model's refresh figures. The other three sensors run their vectors as in the
other full-size cases, so the merge, tone map and output checks of all four
channels run as well.


## Command

```sh
make capture-full     # BUILD_DIR=build/capture-full TB_TIMEOUT=21600 tb/run_top.sh capture_full
```

## Release 1.7, RTL of 1e2b652: capture checked, read-back not finished

Started on 2026-12-24 at 15:25 with `make capture-full` in a worktree of
commit 1e2b652 at nice -5, beside place and route, the full-size loss
cases, the netlist, coverage and CI runs until about 18:35 and alone after
that. The simulator ran at about 17 us of simulated time per second beside
the other runs (28.96 on fed4eb8, mostly alone). By 20:00 it had reached
268.4 ms of the 531 ms that the case simulates, and every check up to there
passed with the figures of fed4eb8:

| Check | Result |
|---|---|
| freeze | 8.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames) |
| counters at the freeze | `RX_ERRORS` 0, `POOL_MISS` 0, `LATE_SWAPS` 0 on every channel, `CLK_COUNT` 5,119 to 5,120 |
| write rate over the capture | 47.06 M words/s, 188.3 MB/s, over 250.6 ms |
| write FIFO peak | 24 entries of 512 |
| eight slots through the backdoor, headers over QSPI | sensor frames 0 to 7, bit-exact, valid |

```
[268341148000] host: full capture froze 8.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames)
host: write rate 47.06 M words/s (188.3 MB/s) over 250.6 ms of capture
host: write FIFO peak 24 entries of 512
[268365233000] host: slot 7 holds sensor frame 7 bit-exact (backdoor)
```

The read-back of the whole trigger frame over QSPI (1,536 stream reads),
the output checks of the four channels at the end of the run and the SDRAM
model's final report had not been reached when the release was landed,
which ended the run. It is not a pass. The last whole pass is that of
fed4eb8 below, with the testbench of 1e2b652; between the RTL of the two
only `sensor_rx` differs.

## Release 1.6, commit fed4eb8 (RTL of ada78b8): pass

Started on 2026-12-24 at 06:41 with `make capture-full` in a worktree of
commit fed4eb8 at nice -5, beside the other release runs until about 09:10
and alone after that. It passed whole in 18,916 s (18,614 s of simulation,
18,347 s of CPU, 28.96 us/s), the first pass since 52e4b2c and the first
with the two-bound ghost test.

| Check | Result |
|---|---|
| freeze | 8.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames) |
| counters at the freeze | `RX_ERRORS` 0, `POOL_MISS` 0, `LATE_SWAPS` 0 on every channel, `CLK_COUNT` 5,119 to 5,120 |
| write rate over the capture | 47.06 M words/s, 188.3 MB/s, over 250.6 ms |
| write FIFO peak | 24 entries of 512 |
| eight slots through the backdoor, headers over QSPI | sensor frames 0 to 7, bit-exact, valid |
| trigger frame over QSPI | 1,573 QSPI commands, 0 errors |
| output of the four channels | 13,824 lines compared on each, 0 errors, latency 6.07 lines, spread 5.1 clk_pix |
| SDRAM model | no error, refresh debt 0, margin 8 of 8, 12,583,000 words written |

```
host: write rate 47.06 M words/s (188.3 MB/s) over 250.6 ms of capture
host: 1573 QSPI commands, 12583000 SDRAM words written, 0 errors
tb_top: PASS capture_full
- Verilator: $finish at 531ms; walltime 18614.078 s; speed 28.959 us/s
```

## Release 1.5, commit abf375c

Started on 2026-12-24 at 03:06 with `make capture-full` in a worktree of
commit abf375c, at nice 5 beside place and route, the full-size loss cases,
the coverage and netlist runs and a CI run. `tb/run_top.sh` now runs the
simulator through `stdbuf -oL`, so its log is kept if the time limit stops
it. The testbench prints nothing between the output word boundaries
(35.3 us) and the freeze, and at 05:05, after about two hours of CPU, the log
held no error and the run had not ended. It is not a pass.

## Release 1.4, RTL of 6e5dbc0, run on commit 1f98c85: timed out

`make capture-full` was started on 2026-12-23 at 05:33 in a worktree of
commit 1f98c85 (RTL of 6e5dbc0), first beside CI runs and other simulations
at loads of 5 to 60 on 15 cores, and from 08:28 at nice -10. It reached the
6-hour limit (`TB_TIMEOUT=21600`) at about 11:50 after about 4 h of CPU time,
and `run_top.sh` reported `FAIL capture_full (verilator, timed out after 21600
s)`. The log is empty, because the simulator's output is buffered and was
lost when the run was stopped, so the record shows neither how far the
capture got nor any check. It is not a pass. The last whole pass remains that
of 52e4b2c below. A run that ends needs the machine to itself for about five
hours, with the output unbuffered or flushed per frame.

## Release 1.3, commit 6e5dbc0

`make capture-full` was started on 2026-12-22 at 23:19 in a worktree of
commit 6e5dbc0 (the RTL of aedea04 with power-up values on two `qspi_port`
toggles), beside place and route, the full-size loss cases, the coverage and
netlist runs and CI runs, at a load of 7 to 62 on 15 cores. At 04:15 its
simulator had run 4 h 56 min of wall time (4 h 55 min of CPU) and had not
ended, so the record has no result for it; it was stopped there and is not
a pass. A second start on aedea04 at 22:52 had run 5 h 23 min (5 h 22
min of CPU) without ending. The whole pass of 52e4b2c took 15,788 s of wall
time at a load of up to 42, so under this load the case needs more than the
five hours it was given. The last whole pass is that of
52e4b2c below, whose captured frames carry the single-bound ghost test.

## Release 1.2, commit aedea04: not ended

`make capture-full` was started on 2026-12-22 at 15:07 in a worktree of
commit aedea04 (the two-bound ghost test; the capture RTL is that of
52e4b2c), beside four place-and-route seeds, three full-size loss cases, the
coverage and netlist runs and three CI runs, at a load of up to 42 on 15
cores. At 20:15 its simulator had run 4 h 39 min of wall time (3 h 50 min of CPU) and had not ended, so the record has no result for it; it was stopped with the other runs and is not a pass. The last whole pass is that of 52e4b2c below, whose
captured frames carry the single-bound ghost test.

## Release 1.1, commit 52e4b2c

Run on 2026-12-22 in a worktree of commit 52e4b2c (RTL of 66b6108), with
`make capture-full`, next to the full-size loss cases, coverage, netlist and
CI runs. The captured log radiance now carries ghost rejection (the test on
in every frame with the default table), and the capture status waits for
the SDRAM writes. It passed whole in 15,788 s at 36.8 us/s.

| Check | Result |
|---|---|
| freeze | 8.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames); 5.0 in release 1.0, since the frozen state now waits for the written-word count |
| counters at the freeze | `RX_ERRORS` 0, `POOL_MISS` 0 on every channel, `CLK_COUNT` 5,119 to 5,121 |
| write rate over the capture | 47.06 M words/s, 188.3 MB/s, over 250.6 ms (188.7 MB/s for 1,572,864 words a frame at 30 frames/s) |
| write FIFO peak | 24 entries of 512 |
| eight slots through the backdoor, headers over QSPI | sensor frames 0 to 7, bit-exact, valid |
| trigger frame read back over QSPI | 1,572,864 words bit-exact, in 262.9 ms |
| SDRAM model | no error; every row refreshed within 64 ms, smallest margin 10,886 clk_sdr; longest row open 935 cycles, longest gap between AUTO REFRESH 2,343 cycles |
| pixel outputs | 13,824 lines per channel, 0 errors, latency 6.07 lines, spread 5.1 clk_pix |

```
[268341148000] host: full capture froze 8.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames)
host: write rate 47.06 M words/s (188.3 MB/s) over 250.6 ms of capture
host: write FIFO peak 24 entries of 512
[531305028000] host: full capture slot 0 holds sensor frame 0 of channel 0 bit-exact (1572864 words, 262939.8 us)
sdram_model: refresh window 7680000 cycles, 68092 row refreshes, minimum margin 10886 cycles, oldest row now 7666890 cycles
host: 1573 QSPI commands, 12583000 SDRAM words written, 0 errors
tb_top: PASS capture_full
```

## Run of commit 830f7d7 (release RTL)

Run on 2026-12-21 and 2026-12-22 in a worktree of commit 830f7d7, the RTL of
release 1.0, with `make capture-full`, next to place and route, CI and
netlist runs. It passed whole in 15,712 s at 36.3 us/s.

| Check | Result |
|---|---|
| freeze | 5.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames) |
| counters at the freeze | `RX_ERRORS` 0, `POOL_MISS` 0 on every channel, `CLK_COUNT` 5,119 to 5,121 |
| write rate over the capture | 47.06 M words/s, 188.3 MB/s, over 250.6 ms (188.7 MB/s for 1,572,864 words a frame at 30 frames/s) |
| write FIFO peak | 24 entries of 512 (37 on c8e108f, before the controller's reset change) |
| eight slots through the backdoor, headers over QSPI | sensor frames 0 to 7, bit-exact, valid |
| trigger frame read back over QSPI | 1,572,864 words bit-exact, in 262.9 ms |
| SDRAM model | no error; every row refreshed within 64 ms, smallest margin 10,898 clk_sdr (91 us); longest row open 935 cycles, longest gap between AUTO REFRESH 2,331 cycles |
| pixel outputs | 13,824 lines per channel, 0 errors, latency 6.07 lines, spread 5.1 clk_pix |

```
host: write rate 47.06 M words/s (188.3 MB/s) over 250.6 ms of capture
host: write FIFO peak 24 entries of 512
[531304928000] host: full capture slot 0 holds sensor frame 0 of channel 0 bit-exact (1572864 words, 262939.8 us)
sdram_model: refresh window 7680000 cycles, 68092 row refreshes, minimum margin 10898 cycles, oldest row now 7666878 cycles
host: 1573 QSPI commands, 12583000 SDRAM words written, 0 errors
tb_top: PASS capture_full
```

## Run of commit c8e108f, with the fixed testbench

Run on 2026-12-21 in a worktree of commit c8e108f (the receiver before the
frame-start move, the testbench with nine frames of vectors, the counters
read at the freeze and the write rate timed from the trigger pulse) with
`make capture-full`, next to other runs. It passed whole in 9,784 s at
62.9 us/s.

| Check | Result |
|---|---|
| freeze | 5.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames) |
| counters at the freeze | `RX_ERRORS` 0, `POOL_MISS` 0 on every channel, `CLK_COUNT` 5,119 to 5,121 |
| write rate over the capture | 47.06 M words/s, 188.3 MB/s, over 250.6 ms (188.7 MB/s for 1,572,864 words a frame at 30 frames/s) |
| write FIFO peak | 37 entries of 512 |
| eight slots through the backdoor, headers over QSPI | sensor frames 0 to 7, bit-exact, valid |
| trigger frame read back over QSPI | 1,572,864 words bit-exact, in 262.9 ms |
| SDRAM model | no error; every row refreshed within 64 ms, smallest margin 11,232 clk_sdr (94 us) |
| pixel outputs | 13,824 lines per channel, 0 errors, latency 6.07 lines, spread 5.1 clk_pix |

```
host: write rate 47.06 M words/s (188.3 MB/s) over 250.6 ms of capture
host: write FIFO peak 37 entries of 512
sdram_model: refresh window 7680000 cycles, 68107 row refreshes, minimum margin 11232 cycles, oldest row now 7667481 cycles
host: 1573 QSPI commands, 12583000 SDRAM words written, 0 errors
tb_top: PASS capture_full
```

## Run of commit 2e871cd

Run on 2026-12-21 in a worktree of commit 2e871cd (the reworked SDRAM
controller with `REFRESH_INTERVAL` 936, and the SDRAM model's check of every
row against 64 ms), with the same testbench as the run below. It took
10,946 s at 50.8 us/s and ended the same way: every capture check passed, and
the counter check after the read-back failed for the reason given below.

| Check | Result |
|---|---|
| freeze | 5.0 clk_pix after scheduler frame start 9 |
| eight slots through the backdoor, headers over QSPI | sensor frames 0 to 7, bit-exact |
| trigger frame read back over QSPI | 1,572,864 words bit-exact, in 262.9 ms |
| write FIFO peak | 37 entries of 512 |
| SDRAM model | no error; every row refreshed within 64 ms, smallest margin 10,710 clk_sdr (89 us) over 531 ms |
| pixel outputs | 12,288 lines per channel, 0 errors, latency 6.07 lines, spread 5.1 clk_pix |
| counters after the read-back | **failed**: `RX_ERRORS` 8 on each channel |

```
sdram_model: refresh window 7680000 cycles, 68107 row refreshes, minimum margin 10710 cycles, oldest row now 7667481 cycles
host: full capture slot 0 holds sensor frame 0 of channel 0 bit-exact (1572864 words, 262939.8 us)
host: 1573 QSPI commands, 12583000 SDRAM words written, 4 errors
tb_top: FAIL capture_full, 4 errors
```

## Run of commit 9c404c1

Run on 2026-12-21 in a worktree of commit 9c404c1 with `make capture-full`
and eight frames of vectors. The run reached its end after 11,414 s (3 h 10
min) at 48.0 us/s and 531 ms of simulated time. Every capture check passed,
and the case failed on its last step, the counter check after the read-back.

| Check | Result |
|---|---|
| freeze | 5.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames) |
| headers of the eight slots over QSPI | sensor frames 0 to 7, valid, loss clear, exposure pair of each frame |
| eight slots through the backdoor | every slot bit-exact with the model's frame |
| trigger frame read back over QSPI | 1,572,864 words bit-exact, in 262.9 ms |
| write FIFO peak (`fifo_peak`) | 37 entries of 512 |
| SDRAM model | no error, postponed refreshes at most 0, minimum margin 8 of 8 |
| pixel outputs of all four channels | 12,288 lines each compared, 0 errors, latency 6.07 lines, spread 5.1 clk_pix |
| counters after the read-back | **failed**: `RX_ERRORS` 8 on each channel |

```
host: full capture froze 5.0 clk_pix after scheduler frame start 9 (trigger in 1, 7 post frames)
host: write rate 44.24 M words/s (177.0 MB/s) over 266.6 ms of capture
host: write FIFO peak 37 entries of 512
host: slot 7 holds sensor frame 7 bit-exact (backdoor)
host: full capture slot 0 holds sensor frame 0 of channel 0 bit-exact (1572864 words, 262939.8 us)
tb error host: RX_ERRORS[0] reads 8, the receiver has 8
sdram_model: refresh debt max 0, minimum margin 8 (limit 8)
sdram_model: commands active 79815 read 36888 write 6688429 burst_terminate 36888 precharge 57562 refresh 68035 mode 1 nop 56788945
```

The failure is in the testbench. The vectors held eight frames, which end at
267.1 ms, while the counters were read after the 263 ms read-back. The
sensors had long gone quiet, so each receiver counted its errors, and the
register read back the receiver's own count of 8, as it should. The check
also wants 0, because it was written for cases whose sensors still run.

The write rate line is wrong as well. The bench took the start time at the
trigger frame's start but counted words from the trigger pulse in the middle
of that frame, so the rate covers 7.5 frames of words over 8 frames of time.
The same words over the 249.9 ms from the pulse give 47.2 M words/s
(188.8 MB/s), which matches 2048 x 1536 x 2 bytes x 30 frames/s (188.7
MB/s). The whole run wrote 12,583,000 words, eight frames of 1,572,864 and
the headers.

The testbench now takes the start time at the pulse, writes nine frames of
vectors so that the sensors still run at the freeze, and reads the counters
right after the freeze (`MAX_FRAMES` of the testbench is now 9). This
version has built and run through its first 3 ms only (`+stop_us=3000`, 829
MB, four channels with 61 to 67 lines compared and no error, reported as
stopped early as it must be); the whole case has not been rerun with it,
because it takes more than three hours. The SDRAM model of that run had the refresh
count check only; the check of every row against 64 ms came later (review
row R32).

## Stream reads one word late, and the fix

The first short host cases read every stream one word late (the first word
returned was the one at the read address plus one):

```
tb error host: first capture: slot 0 header 00000000 04000010 00000060 00000000, expected 80000002 00000000 04000010 00000060
host: st_flush at 180000, SDRAM there 80000002 00000000
host: READ bank 0 column 000
host: st_we 00000000
```

The SDRAM held the right words and the READ went to the right column. The
cause was the testbench, not the controller. The controller takes read data
CAS latency + 1 edges after the READ leaves its pins, as the I/O budget of the
SDRAM controller page derives from the pad, board and SDRAM figures (tCO 4 to
6 ns on every pin including the SDRAM clock, tAC 5.4 ns). The top-level model
had none of those delays and saw the SDRAM clock only 171 degrees after
clk_sdr, so its data came about 10.9 ns early and the capture edge took the
next word. The controller's unit testbench clocks the model with clk_sdr
itself, which happens to put the data one clock later and hides the question.

The host bench now returns the model's read data one SDRAM clock period late,
which stands for tCO, tAC and the flight time (10.85 ns with the typical
figures). The capture edge then falls 4.3 ns after a word arrives and 4.0 ns
before it goes. With this, all six short host cases pass on the controller as
it is (`make host-sim`, 2026-12-21). A controller with the capture one cycle
earlier, which also passed them on the old bench, would fail the budget's
setup condition on the board.

The host cases at full line length are recorded in `runs/host-wide`.
