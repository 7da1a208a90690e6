#!/usr/bin/env bash
# align_merge unit tests, nonzero exit on any failure
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/merge
BUILD=${BUILD_DIR:-$ROOT/build/merge}
cd "$ROOT"
. tests/lib/jobs.sh
. tests/lib/planted.sh
mkdir -p "$BUILD/vectors" "$BUILD/logs"
export PYTHONDONTWRITEBYTECODE=1

RTL="rtl/cdc_lib.sv rtl/align_merge.sv rtl/am_directory.sv rtl/am_divider.sv rtl/am_log2.sv rtl/am_merge.sv rtl/am_pool.sv rtl/am_scheduler.sv"
SHORT="-GWIDTH=256 -GHEIGHT=96 -GHTOTAL=400 -GVTOTAL=120"
LINE="-GWIDTH=2048 -GHEIGHT=16 -GHTOTAL=2200 -GVTOTAL=24"
FULL_TILES="-GWIDTH=2048 -GHEIGHT=1536 -GHTOTAL=2200 -GVTOTAL=1600 -GTILES_X=16 -GTILES_Y=12 -GTILE_QX_LOG2=6 -GTILE_QY_LOG2=6"
FIRST_RTL="rtl/curve_builder.sv rtl/cb_curve_pipe.sv rtl/cb_divider.sv rtl/cb_exposure.sv rtl/tone_map.sv $(ls rtl/tm_*.sv | tr '\n' ' ')"

# Builds into obj_NAME with their log in build_NAME.log. Several run at once,
# so each takes two compile jobs.
verilate() {
  name=$1 top=$2
  shift 2
  verilator --binary --timing --assert -j 2 -Wno-fatal --top-module $top \
    --Mdir "$BUILD/obj_$name" -o tb "$@" \
    > "$BUILD/logs/build_$name.log" 2>&1 || { cat "$BUILD/logs/build_$name.log"; exit 1; }
}

icarus() {
  log=$1
  shift
  iverilog -g2012 "$@" > "$BUILD/logs/$log.log" 2>&1 || { cat "$BUILD/logs/$log.log"; exit 1; }
}

vectors() {
  name=$1
  shift
  python3 "$HERE/gen_vectors.py" --out "$BUILD/vectors/$name" "$@"
}

ghost_vectors() {
  name=$1
  shift
  python3 "$HERE/gen_ghost.py" --out "$BUILD/vectors/$name" "$@"
}

# Faults planted in a copy of am_merge, each chosen by +fault=N at run time:
# equality taken as a ghost (1), the single bound of whole entries, N[zL] +
# N[zS] for either sign and N[zL] alone for a saturated short (2), the bound
# sums kept to 18 bits (3), ghost_want used in place of the frame's state (4),
# unkept pixels tested and counted (5), a cut frame reported (6), ghost_on left
# out of test_rst (7), run in Icarus, where ghost_on is then unknown from
# power-on to the first frame start, and the two bounds swapped between the
# signs (8).
# Each must fail in the named cases or checks, and the copy must pass with none.
# A copy that cannot be made is one failure, and the other cases still run, so
# that a changed am_merge.sv is judged by them and not only by the copy
mkdir -p "$BUILD/planted"
planted=0
with_planted && planted=1
if with_planted; then
python3 - rtl/am_merge.sv "$BUILD/planted/am_merge.sv" \
  "{1'b0, magnitude4} > bound_long4" "(fault == 1 ? {1'b0, magnitude4} >= bound_long4 : {1'b0, magnitude4} > bound_long4)" \
  "{1'b0, magnitude4} > bound_short4" "(fault == 1 ? {1'b0, magnitude4} >= bound_short4 : {1'b0, magnitude4} > bound_short4)" \
  "bound_long3 <= {1'b0, noise_long2} + {4'b0, noise_short2[14:0]};" \
  "bound_long3 <= fault == 2 ? {1'b0, noise_long2} + {1'b0, noise_short2} : fault == 3 ? {1'b0, noise_long2 + {3'b0, noise_short2[14:0]}} : {1'b0, noise_long2} + {4'b0, noise_short2[14:0]};" \
  "bound_short3 <= {1'b0, noise_short2} + {4'b0, noise_long2[14:0]};" \
  "bound_short3 <= fault == 2 ? (zs2 == 10'd1023 ? {1'b0, noise_long2} : {1'b0, noise_short2} + {1'b0, noise_long2}) : fault == 3 ? {1'b0, noise_short2 + {3'b0, noise_long2[14:0]}} : {1'b0, noise_short2} + {4'b0, noise_long2[14:0]};" \
  "bound_long4 <= bound_long3;" "bound_long4 <= fault == 8 ? bound_short3 : bound_long3;" \
  "bound_short4 <= bound_short3;" "bound_short4 <= fault == 8 ? bound_long3 : bound_short3;" \
  "test4 <= ghost_on && keep3 && w_long3 != 9'd0;" \
  "test4 <= (fault == 4 ? ghost_want : ghost_on) && (keep3 || fault == 5) && w_long3 != 9'd0;" \
  "if (frame_seen) ghost_count <= ghost_running;" "if (frame_seen || fault == 6) ghost_count <= ghost_running;" \
  "if (test_rst) begin ghost_on <= 1'b0;" "if (test_rst) begin if (fault != 7) ghost_on <= 1'b0;" <<'EOF_PLANT' || planted=0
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
        sys.exit("merge: cannot plant a fault in %s, %d matches for %r" % (source, count, old))
open(copy, "w").write(text)
EOF_PLANT
fi

failures=0

# Lint, full and short geometry
job verilator --lint-only -Wall -Wno-DECLFILENAME --top-module align_merge $RTL
job verilator --lint-only -Wall -Wno-DECLFILENAME --top-module align_merge $SHORT $RTL

# Testbench builds
job verilate short tb_align_merge $SHORT "$HERE/tb_align_merge.sv" $RTL
job verilate relock_short tb_am_relock $SHORT "$HERE/tb_am_relock.sv" $RTL
job verilate line tb_align_merge $LINE "$HERE/tb_align_merge.sv" $RTL
job verilate relock_line tb_am_relock $LINE "$HERE/tb_am_relock.sv" $RTL
job verilate ghost tb_am_ghost "$HERE/tb_am_ghost.sv" $RTL
job verilate first_short tb_am_first_frame "$HERE/tb_am_first_frame.sv" $RTL $FIRST_RTL
job verilate first_full tb_am_first_frame $FULL_TILES "$HERE/tb_am_first_frame.sv" $RTL $FIRST_RTL
[ $planted -eq 0 ] || job verilate ghost_planted tb_am_ghost "$HERE/tb_am_ghost.sv" "$BUILD/planted/am_merge.sv" \
  $(echo $RTL | tr ' ' '\n' | grep -v '^rtl/am_merge.sv$' | tr '\n' ' ')
job icarus build_xcheck -o "$BUILD/xcheck.vvp" -s tb_am_xcheck "$HERE/tb_am_xcheck.sv" $RTL
job icarus build_ghost_icarus -o "$BUILD/ghost.vvp" -s tb_am_ghost "$HERE/tb_am_ghost.sv" $RTL
[ $planted -eq 0 ] || job icarus build_ghost_planted_icarus -o "$BUILD/ghost_planted.vvp" -s tb_am_ghost "$HERE/tb_am_ghost.sv" \
  "$BUILD/planted/am_merge.sv" $(echo $RTL | tr ' ' '\n' | grep -v '^rtl/am_merge.sv$' | tr '\n' ' ')

# Vectors
SCALE="--t-long 0x0f00,0xffff,0x0001,0x2345,0x0800 --t-short 0x0030,0x0000,0x0001,0x0100,0x0200"

job vectors k0 --width 256 --height 96 --frames 4 --k 0 --table 0,1,1,0 $SCALE --seed 11
job vectors k4 --width 256 --height 96 --frames 4 --k 4 --table 0,0,1,1 $SCALE --seed 12
job vectors kswitch --width 256 --height 96 --frames 5 --k 0,4,1,3,2 --table 0,1,0,1,0 $SCALE --seed 13
job vectors reset --width 256 --height 96 --frames 5 --k 2,4,0,3,1 --table 0,0,1,1,0 $SCALE --seed 14
job vectors steady --width 256 --height 96 --frames 4 --k 3,1,4,0 --table 0 $SCALE --seed 15
job vectors line --width 2048 --height 16 --frames 4 --k 4,0,4,2 --table 0,1,0,0 $SCALE --seed 16
job vectors corrupt --width 256 --height 96 --frames 2 --k 2 --table 0 $SCALE --seed 17 --corrupt 30000
job ghost_vectors ghost_seed21 --seed 21
job ghost_vectors ghost_seed22 --seed 22 --frames 1
job_wait
[ $failures -eq 0 ] || exit 1

# Expected to pass
run_case() {
  name=$1 geometry=$2 vector_set=$3
  shift 3
  if "$BUILD/obj_$geometry/tb" +vectors="$BUILD/vectors/$vector_set" "$@" > "$BUILD/logs/$name.log" 2>&1 &&
     grep -q '^PASS' "$BUILD/logs/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name ($BUILD/logs/$name.log)"
    tail -n 20 "$BUILD/logs/$name.log"
    failures=$((failures + 1))
  fi
}

# Expected to fail with a given message
run_bad() {
  name=$1 geometry=$2 vector_set=$3 pattern=$4
  shift 4
  if "$BUILD/obj_$geometry/tb" +vectors="$BUILD/vectors/$vector_set" "$@" > "$BUILD/logs/$name.log" 2>&1; then
    status=0
  else
    status=1
  fi
  if [ $status -ne 0 ] && grep -q "$pattern" "$BUILD/logs/$name.log"; then
    echo "pass  $name (failed as it must)"
  else
    echo "FAIL  $name: the check did not catch the bad input ($BUILD/logs/$name.log)"
    failures=$((failures + 1))
  fi
}

job run_case k0        short k0      +frames=4 +ppm_word=100 +ppm_pix=-100 +phase_word=1.3 +phase_pix=4.1
job run_case k4        short k4      +frames=4 +ppm_word=-100 +ppm_pix=100 +phase_word=6.2 +phase_pix=0.4
job run_case kswitch   short kswitch +frames=5 +ppm_word=37 +ppm_pix=-61 +phase_word=2.9 +phase_pix=7.7
job run_case reset     short reset   +frames=5 +scenario=reset +ppm_word=80 +ppm_pix=-20 +phase_word=0.7 +shift=170
job run_case rstword   short steady  +frames=4 +scenario=rstword +ppm_word=-90 +phase_pix=3.3 +shift=333
job run_case rstchan   short steady  +frames=4 +scenario=rstchan +ppm_pix=95 +phase_word=5.5
job run_case rstpix    short steady  +frames=4 +scenario=rstpix +ppm_word=55 +ppm_pix=-45 +phase_pix=1.9
job run_case rstcut    short steady  +frames=4 +scenario=rstcut +ppm_word=-35 +ppm_pix=70 +phase_word=4.4
job run_case line_k4   line  line    +frames=4 +ppm_word=100 +ppm_pix=-100 +phase_word=3.7 +phase_pix=2.2
job run_case line_drift line line    +frames=4 +ppm_word=-100 +ppm_pix=100 +phase_word=0.2 +phase_pix=8.8

# Long half lines that the receiver rejects while it keeps lock: one alone,
# three in a row, the one whose event asks for line 0, and two in blanking
# slots. Only the lines whose long half line never reached the pool may be
# blank, and, where the slot's short half line is blank as well, the rest of
# the frame (lines HEIGHT - 3 on at k 1 and 0 here).
job run_case skip      short steady  +frames=4 +scenario=skip +ppm_word=70 +ppm_pix=-30 +phase_word=2.2
job run_case skip_k4   short k4      +frames=4 +scenario=skip +ppm_word=-100 +ppm_pix=100 +phase_pix=5.1
job run_case line_skip line  line    +frames=4 +scenario=skip +ppm_word=100 +ppm_pix=-100 +phase_word=1.1

# Relock at full line length with the sensor back 1,600 or 600 clk_pix off its old
# phase, so that its first event is dropped as too close to the last free-running
# line or stretches that line
job run_case line_relock_drop    line line +frames=4 +scenario=reset +shift=2000 +ppm_word=60 +ppm_pix=-60
job run_case line_relock_stretch line line +frames=4 +scenario=reset +shift=750 +ppm_word=-60 +ppm_pix=60

# The checks must catch a wrong expected pixel, a sensor twice too fast for the
# pool, a port that opens where the refusal check does not expect it, and an
# exposure time export that differs from the headers
with_planted && job run_bad corrupt_vector short corrupt 'frame 1 line 21 pixel 48' +frames=2
with_planted && job run_bad frame_time     short k0      'frame 0 line 0: frame_t' +frames=2 +time_offset=1
with_planted && job run_bad fast_sensor    short k0      'overwritten before it was read' +frames=2 +word_scale=2.0
with_planted && job run_bad late_open      short steady  'accepted a transfer before the frame start' +frames=4 +scenario=rstword_strict

# First frame start after rst_sys, after the builder's default fill, with no
# late swap counted, at the short and full geometry
first_frame() {
  name=first_$1
  if "$BUILD/obj_$name/tb" > "$BUILD/logs/$name.log" 2>&1 && grep -q '^PASS' "$BUILD/logs/$name.log"; then
    echo "pass  $name: $(grep -m1 '^default fill' "$BUILD/logs/$name.log")"
  else
    echo "FAIL  $name ($BUILD/logs/$name.log)"
    tail -n 20 "$BUILD/logs/$name.log"
    failures=$((failures + 1))
  fi
}

job first_frame short
job first_frame full

# Relock cases. Each one brings the sensor back so that its first event lands
# a given number of clk_pix after the start of a given free-running line. That
# event asks for line VTOTAL - 4, so the count may be behind it, equal to it or
# ahead of it. In the short geometry the event cuts or stretches the running
# line, and in the long one it can also come too early and be dropped.
# Before that the sensor stops and the lock holds for two lines, or for the
# given number of lines. The lines started in between are read as usual, so a
# line is merged when both halves were sent whole before the stop, and the one
# that the loss interrupts is cut.
run_relock() {
  name=$1 geometry=$2
  shift 2
  if "$BUILD/obj_relock_$geometry/tb" "$@" > "$BUILD/logs/$name.log" 2>&1 &&
     grep -q '^PASS' "$BUILD/logs/$name.log"; then
    echo "pass  $name: $(grep -m1 '^rejoin at' "$BUILD/logs/$name.log" | cut -c11-)"
    echo "      $(grep -m1 '^after the stop:' "$BUILD/logs/$name.log")"
  else
    echo "FAIL  $name ($BUILD/logs/$name.log)"
    tail -n 20 "$BUILD/logs/$name.log"
    failures=$((failures + 1))
  fi
}

job run_relock relock_far_behind        short +target=60 +phase=330 +k=2
job run_relock relock_behind_long       short +target=110 +phase=600 +k=2 +ppm_word=80
job run_relock relock_active_end        short +target=95 +phase=450 +k=4
job run_relock relock_two_behind        short +target=114 +phase=650 +k=4
job run_relock relock_in_step           short +target=115 +phase=350 +k=2
job run_relock relock_in_step_long      short +target=115 +phase=690 +k=0
job run_relock relock_repeat            short +target=116 +phase=340 +k=2 +ppm_word=100
job run_relock relock_repeat_late       short +target=116 +phase=392 +k=2
job run_relock relock_repeat_long       short +target=116 +phase=520 +k=0
job run_relock relock_one_ahead         short +target=117 +phase=367 +k=2 +ppm_pix=-100
job run_relock relock_two_ahead         short +target=118 +phase=320 +k=4
job run_relock relock_three_ahead       short +target=119 +phase=320 +k=0
job run_relock relock_from_0            short +target=0 +phase=330 +k=2
job run_relock relock_from_1            short +target=1 +phase=360 +k=2 +ppm_pix=60
job run_relock line_relock_runt         line  +target=18 +phase=1600 +k=2
job run_relock line_relock_runt_repeat  line  +target=20 +phase=1600 +k=4
job run_relock line_relock_repeat       line  +target=20 +phase=2120 +k=0
job run_relock line_relock_runt_ahead   line  +target=21 +phase=1500 +k=2
job run_relock line_relock_late         line  +target=10 +phase=2150 +k=4
job run_relock line_relock_long_ahead   line  +target=22 +phase=3000 +k=2
job run_relock relock_stand_in_cut      short +target=60 +phase=330 +k=0 +loss_lines=3.3
job run_relock line_relock_stand_in     line  +target=18 +phase=1600 +k=2 +loss_lines=3

# The relock checks must catch a live line before line 0, a line count that
# stands still, a second line of another length and a missed phase. After the
# stop they must catch a whole line that stands in blank, a wrong raw word, a
# cut line without lt_cut and a blank line that counts no pool miss.
run_relock_bad() {
  name=$1 geometry=$2 pattern=$3
  shift 3
  if "$BUILD/obj_relock_$geometry/tb" "$@" > "$BUILD/logs/$name.log" 2>&1; then
    status=0
  else
    status=1
  fi
  if [ $status -ne 0 ] && grep -q "$pattern" "$BUILD/logs/$name.log"; then
    echo "pass  $name (failed as it must)"
  else
    echo "FAIL  $name: the check did not catch the bad input ($BUILD/logs/$name.log)"
    failures=$((failures + 1))
  fi
}

job run_relock_bad relock_bad_blank  short 'line 116 is live before line 0' +target=60 +phase=330 +inject=blank
job run_relock_bad relock_bad_order  short 'line 60 follows line 60'        +target=60 +phase=330 +inject=order
job run_relock_bad relock_bad_length short 'second line of another length'  +target=60 +phase=330 +inject=length
job run_relock_bad relock_bad_phase  short 'not at the planned phase'       +target=60 +phase=200
job run_relock_bad relock_bad_whole  line  'line 10 was whole in the pool before the stop and is blank' \
  +target=18 +phase=1600 +k=2 +inject=whole
job run_relock_bad relock_bad_word   line  'line 10 pixel 8: zl 018 zs 018, expected 019' \
  +target=18 +phase=1600 +k=2 +inject=word
job run_relock_bad relock_bad_cut    line  'line 10 was read when the loss came and lt_cut is low' \
  +target=18 +phase=1600 +k=2 +inject=cut
job run_relock_bad relock_bad_miss   line  'line 10 is not whole and pool_miss rose by 0' \
  +target=20 +phase=1600 +k=4 +inject=miss

# Four-state run, and the same run with an unknown lock input that it must flag
xcheck() {
  if vvp -n "$BUILD/xcheck.vvp" > "$BUILD/logs/xcheck.log" 2>&1 && grep -q '^PASS' "$BUILD/logs/xcheck.log"; then
    echo "pass  xcheck"
  else
    echo "FAIL  xcheck ($BUILD/logs/xcheck.log)"
    failures=$((failures + 1))
  fi
}

xcheck_bad() {
  vvp -n "$BUILD/xcheck.vvp" +unknown_lock > "$BUILD/logs/xcheck_bad.log" 2>&1 || true
  if grep -q 'cycles with unknown outputs' "$BUILD/logs/xcheck_bad.log" && ! grep -q '^PASS' "$BUILD/logs/xcheck_bad.log"; then
    echo "pass  xcheck_bad (failed as it must)"
  else
    echo "FAIL  xcheck_bad: an unknown input went unseen ($BUILD/logs/xcheck_bad.log)"
    failures=$((failures + 1))
  fi
}

job xcheck
job xcheck_bad

# Ghost rejection in am_merge alone, against the rule computed by gen_ghost.py
run_ghost() {
  name=$1
  if "$BUILD/obj_ghost/tb" +vectors="$BUILD/vectors/$name/ghost.txt" > "$BUILD/logs/$name.log" 2>&1 &&
     grep -q '^PASS' "$BUILD/logs/$name.log"; then
    echo "pass  $name: $(grep -m1 '^am_merge ghost:' "$BUILD/logs/$name.log" | cut -c16-)"
  else
    echo "FAIL  $name ($BUILD/logs/$name.log)"
    grep -E '^(ERROR|errors in case)' "$BUILD/logs/$name.log" | head -n 20
    failures=$((failures + 1))
  fi
}

job run_ghost ghost_seed21
job run_ghost ghost_seed22

# Each reference fault changes the expected result in one way. The bench must
# fail on it, with errors in every named case or check.
ghost_fault() {
  fault=$1
  shift
  name=ghost_fault_$fault
  python3 "$HERE/gen_ghost.py" --out "$BUILD/vectors/$name" --seed 21 --fault "$fault"
  "$BUILD/obj_ghost/tb" +vectors="$BUILD/vectors/$name/ghost.txt" > "$BUILD/logs/$name.log" 2>&1 || true
  missing=""
  for where in "$@"; do
    grep -q -E "^errors in case $where:|^ERROR .*check [0-9]+ at $where:" "$BUILD/logs/$name.log" ||
      missing="$missing $where"
  done
  if grep -q '^PASS' "$BUILD/logs/$name.log" || ! grep -q '^FAIL' "$BUILD/logs/$name.log" || [ -n "$missing" ]; then
    echo "FAIL  $name: not caught in$missing ($BUILD/logs/$name.log)"
    failures=$((failures + 1))
  else
    echo "pass  $name (failed as it must in $*)"
  fi
}

with_planted && job ghost_fault ge inside_long_eq inside_short_eq asym_long_eq asym_short_eq sat_eq sat_bound_eq black_eq black_bound_eq ovf_eq ovf_short_eq ovf_sat_eq ovf_black_eq
with_planted && job ghost_fault one_sided inside_short_past asym_short_past ovf_short_past
with_planted && job ghost_fault symmetric inside_long_past inside_short_past asym_long_past asym_short_past sat_past sat_bound_eq sat_bound_past black_past black_bound_past
with_planted && job ghost_fault whole_sum inside_long_past inside_short_past asym_long_past asym_short_past
with_planted && job ghost_fault low_only asym_long_eq asym_short_eq sat_bound_eq black_bound_eq ovf_top_long
with_planted && job ghost_fault swapped inside_long_past inside_short_past asym_long_past asym_short_eq
with_planted && job ghost_fault sat_off sat_past sat_bound_past
with_planted && job ghost_fault sat_old sat_past sat_bound_eq sat_bound_past
with_planted && job ghost_fault sat_low_top sat_bound_eq ovf_sat_top
with_planted && job ghost_fault sat_two_sided sat_lower sat_other_sign
with_planted && job ghost_fault black_off black_past black_bound_past ovf_black_past
with_planted && job ghost_fault black_whole black_past black_bound_past ovf_black_past
with_planted && job ghost_fault black_no_n0 black_eq black_bound_eq ovf_black_eq
with_planted && job ghost_fault black_two_sided black_lower black_other_sign
with_planted && job ghost_fault long_clipped both_clipped end_clipped
with_planted && job ghost_fault wrap18 ovf_top_long ovf_top_short ovf_sat_top ovf_black_top ovf_bound_wrap
with_planted && job ghost_fault wrap19 ovf_sum_top
with_planted && job ghost_fault off_ignored off_before_start off_want0 want_rise_mid rst_during
with_planted && job ghost_fault want_now want_fall_mid want_rise_mid
with_planted && job ghost_fault rst_keeps_on rst_during rst_after
with_planted && job ghost_fault rst_keeps_count test_rst_asserted
with_planted && job ghost_fault report_cut first_start_after_test_rst
with_planted && job ghost_fault count_unkept end_default_n
with_planted && job ghost_fault load_ignored inside_long_eq inside_short_eq sat_eq black_past asym_short_eq
with_planted && job ghost_fault x_long inside_long_past inside_short_past sat_past black_past ovf_past

# The planted copy, with no fault and with each one
planted_ghost() {
  number=$1 name=ghost_planted_$2
  shift 2
  if [ "$number" = 7 ]; then
    vvp -n "$BUILD/ghost_planted.vvp" +vectors="$BUILD/vectors/ghost_seed21/ghost.txt" +fault=$number
  else
    "$BUILD/obj_ghost_planted/tb" +vectors="$BUILD/vectors/ghost_seed21/ghost.txt" +fault=$number
  fi > "$BUILD/logs/$name.log" 2>&1 || true
  missing=""
  for where in "$@"; do
    grep -q -E "^errors in case $where:|^ERROR .*check [0-9]+ at $where:" "$BUILD/logs/$name.log" ||
      missing="$missing $where"
  done
  if grep -q '^PASS' "$BUILD/logs/$name.log" || ! grep -q '^FAIL' "$BUILD/logs/$name.log" || [ -n "$missing" ]; then
    echo "FAIL  $name: not caught in$missing ($BUILD/logs/$name.log)"
    failures=$((failures + 1))
  else
    echo "pass  $name (failed as it must in $*)"
  fi
}

ghost_planted_none() {
  if "$BUILD/obj_ghost_planted/tb" +vectors="$BUILD/vectors/ghost_seed21/ghost.txt" \
       > "$BUILD/logs/ghost_planted_none.log" 2>&1 && grep -q '^PASS' "$BUILD/logs/ghost_planted_none.log"; then
    echo "pass  ghost_planted_none"
  else
    echo "FAIL  ghost_planted_none ($BUILD/logs/ghost_planted_none.log)"
    failures=$((failures + 1))
  fi
}

[ $planted -eq 0 ] || job ghost_planted_none
[ $planted -eq 0 ] || job planted_ghost 1 equality_is_ghost inside_long_eq inside_short_eq asym_long_eq asym_short_eq sat_eq black_eq ovf_eq ovf_short_eq
[ $planted -eq 0 ] || job planted_ghost 2 single_bound inside_long_past inside_short_past asym_long_past asym_short_past sat_past sat_bound_eq sat_bound_past black_past black_bound_past
[ $planted -eq 0 ] || job planted_ghost 3 bound_18_bits ovf_top_long ovf_top_short ovf_sat_top ovf_black_top ovf_bound_wrap
[ $planted -eq 0 ] || job planted_ghost 4 want_not_latched want_fall_mid want_rise_mid
[ $planted -eq 0 ] || job planted_ghost 5 unkept_counted end_default_n
[ $planted -eq 0 ] || job planted_ghost 6 cut_frame_reported first_start_after_pulse
[ $planted -eq 0 ] || job planted_ghost 8 bounds_swapped asym_long_past asym_short_eq

# Four-state run of the same bench, then fault 7 in it
ghost_icarus() {
  if vvp -n "$BUILD/ghost.vvp" +vectors="$BUILD/vectors/ghost_seed21/ghost.txt" > "$BUILD/logs/ghost_icarus.log" 2>&1 &&
     grep -q '^PASS' "$BUILD/logs/ghost_icarus.log"; then
    echo "pass  ghost_icarus: $(grep -m1 '^am_merge ghost:' "$BUILD/logs/ghost_icarus.log" | cut -c16-)"
  else
    echo "FAIL  ghost_icarus ($BUILD/logs/ghost_icarus.log)"
    failures=$((failures + 1))
  fi
}

job ghost_icarus
[ $planted -eq 0 ] || job planted_ghost 7 on_without_reset power_on off_before_start
job_wait

if with_planted && [ $planted -eq 0 ]; then
  echo "FAIL  the planted copy of am_merge.sv was not made, so its faults did not run"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "$failures align_merge case(s) failed"
  exit 1
fi
planted_note
echo "align_merge: all cases passed"
