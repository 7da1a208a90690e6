#!/usr/bin/env python3
"""Check in the synthesized netlist that every asynchronously asserted reset reaches synchronous logic only through a retiming flop."""

# A reset synchronizer stage is a flop with an asynchronous set or reset and
# no clock enable whose D input is the constant opposite to its set or reset
# value, or the Q of another such stage on the same clock. Its
# Q can change anywhere in a clock cycle, and no timing report covers that
# edge, so two synchronous loads may take it one clock apart. Where some of
# its loads are reset and logic that runs on reads them, the logic sees a
# mixed state for a cycle. We therefore allow the Q of a stage to reach only
# these loads, each directly with no logic between:
#   - the asynchronous set or reset of a flop
#   - the D input of a flop on the same clock (the next stage, or a retiming
#     flop whose Q is an ordinary synchronous reset)
# A LUT, a carry, a synchronous set or reset, a clock enable, a RAM, a flop on
# another clock or a top-level port is a failure.

import argparse
import json
import sys
from collections import defaultdict


def leaf_cells(modules, top_name):
    # Hierarchy flattening
    # Bits of each instance get global numbers, its ports sharing those of the
    # parent's connection, so a net is the same number on every level.
    primitive = {name for name, module in modules.items()
                 if module.get("attributes", {}).get("blackbox") or module.get("attributes", {}).get("whitebox")}
    counter = [0]
    cells = []
    names = {}

    def fresh():
        counter[0] += 1
        return counter[0]

    def walk(module_name, path, port_bits):
        module = modules[module_name]
        local = dict(port_bits)

        def glob(bit):
            if isinstance(bit, str):
                return bit
            if bit not in local:
                local[bit] = fresh()
            return local[bit]

        for net_name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                full = path + net_name + (f"[{index}]" if len(net["bits"]) > 1 else "")
                number = glob(bit)
                if number not in names or len(full) < len(names[number]):
                    names[number] = full

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind.startswith("$scopeinfo") or kind.startswith("$specify"):
                continue
            connections = {port: [glob(bit) for bit in bits] for port, bits in cell["connections"].items()}
            if kind in modules and kind not in primitive:
                child = modules[kind]
                child_bits = {}
                for port, info in child["ports"].items():
                    for child_bit, parent_bit in zip(info["bits"], connections.get(port, [])):
                        if not isinstance(child_bit, str):
                            child_bits[child_bit] = parent_bit
                walk(kind, path + cell_name + ".", child_bits)
            elif kind.startswith("$"):
                raise ValueError(f"unmapped cell {path}{cell_name} of type {kind}")
            else:
                directions = cell.get("port_directions")
                if directions is None:
                    raise ValueError(f"cell {path}{cell_name} of type {kind} has no port directions")
                cells.append({"name": path + cell_name, "type": kind,
                              "parameters": cell.get("parameters", {}),
                              "connections": connections, "directions": directions})

    top_bits = {}
    for port, info in modules[top_name]["ports"].items():
        for bit in info["bits"]:
            if not isinstance(bit, str):
                top_bits[bit] = bit
    counter[0] = max(top_bits, default=0)
    walk(top_name, "", top_bits)
    outputs = {bit for info in modules[top_name]["ports"].values() if info["direction"] != "input"
               for bit in info["bits"]}
    return cells, names, outputs


def pin(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if len(bits) == 1 else None


def asynchronous(cell):
    return cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"


def release_value(cell):
    return "0" if cell["parameters"].get("REGSET", "RESET").strip() == "SET" else "1"


def free_running(cell):
    return cell["parameters"].get("CEMUX", "1").strip() == "1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of make synth")
    args = parser.parse_args()

    try:
        netlist = json.load(open(args.netlist))
        modules = netlist["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError(f"expected one top module, found {len(tops)}")
        cells, names, outputs = leaf_cells(modules, tops[0])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_reset_sync: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 1

    # Loads of every net
    loads = defaultdict(list)
    driver = {}
    for cell in cells:
        for port, bits in cell["connections"].items():
            direction = cell["directions"].get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (cell, port)
                else:
                    loads[bit].append((cell, port))

    # Synchronizer stages, grown from those with a constant D to a fixed point
    flops = [cell for cell in cells if cell["type"] == "TRELLIS_FF"]
    stages = {}
    grown = True
    while grown:
        grown = False
        for cell in flops:
            if (cell["name"] in stages or not asynchronous(cell) or not free_running(cell)
                    or isinstance(pin(cell, "LSR"), str)):
                continue
            d = pin(cell, "DI")
            source = driver.get(d) if not isinstance(d, str) else None
            if d == release_value(cell) or (source and source[1] == "Q" and source[0]["name"] in stages
                                      and pin(source[0], "CLK") == pin(cell, "CLK")):
                stages[cell["name"]] = cell
                grown = True
    if not stages:
        print("check_reset_sync: no reset synchronizer stage found", file=sys.stderr)
        return 1

    # Loads of each stage's Q
    failures = []
    for name, stage in sorted(stages.items()):
        q = pin(stage, "Q")
        bad = defaultdict(int)
        for cell, port in loads.get(q, []):
            if cell["type"] == "TRELLIS_FF" and port == "LSR" and asynchronous(cell):
                continue
            if cell["type"] == "TRELLIS_FF" and port == "DI" and pin(cell, "CLK") == pin(stage, "CLK"):
                continue
            if cell["type"] == "TRELLIS_FF" and port == "DI":
                bad["D of a flop on another clock"] += 1
            elif cell["type"] == "TRELLIS_FF" and port == "LSR":
                bad["synchronous set or reset"] += 1
            elif cell["type"] == "TRELLIS_FF":
                bad[f"flop {port}"] += 1
            else:
                bad[f"{cell['type']} {port}"] += 1
        if q in outputs:
            bad["top-level port"] += 1
        if bad:
            loads_text = ", ".join(f"{kind} x{count}" for kind, count in sorted(bad.items()))
            failures.append(f"{names.get(q, name)} (Q of {name}) drives {loads_text}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_reset_sync: {len(stages)} reset synchronizer stages, {len(failures)} driving logic")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
