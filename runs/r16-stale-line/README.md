# Stale line after a sensor stop at k = 4

Run on 2026-12-21 on commit a7ac58d. The RTL was exported from that commit,
so local changes in `rtl/` did not take part. The testbench was the one in
this working tree, with the dropout change below. `rtl/sim/` had no local
change.

At k = 4 the short line `n - 4` arrives in the trailing half of slot `n`
while the merge is already reading it. When the sensor clock stops inside
that half line, the words that never arrived are read from the slot's
previous contents. The channel is flagged only when the clock monitor ends
its window, which can be after that line has started at the output.

Until now the dropout cases did not see this. The stop fell in a frame that
the vectors marked not live, and the checker skipped every line of such a
frame. The vectors now mark the frame with the stop as cut (state 2 in
`chN_frames.txt`). The model renders it as a live frame with the curves in
use, and leaves curves and exposure times unchanged for the next frame,
because the statistics of that frame are incomplete. The checker compares
every line of a cut frame: a line must be bit-exact with the model or flagged
blank with zero pixels. Lines whose quad row was merged before the slot of
the stop must be live. The stop now always falls inside the active words of
the trailing half line.

```sh
mkdir -p build/ch/rtl_head
for f in $(git ls-tree --name-only HEAD rtl/ | grep '\.sv$'); do
  git show HEAD:$f > build/ch/rtl_head/$(basename $f)
done
DUT_FILES="$(ls $PWD/build/ch/rtl_head/*.sv)" BUILD_DIR=$PWD/build/ch/head \
  tb/run_top.sh dropout4 --open-loop
```

`--open-loop` makes the sensors send the vectors' exposure times, because
that commit has no exposure control. Seeds 2 to 5 ran the same simulator
with `+seed=N`.

```
ch1: sensor stops at 1393.034 us in frame 2 line 39, resumes at 1627.723 us
[1396994000] ch1 mismatch: frame 2 line 34 pixel 132 expected 140 got 0b3
[1396994000] tb error ch1: frame 2 line 34 is not flagged blank and 122 pixels differ from the model
[1400782000] tb error ch1: frame 2 line 35 is not flagged blank and 124 pixels differ from the model
ch1: frame 2 cut at line 39, 34 lines bit-exact, 4 blank, 34 must be live
FAIL dropout4 (verilator, [1396994000] tb error ch1: frame 2 line 34 is not flagged blank ...)
```

The stop in slot 39 leaves short line 35 stale from pixel 132 on. Line 34
is wrong from the same pixel, because the tone map sends an even line only
once the odd line of its quad row has been merged, so their quads share the
stale pixels. Neither line is flagged. When `n - 4` is even the stale line is
the first of its quad row, the odd line after it is already lost, and both
come out blank, so the failure shows on about half of the seeds. A fix must
therefore cover the whole quad row, not just the line being read at the stop.

| Seed | Stop (frame 2) | a7ac58d | With the merge change |
|---|---|---|---|
| 1 | line 39, 1393.034 us | fail, lines 34 and 35 unflagged and wrong | pass, lines 34 to 39 blank |
| 2 | line 42, 1404.731 us | pass, lines 38 to 42 blank | pass |
| 3 | line 46, 1419.042 us | pass, lines 42 to 46 blank | pass |
| 4 | line 49, 1430.740 us | fail, lines 44 and 45 unflagged and wrong | pass |
| 5 | line 52, 1442.437 us | pass, lines 48 to 52 blank | pass |

In every seed the other three channels were bit-exact and channel 1 was live
again at line 0 of frame 3, 0.20 to 0.23 frames after the restart.

The last column is a preliminary run, not the fix as committed. We copied
the `align_merge.sv` and `am_*.sv` of the working tree, which wait
`READ_DELAY = HTOTAL/2 + WIDTH/2 + 132` for complete slots, into the RTL of
a7ac58d, left the new merge outputs unconnected, and ran the same command
and seeds. Latency rose from 2,435.7 to 2,440.9 clk_pix (6.10 lines) to
2,563.7 to 2,568.9 clk_pix (6.42 lines), with the same spread of 5.3 clk_pix,
against the limit of 3,200. Once the change is committed, `tb/run_top.sh
dropout4` must pass on seeds 1 to 5 on the integrated top level.

The `dropout` case (sensor 1 at k = 0) passed on a7ac58d, as expected,
because its short line `n - 4` is complete before the merge reads it. The
full-size case `full_dropout` (k = 4, 3 frames) was built and started but
not run to the stop.
