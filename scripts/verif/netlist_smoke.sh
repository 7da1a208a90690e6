#!/usr/bin/env bash
# Smoke case of the top-level testbench on the synthesized netlist
set -u -o pipefail

usage() {
  echo "usage: netlist_smoke.sh OUT_DIR [--icarus] [CASE...]" >&2
  exit 2
}

fail() {
  echo "netlist_smoke: FAIL, $*" >&2
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

# Result lines of a log without times, which must be equal on RTL and netlist.
# The tone map's own late-swap count is printed only where probes reach it.
figures() {
  grep -E '^(ch[0-3]|tb_top|sdram_model|host): ' "$1" | grep -v '^host: LATE_SWAPS at the end'
}

# Host bench lines with their times, which must be equal between two runs of
# the same testbench
host_lines() {
  grep -E '^\[[0-9]+\] host: ' "$1"
}

[ $# -ge 1 ] || usage
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
shift
icarus=no
if [ $# -gt 0 ] && [ "$1" = --icarus ]; then
  icarus=yes
  shift
fi
cases=("$@")
unset TB_TOP DUT_FILES
export TMPDIR=/tmp

echo "netlist_smoke: commit $(git -C "$repo" rev-parse --short HEAD 2> /dev/null || echo unknown)"
git -C "$repo" status --short -- rtl tb scripts/verif 2> /dev/null | sed 's/^/netlist_smoke: uncommitted /'

for tool in make yosys yosys-config verilator iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_bb.v" ] || fail "no ECP5 blackbox library in $cells"
verif=$repo/scripts/verif
models="$(echo "$repo"/rtl/sim/*.sv) $verif/ecp5_fabric_sim.sv"

# Cell models against Yosys's own mapping of the shapes and modes we use
start=$(date +%s)
probe=$out/cells
rm -rf "$probe"
mkdir -p "$probe"
cd "$probe" || exit 1
python3 - <<'EOF' || fail "probe contents not written"
import random
rng = random.Random(7)
for width, depth in ((1, 16384), (2, 8192), (4, 4096), (9, 2048), (18, 1024), (36, 512)):
    with open(f"cell_probe_{width}.hex", "w") as hex_file:
        for _ in range(depth):
            hex_file.write(f"{rng.getrandbits(width):0{(width + 3) // 4}x}\n")
EOF

yosys -q -l yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang -D SYNTHESIS -v $cells/cells_bb.v $verif/cell_check.sv --top cell_probe; \
  synth_ecp5 -nowidelut -top cell_probe; tee -q -o stat.txt stat; \
  rename cell_probe cell_probe_netlist; write_verilog -noattr cell_probe_netlist.v" > /dev/null \
  || fail "probe synthesis, see $probe/yosys.log"
python3 "$verif/netlist_prep.py" --netlist cell_probe_netlist.v \
  --netlist-module cell_probe_netlist --models $models --out "$probe" \
  > prep.log || { cat prep.log >&2; fail "probe cell check"; }
probe_files="$verif/cell_check.sv netlist.v $models"

verilator --binary --timing --assert -j 4 --top-module cell_check_tb --timescale 1ns/1ps \
  -Wno-ZERODLY -Mdir obj -o cell_check $probe_files > build.log 2>&1 \
  || { tail -30 build.log >&2; fail "probe build in Verilator"; }
./obj/cell_check > verilator.log 2>&1
grep -q '^cell_check: PASS$' verilator.log \
  || { grep -m 20 cell_check: verilator.log >&2; fail "cell models disagree in Verilator"; }

iverilog -g2012 -s cell_check_tb -o cell_check.vvp $probe_files > iverilog.log 2>&1 \
  || { tail -30 iverilog.log >&2; fail "probe build in Icarus"; }
vvp -n cell_check.vvp > icarus.log 2>&1
grep -q '^cell_check: PASS$' icarus.log \
  || { grep -m 20 cell_check: icarus.log >&2; fail "cell models disagree in Icarus"; }
echo "netlist_smoke: cell models agree with the probe RTL ($(elapsed $start) s)"

# The probe must catch a falling-edge flop that takes the rising edge
start=$(date +%s)
mkdir -p planted
sed 's/always @(negedge CLK or posedge clear)/always @(posedge CLK or posedge clear)/' \
  "$verif/ecp5_fabric_sim.sv" > planted/ecp5_fabric_sim.sv
cmp -s "$verif/ecp5_fabric_sim.sv" planted/ecp5_fabric_sim.sv && fail "the planted fault was not placed"
verilator --binary --timing --assert -j 4 --top-module cell_check_tb --timescale 1ns/1ps \
  -Wno-ZERODLY -Mdir planted/obj -o cell_check $verif/cell_check.sv netlist.v \
  "$repo"/rtl/sim/*.sv planted/ecp5_fabric_sim.sv > planted/build.log 2>&1 \
  || { tail -30 planted/build.log >&2; fail "build with the planted fault"; }
./planted/obj/cell_check > planted/verilator.log 2>&1
grep -q '^cell_check: FAIL' planted/verilator.log && grep -q 'cell_check: fall_seen' planted/verilator.log \
  || fail "the probe passed a falling-edge flop on the rising edge"
echo "netlist_smoke: the probe fails with the planted fault, as it must ($(elapsed $start) s)"

# Synthesis at the short geometry with the synth target's commands and the
# testbench's sensor control settings
start=$(date +%s)
synth=$out/synth
rm -rf "$synth"
mkdir -p "$synth"
cd "$repo" || exit 1
rtl=$(make -s --no-print-directory -f Makefile -f - print-rtl <<< 'print-rtl: ; @echo $(RTL)') \
  || fail "cannot read RTL from the Makefile"
[ -n "$rtl" ] || fail "the Makefile lists no RTL"
params="WIDTH=256 HEIGHT=96 HTOTAL=400 VTOTAL=120 TILES_X=8 TILES_Y=6 TILE_QX_LOG2=4
        TILE_QY_LOG2=3 MONITOR_WINDOW_LOG2=10 I2C_DIVIDER=8 SENSOR_RESET_CYCLES=16384
        SDRAM_INIT_WAIT=24000"
settings=$(printf -- '-G %s ' $params)

# The synthesis of make synth, with each unit's hierarchy kept, flattened only
# for the simulation netlist
yosys -q -l "$synth/yosys.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang --keep-hierarchy -D SYNTHESIS -v $cells/cells_bb.v $settings $rtl --top filefish_top; \
  hierarchy -top filefish_top; \
  setattr -set keep_hierarchy 1 filefish_top/t:*\$filefish_top.*; \
  synth_ecp5 -nowidelut -top filefish_top -json $synth/filefish_top.json; \
  tee -o $synth/stat.txt stat; \
  setattr -unset keep_hierarchy filefish_top/c:*; flatten; \
  rename filefish_top filefish_top_netlist; write_verilog -noattr $synth/filefish_top_netlist.v" \
  > /dev/null || fail "synthesis, see $synth/yosys.log"
echo "netlist_smoke: synthesized in $(elapsed $start) s"

# Wrapper with the testbench's parameters, every cell from our models, and
# every cell mode one that the probe has run
generated=$out/generated
rm -rf "$generated"
python3 "$verif/netlist_prep.py" --netlist "$synth/filefish_top_netlist.v" \
  --netlist-module filefish_top_netlist --top filefish_top $(printf -- '--param %s ' $params) \
  --models $models --covered "$probe/modes.txt" --probed "$verif/ecp5_fabric_sim.sv" \
  --out "$generated" | tee "$out/prep.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "cell check"

grep -v '^TRELLIS_FF .*CLKMUX="INV"' "$probe/modes.txt" > "$probe/modes_planted.txt"
python3 "$verif/netlist_prep.py" --netlist "$synth/filefish_top_netlist.v" \
  --netlist-module filefish_top_netlist --models $models --covered "$probe/modes_planted.txt" \
  --probed "$verif/ecp5_fabric_sim.sv" --out "$probe/planted" > "$probe/planted/prep.log" \
  && fail "the mode check passed without the falling-edge flops in the probe"
grep -q 'a mode that the probe has not run: TRELLIS_FF .*CLKMUX="INV"' "$probe/planted/prep.log" \
  || fail "the mode check failed for another reason, see $probe/planted/prep.log"
echo "netlist_smoke: the mode check fails without the falling-edge flops, as it must"

# run_top.sh takes no defines, so HOST_PINS_ONLY rides in a file ahead of
# tb_top.sv. A `define holds for every later file in both simulators.
echo '`define HOST_PINS_ONLY' > "$generated/host_pins_only.sv"
netlist_tb_top="$generated/host_pins_only.sv $repo/tb/tb_top.sv"
netlist_dut="$generated/filefish_top_wrapper.sv $generated/netlist.v $verif/ecp5_fabric_sim.sv"

# tb/run_top.sh does not notice a changed DUT_FILES, so every run gets a folder of its own
rm -rf "$out/reference" "$out/verilator" "$out/icarus"

# RTL run of the same cases for the figures
start=$(date +%s)
BUILD_DIR=$out/reference "$repo/tb/run_top.sh" smoke "${cases[@]}" || fail "the RTL run, see $out/reference"
echo "netlist_smoke: smoke${cases[*]:+ ${cases[*]}} on the RTL passed in $(elapsed $start) s"

# The host cases take their frame starts from the output lanes in a
# HOST_PINS_ONLY build, so they also run on the RTL with that bench. Its
# figures must be those of the bench with probes, and its host lines, times
# included, are the reference for the netlist.
rm -rf "$out/reference_pins"
if [ ${#cases[@]} -gt 0 ]; then
  start=$(date +%s)
  TB_TOP=$netlist_tb_top BUILD_DIR=$out/reference_pins "$repo/tb/run_top.sh" "${cases[@]}" \
    || fail "the RTL run with HOST_PINS_ONLY, see $out/reference_pins"
  for name in "${cases[@]}"; do
    figures "$out/reference/${name}_verilator.log" > "$out/reference_pins/${name}_probes_figures.txt"
    figures "$out/reference_pins/${name}_verilator.log" > "$out/reference_pins/${name}_figures.txt"
    diff "$out/reference_pins/${name}_probes_figures.txt" "$out/reference_pins/${name}_figures.txt" \
      > "$out/reference_pins/${name}_figures.diff" \
      || { head -20 "$out/reference_pins/${name}_figures.diff" >&2
           fail "$name figures with HOST_PINS_ONLY differ from those with probes"; }
  done
  echo "netlist_smoke: ${cases[*]} on the RTL with HOST_PINS_ONLY passed with the figures of the probes in $(elapsed $start) s"
fi

# A netlist runs far slower than the RTL, so its cases get six hours each
run_netlist() {
  local simulator=$1 folder=$out/$1 name
  shift
  start=$(date +%s)
  TB_TIMEOUT=${TB_TIMEOUT:-21600} TB_TOP=$netlist_tb_top DUT_FILES=$netlist_dut BUILD_DIR=$folder \
    "$repo/tb/run_top.sh" "$@" || fail "$* on the netlist, see $folder"
  for name in "$@"; do
    [ "$name" = --icarus ] && continue
    grep -q '^filefish_top: gate-level netlist filefish_top_netlist' \
      "$folder/${name}_$simulator.log" || fail "the $name log shows no netlist"
    figures "$out/reference/${name}_verilator.log" > "$folder/${name}_rtl_figures.txt"
    figures "$folder/${name}_$simulator.log" > "$folder/${name}_figures.txt"
    [ -s "$folder/${name}_figures.txt" ] || fail "no figures in the $name log"
    diff "$folder/${name}_rtl_figures.txt" "$folder/${name}_figures.txt" \
      > "$folder/${name}_figures.diff" \
      || { head -20 "$folder/${name}_figures.diff" >&2; fail "$name figures differ from the RTL"; }
    [ "$name" = smoke ] && continue
    host_lines "$out/reference_pins/${name}_verilator.log" > "$folder/${name}_rtl_host.txt"
    host_lines "$folder/${name}_$simulator.log" > "$folder/${name}_host.txt"
    diff "$folder/${name}_rtl_host.txt" "$folder/${name}_host.txt" > "$folder/${name}_host.diff" \
      || { head -20 "$folder/${name}_host.diff" >&2; fail "$name host lines differ from the RTL"; }
    [ -s "$folder/${name}_host.txt" ] && host_case=$name
  done
  echo "netlist_smoke: $* on the netlist passed with the RTL's figures in $(elapsed $start) s"
}

run_netlist verilator smoke

# A changed figure must be seen
folder=$out/verilator
sed '0,/latency [0-9]/s/latency \([0-9]\)/latency 9\1/' "$folder/smoke_figures.txt" \
  > "$folder/smoke_figures_planted.txt"
diff -q "$folder/smoke_rtl_figures.txt" "$folder/smoke_figures_planted.txt" > /dev/null \
  && fail "a changed latency went unnoticed"
echo "netlist_smoke: a changed latency is caught, as it must be"

host_case=""
if [ ${#cases[@]} -gt 0 ]; then
  run_netlist verilator "${cases[@]}"
fi

# A changed host line must be seen
if [ -n "$host_case" ]; then
  sed '0,/ host: /s/ host: / host: x/' "$folder/${host_case}_host.txt" > "$folder/${host_case}_host_planted.txt"
  diff -q "$folder/${host_case}_rtl_host.txt" "$folder/${host_case}_host_planted.txt" > /dev/null \
    && fail "a changed host line went unnoticed"
  echo "netlist_smoke: a changed host line is caught, as it must be"
fi
# The four-state run of the whole netlist takes about 1.5 hours
if [ $icarus = yes ]; then
  TB_TIMEOUT=${TB_TIMEOUT:-21600} run_netlist icarus smoke --icarus
fi
echo "netlist_smoke: PASS"
