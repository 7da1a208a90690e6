#!/bin/bash
# check_reset_sync passes a retimed reset and fails each planted fault
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
check="python3 $repo/scripts/flow/check_reset_sync.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

synth() {
  yosys -q -p "read_slang $repo/rtl/cdc_lib.sv $repo/tests/cases/flow/reset_sync.sv --top $1; \
    synth_ecp5 -nowidelut -top $1 -json $work/$1.json" > "$work/$1.log" 2>&1
}

for top in reset_retimed reset_direct reset_other_clock cdc_sync_bit; do
  if ! synth $top; then
    echo "FAIL synthesis of $top"
    cat "$work/$top.log"
    exit 1
  fi
done

if $check "$work/reset_retimed.json" >/dev/null; then
  echo "ok   retimed reset accepted"
else
  echo "FAIL retimed reset rejected"
  status=1
fi
for bad in reset_direct reset_other_clock cdc_sync_bit missing; do
  if $check "$work/$bad.json" >/dev/null 2>&1; then
    echo "FAIL $bad accepted"
    status=1
  else
    echo "ok   $bad rejected"
  fi
done
exit $status
