#!/usr/bin/env python3
"""Plant every active fault of the mutant table in its own copy of the repository and expect its check to fail."""

import argparse
import concurrent.futures
import csv
import io
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from draw import (CONSTRAINT_OPERATORS, DELETE_OPERATORS, RTL_OPERATORS, TABLE, DrawError,  # noqa: E402
                  locate, read_table)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STATUSES = ("active", "equivalent", "retired")
FAILURE_LINE = re.compile(r"FAIL|%Error|ERROR|[Ee]rror:|Assertion|mismatch|[Tt]imed out")


class RunError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True)
    return result.returncode, result.stdout.decode()


# Table rules

def table_errors(rows):
    errors = []
    seen = set()
    for row in rows:
        if row["id"] in seen:
            errors.append(f"{row['id']}: listed twice")
        seen.add(row["id"])
        if row["operator"] not in RTL_OPERATORS + CONSTRAINT_OPERATORS:
            errors.append(f"{row['id']}: unknown operator '{row['operator']}'")
        if row["status"] not in STATUSES:
            errors.append(f"{row['id']}: unknown status '{row['status']}'")
        elif row["status"] != "active" and not row["note"].strip():
            errors.append(f"{row['id']}: {row['status']} without a reason in the note")
        if row["operator"] in DELETE_OPERATORS and row["mutated"]:
            errors.append(f"{row['id']}: {row['operator']} with a mutated text")
        if row["operator"] not in DELETE_OPERATORS and not row["mutated"]:
            errors.append(f"{row['id']}: no mutated text")
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        errors.append(f"only {len(active)} active faults, at least 3 are required")
    if not any(row["target"] == "constraints" for row in active):
        errors.append("no active fault in the constraints or flow settings")
    return errors


def history_errors(table):
    """Every committed version of the table must keep the rows of the one before it."""
    code, output = git("log", "--reverse", "--format=%H", "--", table)
    if code != 0:
        return [f"git log of {table} failed"]
    errors = []
    previous = None
    for commit in output.split():
        code, text = git("show", f"{commit}:{table}")
        if code != 0:
            previous = None
            continue
        rows = {row["id"]: row for row in csv.DictReader(io.StringIO(text))}
        if previous is not None:
            for identifier, row in previous.items():
                if identifier not in rows:
                    errors.append(f"{identifier}: removed from the table in {commit[:10]}")
                elif rows[identifier]["operator"] != row["operator"]:
                    errors.append(f"{identifier}: operator changed in {commit[:10]}")
        previous = rows
    return errors


def committed(table):
    code, _ = git("ls-files", "--error-unmatch", "--", table)
    if code != 0:
        return False
    code, _ = git("diff", "--quiet", "HEAD", "--", table)
    return code == 0


# Copies

def repository_files(untracked):
    arguments = ["ls-files", "-z", "--cached"]
    if untracked:
        arguments += ["--others", "--exclude-standard"]
    code, output = git(*arguments)
    if code != 0:
        raise RunError("git ls-files failed")
    files = sorted({path for path in output.split("\0") if path})
    return [path for path in files if path != "build" and not path.startswith("build/")]


def make_copy(files, destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for path in files:
        source = os.path.join(ROOT, path)
        if not os.path.lexists(source) or os.path.isdir(source) and not os.path.islink(source):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)
    if os.path.lexists(os.path.join(destination, "build")):
        raise RunError(f"{destination} holds a build entry, checks would write outside the copy")


def find_line(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return None, None
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines, locate(lines, row)


def plant(root, row):
    lines, index = find_line(root, row)
    if index is None:
        raise RunError("line not found")
    original = "\n".join(lines)
    if row["operator"] in DELETE_OPERATORS:
        del lines[index]
    else:
        line = lines[index]
        lines[index] = line[:len(line) - len(line.lstrip())] + row["mutated"]
    text = "\n".join(lines)
    if text == original:
        raise RunError("the fault changes nothing")
    with open(os.path.join(root, row["file"]), "w") as handle:
        handle.write(text)
    return index + 1


# Checks

def run_check(directory, command, timeout, log_path, planted):
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "BUILD", "BUILD_DIR"):
        environment.pop(name, None)
    environment["BUILD_DIR"] = os.path.join(directory, "build", "tb")
    environment["TMPDIR"] = "/tmp"
    # A unit script runs whole on the unchanged copy, and leaves out its own
    # planted faults with the fault of a row in place (tests/lib/planted.sh)
    environment["UNIT_PLANTED"] = "1" if planted else "0"
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(f"$ {command}\n")
        log.flush()
        process = subprocess.Popen(["bash", "-c", command], cwd=directory, stdout=log,
                                   stderr=subprocess.STDOUT, env=environment, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


def first_failure(log_path):
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()[1:]
    except OSError:
        return ""
    for line in lines:
        if FAILURE_LINE.search(line):
            # Verilator's closing error says only how many warnings were fatal
            if line.startswith("%Error: Exiting due to"):
                line = next((other for other in lines if other.startswith("%Warning")), line)
            return " ".join(line.split())[:110]
    return " ".join(lines[-1].split())[:110] if lines else ""


def baseline_job(files, directory, command, timeout, keep):
    make_copy(files, directory)
    code, seconds = run_check(directory, command, timeout, directory + ".log", planted=True)
    if code == 0 and not keep:
        shutil.rmtree(directory)
    return code, seconds


def mutant_job(files, directory, row, timeout, keep):
    make_copy(files, directory)
    try:
        line_number = plant(directory, row)
    except RunError as error:
        return {"result": "not found" if "not found" in str(error) else "error", "detail": str(error)}
    code, seconds = run_check(directory, row["check"], timeout, directory + ".log", planted=False)
    if code is None:
        result = "timeout"
    elif code == 0:
        result = "SURVIVED"
    else:
        result = "caught"
    if result == "caught" and not keep:
        shutil.rmtree(directory)
    return {"result": result, "line": line_number, "seconds": seconds,
            "detail": first_failure(directory + ".log") if result == "caught" else ""}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the copies and logs")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=420, help="seconds per check")
    parser.add_argument("--rows", help="comma-separated ids to run, default every active row")
    parser.add_argument("--untracked", action="store_true",
                        help="copy untracked files that git does not ignore as well")
    parser.add_argument("--uncommitted-table", action="store_true",
                        help="accept a table that differs from the committed one")
    parser.add_argument("--keep", action="store_true", help="keep every copy, not only the failing ones")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    table = os.path.join(ROOT, args.table)
    try:
        rows = read_table(table)
    except (DrawError, OSError, csv.Error) as error:
        print(f"run_mutants: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"run_mutants: {args.table} has no rows", file=sys.stderr)
        return 1

    # Table rules
    errors = table_errors(rows) + history_errors(args.table)
    if not committed(args.table):
        if args.uncommitted_table:
            print(f"run_mutants: note, {args.table} differs from the committed table")
        else:
            errors.append(f"{args.table} is not committed, faults are drawn and committed before a run")
    if errors:
        for error in errors:
            print(f"run_mutants: {error}", file=sys.stderr)
        return 1

    selected = [row for row in rows if row["status"] == "active"]
    if args.rows:
        wanted = set(args.rows.split(","))
        unknown = wanted - {row["id"] for row in rows}
        if unknown:
            print(f"run_mutants: unknown rows {sorted(unknown)}", file=sys.stderr)
            return 1
        selected = [row for row in selected if row["id"] in wanted]

    # Lines are found in the working tree first, so a lost line fails before any check runs
    lost = [row for row in selected if find_line(ROOT, row)[1] is None]
    files = repository_files(args.untracked)
    os.makedirs(build, exist_ok=True)

    checks = sorted({row["check"] for row in selected if row not in lost})
    results = {}
    baselines = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for number, command in enumerate(checks, 1):
            directory = os.path.join(build, f"baseline-{number}")
            futures[pool.submit(baseline_job, files, directory, command, args.timeout, args.keep)] = \
                ("baseline", command, directory)
        for row in selected:
            if row in lost:
                continue
            directory = os.path.join(build, row["id"])
            futures[pool.submit(mutant_job, files, directory, row, args.timeout, args.keep)] = \
                ("mutant", row["id"], directory)
        for future in concurrent.futures.as_completed(futures):
            kind, key, directory = futures[future]
            try:
                value = future.result()
            except (OSError, RunError) as error:
                value = (None, 0.0) if kind == "baseline" else {"result": "error", "detail": str(error)}
                print(f"run_mutants: {key}: {error}", file=sys.stderr)
            if kind == "baseline":
                baselines[key] = value + (directory,)
            else:
                results[key] = value

    # Report
    failures = 0
    for command in checks:
        code, seconds, directory = baselines[command]
        if code == 0:
            print(f"baseline  pass      {seconds:5.0f} s  {command}")
        else:
            failures += 1
            state = "timeout" if code is None else f"exit {code}"
            print(f"baseline  FAIL      {seconds:5.0f} s  {command} ({state}, {directory}.log)")
            try:
                with open(directory + ".log", errors="replace") as handle:
                    for line in handle.read().splitlines()[-20:]:
                        print(f"          | {line}")
            except OSError:
                print(f"          | no log {directory}.log")
    for row in rows:
        place = f"{row['file']}  {row['operator']}"
        if row["status"] != "active":
            print(f"{row['id']:<9} {row['status']:<9}          {place}  ({row['note']})")
            continue
        if args.rows and row not in selected:
            continue
        if row in lost:
            failures += 1
            print(f"{row['id']:<9} not found          {place}  '{row['line']}'")
            continue
        outcome = results.get(row["id"], {"result": "error", "detail": "no result"})
        result = outcome["result"]
        baseline_code = baselines.get(row["check"], (None,))[0]
        if result == "caught" and baseline_code != 0:
            result = "void"
            outcome["detail"] = "the check fails without the fault too"
        if result != "caught":
            failures += 1
        seconds = f"{outcome['seconds']:5.0f} s" if "seconds" in outcome else "       "
        where = f"{row['file']}:{outcome['line']}" if "line" in outcome else row["file"]
        detail = outcome.get("detail", "")
        if result in ("SURVIVED", "timeout"):
            detail = f"check passed, {build}/{row['id']}.log" if result == "SURVIVED" else \
                f"not caught within {args.timeout} s"
        print(f"{row['id']:<9} {result:<9} {seconds}  {where}  {row['operator']}  {detail}".rstrip())

    minutes = (time.monotonic() - started) / 60
    print(f"run_mutants: {len(selected)} fault(s), {failures} problem(s), {minutes:.1f} min")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
