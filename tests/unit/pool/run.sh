#!/usr/bin/env bash
# Line-pool directed tests, nonzero exit on any failure
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/pool
BUILD=${BUILD_DIR:-$ROOT/build/pool}
cd "$ROOT"
. tests/lib/jobs.sh
mkdir -p "$BUILD/logs" "$BUILD/faults"

RTL="rtl/cdc_lib.sv rtl/align_merge.sv rtl/am_directory.sv rtl/am_divider.sv rtl/am_log2.sv rtl/am_merge.sv rtl/am_pool.sv rtl/am_scheduler.sv"
SHORT="-GWIDTH=256 -GHEIGHT=96 -GHTOTAL=400 -GVTOTAL=120"
LINE="-GWIDTH=2048 -GHEIGHT=16 -GHTOTAL=2200 -GVTOTAL=24"

# Planted RTL faults, each the reading of the protocol model that it rejected.
# A fault whose edit does not change its file stops the run.
plant() {
  name=$1 file=$2 edit=$3
  dir=$BUILD/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $RTL "$dir/"
  sed -e "$edit" "rtl/$file" > "$dir/$file"
  if cmp -s "rtl/$file" "$dir/$file"; then
    echo "FAIL  fault $name: the edit did not change rtl/$file"
    exit 1
  fi
}

# Slot and count cleared by rst_word only, so a lane-lock loss keeps them
plant clear_on_word_reset am_pool.sv \
  "s/^      next_slot  <= '0;/      if (rst_word) next_slot <= '0;/; s/^      count      <= '0;/      if (rst_word) count <= '0;/; s/^      count_gray <= '0;/      if (rst_word) count_gray <= '0;/"
# clk_pix end of the event toggle reset with the reader, and no event gate
plant toggle_reset_ungated align_merge.sv \
  "s/\.dst_rst(rst_sys_pix), \.dst_event(event_pix)/.dst_rst(read_reset), .dst_event(event_pix)/; s/^  assign event_taken = event_delay\[EVENT_GATE-1\] && open_pix;/  assign event_taken = event_delay[EVENT_GATE-1];/"
# Reader not reset by the port closing, only by rst_chan
plant no_reader_reset_at_close align_merge.sv "s/if (rst_chan || (open_last \&\& !open_pix)) begin/if (rst_chan) begin/"
# Ring of the model's 2 * DELAY + 3 slots
plant eleven_slots align_merge.sv "s/localparam int SLOTS      = 13;/localparam int SLOTS      = 11;/"
# Lookup 112 clk_pix earlier, before a short line at k = 4 is published
plant early_lookup align_merge.sv "s/READ_DELAY = HTOTAL \/ 2 + WIDTH \/ 2 + 132;/READ_DELAY = HTOTAL \/ 2 + WIDTH \/ 2 + 20;/"

# Testbench builds, side by side
build() {
  name=$1 params=$2 sources=$3
  verilator --binary --timing --assert -j 2 -Wno-fatal --top-module tb_pool_directed \
    --Mdir "$BUILD/obj_$name" -o tb $params "$HERE/tb_pool_directed.sv" $sources \
    > "$BUILD/logs/build_$name.log" 2>&1 || { echo "build $name failed"; cat "$BUILD/logs/build_$name.log"; return 1; }
}

fault_rtl() {
  for f in $RTL; do echo "$BUILD/faults/$1/$(basename "$f")"; done
}

failures=0
job build short "$SHORT" "$RTL"
job build line "$LINE" "$RTL"
job build clear_on_word_reset "$SHORT" "$(fault_rtl clear_on_word_reset)"
job build toggle_reset_ungated "$SHORT" "$(fault_rtl toggle_reset_ungated)"
job build no_reader_reset_at_close "$SHORT" "$(fault_rtl no_reader_reset_at_close)"
job build eleven_slots "$LINE" "$(fault_rtl eleven_slots)"
job build early_lookup "$LINE" "$(fault_rtl early_lookup)"
job_wait
[ $failures -eq 0 ] || exit 1

# Expected to pass, with the figure that its log line starting with figure gives
run_case() {
  name=$1 build=$2 figure=$3
  shift 3
  if timeout 300 "$BUILD/obj_$build/tb" "$@" > "$BUILD/logs/$name.log" 2>&1 && grep -q '^PASS' "$BUILD/logs/$name.log"; then
    echo "pass  $name: $(grep -m1 "^$figure" "$BUILD/logs/$name.log")"
  else
    echo "FAIL  $name ($BUILD/logs/$name.log)"
    grep -E '^ERROR|FAIL' "$BUILD/logs/$name.log" | head -n 5
    failures=$((failures + 1))
  fi
}

# Expected to fail with a given message
run_bad() {
  name=$1 build=$2 pattern=$3
  shift 3
  if timeout 300 "$BUILD/obj_$build/tb" "$@" > "$BUILD/logs/$name.log" 2>&1; then
    status=0
  else
    status=1
  fi
  if [ $status -ne 0 ] && grep -q "$pattern" "$BUILD/logs/$name.log"; then
    echo "pass  $name (failed as it must: $(grep -m1 "$pattern" "$BUILD/logs/$name.log" | sed 's/^ERROR [0-9]*: //' | cut -c1-100))"
  else
    echo "FAIL  $name: the check did not catch the fault ($BUILD/logs/$name.log)"
    failures=$((failures + 1))
  fi
}

# pool_clear_at_open: lane lock lost 0 to 40 clk_word after the port's first
# publication, before, during and after the reader's copy
for offset in 0 1 2 3 4 6 8 12 20 40; do
  job run_case lane_lock_flap_$offset short 'first live' +scenario=lane_lock_flap +offset=$offset
done
job run_case line_lane_lock_flap line 'first live' +scenario=lane_lock_flap +k=4 +offset=2

# pool_toggle_reset: lock lost 0 to 10 clk_word after the header that sets
# the event toggle to 1, alone and with rst_word
for offset in 0 1 2 3 5 10; do
  job run_case lock_loss_toggle_$offset short 'first live' +scenario=lock_loss_toggle +offset=$offset
done
for offset in 1 2 3 5 10; do
  job run_case lock_loss_toggle_word_$offset short 'first live' +scenario=lock_loss_toggle +offset=$offset +word_reset
done

# pool_word_reset_clears: rst_word two clk_word ahead of rst_chan, or behind
# it, 0 to 12 clk_word after a publication, and 20 clk_word ahead
for offset in 0 1 2 3 4 5 6 8 12; do
  job run_case host_reset_order_$offset short 'first live' +scenario=host_reset_order +offset=$offset
  job run_case host_reset_chan_first_$offset short 'first live' +scenario=host_reset_order +offset=$offset +chan_first
done
for offset in 0 2 4; do
  job run_case host_reset_lag20_$offset short 'first live' +scenario=host_reset_order +offset=$offset +chan_lag=20
done

# The same where the clear takes the count from 15 to 0, which the reader
# cannot tell from a publication
job run_case host_reset_at_wrap short 'first live' +scenario=host_reset_order +offset=1 +trigger_line=48 +chan_lag=20

# pool_four_slots: k = 0 at full line length
job run_case ring_full_k0 line 'slot reopened' +scenario=ring_full_k0 +k=0
job run_case ring_full_k0_drift line 'slot reopened' +scenario=ring_full_k0 +k=0 +ppm_word=100 +ppm_pix=-100

# pool_publish_at_end: k = 4 at full line length
job run_case short_line_at_delay line 'short slot' +scenario=short_line_at_delay +k=4
job run_case short_line_at_delay_drift line 'short slot' +scenario=short_line_at_delay +k=4 +ppm_word=-100 +ppm_pix=100

# pool_one_frame: lock reported 2 to 240 clk_word before a long frame start
for offset in 2 5 10 20 40 100 240; do
  job run_case relock_at_frame_start_$offset short 'first live' +scenario=relock_at_frame_start +offset=$offset
done
job run_case line_relock_at_frame_start line 'first live' +scenario=relock_at_frame_start +offset=3

# Each model reading planted in the RTL, and the relock limit of one frame,
# must fail
job run_bad fault_clear_on_word_reset clear_on_word_reset 'which the writer did not publish' \
  +scenario=lane_lock_flap +offset=2
job run_bad fault_toggle_reset_ungated toggle_reset_ungated 'phantom line event' \
  +scenario=lock_loss_toggle +offset=2
job run_bad fault_toggle_ungated_word toggle_reset_ungated 'phantom line event' \
  +scenario=lock_loss_toggle +offset=2 +word_reset
job run_bad fault_no_reader_reset_at_close no_reader_reset_at_close 'reader stayed out of reset' \
  +scenario=host_reset_order +offset=1 +chan_lag=20
job run_bad fault_eleven_slots eleven_slots 'which is being read' +scenario=ring_full_k0 +k=0
job run_bad fault_early_lookup early_lookup 'active line missed' +scenario=short_line_at_delay +k=4
job run_bad fault_relock_one_frame short 'no line read within the relock limit' \
  +scenario=relock_at_frame_start +offset=2 +relock_limit=1.0
job_wait

if [ $failures -ne 0 ]; then
  echo "$failures line-pool case(s) failed"
  exit 1
fi
echo "line pool: all cases passed"
