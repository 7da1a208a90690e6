#!/bin/bash
# Host port, register file and sensor control unit tests
set -euo pipefail
cd "$(dirname "$0")/../../.."
. tests/lib/jobs.sh
. tests/lib/planted.sh

out=${BUILD:-build}/host/unit
mkdir -p "$out"
trap 'echo FAIL' EXIT
tests=tests/unit/host

qspi_rtl="rtl/cdc_lib.sv $(ls rtl/qs_*.sv | tr '\n' ' ')rtl/stream_fifo.sv rtl/qspi_port.sv"
sensor_rtl="rtl/i2c_master.sv rtl/sensor_ctrl.sv"
short="-GHTOTAL=400 -GVTOTAL=120 -GHEIGHT=96 -GI2C_DIVIDER=8 -GRESET_CYCLES=2000"
full="-GHTOTAL=2200 -GVTOTAL=1600 -GHEIGHT=1536 -GI2C_DIVIDER=264 -GRESET_CYCLES=131072"

# vbuild NAME TOP FILES_AND_FLAGS...
vbuild() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 ||
    { grep -m 5 '%Error' "$out/$name.build.log"; return 1; }
}

# ibuild NAME TOP FILES_AND_FLAGS...
ibuild() {
  local name=$1 top=$2
  shift 2
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$top" "$@" > "$out/$name.vvp.log" 2>&1; then
    grep -m 5 -i error "$out/$name.vvp.log" || true
    return 1
  fi
}

# run LOG COMMAND...: 0 only if the testbench printed PASS and exited cleanly
run() {
  local log=$out/$1.log
  shift
  if timeout 300 "$@" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    grep -E '^(qspi_port|qspi_flush|host_regs|sensor_ctrl):' "$log" || true
    return 0
  fi
  grep -m 5 -E 'ERROR|FAIL|Fatal|Error' "$log" || true
  return 1
}

# must_fail LOG COMMAND...: the testbench must run to its end and report FAIL
must_fail() {
  local log=$out/$1.log
  shift
  timeout 300 "$@" > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log" || ! grep -q '^FAIL' "$log"; then
    echo "host: planted fault $(basename "$log" .log) was not detected"
    exit 1
  fi
  echo "host: planted fault $(basename "$log" .log) detected: $(grep -m 1 '^ERROR' "$log")"
}

# plant SOURCE COPY [OLD NEW]...: each OLD must match once, with any spacing.
# The copy gets an int fault from +fault=N, so that the NEW texts can choose
# their fault at run time and one build serves them all.
plant() {
  python3 - "$@" <<'EOF'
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
        sys.exit("host: cannot plant a fault in %s, %d matches for %r" % (source, count, old))
open(copy, "w").write(text)
EOF
}

# Planted copies
mkdir -p "$out/planted"
qspi_rest="rtl/cdc_lib.sv $(ls rtl/qs_*.sv | tr '\n' ' ')rtl/stream_fifo.sv"
qspi_faults=()
qspi_fault() {
  plant rtl/qspi_port.sv "$out/planted/$1.sv" "$2" "$3"
  qspi_faults+=("$1")
}
with_planted && qspi_fault qspi_cs_clears_request \
  "always_ff @(posedge qspi_sck or posedge rst_sys_async) begin if (rst_sys_async) begin request" \
  "always_ff @(posedge qspi_sck or posedge rst_sys_async or posedge qspi_cs_n) begin if (rst_sys_async || qspi_cs_n) begin request"
with_planted && qspi_fault qspi_drives_dummy "else pin_tristate <= ~driving;" "else pin_tristate <= ~(driving || count > 5'd9);"
with_planted && qspi_fault qspi_never_drives "else pin_tristate <= ~driving;" "else pin_tristate <= 1'b1;"
with_planted && qspi_fault qspi_early_answer "assign jump = is_stream && count > LAST_ADDRESS &&" "assign jump = is_stream &&"
with_planted && qspi_fault qspi_no_ones "shift_out <= word_valid ? fifo_data : '1;" "shift_out <= fifo_data;"

# Each planted fault must fail its own case. flush_reset_answer holds the clk_sdr
# side of the FIFO in the controller's reset, so that no flush is answered in
# rst_sdr. A register bus of eight stages answers too late for the dummy clocks.
flush_faults=()
flush_fault() {
  plant "$2" "$out/planted/$1.sv" "$4" "$5"
  flush_faults+=("$1 $2 $3")
}
with_planted && flush_fault flush_cs_clears_request rtl/qspi_port.sv phantom_write \
  "always_ff @(posedge qspi_sck or posedge rst_sys_async) begin if (rst_sys_async) begin request" \
  "always_ff @(posedge qspi_sck or posedge rst_sys_async or posedge qspi_cs_n) begin if (rst_sys_async || qspi_cs_n) begin request"
with_planted && flush_fault flush_early_answer rtl/qspi_port.sv stale_answer \
  "assign jump = is_stream && count > LAST_ADDRESS &&" "assign jump = is_stream &&"
with_planted && flush_fault flush_reset_answer rtl/stream_fifo.sv flush_in_reset \
  "if (rst_sys_sdr) begin flush_last <= 1'b0;" "if (rst_sys_sdr || tb_qspi_flush.sdr_reset) begin flush_last <= 1'b0;"
with_planted && flush_fault flush_cut_word rtl/stream_fifo.sv flush_cut_burst \
  "assign write = st_we && !st_flush;" "assign write = st_we;"
with_planted && flush_fault flush_no_hold rtl/stream_fifo.sv pointer_jump \
  "assign read_view = hold_read ? start : read_seen;" "assign read_view = read_seen;"

with_planted && plant rtl/host_regs.sv "$out/planted/host_regs.sv" \
  "irq_status <= (irq_status & ~irq_clear) | irq_set;" \
  "irq_status <= fault == 1 ? (irq_status | irq_set) & ~irq_clear : (irq_status & ~irq_clear) | irq_set;" \
  "assign table_busy = n_block ? n_busy[g_channel] : g_busy[g_channel];" \
  "assign table_busy = n_block ? n_busy[g_channel] : g_busy[g_channel] && fault != 2;" \
  "g_refuse <= write_g && word == G_DATA && g_busy[g_channel];" \
  "g_refuse <= write_g && word == G_DATA && g_busy[g_channel] && fault != 2;" \
  "if (!reg_hold) begin" "if (!reg_hold || fault == 3) begin"

# Faults planted in host_regs: N_DATA taken while pending (1), while active (2)
# or in chan_reset (3), complete kept by a refused write (4), complete cleared
# by rst (5), no interrupt on an N refusal (6), and a commit taken without a
# whole load (7)
with_planted && plant rtl/host_regs.sv "$out/planted/host_regs_ghost.sv" \
  "assign n_busy = (n_enable & n_complete) | ghost_on | chan_reset;" \
  "assign n_busy = (n_enable & n_complete & {4{fault != 1}}) | (ghost_on & {4{fault != 2}}) | (chan_reset & {4{fault != 3}});" \
  "if (!rst && write_n && g_channel == 2'(c) && word == N_DATA) n_complete[c] <= 1'b0;" \
  "if (rst && fault == 5) n_complete[c] <= 1'b0; else if (!rst && write_n && g_channel == 2'(c) && word == N_DATA && !(fault == 4 && n_busy[c])) n_complete[c] <= 1'b0;" \
  "g_refuse | n_refuse" "g_refuse | (n_refuse && fault != 6)" \
  "reg_wdata[2] && n_commit_ok[c]" "reg_wdata[2] && (n_commit_ok[c] || fault == 7)"

# Sensor faults: pairs in active lines (1), no retry after a missing
# acknowledge (2), frame sync two lines wide (3), pairs up to the last blanking
# line (4), a pair that wins over a raw write in the same cycle (5, R28), and a
# device address sent from its input instead of the copy taken at START (6)
with_planted && plant rtl/sensor_ctrl.sv "$out/planted/sensor_ctrl.sv" \
  "in_window    <= ch_lt_line[c] >= 11'(HEIGHT) && ch_lt_line[c] < 11'(LAST_START);" \
  "in_window    <= (fault == 1 || ch_lt_line[c] >= 11'(HEIGHT)) && (fault == 4 || ch_lt_line[c] < 11'(LAST_START));" \
  "if (done && (nack || held)) job <= IDLE;" \
  "if (done && (nack || held)) begin job <= IDLE; if (fault == 2) pending <= 1'b0; end" \
  "sensor_fsync <= (timer_line == '0)" "sensor_fsync <= (timer_line == '0 || (fault == 3 && timer_line == 1))" \
  "assign raw_want[c] = job == IDLE && raw_request;" "assign raw_want[c] = job == IDLE && raw_request && !(fault == 5 && send);" \
  "assign pair_want[c] = send && !raw_request;" "assign pair_want[c] = send && (!raw_request || fault == 5);" \
  "if (raw_request) begin job <= RAW;" "if (raw_request && !(fault == 5 && send)) begin job <= RAW;" \
  "(raw_request && job != IDLE)" "(raw_request && (job != IDLE || (fault == 5 && send)))"
with_planted && plant rtl/i2c_master.sv "$out/planted/i2c_master.sv" \
  "assign bytes[0] = {device_copy, 1'b0};" "assign bytes[0] = fault == 6 ? {device, 1'b0} : {device_copy, 1'b0};"

failures=0

# Lint
job verilator --lint-only -Wall -Wno-DECLFILENAME $qspi_rtl --top-module qspi_port
job verilator --lint-only -Wall -Wno-DECLFILENAME rtl/host_regs.sv --top-module host_regs
job verilator --lint-only -Wall -Wno-DECLFILENAME $sensor_rtl --top-module sensor_ctrl
job verilator --lint-only -Wall -Wno-DECLFILENAME $short $sensor_rtl --top-module sensor_ctrl

# Builds, which stop the script if any fails. The Verilator ones take
# longest, so they start first.
job vbuild sensor tb_sensor_ctrl $short $sensor_rtl tb/i2c_target.sv $tests/tb_sensor_ctrl.sv
job vbuild sensor_full tb_sensor_ctrl $full -GFULL=1 $sensor_rtl tb/i2c_target.sv $tests/tb_sensor_ctrl.sv
with_planted && job vbuild planted/sensor tb_sensor_ctrl $short "$out/planted/i2c_master.sv" "$out/planted/sensor_ctrl.sv" \
  tb/i2c_target.sv $tests/tb_sensor_ctrl.sv
job vbuild target tb_i2c_target tb/i2c_target.sv $tests/tb_i2c_target.sv
job vbuild qspi tb_qspi_port -GPULLUPS=1 $qspi_rtl tb/qspi_host.sv $tests/tb_qspi_port.sv
job vbuild flush tb_qspi_flush $qspi_rtl $tests/tb_qspi_flush.sv
job vbuild regs tb_host_registers rtl/host_regs.sv $tests/tb_host_registers.sv
with_planted && job vbuild planted/regs tb_host_registers "$out/planted/host_regs.sv" $tests/tb_host_registers.sv
job vbuild ghost tb_host_ghost rtl/host_regs.sv $tests/tb_host_ghost.sv
with_planted && job vbuild planted/ghost tb_host_ghost "$out/planted/host_regs_ghost.sv" $tests/tb_host_ghost.sv

job ibuild target tb_i2c_target tb/i2c_target.sv $tests/tb_i2c_target.sv
job ibuild qspi tb_qspi_port $qspi_rtl tb/qspi_host.sv $tests/tb_qspi_port.sv
job ibuild qspi_pullups tb_qspi_port -Ptb_qspi_port.PULLUPS=1 $qspi_rtl tb/qspi_host.sv $tests/tb_qspi_port.sv
for name in "${qspi_faults[@]}"; do
  with_planted && job ibuild "planted/$name" tb_qspi_port $qspi_rest "$out/planted/$name.sv" tb/qspi_host.sv $tests/tb_qspi_port.sv
done
job ibuild flush tb_qspi_flush $qspi_rtl $tests/tb_qspi_flush.sv
job ibuild flush_now tb_qspi_flush -Ptb_qspi_flush.READ_LATENCY=0 $qspi_rtl $tests/tb_qspi_flush.sv
for fault in "${flush_faults[@]}"; do
  read -r name source case <<< "$fault"
  rest=rtl/qspi_port.sv
  [ "$source" = rtl/qspi_port.sv ] && rest=rtl/stream_fifo.sv
  with_planted && job ibuild "planted/$name" tb_qspi_flush rtl/cdc_lib.sv rtl/qs_sync.sv $rest "$out/planted/$name.sv" \
    $tests/tb_qspi_flush.sv
done
with_planted && job ibuild planted/flush_slow_bus tb_qspi_flush -Ptb_qspi_flush.READ_LATENCY=8 $qspi_rtl $tests/tb_qspi_flush.sv
job ibuild regs tb_host_registers rtl/host_regs.sv $tests/tb_host_registers.sv
job ibuild ghost tb_host_ghost rtl/host_regs.sv $tests/tb_host_ghost.sv
job_wait
[ "$failures" -eq 0 ] || exit 1

# Sensor control at the short-geometry divider, then one pair at the full one.
# These runs take longest, so they start first.
job run sensor "$out/sensor/sim"
job run sensor_full "$out/sensor_full/sim"
with_planted && job run planted/sensor_none "$out/planted/sensor/sim"
# Each fault run ends at its first error
with_planted && job must_fail planted/sensor_any_line "$out/planted/sensor/sim" +fault=1 +first_error
with_planted && job must_fail planted/sensor_no_retry "$out/planted/sensor/sim" +fault=2 +first_error
with_planted && job must_fail planted/sensor_fsync_wide "$out/planted/sensor/sim" +fault=3 +first_error
with_planted && job must_fail planted/sensor_late_start "$out/planted/sensor/sim" +fault=4 +first_error
with_planted && job must_fail planted/sensor_pair_wins "$out/planted/sensor/sim" +fault=5 +first_error
with_planted && job must_fail planted/sensor_device_live "$out/planted/sensor/sim" +fault=6 +first_error

# I2C target model against a bit-banged master, in both simulators
job run target.icarus vvp -n "$out/target.vvp"
job run target.verilator "$out/target/sim"

# QSPI port, four-state with released lines seen as z, then with the board pull-ups
for seed in 1 2 3 4; do
  job run qspi.seed$seed vvp -n "$out/qspi.vvp" +seed=$seed
done
job run qspi_pullups vvp -n "$out/qspi_pullups.vvp" +seed=5
job run qspi.verilator "$out/qspi/sim" +seed=6
for name in "${qspi_faults[@]}"; do
  with_planted && job must_fail "planted/$name" vvp -n "$out/planted/$name.vvp" +seed=1
done

# Directed cases from the counterexamples of the flush model, with the register
# bus of filefish_top (two stages) and without one
for seed in 1 2 3; do
  job run flush.seed$seed vvp -n "$out/flush.vvp" +seed=$seed
done
job run flush_now vvp -n "$out/flush_now.vvp" +seed=4
job run flush.verilator "$out/flush/sim" +seed=5
for fault in "${flush_faults[@]}"; do
  read -r name source case <<< "$fault"
  with_planted && job must_fail "planted/$name" vvp -n "$out/planted/$name.vvp" +seed=1 +case=$case
done
with_planted && job must_fail planted/flush_slow_bus vvp -n "$out/planted/flush_slow_bus.vvp" +seed=1 +case=slow_read_answer

# Register file
job run regs "$out/regs/sim"
job run regs.icarus vvp -n "$out/regs.vvp"
with_planted && job run planted/regs_none "$out/planted/regs/sim"
with_planted && job must_fail planted/regs_clear_wins "$out/planted/regs/sim" +fault=1
with_planted && job must_fail planted/regs_g_not_refused "$out/planted/regs/sim" +fault=2
with_planted && job must_fail planted/regs_hold_ignored "$out/planted/regs/sim" +fault=3

# N table ports and the ghost rejection registers, then the same bench with one
# rule of its own model changed, which must fail
job run ghost "$out/ghost/sim"
job run ghost.icarus vvp -n "$out/ghost.vvp"
for fault in accept_when_pending accept_when_active accept_in_chan_reset keep_complete rst_clears_complete \
             rst_sets_complete enable_reset_0 no_increment no_irq refused_not_w1c want_enable_only \
             count_20_bits active_zero commit_any; do
  with_planted && job must_fail "planted/ghost_model_$fault" "$out/ghost/sim" +model_fault=$fault
done

with_planted && job run planted/ghost_none "$out/planted/ghost/sim"
with_planted && job must_fail planted/ghost_pending_taken "$out/planted/ghost/sim" +fault=1
with_planted && job must_fail planted/ghost_active_taken "$out/planted/ghost/sim" +fault=2
with_planted && job must_fail planted/ghost_reset_taken "$out/planted/ghost/sim" +fault=3
with_planted && job must_fail planted/ghost_refusal_keeps_complete "$out/planted/ghost/sim" +fault=4
with_planted && job must_fail planted/ghost_rst_clears_complete "$out/planted/ghost/sim" +fault=5
with_planted && job must_fail planted/ghost_no_interrupt "$out/planted/ghost/sim" +fault=6
with_planted && job must_fail planted/ghost_commit_any "$out/planted/ghost/sim" +fault=7
job_wait
[ "$failures" -eq 0 ] || exit 1

echo "host: i2c_target model checks pass"
echo "host: qspi_port checks pass"
echo "host: flush model cases pass"
echo "host: host_regs checks pass"
echo "host: ghost rejection register checks pass"
echo "host: sensor_ctrl checks pass"

planted_note
trap - EXIT
echo PASS
