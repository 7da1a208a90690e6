# make test in a clean clone

CI runs `.ci/run` on a clean clone with an empty HOME, on a machine of 15
cores. The figures below come from the same command, run by hand in a clean
clone of each commit, with each recipe line timed by
`make test SHELL=scripts/flow/recipe_times.sh TIMELOG=FILE` (wall time, and
the CPU time of every child the line waited for). Each run shared the machine
with the full-size capture case and the netlist runs of the release (two
single-threaded simulators at normal priority), and the runs from 6213da5 on
also with an out-of-context synthesis job of up to three cores at nice 10.

## Cause of the failed run of 1f98c85

The CI run of 1f98c85 failed after 2,089 s. `make mutants` gave M008 and M009
as void, because the capture unit script's run on the unchanged copy passed
the 1,800 s limit. The capture script then built 15 Verilator models (one per
planted fault), each with `-Os`, and `make test` ran that script four times:
once in `make unit`, once on the unchanged copy and once for each of M008 and
M009. The load of the whole run stayed between 30 and 60 on 15 cores, so the
script took 1,267 s even in a passing run.

## Changes and their effect

| Run of | Change | Wall | CPU | `make mutants` | Short simulator build and smoke | Icarus smoke | Capture script |
|---|---|---|---|---|---|---|---|
| 1f98c85 | as it failed in CI | 2,677 s, pass | not timed | 22.8 min | 1,485 s | 2,222 s | 1,267 s |
| 6213da5 | mutant checks run the unit scripts without their own planted faults (`UNIT_PLANTED=0`); unit scripts and mutants at nice 10 | 1,902 s, pass | 20,380 s | 6.7 min | 607 s | 1,002 s | 1,902 s (`make unit`) |
| 8e0b3bf | capture faults chosen at run time in one build (4 builds instead of 15); the unchanged copies run the rx, merge, tone, capture and host scripts whole and stand for `make unit`; 12 compile jobs for the short simulator; cases longest first | 1,547 s, pass | 15,933 s | 7.7 min | 496 s | 1,429 s | 462 s |
| 5391b5a | 24 make jobs; planted faults through the pins beside their cases, with vectors of their own; cases at nice 3 | 1,366 s, pass | 15,358 s | 8.4 min | 522 s | 1,312 s | 505 s |
| cb14387 | the short simulator's C++ at `-O2` instead of `-Os` | 1,061 s, pass | 10,884 s | 7.0 min | 464 s | 1,061 s | 417 s |
| a25cf9b | cb14387 with the host line's second reduction | fail | | 9.8 min | 541 s | did not build | |
| 7b572bb | `i2c_master` picks its data bit from a flat copy of the bytes | 1,249 s, pass | | 8.7 min | 576 s | | |
| dadc1c0 | the mends of release 1.5 with five new top-level cases and `netlist-check`; timed with `time .ci/run`, not per recipe | 769 s, pass | | 4.3 min | 260 s | 644 s | |
| e25e0a3 | RTL and testbench of release 1.5 (abf375c) | 757 s, pass | | | | 615 s | |
| 9c75ac4 | the mends of release 1.6 with two new top-level cases, a planted fault through the pins and the rewritten relock bench; timed with `time .ci/run` | 777 s, pass | 7,456 s user | | | | |
| 433729f | the mend of release 1.7 with two new top-level cases; its four-state smoke run did not build | 445 s, fail | | | | did not build | |
| 92a98ee | the `+bad_xyC` parser indexes its string instead of calling `getc`; timed with the wall clock around `.ci/run` | 775 s, pass | | | | 578 s | |
| 8d3623c | the counts of `bad_ev` and `both_bad` read through a scalar; timed with the wall clock around `.ci/run` | 778 s, pass | | | | | |

On cb14387 the 43 top-level runs took 4,464 s of CPU against 7,169 s on
5391b5a. Part of that is `-O2`, which ran `capture_loss` alone in 340 s
against 389 s at `-Os`. The rest is not explained. Both runs had a mean load
of 39, but with different runs beside them (on cb14387 the full-size capture
and the netlist run in Icarus at nice -10), so CPU times of runs on a shared
machine compare only roughly. The four-state smoke run in Icarus now ends
last: it took 536 s of CPU in 1,061 s beside the raised full-size runs.

The runs of dadc1c0 and e25e0a3 were timed as a whole with the wall clock
around `.ci/run`, beside four place-and-route seeds and the full-size runs
(dadc1c0, load up to 49) and beside four full-size simulations, the full-size
capture and a netlist run (e25e0a3, load about 33).
The run of 9c75ac4 on 2026-12-24 had four full-size simulations, the
full-size capture, the netlist runs, the coverage run and the host-wide
cases beside it (load up to 41); its 42 top-level runs and planted faults
passed.

The run of 433729f (the merge of the new cases, with the review row and
the check_crossings and netlist_smoke changes) failed after 445 s because
Icarus has no `getc` method on strings (`Method getc is not a string
method`), which the new `+bad_xyC` parser of the channel bench used and
Verilator accepts. 92a98ee indexes the string, and its clean-clone run on
2026-12-24 passed beside four full-size simulations, the full-size capture,
the netlist run and the host-wide cases. The run of 8d3623c, whose RTL,
testbench, scripts and Makefile are those of release 1.7, passed in 778 s
beside the full-size capture, the netlist run in Icarus and two top-level
cases in Icarus.

The run of a25cf9b failed because Icarus refused the variable index into
the two-dimensional packed array of the new `i2c_master` (`Array index
expressions must be constant here`), which the unit and top-level runs in
Verilator had not shown. 7b572bb fixed it, and its four-state smoke run
passed alone in Icarus in 1,291 s before the clean-clone run. That run had a
mean load of 48, with the release's netlist and capture runs raised to nice
-10 beside it; its recipe times were not summed.

On 8e0b3bf the cores were about a third idle in the second half of the run,
because only about ten of the sixteen make jobs were left for the cases and
each planted fault waited for its case. On 5391b5a the load stayed above 22
from start to end, so the run is bound by its CPU time.

## Where the CPU time goes (5391b5a)

| Part | CPU |
|---|---|
| 30 top-level cases and 13 planted faults through the pins | 7,169 s |
| `make mutants` (six checks whole on the unchanged copy, eight faults) | 5,065 s |
| SDRAM unit script (nine planted-fault builds) | 859 s |
| four-state smoke run in Icarus | 738 s |
| synthesis for `pack` and `pin-check` | 420 s |
| short simulator build and smoke case | 382 s |
| builder and line-pool unit scripts | 619 s |

The run is near the aim of twenty minutes but above it. The next savings are
in the top-level cases, which were not profiled, and in the SDRAM script's
builds, which could take their faults at run time as the capture script now
does. Neither was tried.
