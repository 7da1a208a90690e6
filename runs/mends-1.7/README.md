# Mend of release 1.7: cases before and after

Release 1.7 mends one fault of the receiver of release 1.6 (review row R56).
At the start sync's `XY`, `sensor_rx` took E and V from lane 0 whether or not
the sync was good. The end-sync check then held the right end sync against
those values and counted a second error, and a long half line whose lane 0 E
read 1 left the previous long half line's blanking state in place, so the
good short half line after a bad last blanking slot opened the frame-start
move window. Commit 1e2b652 loads E and V only from a good start sync, holds
the end sync against them only after one, and clears the blanking state on
every bad half line.

The runs below were made on 2026-12-24 with the testbench of 5752270, in
Verilator, once with the RTL of the branch and once with the RTL of 0da315d
(release 1.6) passed to `tb/run_top.sh` through `DUT_FILES`, in a build
folder of its own.

| Case | On the RTL of 0da315d | On the RTL of 1e2b652 |
|---|---|---|
| `bad_ev` | fails, 4 errors: `after the bad XY words: RX_ERRORS[c] reads 8, 5 expected` on every channel; lines and pool misses right | passes (69 s) |
| `bad_ev_move` | fails, 325 errors: `at the start of frame 1: CH_STATUS: register 0x004 reads 070c0c07`, `frame 1 line 0 is not flagged blank, and the receiver had to drop lock at its start` and the rest of frame 1 on channel 0, `receiver 0 kept its lock`, `after the relock: RX_ERRORS[0] reads 2, 9 expected`, `RX_MOVES[0] reads 1, 0 expected` and `RX_ERRORS[2] reads 10, 9 expected` | passes (43 s) |
| `bad_start` with the exact count | passes, because its broken syncs never touch lane 0's E or V | passes (43 s) |

In `bad_ev` each channel has three lane 0 E or V flips (active long, blanking
long and short half lines), one on another lane and one protection-bit flip,
so the old receiver counted 3 errors too many. In `bad_ev_move` channel 0
(lane 0 E bad in slot 119) took the 11-word move with the lock held, as the
old RTL did, and channel 2 (lane 0 V bad) refused it but counted one error
more. Channel 1, with lane 1's E bad, behaves alike on both RTLs.

`bad_start` now requires exactly one error per broken sync. It was seen to
fail only with the planted expectation `+host_fault=start_errors`
(`after the broken start sync: RX_ERRORS[0] reads 1, 2 expected`).

On the case branch (a93ecee, RTL of 1e2b652) `make lint`, `make unit-rx`
(85 passed), `bad_start`, `both_bad`, `fsync`, `fsync_jitter`,
`move_relock` and `count_saturate` passed as well.

## Icarus

In Icarus the `+bad_xyC` parser first did not elaborate (`Method getc is not
a string method`), which failed the clean-clone run of 433729f in the
four-state smoke run; 92a98ee indexes the string instead. `bad_ev_move` then
passed in Icarus on 92a98ee. `bad_ev` ended in a `vvp` segmentation fault
right after its first counter read, at the output of `read_pool_miss` into
an element of the task's automatic array; with the counts read through a
scalar (c60595a) it passed in 1,280 s, and `both_bad`, which has the same
reads, passed in 778 s. Not run: a late move after the bad slot
(`bad_ev_move` moves frame 1 early only).
