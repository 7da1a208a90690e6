# Mends of release 1.6: cases before and after

Release 1.6 mends two faults of the RTL of release 1.5 (review rows R54 and
R55). Each has a top-level case that fails on the RTL of 1bd5b32 (release
1.5) and passes on the RTL of ada78b8, which the release carries unchanged.
The runs below were made on 2026-12-24 in worktrees of the case branches,
with the old RTL passed to `tb/run_top.sh` through `DUT_FILES`.

## Top-level cases

| Case | On the RTL of 1bd5b32 | On the RTL of ada78b8 |
|---|---|---|
| `both_bad` (R54) | fails, 7 errors: `tb error ch1: frame 1 line 8 is blank` and line 9, lines 52 and 53 of channel 3, 58 and 59 of channel 0, and `after the bad half lines: POOL_MISS[2] reads 1, 2 expected` | passes (40 s) |
| `stats_incomplete` (R55) | fails, 8 errors: `after the incomplete frame: LATE_SWAPS[0] reads 1, 0 expected`, the same on channels 1 and 2, and `CH_STATUS reads 07171717, a late swap seen`, again a frame later | passes (64 s) |
| `resets` with the counter check that now requires `LATE_SWAPS` 0 | fails: `LATE_SWAPS[1] reads 1, 0 expected with every build on time` | passes |

`both_bad` spoils both half lines of slot 63 (k = 3) on channel 0, 13
(k = 3) on channel 1, 83 (k = 4) on channel 2 and 57 (k = 3) on channel 3,
with a bad start sync, a header bit shown as 0 set, E or V against the start
sync, or one lane's header word different. On 1bd5b32 the flywheel start of
the slot found no good trailing header and left line `n - 4` blank without a
lookup. On channel 2 line 79 was blank all the same, because its short half
line never arrived, but no pool miss was counted for it.

`LATE_SWAPS` at the end of each reset case, channels 0 to 3, as the tone
map counts it:

| Case | 1bd5b32 | ada78b8 |
|---|---|---|
| `resets` | 0 1 0 0 | 0 0 0 0 |
| `rst_n_restart` | 2 2 2 2 | 0 0 0 0 |
| `ntable_rst_chan` | 0 1 0 0 | 0 0 0 0 |
| `ghost_dropout` | 0 2 0 0 | 0 0 0 0 |
| `capture_loss` | 7 9 7 7 | 0 0 0 0 |

On 1bd5b32 each of these came from frame starts without a commit after the
first build: while a sensor was stopped, while a channel was held in reset,
and after the sensors fell silent at the end of a run.

## Merge unit bench after a sensor stop

The relock bench of the merge unit required every line after a sensor stop
to be blank. With the stand-in of ada78b8, five of its cases failed
(`line 50 after the loss is not blank`), because the lock holds for two
lines after the stop and the lines asked for then were whole in the pool.
The bench now takes the loss at the first clock of `rst_chan` or a low
`lock_pix`. A line started between the stop and the loss must be merged with
the raw words sent if both its half lines were whole, and blank with one
pool miss otherwise, a line read when the loss comes must carry `lt_cut`,
and every line from the loss on must be blank up to the first live line 0.
On the RTL of 1bd5b32 nine relock cases fail these checks (whole lines left
blank, and no pool miss for lines that were not whole). The planted faults
`whole`, `word`, `cut` and `miss` each fail with their own message.

An earlier stand-in without the trailing-header condition (4888fba) failed
`lock` on seeds 5 and 6 with an odd line cut by the loss and its even
partner unflagged. Since release 1.5 the cut rule sets B in that line's end
sync, and `lock` with `+seed=2` to `+seed=9` passes on the RTL of ada78b8
(366 to 398 s each, testbench of 1bd5b32).

### Relock bench runs on older RTL

`tests/unit/merge/run.sh` takes its RTL from the `rtl/` beside its own
`tests/`, so for the RTL of 1bd5b32 it was run from a folder of links to that
commit's `rtl/` and `model/` and to the tests of 5f354b9, with a build folder
of its own, all with `UNIT_JOBS=4`.

| RTL | Tests | Result |
|---|---|---|
| fed4eb8 (scheduler of ada78b8) | fed4eb8 | fail, five relock cases with `line 50 after the loss is not blank` (`relock_behind_long`) or `line 10` (`line_relock_runt`, `line_relock_repeat`, `line_relock_runt_ahead`, `line_relock_long_ahead`) |
| fed4eb8 | 5f354b9 | pass, 66 s from an empty build folder, 22 relock cases, eight relock faults caught |
| 1bd5b32 | 5f354b9 | fail, nine relock cases: whole stand-in lines blank in `relock_behind_long`, `line_relock_runt`, `line_relock_repeat`, `line_relock_runt_ahead`, `line_relock_long_ahead`, `relock_stand_in_cut` and `line_relock_stand_in`, and no pool miss for stand-ins that were not whole in `line_relock_runt_repeat`, `line_relock_late` and `line_relock_stand_in`. The `word` and `cut` faults find no line to act on, because line 10 is never read there, and `miss` fails with `pool_miss rose by 65535`, because that RTL counts no miss to take away |

The RTL of 1bd5b32 behaves as the specification of its time required, where a
stand-in needed the good header of the slot's trailing half line.

## Late-swap reads on both RTLs

The cases below ran in Verilator with the testbench of release 1.6, on the
RTL of ada78b8 and on that of 1bd5b32 in `DUT_FILES`. The reads are the host
bench's register reads of channels 0 to 3. On 1bd5b32 the builder raised its
commit in the cycle in which `tile_stats` still offered the bank, and the
offer won, so curves stayed owed after every build.

| Case | Reads on 1bd5b32 | Reads on ada78b8 |
|---|---|---|
| `stats_incomplete` | 0 0 0 0 after frame start 1, then 1 1 1 0 after frame starts 2 and 3 (fails) | 0 0 0 0 at each |
| `resets` | 0 1 0 0 (fails) | 0 0 0 0 |
| `rst_n_late_swaps` | 0 at each of its three reads | 0 at each |
| `rst_n_restart` | 0 0 0 0 | 0 0 0 0 |
| `capture`, `gtable`, `fsync_host` | not run | 0 0 0 0 |
