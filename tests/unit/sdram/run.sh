#!/usr/bin/env bash
# SDRAM model self test and sdram_ctrl unit tests
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=tests/unit/sdram
cd "$ROOT"
. tests/lib/jobs.sh
BUILD=${BUILD:-build}/sdram
mkdir -p "$BUILD/logs"
LOGS=$BUILD/logs

failures=0

# Expected to pass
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

# Expected to fail, with the given message anywhere in the log
run_bad_any() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$LOGS/$name.log" 2>&1 || true
  if ! grep -q '^PASS' "$LOGS/$name.log" && grep -q -- "$pattern" "$LOGS/$name.log"; then
    echo "pass  $name (failed as it must)"
  else
    echo "FAIL  $name: no '$pattern' ($LOGS/$name.log)"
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

build() {
  local name=$1 top=$2
  shift 2
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal --top-module "$top" \
      --Mdir "$BUILD/obj_$name" -o tb "$@" > "$LOGS/build_$name.log" 2>&1; then
    tail -n 30 "$LOGS/build_$name.log"
    echo "FAIL  build $name"
    exit 1
  fi
}

for tool in verilator iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL  $tool missing"; exit 1; }
done

CTRL="rtl/sdram_ctrl.sv $(ls rtl/sd_*.sv 2> /dev/null | tr '\n' ' ')"

icarus_build() {
  iverilog -g2012 "$@" || { echo "FAIL  icarus build"; exit 1; }
}

# Planted faults, each in a copy of sdram_ctrl
plant() {
  local name=$1 from=$2 to=$3
  mkdir -p "$BUILD/$name"
  sed "0,/$from/s//$to/" rtl/sdram_ctrl.sv > "$BUILD/$name/sdram_ctrl.sv"
  if cmp -s rtl/sdram_ctrl.sv "$BUILD/$name/sdram_ctrl.sv"; then
    echo "FAIL  $name: the planted fault does not apply to rtl/sdram_ctrl.sv"
    failures=$((failures + 1))
    return 1
  fi
}

faults=()
plant fault_trp 'T_RP_PS *= 18000' 'T_RP_PS = 16000' && faults+=(fault_trp)
plant fault_dqm 'RESET_VALUE(4'"'"'hf)' 'RESET_VALUE(4'"'"'h0)' && faults+=(fault_dqm)
plant fault_precharge "13'h0400" "13'h0000" && faults+=(fault_precharge)
plant fault_tras 'T_RAS_PS *= 42000' 'T_RAS_PS = 50000' && faults+=(fault_tras)
plant fault_interval 'REFRESH_INTERVAL - 1)' 'REFRESH_INTERVAL + 1)' && faults+=(fault_interval)
plant fault_keep 'assign keep       = reset' "assign keep       = 1'b0" && faults+=(fault_keep)
plant fault_close_wait 'close_go <= close_next' "close_go <= close_next ? 1'b1 : 1'b0" && faults+=(fault_close_wait)
plant fault_forced 'if (issue_read \&\& short_refill) refresh_yielded' "if (debt >= 4'd7)               refresh_yielded" \
  && faults+=(fault_forced)
plant fault_done 'assign wr_done       = head_taken' 'assign wr_done       = push' && faults+=(fault_done)

planted() {
  [[ " ${faults[*]} " == *" $1 "* ]]
}

# Builds, which stop the script if any fails
unbuilt=$failures
job build model tb_sdram_model tb/sdram_model.sv $HERE/tb_sdram_model.sv
job build ctrl tb_sdram_ctrl tb/sdram_model.sv $CTRL $HERE/tb_sdram_ctrl.sv
for name in "${faults[@]}"; do
  job build "$name" tb_sdram_ctrl tb/sdram_model.sv "$BUILD/$name/sdram_ctrl.sv" \
    $(ls rtl/sd_*.sv 2> /dev/null | tr '\n' ' ') $HERE/tb_sdram_ctrl.sv
done
job icarus_build -o "$BUILD/model_icarus" tb/sdram_model.sv $HERE/tb_sdram_model.sv
job icarus_build -Ptb_sdram_model.T_RC=10 -o "$BUILD/model_icarus_rc" tb/sdram_model.sv $HERE/tb_sdram_model.sv
job icarus_build -Ptb_sdram_model.REFRESH_ROWS=16 -Ptb_sdram_model.REFRESH_WINDOW=15000 -o "$BUILD/model_icarus_rows" \
  tb/sdram_model.sv $HERE/tb_sdram_model.sv
job_wait
[ "$failures" -eq "$unbuilt" ] || exit 1

# Controller against the model, first because its retention cases are the
# longest. They run 66 ms at the full write rate with stream reads, every row
# refreshed within 64 ms, then the same with the writes stopped and two-word
# polls every 30 cycles around 64 ms.
CTRL_TB=$BUILD/obj_ctrl/tb
job run_case ctrl_retention $CTRL_TB +test=retention
job run_case ctrl_retention_polls $CTRL_TB +test=retention_polls
for test in streams flush_cut reset_write reset_refresh reset_long load saturate sweep forced; do
  job run_case "ctrl_$test" $CTRL_TB +test=$test
done

# Planted faults: a wrong expected word, then each fault in its copy
job run_bad ctrl_plant_data 'refill word at' $CTRL_TB +test=streams +plant
planted fault_trp && job run_bad ctrl_fault_trp 'tRP' "$BUILD/obj_fault_trp/tb" +test=streams
planted fault_dqm && job run_bad ctrl_fault_dqm 'DQM 0000 during rst_sdr' "$BUILD/obj_fault_dqm/tb" +test=reset_write

# The first PRECHARGE ALL of the start-up sequence closes bank 0 only
planted fault_precharge &&
  job run_bad_any ctrl_fault_precharge 'ERROR.*AUTO REFRESH with bank [123] active' "$BUILD/obj_fault_precharge/tb" +test=reset_write

# tRAS one cycle longer, legal for the SDRAM but one cycle late for a flush
# that meets a fresh ACTIVE in the stream's bank
planted fault_tras &&
  job run_bad_any ctrl_fault_tras 'ERROR.*after an ACTIVE .*: first prefetch FIFO write 19 cycles' "$BUILD/obj_fault_tras/tb" +test=sweep

# 938 cycles per refresh stays within the model's count of postponed
# refreshes, but 8,192 of them take 64.03 ms
planted fault_interval && job run_bad ctrl_fault_interval 'refresh window: row' "$BUILD/obj_fault_interval/tb" +test=retention

# No close and no refresh in a reset after start-up, so the long resets keep
# rows open and stop the refresh
fault_keep() {
  run_bad_any ctrl_fault_keep 'ERROR.*tRAS max' "$BUILD/obj_fault_keep/tb" +test=reset_long
  grep -q 'ERROR.*refresh starvation' "$LOGS/ctrl_fault_keep.log" ||
    { echo "FAIL  ctrl_fault_keep: no refresh starvation"; failures=$((failures + 1)); }
}
planted fault_keep && job fault_keep

# The close goes out without waiting for tRAS, tWR, tRFC or tMRD, which the
# resets just after an AUTO REFRESH show
planted fault_close_wait && job run_bad_any ctrl_fault_close_wait 'ERROR.*tRFC' "$BUILD/obj_fault_close_wait/tb" +test=reset_long

# A refresh at seven postponed that goes ahead of every first refill, as
# priority 1 did before the short refill
planted fault_forced &&
  job run_bad_any ctrl_fault_forced 'ERROR.*forced: .*first prefetch FIFO write' "$BUILD/obj_fault_forced/tb" +test=forced

# wr_done as the word enters the skid buffer, ahead of its write
planted fault_done && job run_bad ctrl_fault_done 'wr_done .* words ahead of the model' "$BUILD/obj_fault_done/tb" +test=streams

# Model self test, Verilator and Icarus
MODEL=$BUILD/obj_model/tb
job run_case model_legal           $MODEL +test=legal
job run_case model_legal_icarus    vvp -n "$BUILD/model_icarus" +test=legal
job run_bad  model_powerup         'power-up wait'             $MODEL +test=powerup
job run_bad  model_before_mode     'before MODE REGISTER SET'  $MODEL +test=before_mode
job run_bad  model_trcd            'tRCD'                      $MODEL +test=trcd
job run_bad  model_trp             'tRP'                       $MODEL +test=trp
job run_bad  model_tras            'tRAS:'                     $MODEL +test=tras
job run_bad  model_tras_max        'tRAS max'                  $MODEL +test=tras_max
job run_bad  model_trrd            'tRRD'                      $MODEL +test=trrd
job run_bad  model_twr             'tWR'                       $MODEL +test=twr
job run_bad  model_trfc            'tRFC'                      $MODEL +test=trfc
job run_bad  model_tmrd            'tMRD'                      $MODEL +test=tmrd
job run_bad  model_starve          'refresh starvation'        $MODEL +test=starve
job run_bad  model_read_idle       'READ to bank 2, which is idle' $MODEL +test=read_idle
job run_bad  model_active_active   'which is active'           $MODEL +test=active_active
job run_bad  model_cas             'CAS latency 2'             $MODEL +test=cas
job run_bad  model_contention      'bus contention'            $MODEL +test=contention
job run_bad  model_cke             'CKE is 0'                  $MODEL +test=cke
job run_bad  model_powerup_icarus  'power-up wait'             vvp -n "$BUILD/model_icarus" +test=powerup
job run_bad  model_trcd_icarus     'tRCD'                      vvp -n "$BUILD/model_icarus" +test=trcd
job run_bad  model_contention_icarus 'bus contention'          vvp -n "$BUILD/model_icarus" +test=contention
# Four-state faults and a tRC longer than tRAS + tRP, which the default timing cannot show alone
job run_bad  model_unknown_command 'unknown command pins'      vvp -n "$BUILD/model_icarus" +test=unknown_command
job run_bad  model_unknown_data    'unknown write data'        vvp -n "$BUILD/model_icarus" +test=unknown_data
job run_bad  model_trc             'tRC:'                      vvp -n "$BUILD/model_icarus_rc" +test=trc
# Row retention with 16 rows in 15,000 cycles, refreshes 937 apart and then 938
job run_case model_rows_icarus     vvp -n "$BUILD/model_icarus_rows" +test=rows
job run_bad  model_window          'refresh window: row'       vvp -n "$BUILD/model_icarus_rows" +test=window

# Data lost to a missed refresh: a lapse beyond the postponed limit, a gap the
# debt count does not see, rows past the window (rows 0 and 1 are refreshed in
# time and must read back), and words written again after a lapse
job run_bad  model_gap             'refresh gap'               $MODEL +test=gap
job run_bad_any model_lost_read    'ERROR.*read of word 000800, lost to a missed refresh' $MODEL +test=lost_read
job run_case model_lost_rewrite    $MODEL +test=lost_rewrite
lost_window() {
  run_bad_any model_lost_window  'ERROR.*read of word 001000, lost to a missed refresh' \
    vvp -n "$BUILD/model_icarus_rows" +test=lost_window
  if grep -q 'read of word 000[08]0[0-3], lost' "$LOGS/model_lost_window.log"; then
    echo "FAIL  model_lost_window: a row refreshed in time read as lost"
    failures=$((failures + 1))
  fi
}

job lost_window

# Lint
lint() {
  local params=$1 log=$LOGS/lint$2.log
  if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module sdram_ctrl $params $CTRL > "$log" 2>&1; then
    echo "pass  lint sdram_ctrl $params"
  else
    cat "$log"
    echo "FAIL  lint sdram_ctrl $params"
    failures=$((failures + 1))
  fi
}

job lint "" ""
job lint "-GINIT_WAIT=2000" _init_wait
job_wait

grep -h "^load:\|^saturate:\|refresh debt" "$LOGS/ctrl_load.log" "$LOGS/ctrl_saturate.log" || true
grep -h "^sweep: .*at most" "$LOGS/ctrl_sweep.log" || true
grep -h "^forced: .*at most" "$LOGS/ctrl_forced.log" || true
grep -h "^retention:" "$LOGS/ctrl_retention.log" "$LOGS/ctrl_retention_polls.log" || true

if [ $failures -eq 0 ]; then
  echo "PASS sdram"
else
  echo "FAIL sdram: $failures failed steps"
  exit 1
fi
