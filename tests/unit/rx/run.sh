#!/usr/bin/env bash
# Unit tests of sensor_rx, clk_monitor, lvds_tx and the ECP5 primitive models
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/rx
TESTS=tests/unit/rx
cd "$ROOT"
. tests/lib/jobs.sh || exit 1
. tests/lib/planted.sh || exit 1
mkdir -p "$BUILD"
export TMPDIR=/tmp

passed=0
failures=0
job_counters="failures passed"

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failures=$((failures + 1))
  echo "FAIL $1"
}

# Tools
for tool in verilator iverilog yosys nextpnr-ecp5; do
  if command -v "$tool" > /dev/null; then pass "tool $tool"; else fail "tool $tool missing"; fi
done

icarus_major=$(iverilog -V 2>&1 | sed -n -E '1s/.*version ([0-9]+).*/\1/p')
if [ "${icarus_major:-0}" -ge 13 ]; then pass "icarus version $icarus_major"; else fail "icarus 13 or later needed"; fi

RTL="rtl/cdc_lib.sv rtl/sensor_rx.sv rtl/clk_monitor.sv rtl/lvds_tx.sv"
PRIMS=rtl/sim/ecp5_prims.sv

# Waivers for the simulation-only files. The primitive models carry every
# parameter and pin of the real cells, use power-up values and blocking timing
# code, and compute their delays at run time. The testbenches leave unused PLL
# outputs open and drive the asynchronous resets of the models from
# synchronous logic, as the device does.
MODEL_WAIVERS="-Wno-PROCASSINIT -Wno-BLKSEQ -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-ZERODLY"
TB_WAIVERS="$MODEL_WAIVERS -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET"

# Verilator builds
FULL="-GWIDTH=2048 -GHTOTAL=2200 -GHEIGHT=1536 -GVTOTAL=1600 -GWINDOW_LOG2=12"
declare -A BUILDS=(
  [prims]="tb_ecp5_prims"
  [prims_bad]="tb_ecp5_prims -DBREAK_PLL"
  [sensor]="tb_sensor_rx"
  [sensor_full]="tb_sensor_rx $FULL"
  [sensor_bad]="tb_sensor_rx -DBREAK_DATA"
  [sensor_move_bad]="tb_sensor_rx -DBREAK_MOVE"
  [monitor]="tb_clk_monitor"
  [monitor_bad]="tb_clk_monitor -DBREAK_CLOCK"
  [lvds]="tb_lvds_tx"
  [lvds_valid]="tb_lvds_tx -DBREAK_VALID"
  [lvds_lane]="tb_lvds_tx -DBREAK_LANE"
)

build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$BUILD/$name"
  if verilator --binary --timing $TB_WAIVERS --top-module $top "$@" -Mdir "$BUILD/$name" -o sim \
       $PRIMS $RTL $TESTS/$top.sv > "$BUILD/build_$name.log" 2>&1 && [ -x "$BUILD/$name/sim" ]; then
    pass "build $name"
  else
    fail "build $name (see $BUILD/build_$name.log)"
  fi
}

# The full-size build and its move runs are the longest chain, so it starts first
for name in sensor_full sensor sensor_move_bad sensor_bad prims prims_bad monitor monitor_bad lvds lvds_valid lvds_lane; do
  # the builds with a planted fault (-DBREAK_*)
  case ${BUILDS[$name]} in *-DBREAK_*) with_planted || continue ;; esac
  job build $name ${BUILDS[$name]}
done

# Out-of-context synthesis
synth_sensor_rx() {
  yosys -q -l "$BUILD/yosys_sensor_rx.log" \
    -p "read_slang rtl/cdc_lib.sv rtl/sensor_rx.sv; synth_ecp5 -top sensor_rx -json $BUILD/sensor_rx.json" \
    > /dev/null 2>&1 || fail "yosys sensor_rx"
}

# The out-of-context recipe of the flow scripts
synth_sensor_rx_ooc() {
  yosys -q -l "$BUILD/yosys_sensor_rx_ooc.log" \
    -p "read_slang -D SYNTHESIS rtl/cdc_lib.sv rtl/sensor_rx.sv --top sensor_rx; \
        synth_ecp5 -nowidelut -top sensor_rx -json $BUILD/sensor_rx_ooc.json" \
    > /dev/null 2>&1 || fail "yosys sensor_rx -nowidelut"
}

synth_lvds_tx() {
  yosys -q -l "$BUILD/yosys_lvds_tx.log" \
    -p "read_slang rtl/cdc_lib.sv rtl/lvds_tx.sv; synth_ecp5 -top lvds_tx -json $BUILD/lvds_tx.json" \
    > /dev/null 2>&1 || fail "yosys lvds_tx"
}

rm -f "$BUILD/sensor_rx_ooc.json" "$BUILD"/nextpnr_sensor_rx_seed*.log
echo "ctx.addClock('clk_word', 176)" > "$BUILD/sensor_rx_clocks.py"
job synth_sensor_rx
job synth_sensor_rx_ooc
job synth_lvds_tx

# Lint
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall -Wno-DECLFILENAME "$@" > "$BUILD/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    fail "lint $top (see $BUILD/lint_$top.log)"
  fi
}

for top in sensor_rx clk_monitor lvds_tx; do
  job lint $top --top-module $top rtl/cdc_lib.sv rtl/$top.sv
done
for top in IDDRX2F ECLKSYNCB CLKDIVF ODDRX1F EHXPLLL; do
  job lint $top --timing $MODEL_WAIVERS --top-module $top $PRIMS
done
for top in tb_ecp5_prims tb_sensor_rx tb_clk_monitor tb_lvds_tx; do
  job lint $top --timing $TB_WAIVERS --top-module $top $PRIMS $RTL $TESTS/$top.sv
done
job_wait

# A run passes on exit status 0 and its PASS line
expect_pass() {
  local label=$1 log=$BUILD/run_$1.log
  shift
  if timeout 900 "$@" > "$log" 2>&1 && grep -q "^PASS tb_" "$log"; then
    pass "$label"
  else
    fail "$label (see $log)"
  fi
}

# A planted fault must make the run fail, and fail on the check named
expect_fail() {
  local label=$1 pattern=$2 log=$BUILD/run_$1.log
  shift 2
  if timeout 900 "$@" > "$log" 2>&1; then
    fail "$label: planted fault not caught (see $log)"
  elif grep -q -- "$pattern" "$log"; then
    pass "$label"
  else
    fail "$label: failed without the expected message '$pattern' (see $log)"
  fi
}

# A planted fault must fail the run with every message listed, split by ';'
expect_fail_all() {
  local label=$1 log=$BUILD/run_$1.log missing="" pattern patterns
  IFS=';' read -r -a patterns <<< "$2"
  shift 2
  if timeout 900 "$@" > "$log" 2>&1; then
    fail "$label: planted fault not caught (see $log)"
    return
  fi
  for pattern in "${patterns[@]}"; do
    grep -q -- "$pattern" "$log" || missing="$missing '$pattern'"
  done
  if [ -z "$missing" ]; then pass "$label"; else fail "$label: failed without$missing (see $log)"; fi
}

# Frame-start move runs, first because the full-size ones take about 35 s each
job expect_pass sensor_full_move_-16 "$BUILD/sensor_full/sim" +test=move +delta=-16
job expect_pass sensor_full_move_16 "$BUILD/sensor_full/sim" +test=move +delta=16
job expect_pass sensor_full_overmove_-17 "$BUILD/sensor_full/sim" +test=overmove +delta=-17
job expect_pass sensor_full_overmove_17 "$BUILD/sensor_full/sim" +test=overmove +delta=17
for test in move overmove misplaced lineone badframe counts; do
  job expect_pass "sensor_$test" "$BUILD/sensor/sim" +test=$test
done
for k in 0 4; do
  job expect_pass "sensor_relock_k$k" "$BUILD/sensor/sim" +test=relock +k=$k
  job expect_pass "sensor_window_k$k" "$BUILD/sensor/sim" +test=window +k=$k
done
faults="before line 0, lock regained on half line [0-9]*, expected [0-9]*"
faults+=";on the last half line before line 0, frame start moved by 17 words: move_count rose by 0, expected 1"
with_planted && job expect_fail_all sensor_relock_bad "$faults" "$BUILD/sensor_move_bad/sim" +test=relock +k=0
faults="long line 2 started 3 words late: 0 lock drops"
faults+=";long line 2 with a bad start sync and a look-alike in its pixel words: move_count rose by 1"
faults+=";: line 0 with a bad start sync and a look-alike in its pixel words: move_count rose by 1"
faults+=";moved by -17 words with a look-alike in line 0's pixel words: move_count rose by 1"
with_planted && job expect_fail_all sensor_window_bad "$faults" "$BUILD/sensor_move_bad/sim" +test=window +k=4

# Verilator runs
job expect_pass prims "$BUILD/prims/sim"
for test in basic skew lockloss clockloss overskew reskew; do
  job expect_pass "sensor_$test" "$BUILD/sensor/sim" +test=$test
done
for prefix in 0 1 2 3 4 5 6 7 8 9; do
  job expect_pass "sensor_bitskew_$prefix" "$BUILD/sensor/sim" +test=bitskew +prefix=$prefix
done
for test in skew clockloss; do
  job expect_pass "sensor_full_$test" "$BUILD/sensor_full/sim" +test=$test
done
job expect_pass monitor "$BUILD/monitor/sim"
job expect_pass lvds "$BUILD/lvds/sim"

with_planted && job expect_fail prims_bad "PLL: clk_tx period" "$BUILD/prims_bad/sim"
with_planted && job expect_fail sensor_bad "ERROR .* word 5 of E=" "$BUILD/sensor_bad/sim" +test=basic
with_planted && job expect_fail sensor_move_bad "moved by -16 words: lock dropped" "$BUILD/sensor_move_bad/sim" +test=move
with_planted && job expect_fail sensor_overmove_bad "moved by -17 words: 0 lock drops" "$BUILD/sensor_move_bad/sim" +test=overmove
with_planted && job expect_fail sensor_misplaced_bad "one word late: 0 lock drops" "$BUILD/sensor_move_bad/sim" +test=misplaced
with_planted && job expect_fail sensor_badframe_bad "F = 0: no error counted" "$BUILD/sensor_move_bad/sim" +test=badframe
with_planted && job expect_fail sensor_counts_bad "err_count 0 and move_count 0 in rst_word" "$BUILD/sensor_move_bad/sim" +test=counts
with_planted && job expect_fail monitor_bad "clk_good dropped at a frequency within 2%" "$BUILD/monitor_bad/sim"
with_planted && job expect_fail lvds_valid "lvds_tx: o_valid" "$BUILD/lvds_valid/sim"
with_planted && job expect_fail lvds_lane "received words differ" "$BUILD/lvds_lane/sim"

# Icarus runs, four-state
icarus_case() {
  local top=$1
  if iverilog -g2012 -o "$BUILD/icarus/$top.vvp" $PRIMS $RTL $TESTS/$top.sv > "$BUILD/icarus_$top.log" 2>&1; then
    expect_pass "icarus_$top" vvp -n "$BUILD/icarus/$top.vvp" +test=basic
  else
    fail "icarus build $top (see $BUILD/icarus_$top.log)"
  fi
}

mkdir -p "$BUILD/icarus"
for top in tb_ecp5_prims tb_sensor_rx tb_clk_monitor tb_lvds_tx; do
  job icarus_case $top
done

# Out-of-context synthesis and place and route
fmax() {
  grep "Max frequency for clock *'$2'" "$1" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'
}

check_fmax() {
  local log=$1 clock=$2 target=$3 note=${4:-} value
  value=$(fmax "$log" "$clock")
  if [ -z "$value" ]; then
    fail "fmax $clock$note: no figure in $log"
  elif awk -v v="$value" -v t="$target" 'BEGIN { exit !(v >= t) }'; then
    pass "fmax $clock$note $value MHz (target $target)"
  else
    fail "fmax $clock$note $value MHz below $target"
  fi
}

pnr_sensor_rx() {
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$BUILD/sensor_rx.json" --freq 176 \
    -l "$BUILD/nextpnr_sensor_rx.log" > /dev/null 2>&1 || fail "nextpnr sensor_rx"
  check_fmax "$BUILD/nextpnr_sensor_rx.log" clk_word 176
}

# The out-of-context recipe on three placer seeds
pnr_sensor_rx_seed() {
  local seed=$1
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$BUILD/sensor_rx_ooc.json" \
    --pre-pack "$BUILD/sensor_rx_clocks.py" --placer static --seed $seed \
    -l "$BUILD/nextpnr_sensor_rx_seed$seed.log" > /dev/null 2>&1 || fail "nextpnr sensor_rx seed $seed"
  check_fmax "$BUILD/nextpnr_sensor_rx_seed$seed.log" clk_word 176 " (static placer, seed $seed)"
}

pnr_lvds_tx() {
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$BUILD/lvds_tx.json" \
    --pre-pack $TESTS/lvds_tx_clocks.py -l "$BUILD/nextpnr_lvds_tx.log" > /dev/null 2>&1 || fail "nextpnr lvds_tx"
  check_fmax "$BUILD/nextpnr_lvds_tx.log" clk_pix 140
  check_fmax "$BUILD/nextpnr_lvds_tx.log" clk_tx 211.2
}

job pnr_sensor_rx
for seed in 1 2 3; do
  job pnr_sensor_rx_seed $seed
done
job pnr_lvds_tx
job_wait

for unit in sensor_rx lvds_tx; do
  grep -E "TRELLIS_(COMB|FF):" "$BUILD/nextpnr_$unit.log" | tail -2 | sed "s/^Info: */$unit /"
done
grep "Max delay posedge clk_pix -> posedge clk_tx" "$BUILD/nextpnr_lvds_tx.log" | tail -1 | sed 's/^Info: */lvds_tx /'

planted_note
echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ]
