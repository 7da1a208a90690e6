#!/usr/bin/env python3
"""Draw planted faults and append them to the mutant table."""

import argparse
import csv
import fnmatch
import glob
import json
import os
import random
import re
import sys

TABLE = "tests/mutants/table.csv"
FIELDS = ["id", "seed", "target", "file", "line", "before", "after", "occurrence",
          "operator", "mutated", "check", "status", "note"]
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

RTL_FILES = ["rtl/*.sv"]
CONSTRAINT_FILES = ["constraints/filefish.lpf", "Makefile"]

RTL_OPERATORS = ["swap_add_sub", "swap_lt_le", "swap_gt_ge", "swap_eq_ne", "swap_and_or",
                 "invert_condition", "constant_plus_one", "constant_minus_one", "drop_not",
                 "stuck_at", "swap_ternary"]
CONSTRAINT_OPERATORS = ["delete_locate", "delete_iobuf", "change_io_type", "change_site",
                        "change_frequency", "drop_option", "change_device"]
DELETE_OPERATORS = {"delete_locate", "delete_iobuf"}

# Check per file, first match wins
UNIT_RX = "tests/unit/rx/run.sh"
UNIT_MERGE = "tests/unit/merge/run.sh"
UNIT_TONE = "tests/unit/tone/run.sh"
UNIT_BUILDER = "tests/unit/builder/run.sh"
UNIT_SDRAM = "tests/unit/sdram/run.sh"
UNIT_CAPTURE = "tests/unit/capture/run.sh"
UNIT_HOST = "tests/unit/host/run.sh"
TOP_LEVEL = "make lint && tb/run_top.sh basic"
PIN_CHECKS = "make -C tests/pins checks"
CHECKS = [
    ("rtl/sensor_rx.sv", UNIT_RX), ("rtl/clk_monitor.sv", UNIT_RX), ("rtl/lvds_tx.sv", UNIT_RX),
    ("rtl/align_merge.sv", UNIT_MERGE), ("rtl/am_*.sv", UNIT_MERGE),
    ("rtl/tone_map.sv", UNIT_TONE), ("rtl/tm_*.sv", UNIT_TONE),
    ("rtl/tile_stats.sv", UNIT_BUILDER), ("rtl/curve_builder.sv", UNIT_BUILDER),
    ("rtl/cb_*.sv", UNIT_BUILDER), ("rtl/ts_*.sv", UNIT_BUILDER), ("rtl/host_regs.sv", UNIT_BUILDER),
    ("rtl/sdram_ctrl.sv", UNIT_SDRAM), ("rtl/sd_*.sv", UNIT_SDRAM),
    ("rtl/capture_sdram.sv", UNIT_CAPTURE), ("rtl/cap_*.sv", UNIT_CAPTURE),
    ("rtl/qspi_port.sv", UNIT_HOST), ("rtl/stream_fifo.sv", UNIT_HOST), ("rtl/qs_*.sv", UNIT_HOST),
    ("rtl/sensor_ctrl.sv", UNIT_HOST), ("rtl/i2c_master.sv", UNIT_HOST),
    ("rtl/filefish_top.sv", TOP_LEVEL), ("rtl/clock_gen.sv", TOP_LEVEL), ("rtl/cdc_lib.sv", TOP_LEVEL),
    ("constraints/filefish.lpf", PIN_CHECKS),
    ("Makefile", "make synth pack pin-check"),
]


class DrawError(Exception):
    pass


def check_for(path):
    for pattern, command in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return command
    return None


# Source masks

def sv_code(lines):
    """Each line with comments and string contents blanked, so operators only match code."""
    codes = []
    in_block = False
    for line in lines:
        code = []
        in_string = False
        index = 0
        while index < len(line):
            char = line[index]
            pair = line[index:index + 2]
            if in_block:
                if pair == "*/":
                    in_block = False
                    code.append("  ")
                    index += 2
                    continue
                code.append(" ")
            elif in_string:
                if char == "\\":
                    code.append("  ")
                    index += 2
                    continue
                if char == '"':
                    in_string = False
                code.append(" ")
            elif pair == "//":
                break
            elif pair == "/*":
                in_block = True
                code.append("  ")
                index += 2
                continue
            elif char == '"':
                in_string = True
                code.append(" ")
            else:
                code.append(char)
            index += 1
        codes.append("".join(code).ljust(len(line)))
    return codes


def hash_code(lines):
    return [line.split("#", 1)[0].ljust(len(line)) for line in lines]


def sim_only_lines(lines):
    """Lines inside `ifndef SYNTHESIS, or in the `else branch of `ifdef SYNTHESIS."""
    stack = []
    result = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(("`ifdef", "`ifndef")):
            synthesis = re.match(r"`if(n?)def\s+SYNTHESIS\b", stripped)
            stack.append(None if not synthesis else synthesis.group(1) == "n")
            result.append(True)
            continue
        if stripped.startswith("`else") and stack:
            if stack[-1] is not None:
                stack[-1] = not stack[-1]
            result.append(True)
            continue
        if stripped.startswith("`endif") and stack:
            stack.pop()
            result.append(True)
            continue
        result.append(any(stack))
    return result


def depths(code):
    """Bracket depth at each character, and whether it sits inside a [a:b] range."""
    levels = []
    in_range = [False] * len(code)
    stack = []
    for index, char in enumerate(code):
        if char in "([{":
            stack.append([char, index, False])
        levels.append(len(stack))
        if char == ":" and stack and stack[-1][0] == "[":
            stack[-1][2] = True
        elif char in ")]}" and stack:
            opener, start, has_colon = stack.pop()
            if opener == "[" and has_colon:
                for position in range(start, index + 1):
                    in_range[position] = True
    return levels, in_range


def previous_word(code, index):
    match = re.search(r"([\w$']+|\S)\s*$", code[:index])
    return match.group(1) if match else ""


def is_operand_end(code, index):
    word = previous_word(code, index)
    if not word or word in ("return", "begin", "else", "assign", "case", "if"):
        return False
    return bool(re.fullmatch(r"[\w$']+|[)\]}]", word))


def replace(line, start, end, text):
    return line[:start] + text + line[end:]


# RTL operators, each giving every mutated line it can make

def swap_add_sub(line, code, levels, in_range):
    for match in re.finditer(r"[+-]", code):
        index = match.start()
        char = code[index]
        before = code[index - 1] if index else ""
        after = code[index + 1] if index + 1 < len(code) else ""
        if before in "+-" or after in "+-=:>" or in_range[index]:
            continue
        if not is_operand_end(code, index):
            continue
        yield replace(line, index, index + 1, "-" if char == "+" else "+")


def assignment_operator(code, levels):
    """Position and length of the statement's assignment (nonblocking or blocking), if any."""
    for index in range(len(code)):
        if levels[index] != 0:
            continue
        pair = code[index:index + 2]
        before = code[index - 1] if index else ""
        if pair == "<=" and before not in "<>=!":
            return index, 2
        if code[index] == "=" and before not in "<>=!" and code[index + 1:index + 2] != "=":
            return index, 1
    return None


def swap_lt_le(line, code, levels, in_range):
    assignment = assignment_operator(code, levels)
    for index, char in enumerate(code):
        if char != "<":
            continue
        before = code[index - 1] if index else ""
        after = code[index + 1] if index + 1 < len(code) else ""
        if before == "<" or after in "<-":
            continue
        if after == "=":
            if assignment and assignment[0] == index and assignment[1] == 2:
                continue
            if levels[index] == 0:
                continue
            yield replace(line, index, index + 2, "<")
        else:
            yield replace(line, index, index + 1, "<=")


def swap_gt_ge(line, code, levels, in_range):
    for index, char in enumerate(code):
        if char != ">":
            continue
        before = code[index - 1] if index else ""
        after = code[index + 1] if index + 1 < len(code) else ""
        if before in ">-=" or after == ">":
            continue
        if after == "=":
            yield replace(line, index, index + 2, ">")
        else:
            yield replace(line, index, index + 1, ">=")


def swap_eq_ne(line, code, levels, in_range):
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        text = "!=" if match.group(1) == "==" else "=="
        yield replace(line, match.start(), match.end(), text)


def swap_and_or(line, code, levels, in_range):
    for match in re.finditer(r"(?<![&|])(&&|\|\|)(?![&|])", code):
        text = "||" if match.group(1) == "&&" else "&&"
        yield replace(line, match.start(), match.end(), text)


def matching_close(code, open_index):
    depth = 0
    for index in range(open_index, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line, code, levels, in_range):
    for match in re.finditer(r"\bif\s*\(", code):
        open_index = match.end() - 1
        close_index = matching_close(code, open_index)
        if close_index is None:
            continue
        condition = line[open_index + 1:close_index]
        yield replace(line, open_index, close_index + 1, f"(!({condition}))")


def constants(line, code, in_range, step):
    # Sized decimal and hex literals
    for match in re.finditer(r"(?<![\w$'])(\d+)'([sS]?)([dDhH])([0-9a-fA-F_]+)(?![\w'])", code):
        if in_range[match.start()]:
            continue
        width = int(match.group(1))
        base = 16 if match.group(3) in "hH" else 10
        digits = match.group(4)
        value = int(digits.replace("_", ""), base) + step
        if value < 0 or value >= 1 << width:
            continue
        if base == 16:
            text = format(value, "X" if digits.upper() == digits else "x")
        else:
            text = str(value)
        yield replace(line, match.start(4), match.end(4), text)
    # Plain decimal numbers
    for match in re.finditer(r"(?<![\w$'.#])(\d+)(?![\w'.])", code):
        if in_range[match.start()]:
            continue
        value = int(match.group(1)) + step
        if value < 0:
            continue
        yield replace(line, match.start(), match.end(), str(value))


def constant_plus_one(line, code, levels, in_range):
    yield from constants(line, code, in_range, 1)


def constant_minus_one(line, code, levels, in_range):
    yield from constants(line, code, in_range, -1)


def drop_not(line, code, levels, in_range):
    for index, char in enumerate(code):
        after = code[index + 1] if index + 1 < len(code) else ""
        if char == "~" or (char == "!" and after != "="):
            yield replace(line, index, index + 1, "")


def stuck_at(line, code, levels, in_range):
    # One-bit literals flipped
    for match in re.finditer(r"(?<![\w'])(1'b|')([01])(?![\w'])", code):
        text = "0" if match.group(2) == "1" else "1"
        yield replace(line, match.start(2), match.end(2), text)
    # Right-hand side of a one-line assignment held at all zeros or all ones
    if re.match(r"\s*(localparam|parameter)\b", code):
        return
    assignment = assignment_operator(code, levels)
    if assignment is None:
        return
    start = assignment[0] + assignment[1]
    end = None
    for index in range(start, len(code)):
        if code[index] == ";" and levels[index] == 0:
            end = index
            break
    if end is None:
        return
    value = line[start:end].strip()
    if not value or re.fullmatch(r"(\d*'[sS]?[bdhBDH])?[0-9a-fA-F_]+|'[01]", value):
        return
    lead = len(line[start:end]) - len(line[start:end].lstrip())
    for bit in "01":
        yield replace(line, start + lead, end, "'" + bit)


def in_place(old, new):
    """new, with the spacing around old."""
    lead = old[:len(old) - len(old.lstrip())]
    tail = old[len(old.rstrip()):]
    return lead + new.strip() + tail


def swap_ternary(line, code, levels, in_range):
    for index, mark in enumerate(code):
        if mark != "?" or in_range[index]:
            continue
        if not re.search(r"[\w)\]}]\s*$", code[:index]) or re.search(r"'[bBhHdD][0-9a-fA-F_xXzZ]*$", code[:index]):
            continue
        depth = 0
        nested = 0
        colon = None
        for position in range(index + 1, len(code)):
            char = code[position]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                depth -= 1
                if depth < 0:
                    break
            elif depth == 0 and char == "?":
                nested += 1
            elif depth == 0 and char == ":":
                if nested:
                    nested -= 1
                else:
                    colon = position
                    break
            elif depth == 0 and char in ";,":
                break
        if colon is None:
            continue
        depth = 0
        end = len(code.rstrip())
        for position in range(colon + 1, len(code)):
            char = code[position]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                depth -= 1
                if depth < 0:
                    end = position
                    break
            elif depth == 0 and char in ";,":
                end = position
                break
        true_branch = line[index + 1:colon]
        false_branch = line[colon + 1:end]
        if not true_branch.strip() or not false_branch.strip():
            continue
        if true_branch.strip() == false_branch.strip():
            continue
        text = in_place(true_branch, false_branch) + ":" + in_place(false_branch, true_branch)
        yield line[:index + 1] + text + line[end:]


# Constraint and flow operators

IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def package_pins(iodb_path):
    try:
        with open(iodb_path) as handle:
            return set(json.load(handle)["packages"][PACKAGE])
    except (OSError, ValueError, KeyError) as error:
        raise DrawError(f"cannot read package pins from {iodb_path}: {error}")


def delete_locate(line, code, pins):
    if re.match(r"\s*LOCATE\s+COMP\b", code):
        yield ""


def delete_iobuf(line, code, pins):
    if re.match(r"\s*IOBUF\s+PORT\b", code):
        yield ""


def change_io_type(line, code, pins):
    for match in re.finditer(r"IO_TYPE=(\w+)", code):
        if match.group(1) in IO_TYPE_SWAP:
            yield replace(line, match.start(1), match.end(1), IO_TYPE_SWAP[match.group(1)])


def change_site(line, code, pins):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', code)
    if not match:
        return
    row, number = match.group(1), int(match.group(2))
    for other in (number - 1, number + 1):
        if f"{row}{other}" in pins():
            yield replace(line, match.start(2), match.end(2), str(other))


def change_frequency(line, code, pins):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([0-9.]+)", code)
    if not match:
        return
    value = float(match.group(2))
    for factor in (2.0, 0.5):
        yield replace(line, match.start(2), match.end(2), f"{value * factor:.1f}")


FLOW_TOOLS = re.compile(r"\b(nextpnr-ecp5|yosys|ecppack)\b")


def flow_lines(lines, codes):
    """Indices of flow-setting lines: tool commands with their continuations, and the option
    variables those commands use."""
    selected = set()
    index = 0
    while index < len(lines):
        if FLOW_TOOLS.search(codes[index]):
            selected.add(index)
            while lines[index].rstrip().endswith("\\") and index + 1 < len(lines):
                index += 1
                selected.add(index)
        index += 1
    used = " ".join(codes[i] for i in selected)
    for index, code in enumerate(codes):
        match = re.match(r"\s*([A-Z_]+)\s*[:?]?=\s*-", code)
        if match and f"$({match.group(1)})" in used:
            selected.add(index)
    return selected


def drop_option(line, code, pins):
    for match in re.finditer(r"(?<=\s)(--?[A-Za-z][\w-]*(?:=\S+)?)", code):
        if match.group(1) in ("-c", "-p", "-q", "-l", "-o", "--log"):
            continue
        end = match.end()
        rest = code[end:]
        value = re.match(r"\s+([^\s\\\";-][^\s\\\";]*)", rest)
        if value and "=" not in match.group(1):
            end += value.end()
        start = match.start()
        while start > 0 and line[start - 1] == " ":
            start -= 1
        yield replace(line, start, end, "")


def change_device(line, code, pins):
    for old, new in (("CABGA756", "CABGA381"), ("--speed 8", "--speed 6")):
        index = code.find(old)
        if index >= 0:
            yield replace(line, index, index + len(old), new)


# Candidate lines

def rtl_candidates(path, lines):
    codes = sv_code(lines)
    sim_only = sim_only_lines(lines)
    for number, (line, code) in enumerate(zip(lines, codes)):
        if sim_only[number] or not code.strip() or code.lstrip().startswith("`"):
            continue
        if re.search(r"\$(display|error|fatal|warning|info|fwrite|readmem)|\bassert\b|\binitial\b", code):
            continue

        # Parameter defaults are overridden where the module is placed, and a changed loop
        # bound mostly indexes out of range, so neither is drawn.
        if re.search(r"\bparameter\b", code):
            continue
        for match in re.finditer(r"\bfor\s*\(", code):
            close = matching_close(code, match.end() - 1)
            if close is not None:
                code = code[:match.start()] + " " * (close + 1 - match.start()) + code[close + 1:]
        levels, in_range = depths(code)
        options = {}
        for name in RTL_OPERATORS:
            mutants = sorted(set(m for m in globals()[name](line, code, levels, in_range) if m != line))
            if mutants:
                options[name] = mutants
        if options:
            yield number, options


def constraint_candidates(path, lines, pins):
    codes = hash_code(lines)
    if path.endswith(".lpf"):
        names = ["delete_locate", "delete_iobuf", "change_io_type", "change_site", "change_frequency"]
        selected = range(len(lines))
    else:
        names = ["drop_option", "change_device"]
        selected = sorted(flow_lines(lines, codes))
    for number in selected:
        line, code = lines[number], codes[number]
        if not code.strip():
            continue
        options = {}
        for name in names:
            mutants = sorted(set(m for m in globals()[name](line, code, pins) if m != line))
            if mutants:
                options[name] = mutants
        if options:
            yield number, options


# Locating a line again

def neighbours(lines, index):
    before = next((lines[i].strip() for i in range(index - 1, -1, -1) if lines[i].strip()), "")
    after = next((lines[i].strip() for i in range(index + 1, len(lines)) if lines[i].strip()), "")
    return before, after


def locate(lines, row):
    """Index of the row's line in lines, or None when it is missing or ambiguous."""
    matches = [i for i, line in enumerate(lines) if line.strip() == row["line"]]
    if len(matches) == 1:
        return matches[0]
    if not matches:
        return None
    in_context = [i for i in matches if neighbours(lines, i) == (row["before"], row["after"])]
    if len(in_context) == 1:
        return in_context[0]
    occurrence = int(row["occurrence"])
    if occurrence < len(matches) and (not in_context or matches[occurrence] in in_context):
        return matches[occurrence]
    return None


# Table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise DrawError(f"{path}: header is {reader.fieldnames}, expected {FIELDS}")
        return list(reader)


def append_rows(path, rows):
    new_file = not os.path.exists(path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(rows)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    return max(numbers, default=0) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--target", choices=["rtl", "constraints"], required=True)
    parser.add_argument("--files", action="append", metavar="GLOB",
                        help="draw only from these files (repeatable)")
    parser.add_argument("--lines", metavar="FIRST-LAST",
                        help="draw only from these line numbers (1-based, inclusive) of the one file given")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--dry-run", action="store_true", help="print the rows without appending them")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        patterns = args.files or (RTL_FILES if args.target == "rtl" else CONSTRAINT_FILES)
        paths = sorted({path for pattern in patterns for path in glob.glob(pattern) if os.path.isfile(path)})
        if args.target == "rtl":
            paths = [p for p in paths if p.endswith(".sv") and not p.startswith(("rtl/sim/", "rtl/gen/"))]
        if not paths:
            raise DrawError(f"no files match {patterns}")
        window = None
        if args.lines:
            if len(paths) != 1:
                raise DrawError("--lines needs exactly one file")
            match = re.fullmatch(r"(\d+)-(\d+)", args.lines)
            if not match or int(match.group(1)) > int(match.group(2)):
                raise DrawError(f"--lines {args.lines}: expected FIRST-LAST")
            window = range(int(match.group(1)) - 1, int(match.group(2)))

        pin_cache = []

        def pins():
            if not pin_cache:
                pin_cache.append(package_pins(args.iodb))
            return pin_cache[0]

        # Every candidate line, skipping those already in the table
        taken = {(row["file"], row["line"], row["occurrence"]) for row in rows}
        candidates = []
        for path in paths:
            if check_for(path) is None:
                raise DrawError(f"{path} has no check in the map")
            with open(path) as handle:
                lines = handle.read().split("\n")
            if args.target == "rtl":
                found = rtl_candidates(path, lines)
            else:
                found = constraint_candidates(path, lines, pins)
            for number, options in found:
                if window is not None and number not in window:
                    continue
                text = lines[number].strip()
                occurrence = sum(1 for line in lines[:number] if line.strip() == text)
                if (path, text, str(occurrence)) in taken:
                    continue
                before, after = neighbours(lines, number)
                row = {"line": text, "before": before, "after": after, "occurrence": str(occurrence)}
                if locate(lines, row) != number:
                    continue
                candidates.append((path, number, row, options))
        if len(candidates) < args.count:
            raise DrawError(f"only {len(candidates)} candidate lines for {args.count} faults")

        # Line, then operator, then position
        generator = random.Random(args.seed)
        drawn = generator.sample(candidates, args.count)
        number = next_id(rows)
        new_rows = []
        for path, line_number, row, options in drawn:
            operator = generator.choice(sorted(options))
            mutated = generator.choice(options[operator]).strip()
            check = check_for(path)
            row.update({"id": f"M{number:03d}", "seed": str(args.seed), "target": args.target,
                        "file": path, "operator": operator, "mutated": mutated,
                        "check": check, "status": "active", "note": ""})
            new_rows.append({field: row[field] for field in FIELDS})
            shown = mutated if operator not in DELETE_OPERATORS else "(line deleted)"
            print(f"{row['id']} {path}:{line_number + 1} {operator}\n    - {row['line']}\n    + {shown}")
            number += 1
    except DrawError as error:
        print(f"draw: {error}", file=sys.stderr)
        return 1

    if not args.dry_run:
        append_rows(args.table, new_rows)
        print(f"draw: {len(new_rows)} row(s) appended to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
