#!/usr/bin/env bash
# Top-level testbench: run_top.sh CASE... [--icarus] [--open-loop] [--tag NAME] [-- PLUSARG...]
set -u -o pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$repo/build/tb}
simulator=verilator
open_loop=0
tag=""
cases=()
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    --icarus) simulator=icarus ;;
    --open-loop) open_loop=1 ;;
    --tag) shift; tag=_${1:?--tag needs a name} ;;
    --) shift; plusargs=("$@"); break ;;
    ci) cases+=(basic kswitch dropout dropout4 lock) ;;
    *) cases+=("$1") ;;
  esac
  shift
done
if [ ${#cases[@]} -eq 0 ]; then
  echo "usage: $0 {basic|kswitch|dropout|dropout4|lock|fsync|wide|full|full_dropout|full_lock|full_kswitch|smoke|ci}..." \
       "[--icarus] [--open-loop] [--tag NAME] [-- +plusarg...]" >&2
  exit 2
fi

mkdir -p "$build"
status=0
suffix=""
[ $open_loop -eq 1 ] && suffix=_open

# Geometry, vector writer, model case, frame count and plusargs of each case
case_setup() {
  case_args=()
  case $1 in
    basic)        geometry=short; writer=model; model_case=basic;    frames=3 ;;
    kswitch)      geometry=short; writer=tb;    model_case=kswitch;  frames=5 ;;
    dropout)      geometry=short; writer=model; model_case=dropout;  frames=5 ;;
    dropout4)     geometry=short; writer=tb;    model_case=dropout4; frames=5 ;;
    lock)         geometry=short; writer=model; model_case=lock;     frames=5 ;;
    fsync)        geometry=short; writer=model; model_case=basic;    frames=3; case_args=(+fsync +fsync_tb) ;;
    fsync_jitter) geometry=short; writer=model; model_case=basic;    frames=12
                  case_args=(+fsync +fsync_tb +matched_clocks +fsync_jitter +seed=11) ;;
    wide)         geometry=wide;  writer=tb;    model_case=basic;    frames=2 ;;
    full)         geometry=full;  writer=model; model_case=basic;    frames=2 ;;
    full_dropout) geometry=full;  writer=tb;    model_case=dropout4; frames=3 ;;
    full_lock)    geometry=full;  writer=model; model_case=lock;     frames=3 ;;
    full_kswitch) geometry=full;  writer=tb;    model_case=kswitch;  frames=3 ;;
    smoke)        geometry=short; writer=model; model_case=basic;    frames=1 ;;
    capture)        geometry=short; writer=model; model_case=basic;    frames=5 ;;
    capture_loss)   geometry=short; writer=model; model_case=dropout;  frames=5 ;;
    capture_reset)  geometry=short; writer=model; model_case=basic;    frames=5 ;;
    gtable)         geometry=short; writer=host;  model_case=gtable;   frames=5 ;;
    gtable_dropout) geometry=short; writer=host;  model_case=gtable_dropout; frames=5 ;;
    resets)         geometry=short; writer=model; model_case=lock;     frames=5; case_args=(+keep_sending) ;;
    fsync_host)     geometry=short; writer=model; model_case=basic;    frames=3; case_args=(+fsync +matched_clocks) ;;
    rst_n_restart)  geometry=short; writer=model; model_case=basic;    frames=3; case_args=(+restart) ;;
    count_reset)    geometry=short; writer=model; model_case=basic;    frames=3; case_args=(+restart +bad_syncs=6) ;;
    rst_n_1ms)      geometry=short; writer=model; model_case=basic;    frames=3; case_args=(+restart +restart_hold_us=1000) ;;
    rst_n_10ms)     geometry=short; writer=model; model_case=basic;    frames=3; case_args=(+restart +restart_hold_us=10000) ;;
    capture_wide)   geometry=wide;  writer=tb;    model_case=basic;    frames=5 ;;
    gtable_wide)    geometry=wide;  writer=host;  model_case=gtable;   frames=5 ;;
    resets_wide)    geometry=wide;  writer=tb;    model_case=lock4;    frames=5; case_args=(+keep_sending) ;;
    capture_full)   geometry=full;  writer=model; model_case=basic;    frames=9 ;;
    capture_overflow) geometry=short; writer=model; model_case=basic;  frames=5 ;;
    stream_refresh)   geometry=short; writer=model; model_case=basic;  frames=3 ;;
    stream_refresh_urgent) geometry=short; writer=model; model_case=basic; frames=3 ;;
    freeze_read)      geometry=short; writer=model; model_case=basic;  frames=3 ;;
    rst_n_stopped)  geometry=short; writer=model; model_case=basic;    frames=3
                    case_args=(+restart +stopped_channel=1 +bad_syncs=2) ;;
    count_saturate) geometry=short; writer=model; model_case=basic;    frames=4; case_args=(+fsync +fsync_tb +bad_syncs=6) ;;
    count_loss)     geometry=short; writer=model; model_case=dropout;  frames=5; case_args=(+bad_syncs=6 +loss_syncs) ;;
    move_relock)    geometry=short; writer=model; model_case=lock;     frames=5
                    case_args=(+fsync +fsync_tb +matched_clocks +relock_slots=2.6 +bound_move=16) ;;
    ghost_motion)     geometry=short; writer=host;  model_case=ghost_motion;    frames=4 ;;
    ntable)           geometry=short; writer=host;  model_case=ntable;          frames=7 ;;
    ntable_rst_n)     geometry=short; writer=host;  model_case=ntable_rst_n;    frames=4; case_args=(+restart) ;;
    ntable_rst_chan)  geometry=short; writer=host;  model_case=ntable_rst_chan; frames=7; case_args=(+keep_sending) ;;
    ghost_dropout)    geometry=short; writer=host;  model_case=ghost_dropout;   frames=5 ;;
    exposure_lag)     geometry=short; writer=tb;    model_case=held;     frames=7
                      case_args=(+held_sensor=2 +refuse_sensor=1) ;;
    rst_n_late_swaps) geometry=short; writer=model; model_case=basic;    frames=2; case_args=(+restart) ;;
    bad_start)      geometry=short; writer=tb;    model_case=bad_start;  frames=3
                    case_args=(+bad_start_frame=1 +bad_start_slot0=44 +bad_start_slot1=44 +bad_start_slot2=96
                               +bad_start_slot3=98) ;;
    both_bad)       geometry=short; writer=tb;    model_case=both_bad;   frames=3
                    case_args=(+bad_start_frame=1 +bad_pair_slot0=63 +bad_pair_slot1=13 +bad_pair_slot2=83
                               +bad_pair_slot3=57) ;;
    stats_incomplete) geometry=short; writer=tb;  model_case=stats_incomplete; frames=4
                    case_args=(+bad_start_frame=1 +bad_start_slot0=9 +bad_start_slot1=50 +bad_start_slot2=95) ;;
    chan_cut)       geometry=short; writer=tb;    model_case=chan_cut;   frames=3
                    case_args=(+cut_line=77 +cut_mask=7 +lock_slot=93 +lock_phase=0.0) ;;
    reset_blank)    geometry=short; writer=model; model_case=basic;      frames=2; case_args=(+restart) ;;
    bad_ev)         geometry=short; writer=tb;    model_case=bad_ev;     frames=3
                    case_args=(+bad_start_frame=1 +bad_xy0=20L0E,102L0V,47S0E,70L1E,106L0P5
                               +bad_xy1=33L0V,104L0E,110S0V,108L2V,58L0P3 +bad_xy2=77L0E,98L0V,30S0V,50L3E,112S0P2
                               +bad_xy3=12L0V,100L0E,114S0E,88S1V,40L0P4) ;;
    bad_ev_move)    geometry=short; writer=tb;    model_case=bad_ev_move; frames=3
                    case_args=(+fsync +fsync_tb +matched_clocks +bound_move=-11 +bound_move_frame=1
                               +bad_start_frame=0 +bad_xy0=119L0E +bad_xy1=119L1E +bad_xy2=119L0V) ;;
    *) return 1 ;;
  esac
}

# Picture size that the testbench must announce for each geometry
geometry_banner() {
  case $1 in
    short) echo "256 x 96, line 400" ;;
    wide)  echo "2048 x 96, line 2200" ;;
    full)  echo "2048 x 1536, line 2200" ;;
  esac
}

report() {
  echo "$1 $2 ($simulator, $3)"
}

sources() {
  echo "${TB_TOP:-$repo/tb/tb_top.sv}" "$repo/tb/channel_bench.sv" "$repo/tb/host_bench.sv" \
    "$repo/tb/qspi_host.sv" "$repo/tb/sdram_model.sv" "$repo"/rtl/sim/*.sv
  [ $open_loop -eq 1 ] || echo "$repo/tb/i2c_target.sv"
  if [ -n "${DUT_FILES:-}" ]; then
    echo "$DUT_FILES"
  else
    ls "$repo"/rtl/*.sv
  fi
}

# Digest of a command line and the content of its files
content_key() {
  local text=$1
  shift
  { echo "$text"; for f in "$@"; do echo "$f"; sha256sum < "$f"; done; } | sha256sum | cut -d' ' -f1
}

# Vectors are written again whenever the model or the writers change
make_vectors() {
  local out=$1 stamp=$1/done key
  key=$(content_key "$writer $geometry $model_case $frames" \
    $(find "$repo/model" "$repo/tb/tb_vectors.py" "$repo/tb/host_vectors.py" -name '*.py' | sort))
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    return 0
  fi
  rm -rf "$out"
  mkdir -p "$out"
  if [ "$writer" = host ]; then
    python3 "$repo/tb/host_vectors.py" --geometry "$geometry" --case "$model_case" \
      --frames "$frames" --out "$out" > "$out/writer.log" 2>&1 || return 1
  elif [ "$writer" = model ]; then
    python3 "$repo/model/write_vectors.py" --geometry "$geometry" --case "$model_case" \
      --frames "$frames" --out "$out" > "$out/writer.log" 2>&1 || return 1
  else
    python3 "$repo/tb/tb_vectors.py" --geometry "$geometry" --case "$model_case" \
      --frames "$frames" --out "$out" > "$out/writer.log" 2>&1 || return 1
  fi
  for c in 0 1 2 3; do
    for f in frames.txt raw.hex out.hex; do
      [ -s "$out/ch${c}_$f" ] || return 1
    done
  done
  echo "$key" > "$stamp"
}

# Rebuild when the content of a source or of this script changes. Without exposure
# control in the loop the sensors send the vectors' times and the DUT is built
# without its sensor control parameters.
build_sim() {
  local dir=$build/${simulator}_$geometry$suffix files define binary key
  files=$(sources)
  define=-DGEOMETRY_SHORT
  [ "$geometry" = wide ] && define=-DGEOMETRY_WIDE
  [ "$geometry" = full ] && define=-DGEOMETRY_FULL
  [ $open_loop -eq 1 ] && define="$define -DOPEN_LOOP"
  for f in $files; do
    [ -f "$f" ] || { echo "missing source $f" >&2; return 1; }
  done
  mkdir -p "$dir"

  # A caller that built its own simulator into the folder, such as the
  # coverage build, asks for it to be used as it is
  if [ -n "${TB_PREBUILT:-}" ]; then
    binary=$dir/tb_top
    [ "$simulator" = icarus ] && binary=$dir/tb_top.vvp
    [ -f "$binary" ] || { echo "no prebuilt simulator $binary" >&2; return 1; }
    return 0
  fi

  opt_fast=${TB_OPT_FAST:--Os}
  key=$(content_key "$simulator $define $opt_fast" $files "$0")

  if [ "$simulator" = verilator ]; then
    binary=$dir/tb_top
    if [ -x "$binary" ] && [ "$(cat "$dir/sources.sha" 2>/dev/null)" = "$key" ]; then
      return 0
    fi
    rm -f "$dir/sources.sha"
    command -v verilator > /dev/null || { echo "verilator not found" >&2; return 1; }
    verilator --binary --timing --assert -j "${TB_BUILD_JOBS:-4}" -MAKEFLAGS "OPT_FAST=$opt_fast" \
      --top-module tb_top --timescale 1ns/1ps $define \
      -Wno-ZERODLY \
      -Mdir "$dir" -o tb_top $files > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log" >&2; return 1; }
  else
    binary=$dir/tb_top.vvp
    if [ -f "$binary" ] && [ "$(cat "$dir/sources.sha" 2>/dev/null)" = "$key" ]; then
      return 0
    fi
    rm -f "$dir/sources.sha"
    command -v iverilog > /dev/null || { echo "iverilog not found" >&2; return 1; }
    iverilog -g2012 -s tb_top $define -o "$binary" $files > "$dir/build.log" 2>&1 \
      || { tail -30 "$dir/build.log" >&2; return 1; }
  fi
  echo "$key" > "$dir/sources.sha"
}

for name in "${cases[@]}"; do
  start=$(date +%s)
  if ! case_setup "$name"; then
    echo "FAIL $name (unknown case)"
    status=1
    continue
  fi
  # A tagged run writes vectors of its own, so that it can run beside the
  # untagged run of the same case
  vectors=$build/vectors/${name}_${geometry}_$frames$tag
  log=$build/${name}_$simulator$suffix$tag.log

  if ! make_vectors "$vectors"; then
    tail -5 "$vectors/writer.log" 2>/dev/null
    report FAIL "$name" "vectors not written"
    status=1
    continue
  fi
  if ! build_sim; then
    report FAIL "$name" "build failed"
    status=1
    continue
  fi

  # The RTL reads its tables relative to the repository
  cd "$repo" || exit 1
  args=("+vectors=$vectors" "+case=$name" "${case_args[@]}" "${plusargs[@]}")
  if [ "$simulator" = verilator ]; then
    # Line-buffered, so that a run stopped by its time limit keeps its log
    timeout "${TB_TIMEOUT:-3600}" stdbuf -oL "$build/verilator_$geometry$suffix/tb_top" "${args[@]}" > "$log" 2>&1
  else
    timeout "${TB_TIMEOUT:-3600}" vvp -n "$build/icarus_$geometry$suffix/tb_top.vvp" "${args[@]}" > "$log" 2>&1
  fi
  rc=$?
  seconds=$(( $(date +%s) - start ))

  problem=""
  if [ $rc -eq 124 ]; then
    problem="timed out after ${TB_TIMEOUT:-3600} s"
  elif [ $rc -ne 0 ]; then
    problem="simulator exit $rc"
  elif ! grep -q "^tb_top: case $name, $(geometry_banner "$geometry"), " "$log"; then
    problem="testbench did not run the $geometry geometry ($(geometry_banner "$geometry"))"
  elif grep -qE '%Error|%Fatal|^ERROR|^FATAL|Assertion failed|tb error' "$log"; then
    problem=$(grep -m1 -E '%Error|%Fatal|^ERROR|^FATAL|Assertion failed|tb error' "$log" | cut -c1-160)
  elif ! grep -q "^tb_top: PASS $name\$" "$log"; then
    problem=$(grep -m1 '^tb_top: FAIL' "$log" || echo "no result line")
  fi

  if [ -z "$problem" ]; then
    report PASS "$name" "$frames frames, ${seconds} s"
  else
    report FAIL "$name" "$problem, log $log"
    status=1
  fi
done

exit $status
