#!/bin/bash
# tone_map unit tests against the bit-exact model
set -euo pipefail
cd "$(dirname "$0")/../../.."
. tests/lib/jobs.sh
. tests/lib/planted.sh

out=${BUILD:-build}/tone/unit
mkdir -p "$out"

rtl="rtl/cdc_lib.sv rtl/tone_map.sv $(ls rtl/tm_*.sv | tr '\n' ' ')"
short="-GWIDTH=256 -GHEIGHT=96 -GHTOTAL=400 -GVTOTAL=120 -GTILES_X=8 -GTILES_Y=6 -GTILE_QX_LOG2=4 -GTILE_QY_LOG2=3"
full="-GWIDTH=2048 -GHEIGHT=1536 -GHTOTAL=2200 -GVTOTAL=1600 -GTILES_X=16 -GTILES_Y=12 -GTILE_QX_LOG2=6 -GTILE_QY_LOG2=6"

# build NAME PARAMS...
build() {
  local name=$1
  shift
  verilator --binary --timing -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module tb_tone_map "$@" \
    -Mdir "$out/$name" -o sim $rtl tests/unit/tone/tb_tone_map.sv > "$out/$name.build.log"
}

# run NAME VECTORS: 0 only if the testbench printed PASS and exited cleanly
run() {
  local log=$out/$1.$(basename "$2").log
  if timeout 600 "$out/$1/sim" +vec="$2" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    grep '^tone_map' "$log"
    return 0
  fi
  grep -m 5 -E 'ERROR|Fatal|Error' "$log" || true
  return 1
}

# Four-state run of the short case, which also catches unknowns out of the unit
icarus_run() {
  local log=$out/icarus.log
  if ! timeout 900 vvp -n "$out/icarus.vvp" +vec="$out/vec_short" > "$log" 2>&1 || ! grep -q '^PASS$' "$log"; then
    grep -m 5 -E 'ERROR|FATAL|Fatal|error' "$log" || true
    echo "tone_map: Icarus run failed"
    exit 1
  fi
  grep '^tone_map' "$log"
}

# One expected pixel and one expected quad luma changed: the testbench must fail
planted_run() {
  rm -rf "$out/vec_planted"
  cp -r "$out/vec_short" "$out/vec_planted"
  python3 - "$out/vec_planted" <<'EOF_PLANT'
import sys
for name, line, flip in (("out.hex", 30000, 1), ("quad.hex", 7000, 4)):
    path = "%s/%s" % (sys.argv[1], name)
    values = open(path).read().split()
    values[line] = "%0*x" % (len(values[line]), int(values[line], 16) ^ flip)
    open(path, "w").write("\n".join(values) + "\n")
EOF_PLANT
  if run short_lat24 "$out/vec_planted"; then
    echo "tone_map: planted mismatch was not detected"
    exit 1
  fi
  echo "tone_map: planted mismatch detected"
}

failures=0

# Vectors, lint and builds
job python3 tests/unit/tone/make_vectors.py --geometry full --frames 2 --iw-min 511 --out "$out/vec_full"
job python3 tests/unit/tone/make_vectors.py --geometry short --frames 4 --out "$out/vec_short"
job build full_lat9 $full -GMERGE_LAT=9 -GFRAMES=2
job build short_lat24 $short -GMERGE_LAT=24 -GFRAMES=4
job build short_lat110 $short -GMERGE_LAT=110 -GFRAMES=4 -GJITTER=1
job iverilog -g2012 -o "$out/icarus.vvp" -s tb_tone_map -Ptb_tone_map.JITTER=1 \
  $rtl tests/unit/tone/tb_tone_map.sv
job verilator --lint-only -Wall -Wno-DECLFILENAME $rtl --top-module tone_map
job verilator --lint-only -Wall -Wno-DECLFILENAME $short $rtl --top-module tone_map
job_wait
if [ "$failures" -ne 0 ]; then
  echo "tone_map: $failures lint, vector or build step(s) failed"
  exit 1
fi

# Runs
job run short_lat24 "$out/vec_short"
job run short_lat110 "$out/vec_short"
job icarus_run
with_planted && job planted_run
job run full_lat9 "$out/vec_full"
job_wait
if [ "$failures" -ne 0 ]; then
  echo "tone_map: $failures run(s) failed"
  exit 1
fi
planted_note
echo "tone_map unit tests passed"
