#!/usr/bin/env bash
# Unit tests of tile_stats, curve_builder and host_regs
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
. tests/lib/jobs.sh

build=${BUILD_DIR:-build/builder/unit}
vectors=$build/vectors
bad=$build/vectors_bad
mkdir -p "$build"

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
test -f rtl/gen/sp_tbl.hex || { echo "FAIL: rtl/gen/sp_tbl.hex missing"; exit 1; }

lint="verilator --lint-only --quiet -Wall -Wno-DECLFILENAME"
builder_rtl="rtl/curve_builder.sv rtl/cb_curve_pipe.sv rtl/cb_divider.sv rtl/cb_exposure.sv"

compile() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing -O2 --top-module "$top" -Mdir "$build/obj_$name" -o sim \
    "tests/unit/builder/$top.sv" "$@" > "$build/$name.build.log" 2>&1 \
    || { cat "$build/$name.build.log"; echo "FAIL: $name does not build"; exit 1; }
}

# Both generators write into one folder, so they run in turn
vectors_all() {
  python3 tests/unit/builder/gen_vectors.py --out "$vectors"
  python3 tests/unit/builder/gen_exposure.py --out "$vectors"
}

# Faults in the three branches that only the directed builder vectors reach: the sign of
# the span clamp, the sign of the display span, and the exact flag taken one step early
planted=$build/planted
mkdir -p "$planted"

plant() {
  python3 - "$@" <<'END'
import re, sys
source, copy, old, new = sys.argv[1:5]
text = open(source).read()
pattern = r"\s+".join(re.escape(word) for word in old.split())
text, count = re.subn(pattern, lambda match: new, text)
if count != 1:
    sys.exit("builder: cannot plant a fault in %s, %d matches" % (source, count))
open(copy, "w").write(text)
END
}

plant rtl/curve_builder.sv "$planted/span_sign.sv" \
  "span <= (spread[19] || spread[18:13] == '0) ? 18'd8192 : spread[17:0];" \
  "span <= (spread[18:13] == '0) ? 18'd8192 : spread[17:0];"
plant rtl/curve_builder.sv "$planted/out_span.sv" \
  "out_span <= 15'(out_max_copy) - 15'(out_min_copy);" "out_span <= 15'(14'(out_max_copy - out_min_copy));"
plant rtl/cb_divider.sv "$planted/exact_early.sv" \
  "exact <= remainder_next == '0;" "exact <= remainder == '0;"

failures=0
job vectors_all

# Lint, at both frame geometries where the unit has one
job $lint --top-module tile_stats rtl/tile_stats.sv
job $lint --top-module tile_stats -GWIDTH=256 -GHEIGHT=96 -GTILES_X=8 -GTILES_Y=6 \
  -GTILE_QX_LOG2=4 -GTILE_QY_LOG2=3 rtl/tile_stats.sv
job $lint --top-module curve_builder rtl/curve_builder.sv rtl/cb_curve_pipe.sv rtl/cb_divider.sv \
  rtl/cb_exposure.sv
job $lint --top-module curve_builder -GTILES_X=8 -GTILES_Y=6 -GWIDTH=256 -GHEIGHT=96 -GVTOTAL=120 \
  rtl/curve_builder.sv rtl/cb_curve_pipe.sv rtl/cb_divider.sv rtl/cb_exposure.sv
job $lint --top-module host_regs rtl/host_regs.sv

# Builds
job compile stats_full tb_tile_stats -GWIDTH=2048 -GHEIGHT=1536 -GHTOTAL=2200 -GVTOTAL=1600 \
  -GTILES_X=16 -GTILES_Y=12 -GTILE_QX_LOG2=6 -GTILE_QY_LOG2=6 -GFRAMES=1 \
  -GPREFIX='"stats_full"' rtl/tile_stats.sv
job compile builder_full tb_curve_builder -GTILES_X=16 -GTILES_Y=12 -GNAME='"builder_full"' $builder_rtl
job compile exposure_full tb_exposure -GTILES_X=16 -GTILES_Y=12 -GWIDTH=2048 -GHEIGHT=1536 -GVTOTAL=1600 \
  -GNAME='"exposure_full"' $builder_rtl
job compile stats_short tb_tile_stats rtl/tile_stats.sv
job compile builder_short tb_curve_builder -GTILES_X=8 -GTILES_Y=6 -GNAME='"builder_short"' $builder_rtl
job compile chain tb_stats_to_curves rtl/tile_stats.sv $builder_rtl
job compile regs tb_host_regs rtl/host_regs.sv
job compile exposure_short tb_exposure -GTILES_X=8 -GTILES_Y=6 -GWIDTH=256 -GHEIGHT=96 -GVTOTAL=120 \
  -GNAME='"exposure_short"' $builder_rtl

short=(-GTILES_X=8 -GTILES_Y=6 -GNAME='"builder_short"')
job compile planted_span_sign tb_curve_builder "${short[@]}" "$planted/span_sign.sv" rtl/cb_curve_pipe.sv \
  rtl/cb_divider.sv rtl/cb_exposure.sv
job compile planted_out_span tb_curve_builder "${short[@]}" "$planted/out_span.sv" rtl/cb_curve_pipe.sv \
  rtl/cb_divider.sv rtl/cb_exposure.sv
job compile planted_exact_early tb_curve_builder "${short[@]}" rtl/curve_builder.sv rtl/cb_curve_pipe.sv \
  "$planted/exact_early.sv" rtl/cb_exposure.sv
job_wait
[ "$failures" -eq 0 ] || { echo "FAIL: $failures vector, lint or build steps"; exit 1; }

# A run passes only with its PASS line, exit status 0 and no ERROR line
run() {
  local name=$1 dir=$2 log=$build/$1.$3.log
  local status=0
  timeout 600 "$build/obj_$name/sim" "+vectors=$dir" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "ERROR" "$log"; then
    return 0
  fi
  return 1
}

good_run() {
  if run "$1" "$vectors" good; then
    echo "pass  $1"
  else
    echo "FAIL  $1 (see $build/$1.good.log)"
    failures=$((failures + 1))
  fi
}

# Each testbench must reject a vector set with one expected value changed
rm -rf "$bad"
mkdir -p "$bad"
for file in "$vectors"/*; do ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$bad/"; done

corrupt() {
  local file=$1 line=$2 word=$3
  rm "$bad/$file"
  python3 - "$vectors/$file" "$bad/$file" "$line" "$word" <<'EOF'
import sys
source, target, line, word = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lines = open(source).read().split("\n")
words = lines[line].split()
words[word] = str(int(words[word]) + 1)
lines[line] = " ".join(words)
open(target, "w").write("\n".join(lines))
EOF
}

corrupt stats_short_expect.txt 2 100
corrupt builder_short.txt 3 40
corrupt chain_expect.txt 2 77
corrupt host_regs.txt 3 3
corrupt exposure_short.txt 1 3

bad_run() {
  if run "$1" "$bad" bad; then
    echo "FAIL  $1 accepts a wrong expected value"
    failures=$((failures + 1))
  else
    echo "pass  $1 rejects a wrong expected value"
  fi
}

planted_run() {
  if run "$1" "$vectors" good; then
    echo "FAIL  $1 not caught"
    failures=$((failures + 1))
  else
    echo "pass  $1 caught: $(grep -m 1 ERROR "$build/$1.good.log")"
  fi
}

# The full-size runs take longest, so they start first
for name in stats_full builder_full exposure_full stats_short builder_short chain regs exposure_short; do
  job good_run "$name"
done
for name in stats_short builder_short chain regs exposure_short; do
  job bad_run "$name"
done
for name in planted_span_sign planted_out_span planted_exact_early; do
  job planted_run "$name"
done
job_wait

echo "full size: $(awk '/served in/ {print $5}' "$build/builder_full.good.log" | sort -n | head -1)" \
  "cycles per channel, init fill $(awk '/init fill/ {print $5}' "$build/builder_full.good.log" | head -1)"

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures checks"
  exit 1
fi
echo "PASS: builder unit tests"
