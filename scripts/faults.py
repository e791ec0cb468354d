#!/usr/bin/env python3
"""Plant faults in copies of the design and require the project's checks to catch each one.

'draw' adds rows to the fault table: a seeded random line of the RTL or the constraints,
with the first operator from the fixed list that applies to it. Rows are never removed by
this script. 'run' plants each row in a fresh copy of the tree and runs the checks, cheapest
first, until one fails.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "faults", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original"]

# OPERATORS
# Each takes a line and returns the faulty line, or None when it does not apply.


def swap_first(old, new):
    def apply(line):
        code = line.split("//", 1)[0]
        if old not in code:
            return None
        index = code.index(old)
        return line[:index] + new + line[index + len(old):]
    return apply


def negate_if(line):
    m = re.search(r"\bif \((.*)\)", line.split("//", 1)[0])
    if not m or m.group(1).count("(") != m.group(1).count(")"):
        return None
    return line[:m.start(1)] + "!(" + m.group(1) + ")" + line[m.end(1):]


def increment_literal(line):
    m = re.search(r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", line.split("//", 1)[0])
    if not m:
        return None
    return line[:m.start(1)] + str(int(m.group(1)) + 1) + line[m.end(1):]


def lpf_move_ball(line):
    m = re.search(r'SITE "([A-Z]+)([0-9]+)"', line)
    if not m:
        return None
    # Neighbouring ball number, which lies in another bank or on another pad kind for every
    # ball of this pinout; the pin check decides whether that is legal.
    return line[:m.start(2)] + str(int(m.group(2)) + 1) + line[m.end(2):]


def lpf_frequency(line):
    m = re.search(r"FREQUENCY (?:PORT|NET) \"[^\"]+\" ([0-9.]+) MHZ", line)
    if not m:
        return None
    return line[:m.start(1)] + f"{float(m.group(1)) * 0.5:g}" + line[m.end(1):]


def lpf_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


RTL_OPERATORS = {
    "eq_to_ne": swap_first(" == ", " != "),
    "ne_to_eq": swap_first(" != ", " == "),
    "and_to_or": swap_first(" && ", " || "),
    "or_to_and": swap_first(" || ", " && "),
    "plus_to_minus": swap_first(" + ", " - "),
    "minus_to_plus": swap_first(" - ", " + "),
    "one_to_zero": swap_first("1'b1", "1'b0"),
    "zero_to_one": swap_first("1'b0", "1'b1"),
    "negate_if": negate_if,
    "increment_literal": increment_literal,
}
LPF_OPERATORS = {
    "lpf_move_ball": lpf_move_ball,
    "lpf_frequency": lpf_frequency,
    "lpf_io_type": lpf_io_type,
}


RTL_FOLDERS = ("rtl/rx", "rtl/sched", "rtl/buf", "rtl/array", "rtl/link", "rtl/host", "rtl/top")


def candidates(kind, folders=RTL_FOLDERS):
    if kind == "lpf":
        return ["constraints/dlrp.lpf"], LPF_OPERATORS
    files = []
    for folder in folders:
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            if name.endswith(".sv"):
                files.append(f"{folder}/{name}")
    return files, RTL_OPERATORS


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def draw(count, kind, seed, folders):
    rows = read_table()
    rng = random.Random(seed)
    files, operators = candidates(kind, folders)
    names = list(operators)
    added = 0
    tries = 0
    while added < count and tries < 10000:
        tries += 1
        path = rng.choice(files)
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        number = rng.randrange(len(lines))
        line = lines[number]
        if not line.strip() or line.strip().startswith("//"):
            continue
        if any(r["file"] == path and int(r["line"]) == number + 1 for r in rows):
            continue
        start = rng.randrange(len(names))
        for k in range(len(names)):
            name = names[(start + k) % len(names)]
            if operators[name](line) is not None:
                rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number + 1),
                             "operator": name, "original": line.strip()})
                added += 1
                break
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"drew {added} rows, table has {len(rows)}")


CHECKS = [
    ("pin_check", ["python3", "scripts/pin_check.py", "--lpf", "constraints/dlrp.lpf", "--doc", "doc/pin_plan.rst"]),
    ("lint", ["make", "lint"]),
    ("unit_tests", ["bash", "-c", "for t in tests/unit/*.sh; do \"$t\" || exit 1; done"]),
    ("top_cases", ["tb/run_cases.sh", "tests/ci_cases.txt"]),
    ("synth_pack", ["make", "pack"]),
]


def plant(row, work):
    operators = {**RTL_OPERATORS, **LPF_OPERATORS}
    if os.path.exists(work):
        shutil.rmtree(work)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        if name.startswith("build/") or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        target = os.path.join(work, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    os.makedirs(os.path.join(work, "build"), exist_ok=True)
    path = os.path.join(work, row["file"])
    if not os.path.exists(path):
        return "line gone (file removed)"
    lines = open(path).read().split("\n")
    number = int(row["line"]) - 1
    if number >= len(lines) or lines[number].strip() != row["original"]:
        # A line that edits above it have moved is still the row's line, when it is the only one.
        matches = [i for i, text in enumerate(lines) if text.strip() == row["original"]]
        if len(matches) != 1:
            return "line gone" if not matches else f"line moved and found {len(matches)} times"
        number = matches[0]
    faulty = operators[row["operator"]](lines[number])
    if faulty is None:
        return "operator no longer applies"
    lines[number] = faulty
    open(path, "w").write("\n".join(lines))
    return None


def run_row(row, base):
    work = os.path.join(base, f"fault{row['id']}")
    problem = plant(row, work)
    if problem:
        return row, problem, None
    env = dict(os.environ, BUILD="build", MAKEFLAGS="")
    for name, command in CHECKS:
        result = subprocess.run(command, cwd=work, env=env, capture_output=True, text=True, timeout=3600)
        with open(os.path.join(work, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode != 0:
            return row, None, name
    return row, None, ""


def run(jobs):
    rows = read_table()
    if len(rows) < 3:
        print(f"FAIL: fault table has {len(rows)} rows, at least 3 are needed")
        return 1
    if not any(r["file"].endswith(".lpf") for r in rows):
        print("FAIL: no fault in the constraints")
        return 1
    base = os.path.join(ROOT, "build", "faults")
    os.makedirs(base, exist_ok=True)
    missed = 0
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for row, problem, caught in pool.map(lambda r: run_row(r, base), rows):
            label = f"fault {row['id']} {row['operator']} {row['file']}:{row['line']}"
            if problem:
                print(f"FAIL {label}: {problem} (the row must be reviewed, not skipped)")
                missed += 1
            elif caught:
                print(f"caught {label} by {caught}")
            else:
                print(f"FAIL {label}: no check failed")
                missed += 1
    print(f"{len(rows) - missed} of {len(rows)} planted faults caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=3)
    d.add_argument("--kind", choices=["rtl", "lpf"], default="rtl")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--folders", nargs="+", default=list(RTL_FOLDERS))
    r = sub.add_parser("run")
    r.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.kind, args.seed, args.folders)
        return 0
    return run(args.jobs)


if __name__ == "__main__":
    sys.exit(main())
