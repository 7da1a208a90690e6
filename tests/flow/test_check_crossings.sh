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
for bad in over_bound unplanned unclocked no_section interface_over no_budget; do
  if $check "$cases/crossings_$bad.json" >/dev/null 2>&1; then
    echo "FAIL crossings_$bad.json accepted"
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
