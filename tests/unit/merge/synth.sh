#!/bin/sh
# align_merge alone through synthesis and out-of-context place and route
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/merge}
PIX_MHZ=${1:-140}
WORD_MHZ=${2:-176}
cd "$ROOT"
mkdir -p "$BUILD"
export TMPDIR=/tmp

yosys -q -l "$BUILD/synth.log" \
  -p "read_slang rtl/cdc_lib.sv rtl/align_merge.sv rtl/am_*.sv; synth_ecp5 -top align_merge -json $BUILD/am.json"

# Both clocks at their own targets
cat > "$BUILD/clocks.py" <<PY
ctx.addClock("clk_pix", $PIX_MHZ)
ctx.addClock("clk_word", $WORD_MHZ)
PY
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$BUILD/am.json" \
  --pre-pack "$BUILD/clocks.py" --report "$BUILD/pnr_report.json" > "$BUILD/pnr.log" 2>&1 || true

python3 - "$BUILD/pnr.log" "$PIX_MHZ" "$WORD_MHZ" <<'PY'
import re
import sys

log = open(sys.argv[1]).read()
targets = {"clk_pix": float(sys.argv[2]), "clk_word": float(sys.argv[3])}
cells = {}
for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    found = re.findall(r"^Info:\s+%s:\s+(\d+)/" % name, log, re.M)
    if not found:
        sys.exit("no %s count in the nextpnr log" % name)
    cells[name] = int(found[-1])
failed = False
for clock, target in targets.items():
    found = re.findall(r"Max frequency for clock\s+'%s': ([\d.]+) MHz" % clock, log)
    if not found:
        sys.exit("no Fmax for %s in the nextpnr log" % clock)
    fmax = float(found[-1])
    verdict = "ok" if fmax >= target else "MISSED"
    failed |= fmax < target
    print("%-8s Fmax %7.2f MHz, target %6.1f MHz  %s" % (clock, fmax, target, verdict))
print("TRELLIS_COMB %d, TRELLIS_FF %d, EBR (DP16KD) %d, MULT18X18D %d" % (
    cells["TRELLIS_COMB"], cells["TRELLIS_FF"], cells["DP16KD"], cells["MULT18X18D"]))
if cells["DP16KD"] != 18:
    print("EBR count %d, 18 expected (13 + 2 pool, 2 g banks, N)" % cells["DP16KD"])
    failed = True
sys.exit(1 if failed else 0)
PY
