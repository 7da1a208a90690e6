#!/usr/bin/env python3
"""Bound every clock-domain crossing from nextpnr's routed timing report.

nextpnr ignores false-path constraints and reports only the worst path of each
pair of clock edges, so each pair's bound is the tightest of the crossings it
carries (doc/crossings.rst, "Routed-delay check").
"""
import json
import re
import sys

# (source pattern, destination pattern, capture edge or None for either, bound in ns)
BOUNDS = [
    (r"clk_word", r"clk_pix", None, 7.5),
    (r"clk_pix", r"clk_word", None, 7.5),
    (r"clk_pix", r"clk_tx", "posedge", 4.7),
    (r"clk_pix", r"clk_tx", "negedge", 2.3),
    (r"clk_pix", r"clk_sdr", None, 8.3),
    (r"clk_sdr", r"clk_pix", None, 8.3),
    (r"clk_sdr", r"qspi_sck", None, 8.3),
    (r"qspi_sck", r"clk_sdr", None, 8.3),
    (r"qspi_sck", r"clk_pix", None, 9.4),
    (r"clk_pix", r"qspi_sck", None, 20.8),
    (r"clk_sdr$", r"clk_sdr_shift", None, 4.1),
]

# Pairs that must be in the report: (source pattern, destination pattern, capture edge, what)
# Without the falling-edge pair the serializer phase is sampled on a rising clk_tx edge
# again, where it races the clk_pix edge and its delay hides under the word's bound.
REQUIRED = [
    (r"clk_pix", r"clk_tx", "negedge", "lvds_tx phase sample on the falling clk_tx edge"),
]

# Unclocked paths into the resets of the clk_qspi flops, from rst_n or chip
# select. The release must reach them before the first qspi_sck edge, half a
# period after chip select falls (doc/qspi_timing.rst, Chip select).
QSPI_RELEASE = 11.9

# Static outputs: levels that change at most once per frame or at reset
STATIC_OUTPUTS = r"^(status_led|host_irq_n|sensor_reset_n|sensor_fsync)"

# Outputs with an interface budget: (cell pattern, port, bound in ns, budget)
# The SDRAM and QSPI data and command flops sit in the I/O cells, which nextpnr
# does not time to the pad; only the SDRAM bus enable leaves through the fabric.
INTERFACE_OUTPUTS = [
    (r"^g_dq_pins\[\d+\]\.u_dq$", "T", 8.3, "SDRAM bus enable, one clk_sdr period, doc/sdram.rst Bus turnaround"),
    (r"^g_i2c_pins\[\d+\]\.u_(scl|sda)$", "T", 9.4,
     "I2C open-drain enable, timed in whole clk_pix cycles, doc/host.rst Sensor control"),
]


def clock_name(edge):
    return re.sub(r"^(posedge|negedge)\s+", "", edge or "")


def edge_name(edge):
    match = re.match(r"^(posedge|negedge)\s", edge or "")
    return match.group(1) if match else None


def matches(entry, src, dst, edge):
    s, d, capture = entry[:3]
    return (re.search(s, src) and re.search(d, dst) and not re.search(d, src)
            and capture in (None, edge))


def bound_for(src, dst, edge):
    for entry in BOUNDS:
        if matches(entry, src, dst, edge):
            return entry[3]
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_crossings.py REPORT.json")
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as err:
        sys.exit(f"check_crossings: cannot read report: {err}")
    paths = report.get("critical_paths")
    if paths is None:
        sys.exit("check_crossings: report has no critical_paths section")

    failures = 0
    crossings = 0
    found = set()
    for path in paths:
        src = clock_name(path.get("from"))
        dst = clock_name(path.get("to"))
        edge = edge_name(path.get("to"))
        if src == dst:
            continue
        crossings += 1
        found |= {index for index, entry in enumerate(REQUIRED) if matches(entry, src, dst, edge)}
        steps = path.get("path")
        if not steps:
            print(f"FAIL {src} -> {dst}: no path steps")
            failures += 1
            continue
        delay = sum(step["delay"] for step in steps)
        start = steps[0].get("from", {})
        end = steps[-1].get("to", {})
        if src == "<async>":
            # Only the reset pin may start an unclocked path, and only into the
            # asynchronous set of a reset synchronizer, whose release is synchronized.
            pin = start.get("cell", "").split("$")[0]
            if pin in ("rst_n", "qspi_cs_n") and end.get("port") == "LSR" and "qspi_sck" in dst:
                if delay <= QSPI_RELEASE:
                    print(f"ok   {src} -> {dst}: {delay:.3f} ns, reset from {pin}, released before "
                          f"the first qspi_sck edge (bound {QSPI_RELEASE} ns) ({end.get('cell')})")
                else:
                    print(f"FAIL {src} -> {dst}: {delay:.3f} ns from {pin} to {end.get('cell')}.LSR "
                          f"over the bound of {QSPI_RELEASE} ns")
                    failures += 1
            elif start.get("cell", "").startswith("rst_n$") and end.get("port") == "LSR":
                print(f"ok   {src} -> {dst}: {delay:.3f} ns, reset assertion from rst_n, "
                      f"release synchronized ({end.get('cell')})")
            else:
                print(f"FAIL {src} -> {dst}: unclocked path from {start.get('cell')} "
                      f"to {end.get('cell')}.{end.get('port')}")
                failures += 1
            continue
        if dst == "<async>":
            budget = [entry for entry in INTERFACE_OUTPUTS
                      if re.match(entry[0], end.get("cell", "")) and end.get("port") == entry[1]]
            if re.match(STATIC_OUTPUTS, end.get("cell", "")):
                print(f"ok   {src} -> {dst}: {delay:.3f} ns, static output {end.get('cell')}")
            elif budget and delay <= budget[0][2]:
                print(f"ok   {src} -> {dst}: {delay:.3f} ns to {end.get('cell')}.{end.get('port')} "
                      f"(bound {budget[0][2]} ns, {budget[0][3]})")
            elif budget:
                print(f"FAIL {src} -> {dst}: {delay:.3f} ns to {end.get('cell')}.{end.get('port')} "
                      f"over the bound of {budget[0][2]} ns ({budget[0][3]})")
                failures += 1
            else:
                print(f"FAIL {src} -> {dst}: path to {end.get('cell')}.{end.get('port')} "
                      f"has no interface budget")
                failures += 1
            continue
        bound = bound_for(src, dst, edge)
        pair = f"{src} -> {edge or 'unknown edge'} {dst}"
        if bound is None:
            print(f"FAIL {pair}: {delay:.3f} ns, crossing not in the plan")
            failures += 1
        elif delay > bound:
            print(f"FAIL {pair}: {delay:.3f} ns over the bound of {bound} ns")
            failures += 1
        else:
            print(f"ok   {pair}: {delay:.3f} ns (bound {bound} ns)")
    for index, (s, d, capture, what) in enumerate(REQUIRED):
        if index not in found:
            print(f"FAIL no {s} -> {capture} {d} path in the report ({what})")
            failures += 1
    if crossings == 0:
        print("FAIL no cross-domain path in the report; the design has planned crossings")
        failures += 1
    print(f"check_crossings: {crossings} clock pairs, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
