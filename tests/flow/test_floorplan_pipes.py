#!/usr/bin/env python3
"""Check on the synthesized netlist that floorplan.py leaves every crossing pipe free and constrains the rest of each channel."""

import argparse
import importlib.util
import json
import re
import sys
from collections import defaultdict

repo = __file__.rsplit("/tests/", 1)[0]


def load_floorplan(path):
    # The floorplan script exits when run without nextpnr's ctx or --check,
    # which an older copy also does on import, after its rules are defined.
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
    except SystemExit:
        pass
    return module


def leaf_names(modules, primitive, kind, path):
    names = []
    for cell_name, cell in modules[kind]["cells"].items():
        if cell["type"].startswith("$scopeinfo") or cell["type"].startswith("$specify"):
            continue
        if cell["type"] in modules and cell["type"] not in primitive:
            names += leaf_names(modules, primitive, cell["type"], f"{path}{cell_name}.")
        else:
            names.append(path + cell_name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of make synth")
    parser.add_argument("--floorplan", default=f"{repo}/scripts/flow/floorplan.py")
    parser.add_argument("--rtl", default=f"{repo}/rtl/filefish_top.sv")
    args = parser.parse_args()

    try:
        floorplan = load_floorplan(args.floorplan)
        modules = json.load(open(args.netlist))["modules"]
        top = next(module for module in modules.values() if module.get("attributes", {}).get("top"))
        rtl = open(args.rtl).read()
    except (OSError, ValueError, StopIteration, AttributeError) as error:
        print(f"test_floorplan_pipes: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    primitive = {name for name, module in modules.items()
                 if module.get("attributes", {}).get("blackbox") or module.get("attributes", {}).get("whitebox")}

    # Units of the top level and the nets each one touches
    units = {name: cell for name, cell in top["cells"].items()
             if cell["type"] in modules and cell["type"] not in primitive}
    touching = defaultdict(set)
    for name, cell in units.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if not isinstance(bit, str):
                    touching[bit].add(name)

    # Crossing pipes: pipe_delay instances of a channel that share a net with
    # a unit of the shared box
    pipes = {name for name, cell in units.items() if cell["type"].startswith("pipe_delay$")}
    crossing = set()
    for name in pipes:
        if floorplan.channel_of(name + ".") is None:
            continue
        neighbours = set().union(*(touching[bit] for bits in units[name]["connections"].values()
                                   for bit in bits if not isinstance(bit, str)))
        if any(floorplan.region_of(other + ".") == "shared" for other in neighbours):
            crossing.add(name)

    failures = []

    # Cross-check against the pipe instances written in the RTL
    written = set(re.findall(r"^\s*pipe_delay\b[^;]*?\)\s*(u_\w+)\s*\(", rtl, re.M | re.S))
    found = {name.rsplit(".", 1)[-1] for name in pipes}
    if not written or written != found:
        failures.append(f"pipe instances in the RTL {sorted(written)} differ from the netlist's {sorted(found)}")
    for channel in range(4):
        if not any(name.startswith(f"g_chan[{channel}].") for name in crossing):
            failures.append(f"no crossing pipe found in channel {channel}")

    # Regions of the crossing pipes' cells, and of the rest of each channel
    for name in sorted(crossing):
        cells = leaf_names(modules, primitive, units[name]["type"], name + ".")
        constrained = [cell for cell in cells if floorplan.region_of(cell) is not None]
        if not cells:
            failures.append(f"{name} has no cells")
        elif constrained:
            failures.append(f"{name}: {len(constrained)} of {len(cells)} cells get region "
                            f"{floorplan.region_of(constrained[0])}")
        else:
            print(f"ok   {name}: {len(cells)} cells free")
    for name in sorted(units):
        channel = floorplan.channel_of(name + ".")
        if channel is None or name in crossing:
            continue
        cells = leaf_names(modules, primitive, units[name]["type"], name + ".")
        free = [cell for cell in cells if floorplan.region_of(cell) is None]
        if free:
            failures.append(f"{name}: {len(free)} of {len(cells)} cells of channel {channel} left free")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_floorplan_pipes: {len(crossing)} crossing pipes, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
