#!/usr/bin/env bash
# capture_sdram unit tests against the SDRAM model
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=tests/unit/capture
cd "$ROOT"
. tests/lib/jobs.sh
. tests/lib/planted.sh
BUILD=${BUILD:-build}/capture
LOGS=$BUILD/logs
mkdir -p "$LOGS"

failures=0

run_case() {
  local name=$1
  shift
  if "$@" > "$LOGS/$name.log" 2>&1 && grep -q '^PASS' "$LOGS/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name ($LOGS/$name.log)"
    grep -m 10 'ERROR\|FAIL' "$LOGS/$name.log" || tail -n 10 "$LOGS/$name.log"
    failures=$((failures + 1))
  fi
}

# Expected to fail, with the given message as the first error
run_bad() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$LOGS/$name.log" 2>&1 || true
  if ! grep -q '^PASS' "$LOGS/$name.log" &&
     grep -m 1 'ERROR' "$LOGS/$name.log" | grep -q -- "$pattern"; then
    echo "pass  $name (failed as it must)"
  else
    echo "FAIL  $name: not flagged with '$pattern' ($LOGS/$name.log)"
    failures=$((failures + 1))
  fi
}

for tool in verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL  $tool missing"; exit 1; }
done

UNITS="rtl/cdc_lib.sv rtl/capture_sdram.sv $(ls rtl/cap_*.sv | tr '\n' ' ') rtl/sdram_ctrl.sv $(ls rtl/sd_*.sv | tr '\n' ' ')"
SHORT="-GWIDTH=256 -GHEIGHT=96 -GHTOTAL=400 -GVTOTAL=120"
LINE="-GWIDTH=2048 -GHEIGHT=16 -GHTOTAL=2200 -GVTOTAL=24"

# Planted faults, each in a copy of one file: rounding with +1, a countdown one
# frame long, no loss flag in the header, half the trigger filter, blank lines
# ignored by the loss flag, a trigger taken before an arm in the same cycle,
# arm reading back as 1, first refills cutting urgent writes at any spacing, a
# start header that leaves the slot valid, an overflow that drops only the
# word that found the FIFO full, a valid bit and a frozen state that do not
# wait for the written words, and writes never made urgent after a stall
plant() {
  local name=$1 file=$2 from=$3 to=$4
  mkdir -p "$BUILD/$name"
  sed "0,/$from/s//$to/" "rtl/$file" > "$BUILD/$name/$file"
  if cmp -s "rtl/$file" "$BUILD/$name/$file"; then
    echo "FAIL  $name: the planted fault does not apply to rtl/$file"
    failures=$((failures + 1))
    return 1
  fi
  echo "$UNITS" | tr ' ' '\n' | grep -v "^rtl/$file\$" | tr '\n' ' ' > "$BUILD/$name/units"
  echo "$BUILD/$name/$file" >> "$BUILD/$name/units"
}

faults=()
if with_planted; then
  plant fault_round   cap_feed.sv    "19'd2) >> 2"              "19'd1) >> 2"              && faults+=(fault_round)
  plant fault_freeze  cap_ring.sv    "countdown == 3'd0"        "countdown == 3'd7"        && faults+=(fault_freeze)
  plant fault_loss    cap_ring.sv    "frame_loss || loss, 28'd0" "1'b0, 28'd0"             && faults+=(fault_loss)
  plant fault_filter  cap_trigger.sv "1'b1 >= filter"           "1'b1 >= (filter >> 1)"    && faults+=(fault_filter)
  plant fault_blank   cap_feed.sv    "ch_lt_blank\[channel\])"   "1'b0)"                    && faults+=(fault_blank)
  plant fault_order   cap_ring.sv    "\&\& !frame_start \&\& !arm_now;" "\&\& !frame_start;"     && faults+=(fault_order)
  plant fault_readback cap_regs.sv   "post_frames, 11'd0, enable" "post_frames, 7'd0, 1'b1, 3'd0, enable" && faults+=(fault_readback)
  plant fault_spacing sdram_ctrl.sv  "CUT_SPACING    = 256"     "CUT_SPACING    = 1"       && faults+=(fault_spacing)
  plant fault_start_valid cap_ring.sv "2'd0, 30'd0, start_channel" "2'd0, 1'b1, 29'd0, start_channel" && faults+=(fault_start_valid)
  plant fault_drop    cap_ring.sv    "dropped_n   = 1'b1;"      "dropped_n   = 1'b0;"      && faults+=(fault_drop)
  plant fault_valid_wait cap_ring.sv "valid_pending \&\& drained)" "valid_pending)"        && faults+=(fault_valid_wait)
  plant fault_frozen_wait cap_ring.sv "\&\& !frozen_shown ? COUNTING" "\&\& 1'b0 ? COUNTING" && faults+=(fault_frozen_wait)
  plant fault_stall   cap_writer.sv  "(starved || stall == 10'd1023)" "starved"             && faults+=(fault_stall)
fi

# Four-state runs in Icarus, beside the builds, the only place where the
# model's checks for unknown pins and data act on the units
if ! iverilog -g2012 -o "$BUILD/icarus" tb/sdram_model.sv $UNITS $HERE/tb_capture_sdram.sv > "$LOGS/build_icarus.log" 2>&1; then
  cat "$LOGS/build_icarus.log"
  echo "FAIL  build icarus"
  exit 1
fi
job run_case icarus_filter vvp -n "$BUILD/icarus" +test=filter
job run_case icarus_reset vvp -n "$BUILD/icarus" +test=reset +quick

# Builds, two compile jobs each. A failed build is counted apart from the
# failed cases and stops the script once the group ends.
broken=0
job_counters="failures broken"
build() {
  local name=$1 params=$2 units=$3
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb_capture_sdram $params \
      --Mdir "$BUILD/obj_$name" -o tb tb/sdram_model.sv $units $HERE/tb_capture_sdram.sv \
      > "$LOGS/build_$name.log" 2>&1; then
    tail -n 20 "$LOGS/build_$name.log"
    echo "FAIL  build $name"
    broken=$((broken + 1))
  fi
}

job build short "$SHORT" "$UNITS"
job build line "$LINE" "$UNITS"
for name in "${faults[@]}"; do
  if [ $name = fault_spacing ]; then params=$LINE; else params=$SHORT; fi
  job build "$name" "$params" "$(cat "$BUILD/$name/units")"
done
job_wait
[ "$broken" -eq 0 ] || exit 1

# Lint, full and short geometry
lint() {
  local params=$1 log=$LOGS/lint$2.log
  if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module capture_sdram $params $UNITS > "$log" 2>&1; then
    echo "pass  lint capture_sdram $params"
  else
    cat "$log"
    echo "FAIL  lint capture_sdram $params"
    failures=$((failures + 1))
  fi
}

job lint "" ""
job lint "-GWIDTH=256 -GHEIGHT=96 -GINIT_WAIT=2000" _short

# Full line length, FIFO occupancy with host reads
job run_case line_ring "$BUILD/obj_line/tb" +test=ring
job run_case line_reset "$BUILD/obj_line/tb" +test=reset
job run_case line_polls "$BUILD/obj_line/tb" +test=polls

# Short geometry
TB=$BUILD/obj_short/tb
for test in ring latched channel loss filter reset blank collide polls overlap overflow tail; do
  job run_case "$test" $TB +test=$test
done

# Negative runs
with_planted && job run_bad plant_pixel 'line 5 word 7' $TB +test=ring +plant
for name in "${faults[@]}"; do
  case $name in
    fault_round)  job run_bad $name 'slot .* line .* word .* is' "$BUILD/obj_$name/tb" +test=ring ;;
    fault_freeze) job run_bad $name 'CAP_STATUS.state'           "$BUILD/obj_$name/tb" +test=ring ;;
    fault_loss)   job run_bad $name 'frame cut by the loss: slot .* header word 0' "$BUILD/obj_$name/tb" +test=loss ;;
    fault_filter) job run_bad $name 'shorter than TRIG_FILTER'   "$BUILD/obj_$name/tb" +test=filter ;;
    fault_blank)  job run_bad $name 'blank line 0: slot 2 header word 0' "$BUILD/obj_$name/tb" +test=blank ;;
    fault_order)  job run_bad $name 'CAP_STATUS after arm and trigger in one write' "$BUILD/obj_$name/tb" +test=collide ;;
    fault_readback) job run_bad $name 'CAP_CTRL reads .* after a write with arm and trigger' "$BUILD/obj_$name/tb" +test=collide ;;
    fault_spacing) job run_bad $name 'write FIFO peak .* above the bound' "$BUILD/obj_$name/tb" +test=polls ;;
    fault_start_valid) job run_bad $name 'header of the slot being written' "$BUILD/obj_$name/tb" +test=overlap ;;
    fault_drop)   job run_bad $name 'frame with the overflow kept' "$BUILD/obj_$name/tb" +test=overflow ;;
    fault_valid_wait) job run_bad $name 'CAP_VALID bit .* set while the slot' "$BUILD/obj_$name/tb" +test=tail ;;
    fault_frozen_wait) job run_bad $name 'CAP_STATUS shows frozen while slot' "$BUILD/obj_$name/tb" +test=tail ;;
    fault_stall)  job run_bad $name 'within a line of the freeze under flushes' "$BUILD/obj_$name/tb" +test=tail ;;
  esac
done
job_wait

grep -h '^overlap:\|^overflow:\|^tail:' "$LOGS/overlap.log" "$LOGS/overflow.log" "$LOGS/tail.log" || true
grep -h 'write FIFO peak' "$LOGS/ring.log" "$LOGS/line_ring.log" "$LOGS/line_reset.log" \
  "$LOGS/polls.log" "$LOGS/line_polls.log" || true

if [ $failures -eq 0 ]; then
  planted_note
  echo "PASS capture"
else
  echo "FAIL capture: $failures failed steps"
  exit 1
fi
