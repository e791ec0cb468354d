#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR CASE [+plusarg ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
case_dir=$root/tests/cases/$2
shift 2
mkdir -p "$out"
rm -f "$out/long.txt" "$out/sim.log" "$out/run.txt"
if [ ! -f "$case_dir/config.txt" ]; then
  echo "FAIL case $case_dir not found"
  exit 1
fi

# FILE LIST
# The image's own list plus the array monitor. The list's name gives this build its own folder under build/tb.
{ cat "$root/tb/dut.f"; echo "flow/array_monitor.sv"; } > "$out/long.f"

# BUILD
start=$SECONDS
if ! "$root/tb/run_case.sh" -f "$out/long.f" -b; then
  echo "FAIL the testbench does not build"
  exit 1
fi
build_seconds=$((SECONDS - start))

# RUN
# The monitor counts word clocks over the data symbols, between markers taken from the case.
window=$(python3 "$root/flow/long_report.py" --case "$case_dir" --window 2>&1) || { echo "FAIL $window"; exit 1; }
start=$SECONDS
TB_LOG=$out/sim.log "$root/tb/run_case.sh" -f "$out/long.f" "$case_dir" $window "$@" > "$out/run.txt"
simulation=$?
run_seconds=$((SECONDS - start))

# REPORT
python3 "$root/flow/long_report.py" --case "$case_dir" --log "$out/sim.log" --build-seconds $build_seconds \
  --run-seconds $run_seconds --simulator "$(verilator --version)" --out "$out/long.txt"
report=$?
cat "$out/long.txt"

# A time-out or a crash leaves its reason only in the runner's last line.
[ $simulation -eq 0 ] || tail -n 1 "$out/run.txt"
[ $simulation -eq 0 ] && [ $report -eq 0 ]
