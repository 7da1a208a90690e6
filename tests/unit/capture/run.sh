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

# Planted faults, chosen at run time by +fault=N in copies of the units, so
# that one build serves them all: rounding with +1 (1), a countdown one frame
# long (2), no loss flag in the header (3), half the trigger filter (4), blank
# lines ignored by the loss flag (5), a trigger taken before an arm in the same
# cycle (6), arm reading back as 1 (7), a start header that leaves the slot
# valid (9), an overflow that drops only the word that found the FIFO full
# (10), a valid bit (11) and a frozen state (12) that do not wait for the
# written words, and writes never made urgent after a stall (13). First
# refills that cut urgent writes at any spacing (8) change a constant, so that
# fault has a copy and a build of its own.
# plant SOURCE COPY [OLD NEW]...: each OLD must match once, with any spacing
plant() {
  python3 - "$@" <<'EOF_PLANT'
import re, sys
source, copy = sys.argv[1:3]
text = open(source).read()
header = re.search(r"\bmodule\s+\w+.*?\);\n", text, re.S)
text = (text[:header.end()] + "  int fault = 0;\n  initial void'($value$plusargs(\"fault=%d\", fault));\n"
        + text[header.end():])
changes = sys.argv[3:]
for old, new in zip(changes[0::2], changes[1::2]):
    pattern = r"\s+".join(re.escape(word) for word in old.split())
    text, count = re.subn(pattern, lambda match: new, text)
    if count != 1:
        sys.exit("capture: cannot plant a fault in %s, %d matches for %r" % (source, count, old))
open(copy, "w").write(text)
EOF_PLANT
}

faults=()
PLANTED=$BUILD/planted
if with_planted; then
  mkdir -p "$PLANTED"
  plant rtl/cap_feed.sv "$PLANTED/cap_feed.sv" \
    "19'd2) >> 2" "(fault == 1 ? 19'd1 : 19'd2)) >> 2" \
    "ch_lt_blank[channel])" "(ch_lt_blank[channel] && fault != 5))"
  plant rtl/cap_ring.sv "$PLANTED/cap_ring.sv" \
    "countdown == 3'd0" "countdown == (fault == 2 ? 3'd7 : 3'd0)" \
    "frame_loss || loss, 28'd0" "(frame_loss || loss) && fault != 3, 28'd0" \
    "&& !frame_start && !arm_now;" "&& !frame_start && (!arm_now || fault == 6);" \
    "2'd0, 30'd0, start_channel" "2'd0, fault == 9, 29'd0, start_channel" \
    "dropped_n   = 1'b1;" "dropped_n   = fault != 10;" \
    "valid_pending && drained)" "valid_pending && (drained || fault == 11))" \
    "&& !frozen_shown ? COUNTING" "&& !frozen_shown && fault != 12 ? COUNTING"
  plant rtl/cap_trigger.sv "$PLANTED/cap_trigger.sv" \
    "1'b1 >= filter" "1'b1 >= (fault == 4 ? filter >> 1 : filter)"
  plant rtl/cap_regs.sv "$PLANTED/cap_regs.sv" \
    "post_frames, 11'd0, enable" "post_frames, 7'd0, fault == 7, 3'd0, enable"
  plant rtl/cap_writer.sv "$PLANTED/cap_writer.sv" \
    "(starved || stall == 10'd1023)" "(starved || (stall == 10'd1023 && fault != 13))"
  mkdir -p "$PLANTED/spacing"
  plant rtl/sdram_ctrl.sv "$PLANTED/spacing/sdram_ctrl.sv" "CUT_SPACING = 256" "CUT_SPACING = 1"
  faults=(fault_round fault_freeze fault_loss fault_filter fault_blank fault_order fault_readback
          fault_start_valid fault_drop fault_valid_wait fault_frozen_wait fault_stall)
fi

# The units with the run-time faults, and with the spacing fault
planted_units() {
  local file
  for file in $UNITS; do
    if [ -f "$PLANTED/$(basename "$file")" ]; then
      echo "$PLANTED/$(basename "$file")"
    else
      echo "$file"
    fi
  done | tr '\n' ' '
}
spacing_units() {
  echo "$UNITS" | tr ' ' '\n' | grep -v '^rtl/sdram_ctrl.sv$' | tr '\n' ' '
  echo "$PLANTED/spacing/sdram_ctrl.sv"
}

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
if with_planted; then
  job build planted "$SHORT" "$(planted_units)"
  job build fault_spacing "$LINE" "$(spacing_units)"
fi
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

# Negative runs, and the planted copies with no fault
if with_planted; then
  job run_bad plant_pixel 'line 5 word 7' $TB +test=ring +plant
  for test in ring latched channel loss filter reset blank collide polls overlap overflow tail; do
    job run_case "planted_none_$test" "$BUILD/obj_planted/tb" +test=$test
  done
  job run_bad fault_spacing 'write FIFO peak .* above the bound' "$BUILD/obj_fault_spacing/tb" +test=polls
fi
for name in "${faults[@]}"; do
  planted=$BUILD/obj_planted/tb
  case $name in
    fault_round)  job run_bad $name 'slot .* line .* word .* is' $planted +fault=1 +test=ring ;;
    fault_freeze) job run_bad $name 'CAP_STATUS.state'           $planted +fault=2 +test=ring ;;
    fault_loss)   job run_bad $name 'frame cut by the loss: slot .* header word 0' $planted +fault=3 +test=loss ;;
    fault_filter) job run_bad $name 'shorter than TRIG_FILTER'   $planted +fault=4 +test=filter ;;
    fault_blank)  job run_bad $name 'blank line 0: slot 2 header word 0' $planted +fault=5 +test=blank ;;
    fault_order)  job run_bad $name 'CAP_STATUS after arm and trigger in one write' $planted +fault=6 +test=collide ;;
    fault_readback) job run_bad $name 'CAP_CTRL reads .* after a write with arm and trigger' $planted +fault=7 +test=collide ;;
    fault_start_valid) job run_bad $name 'header of the slot being written' $planted +fault=9 +test=overlap ;;
    fault_drop)   job run_bad $name 'frame with the overflow kept' $planted +fault=10 +test=overflow ;;
    fault_valid_wait) job run_bad $name 'CAP_VALID bit .* set while the slot' $planted +fault=11 +test=tail ;;
    fault_frozen_wait) job run_bad $name 'CAP_STATUS shows frozen while slot' $planted +fault=12 +test=tail ;;
    fault_stall)  job run_bad $name 'within a line of the freeze under flushes' $planted +fault=13 +test=tail ;;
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
