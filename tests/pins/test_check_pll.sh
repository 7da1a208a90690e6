#!/usr/bin/env bash
# check_pll must pass the probe and design PLLs and reject a 4.8 MHz PFD, a 528 MHz feedback
# output and a design copy with the SDRAM pin clock at 0 degrees
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${PINS_BUILD:-$repo/build/pins}
cases=$repo/tests/cases/pins
check="python3 $repo/scripts/pins/check_pll.py"
mkdir -p "$build"
make -s -C "$repo/tests/pins" synth BUILD="$build"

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

# Design PLLs with the clock list of make pll-check
expect=()
for item in $(sed -n 's/^PLL_EXPECT *:= *//p' "$repo/Makefile"); do
    expect+=(--expect "$item")
done
if [ ${#expect[@]} -eq 0 ]; then
    echo "FAIL no PLL_EXPECT list in the Makefile"
    exit 1
fi
if ! $check "$repo/rtl/clock_gen.sv" "${expect[@]}" > "$build/clock_gen.log" 2>&1; then
    echo "FAIL rtl/clock_gen.sv rejected"
    cat "$build/clock_gen.log"
    exit 1
fi
echo "ok   rtl/clock_gen.sv: $(tail -1 "$build/clock_gen.log")"

# PLL B's pin clock moved to CPHASE 4, FPHASE 0, which is 0 degrees
moved=$build/clock_gen_shift_0deg.sv
sed -E '/^ *\/\/ PLL B:/,/u_pll_b/ s/\.CLKOS_CPHASE\([0-9]+\), \.CLKOS_FPHASE\([0-9]+\)/.CLKOS_CPHASE(4), .CLKOS_FPHASE(0)/' \
    "$repo/rtl/clock_gen.sv" > "$moved"
if cmp -s "$repo/rtl/clock_gen.sv" "$moved" || ! grep -q 'CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)' "$moved"; then
    echo "FAIL PLL B's CLKOS phase not found in rtl/clock_gen.sv"
    exit 1
fi
if $check "$moved" "${expect[@]}" > "$build/clock_gen_shift_0deg.log" 2>&1; then
    echo "FAIL clock_gen.sv with the pin clock at 0 degrees accepted"
    exit 1
fi
if ! grep -qF "clk_sdr_shift: phase 0.0 deg, expected 171 deg" "$build/clock_gen_shift_0deg.log"; then
    echo "FAIL clock_gen.sv with the pin clock at 0 degrees rejected without the phase error"
    cat "$build/clock_gen_shift_0deg.log"
    exit 1
fi
echo "ok   clock_gen.sv with the pin clock at 0 degrees: $(grep -F "clk_sdr_shift:" "$build/clock_gen_shift_0deg.log")"

echo "test_check_pll: PASS"
