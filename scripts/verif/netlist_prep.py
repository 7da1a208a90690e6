#!/usr/bin/env python3
"""Wrapper, cell check and cell modes for simulating a Yosys netlist."""

import argparse
import collections
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "always", "initial", "parameter", "localparam", "begin", "end", "generate",
            "endgenerate", "if", "else", "case", "endcase", "specify", "endspecify", "integer",
            "function", "endfunction"}

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE_START = re.compile(rf"^\s*module\s+{NAME}")
INSTANCE = re.compile(rf"^\s+{NAME}\s+(?:#\s*\(|{NAME}\s*\()")
PORT = re.compile(rf"^\s*(input|output|inout)\s+(?:(\[\d+:\d+\])\s*)?{NAME}\s*;")
SETTING = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")

# Warnings that the netlist raises under the testbench's Verilator flags
NETLIST_WAIVERS = ("WIDTHEXPAND", "WIDTHTRUNC", "PINMISSING", "UNOPTFLAT")


def modules_in(path):
    """Names of the modules defined in a file."""
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = MODULE_START.match(line)
        if match:
            names.append(match.group(1))
    return names


def read_netlist(path, module):
    """Ports of the netlist module, and the instances with their parameters."""
    ports = []
    instances = []
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = bool(re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line))
                continue
            if line.startswith("endmodule"):
                break
            if current is not None:
                setting = SETTING.match(line)
                if setting and current["in_parameters"]:
                    current["parameters"][setting.group(1)] = setting.group(2).strip()
                elif re.match(r"^\s*\)\s*\S.*\($", line):
                    current["in_parameters"] = False
                elif re.match(r"^\s*\);\s*$", line):
                    instances.append(current)
                    current = None
                continue
            match = PORT.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current = {"cell": match.group(1), "parameters": {},
                           "in_parameters": line.rstrip().endswith("#(")}
    if not inside:
        raise SystemExit(f"netlist_prep: no module {module} in {path}")
    return ports, instances


def mode_of(instance):
    """Cell name and every setting that is not contents, as one line."""
    settings = sorted((name, value) for name, value in instance["parameters"].items()
                      if not name.startswith("INIT"))
    return " ".join([instance["cell"]] + [f"{name}={value}" for name, value in settings])


def write_wrapper(path, top, netlist_module, ports, params):
    """Module with the testbench's parameters that insists on the synthesized ones."""
    settings = " ".join(f"{name}={value}" for name, value in params)
    lines = [f"// {top} as synthesized", f"module {top} #("]
    lines += [f"  parameter int {name} = {value}" + ("," if i < len(params) - 1 else "")
              for i, (name, value) in enumerate(params)]
    lines += [") ("]
    lines += [f"  {direction} wire {width + ' ' if width else ''}{name}"
              + ("," if i < len(ports) - 1 else "")
              for i, (direction, width, name) in enumerate(ports)]
    lines += [");", "  initial begin"]
    if params:
        condition = " || ".join(f"{name} != {value}" for name, value in params)
        lines += [f"    if ({condition})",
                  f'      $fatal(1, "{top}: the netlist holds only {settings}");']
    lines += [f'    $display("{top}: gate-level netlist {netlist_module} {settings}");',
              "  end", "", f"  {netlist_module} netlist ("]
    lines += [f"    .{name}({name})" + ("," if i < len(ports) - 1 else "")
              for i, (_, _, name) in enumerate(ports)]
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-module", required=True)
    parser.add_argument("--top", help="write a wrapper of this name for the testbench")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--models", nargs="+", required=True, help="our own cell models")
    parser.add_argument("--covered", help="modes file of the cell probe")
    parser.add_argument("--probed", help="models whose modes must all be in the --covered file")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    status = 0

    # Our models, each defined once
    ours = {}
    for model in args.models:
        for name in modules_in(model):
            if name in ours:
                print(f"netlist_prep: {name} is defined in {ours[name]} and {model}")
                status = 1
            ours[name] = model

    ports, instances = read_netlist(args.netlist, args.netlist_module)
    if not ports:
        print(f"netlist_prep: {args.netlist_module} has no ports")
        status = 1

    # Every cell from our models, no library cell
    counts = collections.Counter(instance["cell"] for instance in instances)
    for cell in sorted(counts):
        where = ours.get(cell)
        print(f"netlist_prep: {counts[cell]:7d} {cell} from {where or 'no model'}")
        if where is None:
            status = 1

    # Modes in use, which the cell probe must have run
    modes = collections.Counter(mode_of(instance) for instance in instances)
    (out / "modes.txt").write_text("".join(f"{mode}\n" for mode in sorted(modes)))
    print(f"netlist_prep: {len(modes)} cell modes, listed in {out / 'modes.txt'}")
    if args.covered:
        covered = set(pathlib.Path(args.covered).read_text().splitlines())
        probed = set(modules_in(args.probed)) if args.probed else set(ours)
        for mode in sorted(mode for mode in set(modes) - covered
                           if mode.split()[0] in probed):
            print(f"netlist_prep: {modes[mode]} cells in a mode that the probe has not run: {mode}")
            status = 1

    # Yosys leaves unused cell pins out of the instances
    netlist = pathlib.Path(args.netlist).resolve()
    waivers_off = " ".join(f"/* verilator lint_off {rule} */" for rule in NETLIST_WAIVERS)
    waivers_on = " ".join(f"/* verilator lint_on {rule} */" for rule in NETLIST_WAIVERS)
    (out / "netlist.v").write_text("\n".join([
        f"// {args.netlist_module} from {netlist.name}", waivers_off,
        f'`include "{netlist}"', waivers_on, ""]))

    if args.top:
        write_wrapper(out / f"{args.top}_wrapper.sv", args.top, args.netlist_module, ports,
                      [item.split("=", 1) for item in args.param])
    return status


if __name__ == "__main__":
    sys.exit(main())
