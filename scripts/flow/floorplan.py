# Floorplan regions for nextpnr's --pre-place, and their check on a routed netlist (--check ROUTED.json)
import json
import re
import sys

# The LFE5U-85F grid is 127 x 96 tiles (columns 0 to 126, rows 0 to 95 in
# the Trellis tile grid); the Python API gives no grid size
width = 127
height = 96
split = 63
ebr_right_cap = 90

# Regions as (first column, first row, last column, last row)
# The shared box sits under the SDRAM and QSPI pins, down to and including the
# DSP row at row 10 and the EBR row at row 22.
#
# Every region is a plain rectangle. With a notch cut out of a half for the
# shared box, the refining placer spun for over 20 minutes without a step,
# because it looks for a new site near a cell's position clamped to its
# region's bounding box and can find none inside the notch. The halves
# therefore include the shared box, and channel logic may use what the
# shared units leave free there.
regions = {
    "right": (split, 0, width - 1, height - 1),
    "shared": (40, 0, 92, 27),
    "left": (0, 0, split - 1, height - 1),
}

placed_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# Cell owners by name
# Every pipe instance of a channel is a crossing pipe and stays free, because
# its two stages are there to cover the distance between the channel and the
# shared box. Top-level glue stays free too.
channel_name = re.compile(r"^g_chan\[(\d)\]\.")
free_name = re.compile(r"^g_chan\[\d\]\.u_\w+_pipe\.")
shared_name = re.compile(r"^(u_builder|u_capture|u_qspi|u_host_regs|u_sensor_ctrl|u_clock_gen|"
                         r"u_rst_pix|u_rst_sdr|u_rst_sys_sdr|u_rst_sdr_pix)\.")
channel_side = {0: "right", 1: "right", 2: "left", 3: "left"}


def channel_of(name):
    match = channel_name.match(name)
    return int(match.group(1)) if match else None


def region_of(name):
    if free_name.match(name):
        return None
    channel = channel_of(name)
    if channel is not None:
        return channel_side[channel]
    if shared_name.match(name):
        return "shared"
    return None


def distance_outside(region, x, y):
    x0, y0, x1, y1 = regions[region]
    return max(x0 - x, x - x1, y0 - y, y - y1, 0)


def constrain():
    # Hierarchy check
    # Logic regions follow cell names, which is only sound when Yosys kept each
    # channel's units apart. A cell merged across channels drives another
    # channel's cells, so stop on any such net.
    cross = {}
    for name, cell in ctx.cells:
        load = channel_of(name)
        if load is None:
            continue
        for port_name, port in cell.ports:
            net = port.net
            driver = net.driver.cell if net is not None and net.driver is not None else None
            if driver is None or driver.name == name:
                continue
            source = channel_of(driver.name)
            if source is not None and source != load:
                cross.setdefault(net.name, (source, set()))[1].add(load)
    if cross:
        for net_name, (source, loads) in sorted(cross.items())[:10]:
            print(f"floorplan: net {net_name} runs from channel {source} into channel(s) {sorted(loads)}")
        raise SystemExit(f"floorplan: {len(cross)} nets join two channels; the netlist must come from "
                         f"make synth, which keeps each channel's units apart")

    for region, (x0, y0, x1, y1) in regions.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    sites = {(region, kind): 0 for region in regions for kind in placed_types}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in placed_types:
            continue
        loc = ctx.getBelLocation(bel)
        for region in regions:
            if distance_outside(region, loc.x, loc.y) == 0:
                sites[(region, kind)] += 1

    used = {key: 0 for key in sites}
    free = 0
    for name, cell in ctx.cells:
        if cell.type not in placed_types:
            continue
        region = region_of(name)
        if region is None:
            free += 1
            continue
        ctx.constrainCellToRegion(name, region)
        used[(region, cell.type)] += 1

    x0, y0, x1, y1 = regions["shared"]
    print(f"floorplan: grid {width} x {height}, split at column {split}, shared box columns "
          f"{x0} to {x1}, rows {y0} to {y1}; no net joins two channels")
    for region in regions:
        print(f"floorplan: {region:6s} " + ", ".join(
            f"{kind} {used[(region, kind)]}/{sites[(region, kind)]}" for kind in placed_types))
    print(f"floorplan: {free} cells free (crossing pipes and top-level glue)")


def check(routed):
    # Placement check
    # nextpnr's refining placer does not check the region of a cell that a
    # swap displaces, so a few logic cells end up just outside their region.
    # Those are counted. An EBR outside its region, or more than the cap on
    # the right half, fails.
    try:
        netlist = json.load(open(routed))
        top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, StopIteration) as err:
        sys.exit(f"floorplan: cannot read {routed}: {err}")

    constrained = outside = farthest = ebr_right = 0
    failures = []
    for name, cell in top["cells"].items():
        if cell["type"] not in placed_types:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            failures.append(f"{name} is not placed")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if cell["type"] == "DP16KD" and x >= split:
            ebr_right += 1
        region = region_of(name)
        if region is None:
            continue
        constrained += 1
        distance = distance_outside(region, x, y)
        if distance and cell["type"] == "DP16KD":
            failures.append(f"EBR {name} at column {x}, row {y} is outside region {region}")
        elif distance:
            outside += 1
            farthest = max(farthest, distance)
    if ebr_right > ebr_right_cap:
        failures.append(f"{ebr_right} EBR on the right half, above the cap of {ebr_right_cap}")

    for failure in failures[:10]:
        print(f"FAIL {failure}")
    print(f"floorplan: {ebr_right} EBR on the right half (cap {ebr_right_cap}); {outside} of {constrained} "
          f"constrained cells outside their region, at most {farthest} tiles; {len(failures)} failures")
    return 1 if failures else 0


if "ctx" in globals():
    constrain()
elif len(sys.argv) == 3 and sys.argv[1] == "--check":
    sys.exit(check(sys.argv[2]))
elif __name__ == "__main__":
    sys.exit("usage: floorplan.py --check ROUTED.json (or run by nextpnr with --pre-place)")
