#!/usr/bin/env python3
"""Plant faults in copies of the design and require the project's checks to catch each one.

'draw' adds rows to the fault table: a seeded random line of the RTL or the constraints,
with the first operator from the fixed list that applies to it. Rows are never removed by
this script. 'run' plants each row in a fresh copy of the tree and runs the checks, cheapest
first, until one fails. 'record' runs a unit test and notes the repository files it read.
"""

import argparse
import csv
import hashlib
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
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


CHECK_SECONDS = 3600
CHECKS = [
    ("pin_check", ["python3", "scripts/pin_check.py", "--lpf", "constraints/dlrp.lpf", "--doc", "doc/pin_plan.rst"]),
    ("lint", ["make", "lint"]),
    ("unit_tests", None),
    ("top_cases", ["tb/run_cases.sh", "-j", "4", "tests/ci_cases.txt"]),
    ("synth_pack", ["make", "pack"]),
]


def build_root():
    build = os.environ.get("BUILD", "build")
    return build if os.path.isabs(build) else os.path.join(ROOT, build)


def repository_files(root):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root,
                           capture_output=True, text=True, check=True).stdout.split("\n")
    return sorted(name for name in files
                  if name and not name.startswith("build/") and os.path.isfile(os.path.join(root, name)))


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def list_digest(files):
    return hashlib.sha256("\n".join(files).encode()).hexdigest()


# INPUTS OF A UNIT TEST
# strace notes every path that the test and its children open, stat or execute. The older
# syscalls name a path relative to the process's folder without showing that folder, so it
# is taken from the process's last call that shows it, or from its parent at the fork. A
# relative path whose folder is not known leaves the test without a record.
READ_SYSCALLS = ("open,openat,openat2,creat,execve,execveat,stat,lstat,newfstatat,statx,access,faccessat,"
                 "faccessat2,readlink,readlinkat,chdir,fchdir,clone,clone3,fork,vfork")
TRACE_CALL = re.compile(r'^(\d+)\s+(?:<\.\.\. )?(\w+)[( ]')
TRACE_FOLDER = re.compile(r'^\d+\s+\w+\(AT_FDCWD<([^>]*)>')
TRACE_PATH = re.compile(r'^\d+\s+\w+\((?:(?:AT_FDCWD|-?\d+)(?:<([^>]*)>)?, )?"((?:[^"\\]|\\.)*)"')
TRACE_FD_PATH = re.compile(r'^\d+\s+fchdir\(\d+<([^>]*)>')
TRACE_CHILD = re.compile(r'= (\d+)$')


def traced_paths(trace):
    paths = set()
    unresolved = set()
    folders = {}
    with open(trace, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            call = TRACE_CALL.match(line)
            if not call:
                continue
            pid, syscall = call.groups()
            folder = TRACE_FOLDER.match(line)
            if folder:
                folders[pid] = folder.group(1)
            if syscall in ("clone", "clone3", "fork", "vfork"):
                child = TRACE_CHILD.search(line)
                if child and pid in folders:
                    folders.setdefault(child.group(1), folders[pid])
                continue
            if syscall == "fchdir":
                target = TRACE_FD_PATH.match(line)
                if target:
                    folders[pid] = target.group(1)
                continue
            m = TRACE_PATH.match(line)
            if not m:
                continue
            at_folder, path = m.groups()
            if path.startswith("/"):
                resolved = os.path.normpath(path)
            elif at_folder:
                resolved = os.path.normpath(os.path.join(at_folder, path))
            elif pid in folders:
                resolved = os.path.normpath(os.path.join(folders[pid], path))
            else:
                unresolved.add(path)
                continue
            if syscall == "chdir":
                folders[pid] = resolved
            else:
                paths.add(resolved)
    return paths, unresolved


def record(manifest, command):
    if os.path.exists(manifest):
        os.remove(manifest)
    # Without strace the test still runs, and the fault copies then run it again.
    probe = subprocess.run(["strace", "-f", "-qq", "-o", "/dev/null", "true"], capture_output=True) \
        if shutil.which("strace") else None
    if probe is None or probe.returncode != 0:
        print("no record of inputs: strace does not run here")
        return subprocess.run(command).returncode

    os.makedirs(os.path.dirname(manifest), exist_ok=True)
    trace = manifest + ".trace"
    strace = ["strace", "-f", "-qq", "-y", "-s", "4096", "--seccomp-bpf", "-e", f"trace={READ_SYSCALLS}",
              "-o", trace, "--"]
    if os.path.exists(command[0]):
        command = [os.path.abspath(command[0])] + command[1:]
    child = subprocess.Popen(strace + command, start_new_session=True)

    def stop(signum, frame):
        terminate(child.pid)
        sys.exit(128 + signum)

    signal.signal(signal.SIGTERM, stop)
    status = child.wait()
    if status != 0 or not os.path.exists(trace):
        if os.path.exists(trace):
            os.remove(trace)
        return status

    files = repository_files(ROOT)
    known = set(files)
    paths, unresolved = traced_paths(trace)
    os.remove(trace)
    roots = {ROOT, os.path.realpath(ROOT)}
    read = set()
    for path in paths:
        for root in roots:
            if path.startswith(root + "/") and path[len(root) + 1:] in known:
                read.add(path[len(root) + 1:])
    names = {os.path.basename(name) for name in files}
    doubtful = sorted(path for path in unresolved if os.path.basename(path) in names)
    if doubtful:
        print(f"no record of inputs: relative paths without a folder: {' '.join(doubtful[:5])}")
        return 0
    with open(manifest, "w") as handle:
        json.dump({"command": command, "file_list": list_digest(files),
                   "files": {name: digest(os.path.join(ROOT, name)) for name in sorted(read)}}, handle, indent=1)
    print(f"inputs: {len(read)} repository files, recorded in {manifest}")
    return 0


def unchanged(manifest, work, files):
    """True when the copy holds every input that the clean tree's passing run read, unchanged."""
    if not os.path.exists(manifest):
        return False
    with open(manifest) as handle:
        inputs = json.load(handle)
    if inputs["file_list"] != list_digest(files):
        return False
    return all(os.path.isfile(os.path.join(work, name)) and digest(os.path.join(work, name)) == value
               for name, value in inputs["files"].items())


def plant(row, work, files):
    operators = {**RTL_OPERATORS, **LPF_OPERATORS}
    if os.path.exists(work):
        shutil.rmtree(work)
    for name in files:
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


def run_logged(command, work, env, log):
    with open(log, "w") as handle:
        child = subprocess.Popen(command, cwd=work, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                 start_new_session=True)
    return child


# A unit script's own timeout commands put themselves in new process groups, so every
# descendant is found and stopped.
def terminate(pid):
    parents = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open(f"/proc/{entry}/stat") as handle:
                    parents[int(entry)] = int(handle.read().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                pass
    family = [pid]
    for member in family:
        family += [child for child, parent in parents.items() if parent == member]
    for member in family:
        try:
            os.kill(member, signal.SIGTERM)
        except ProcessLookupError:
            pass


def stop_all(children):
    for child in children:
        if child.poll() is None:
            terminate(child.pid)
    for child in children:
        child.wait()


def run_units(work, env, inputs, files):
    """Runs the copy's unit tests side by side. A unit whose inputs are those of its clean run is not run again."""
    units = sorted(name[:-3] for name in os.listdir(os.path.join(work, "tests", "unit")) if name.endswith(".sh"))
    if not units:
        return "failed", "no unit tests"
    reused = [unit for unit in units if unchanged(os.path.join(inputs, f"unit_{unit}.json"), work, files)]
    children = {}
    for unit in units:
        if unit not in reused:
            children[unit] = run_logged([f"tests/unit/{unit}.sh"], work, env, os.path.join(work, f"unit_{unit}.log"))
    note = f"ran {' '.join(children) or 'none'}, reused {' '.join(reused) or 'none'}"
    waiting = dict(children)
    deadline = time.monotonic() + CHECK_SECONDS
    try:
        while waiting:
            if time.monotonic() > deadline:
                return "time-out", f"{note}; {' '.join(waiting)} still running after {CHECK_SECONDS} s"
            time.sleep(1)
            for unit, child in list(waiting.items()):
                if child.poll() is not None:
                    del waiting[unit]
                    if child.returncode != 0:
                        return "failed", f"{note}; {unit} failed"
    finally:
        stop_all(waiting.values())
    return "passed", note


def run_check(command, work, env, log):
    child = run_logged(command, work, env, log)
    try:
        return "passed" if child.wait(timeout=CHECK_SECONDS) == 0 else "failed"
    except subprocess.TimeoutExpired:
        stop_all([child])
        return "time-out"


def run_row(row, base, inputs):
    work = os.path.join(base, f"fault{row['id']}")
    files = repository_files(ROOT)
    problem = plant(row, work, files)
    if problem:
        return row, problem, None, []
    env = {name: value for name, value in os.environ.items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "TB_PREBUILT", "TB_LOG")}
    env.update(BUILD="build", TB_BUILD=os.path.join(work, "build", "tb"))
    notes = []
    for name, command in CHECKS:
        if command is None:
            result, note = run_units(work, env, inputs, files)
            notes.append(f"{name}: {note}")
        else:
            result = run_check(command, work, env, os.path.join(work, f"{name}.log"))
        if result == "time-out":
            return row, f"{name} did not finish in {CHECK_SECONDS} s", None, notes
        if result == "failed":
            return row, None, name, notes
    return row, None, "", notes


def run(jobs):
    rows = read_table()
    if len(rows) < 3:
        print(f"FAIL: fault table has {len(rows)} rows, at least 3 are needed")
        return 1
    if not any(r["file"].endswith(".lpf") for r in rows):
        print("FAIL: no fault in the constraints")
        return 1
    base = os.path.join(build_root(), "faults")
    inputs = os.path.join(build_root(), "inputs")
    os.makedirs(base, exist_ok=True)
    missed = 0
    with ThreadPoolExecutor(max_workers=jobs or len(rows)) as pool:
        for row, problem, caught, notes in pool.map(lambda r: run_row(r, base, inputs), rows):
            label = f"fault {row['id']} {row['operator']} {row['file']}:{row['line']}"
            if problem:
                print(f"FAIL {label}: {problem} (the row must be reviewed, not skipped)")
                missed += 1
            elif caught:
                print(f"caught {label} by {caught}")
            else:
                print(f"FAIL {label}: no check failed")
                missed += 1
            for note in notes:
                print(f"    {note}")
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
    r.add_argument("--jobs", type=int, default=0, help="fault copies at once, every row when 0")
    c = sub.add_parser("record")
    c.add_argument("manifest")
    c.add_argument("test", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.kind, args.seed, args.folders)
        return 0
    if args.command == "record":
        return record(os.path.abspath(args.manifest), args.test)
    return run(args.jobs)


if __name__ == "__main__":
    sys.exit(main())
