#!/bin/bash
# check_crossings passes a planned report and fails each bad one
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cases=$repo/tests/cases/flow
check="python3 $repo/scripts/flow/check_crossings.py"
status=0

if $check "$cases/crossings_good.json" >/dev/null; then
  echo "ok   planned crossings accepted"
else
  echo "FAIL planned crossings rejected"
  status=1
fi
# Each bad report must fail on its own fault
declare -A faults=(
  [over_bound]="5.200 ns over the bound of 4.7 ns"
  [half_cycle]="negedge \$glbnet\$clk_tx: 2.600 ns over the bound of 2.3 ns"
  [rising_phase]="no clk_pix -> negedge clk_tx path"
  [unplanned]="crossing not in the plan"
  [unclocked]="unclocked path from trigger_in"
  [no_section]="no critical_paths section"
  [interface_over]="9.100 ns to g_dq_pins\[3\].u_dq.T over the bound"
  [no_budget]="has no interface budget"
  [cs_release]="12.300 ns from qspi_cs_n to u_qspi.shift_out_TRELLIS_FF_Q_1.LSR over the bound of 11.9 ns"
)
for bad in over_bound half_cycle rising_phase unplanned unclocked no_section interface_over no_budget \
           cs_release; do
  if output=$($check "$cases/crossings_$bad.json" 2>&1); then
    echo "FAIL crossings_$bad.json accepted"
    status=1
  elif ! grep -q -- "${faults[$bad]}" <<< "$output"; then
    echo "FAIL crossings_$bad.json rejected without '${faults[$bad]}'"
    status=1
  else
    echo "ok   crossings_$bad.json rejected"
  fi
done
if $check "$cases/missing.json" >/dev/null 2>&1; then
  echo "FAIL a missing report accepted"
  status=1
else
  echo "ok   missing report rejected"
fi
exit $status
