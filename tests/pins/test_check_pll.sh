#!/usr/bin/env bash
# check_pll must pass the probe PLLs and reject a 4.8 MHz PFD and a 528 MHz feedback output
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${PINS_BUILD:-$repo/build/pins}
cases=$repo/tests/cases/pins
check="python3 $repo/scripts/pins/check_pll.py"
mkdir -p "$build"
make -s -C "$repo/tests/pins" synth

# Probe PLLs
$check "$build/probe.json" "$repo/constraints/filefish.lpf" \
    --expect clk_ref=105.6 --expect clk_pix=105.6@0 --expect clk_tx=211.2@0 \
    --expect clk_sdr=120@0 --expect clk_sdr_shift=120@171

# Bad settings
reject() {
    local name=$1 expect=$2
    if $check "$cases/$name.sv" "$cases/pll_oscillator.lpf" > "$build/$name.log" 2>&1; then
        echo "FAIL $name accepted"
        exit 1
    fi
    if ! grep -qF -- "$expect" "$build/$name.log"; then
        echo "FAIL $name rejected without '$expect'"
        cat "$build/$name.log"
        exit 1
    fi
    echo "ok   $name: $(grep -F -- "$expect" "$build/$name.log")"
}

reject pll_pfd_low "pll: PFD 4.800 MHz outside 10 to 400 MHz"
reject pll_feedback_528 "pll: CLKOS output 528.000 MHz outside 10 to 400 MHz"

echo "test_check_pll: PASS"
