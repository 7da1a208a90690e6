#!/usr/bin/env bash
# Line coverage of the top-level testbench over rtl/*.sv: coverage.sh OUT_DIR [--require PERCENT]
set -u -o pipefail

usage() {
  echo "usage: coverage.sh OUT_DIR [--require PERCENT]" >&2
  exit 2
}

fail() {
  echo "coverage: FAIL, $*" >&2
  exit 1
}

[ $# -eq 1 ] || [ $# -eq 3 ] || usage
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
require=()
if [ $# -eq 3 ]; then
  [ "$2" = --require ] || usage
  require=(--require "$3")
fi

# Our own simulators and tb_top.sv only
unset DUT_FILES TB_TOP

echo "coverage: commit $(git -C "$repo" rev-parse --short HEAD 2> /dev/null || echo unknown)"
git -C "$repo" status --short -- rtl tb 2> /dev/null | sed 's/^/coverage: uncommitted /'

for tool in verilator verilator_coverage python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Simulators with line coverage. tb/run_top.sh takes no extra Verilator
# flags, so we build with its sources and flags into the folder it uses and
# let it find the binaries up to date.
build=$out/tb
sources="$repo/tb/tb_top.sv $repo/tb/channel_bench.sv $repo/tb/host_bench.sv $repo/tb/qspi_host.sv"
sources="$sources $repo/tb/sdram_model.sv $(echo "$repo"/rtl/sim/*.sv) $repo/tb/i2c_target.sv"
sources="$sources $(echo "$repo"/rtl/*.sv)"
for geometry in short wide; do
  dir=$build/verilator_$geometry
  define=-DGEOMETRY_SHORT
  [ $geometry = wide ] && define=-DGEOMETRY_WIDE
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "coverage: building the $geometry simulator"
  verilator --binary --timing --assert -j 0 --top-module tb_top --timescale 1ns/1ps "$define" \
    -Wno-ZERODLY --coverage-line \
    -Mdir "$dir" -o tb_top $sources > "$dir/build.log" 2>&1 \
    || { tail -30 "$dir/build.log" >&2; fail "$geometry build"; }
done

# Runs
data=$out/data
logs=$out/logs
rm -rf "$data" "$logs"
mkdir -p "$data" "$logs"
rm -f "$out/failed"

run_case() {
  local label=$1 name=$2 geometry=$3 seed=$4 binary stamp rc
  binary=$build/verilator_$geometry/tb_top
  stamp=$(stat -c %Y "$binary")
  TB_PREBUILT=1 BUILD_DIR=$build "$repo/tb/run_top.sh" "$name" -- "+seed=$seed" \
    "+verilator+coverage+file+$data/$label.dat"
  rc=$?
  cp "$build/${name}_verilator.log" "$logs/$label.log" 2> /dev/null
  if [ $rc -ne 0 ]; then
    echo "coverage: $label failed" >&2
    echo "$label" >> "$out/failed"
  elif [ "$(stat -c %Y "$binary")" != "$stamp" ]; then
    echo "coverage: tb/run_top.sh rebuilt the $geometry simulator without coverage" >&2
    echo "$label" >> "$out/failed"
  elif [ ! -s "$data/$label.dat" ]; then
    echo "coverage: $label wrote no coverage data" >&2
    echo "$label" >> "$out/failed"
  fi
}

# Cases run COVERAGE_JOBS at once. The two dropout seeds share the case's
# vectors and log, so they run one after the other.
jobs_max=${COVERAGE_JOBS:-4}

launch() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do wait -n; done
  "$@" &
}

run_dropouts() {
  run_case dropout1 dropout short 1
  run_case dropout2 dropout short 2
}

launch run_case basic basic short 1
launch run_case kswitch kswitch short 1
launch run_dropouts
launch run_case dropout4 dropout4 short 1
launch run_case lock lock short 1
launch run_case capture capture short 1
launch run_case capture_loss capture_loss short 1
launch run_case capture_reset capture_reset short 1
launch run_case gtable gtable short 1
launch run_case gtable_dropout gtable_dropout short 1
launch run_case resets resets short 1
launch run_case fsync_host fsync_host short 1
launch run_case rst_n_restart rst_n_restart short 1
launch run_case rst_n_1ms rst_n_1ms short 1
launch run_case fsync fsync short 1
launch run_case fsync_jitter fsync_jitter short 1
launch run_case count_reset count_reset short 1
launch run_case capture_overflow capture_overflow short 1
launch run_case stream_refresh stream_refresh short 1
launch run_case stream_refresh_urgent stream_refresh_urgent short 1
launch run_case freeze_read freeze_read short 1
launch run_case rst_n_stopped rst_n_stopped short 1
launch run_case count_saturate count_saturate short 1
launch run_case count_loss count_loss short 1
launch run_case move_relock move_relock short 1
launch run_case ghost_motion ghost_motion short 1
launch run_case ntable ntable short 1
launch run_case ntable_rst_n ntable_rst_n short 1
launch run_case ntable_rst_chan ntable_rst_chan short 1
launch run_case ghost_dropout ghost_dropout short 1
launch run_case exposure_lag exposure_lag short 1
launch run_case rst_n_late_swaps rst_n_late_swaps short 1
launch run_case reset_blank reset_blank short 1
launch run_case bad_start bad_start short 1
launch run_case both_bad both_bad short 1
launch run_case bad_ev bad_ev short 1
launch run_case bad_ev_move bad_ev_move short 1
launch run_case chan_cut chan_cut short 1
launch run_case stats_incomplete stats_incomplete short 1
launch run_case wide wide wide 1
wait
[ -s "$out/failed" ] && fail "a run failed: $(tr '\n' ' ' < "$out/failed")"

# verilator_coverage reads a cut-off data file without complaint
for file in "$data"/*.dat; do
  if ! head -1 "$file" | grep -q '^# SystemC::Coverage-3$' \
     || tail -n +2 "$file" | grep -avq "^C '.*' [0-9][0-9]*\$"; then
    fail "$file does not parse"
  fi
done

# Merge and report
cd "$repo" || exit 1
verilator_coverage --write-info "$out/coverage.info" "$data"/*.dat > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log" >&2; fail "data does not merge"; }
rm -rf "$out/annotate"
verilator_coverage --annotate "$out/annotate" --annotate-min 1 "$data"/*.dat \
  >> "$out/merge.log" 2>&1 || { cat "$out/merge.log" >&2; fail "data does not annotate"; }
python3 "$repo/scripts/verif/coverage_report.py" "$out/coverage.info" --repo "$repo" \
  "${require[@]}" | tee "$out/summary.txt"
