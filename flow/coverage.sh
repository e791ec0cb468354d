#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT_DIR CASE_LIST MINIMUM_PERCENT [FILE_LIST [FOLDER]]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
list=$2
minimum=$3
filelist=${4:-$root/tb/dut.f}
under=${5:-rtl/}
if [ ! -f "$list" ]; then
  echo "FAIL case list $list not found"
  exit 1
fi

# COVERAGE BUILD
# tb/run_case.sh takes no extra Verilator options, so a wrapper first on PATH adds --coverage-line.
# The copied file list gives this build its own folder under build/tb.
mkdir -p "$out/bin" "$out/data"
rm -f "$out/coverage.txt" "$out/merged.dat"
real=$(command -v verilator) || { echo "FAIL verilator not found"; exit 1; }
printf '#!/bin/sh\nexec "%s" --coverage-line -CFLAGS -DVL_USER_STOP "%s" "$@"\n' \
  "$real" "$out/coverage_stop.cpp" > "$out/bin/verilator"
chmod +x "$out/bin/verilator"
cp "$filelist" "$out/coverage.f"

# A failing run ends in $fatal, which aborts before main() writes the coverage file. This
# $stop handler writes it first and then aborts as before, so the exit code is unchanged.
cat > "$out/coverage_stop.cpp" <<'EOF'
#include "verilated.h"
#include "verilated_cov.h"

void vl_stop(const char* filename, int linenum, const char* hier) {
    if (Verilated::threadContextp()->gotFinish()) return;
    Verilated::threadContextp()->coveragep()->write();
    vl_fatal(filename, linenum, hier, "Verilog $stop");
}
EOF

# The runner's build stamp does not see the wrapper's options, so the build is always redone.
rm -f "$root/build/tb/coverage-verilator/stamp"

# RUNS
# Every line of the list writes its own coverage file. The plusarg goes after the case name,
# because the words after expect=fail are the message that the run must print.
awk -v dir="$out/data" '{ sub(/#.*/, "") } NF { n++; $1 = $1 " +verilator+coverage+file+" dir "/" n ".dat"; print }' \
  "$list" > "$out/cases.list"
rm -f "$out"/data/*.dat
PATH="$out/bin:$PATH" "$root/tb/run_cases.sh" -f "$out/coverage.f" -j 2 "$out/cases.list" > "$out/runs.txt" 2>&1
runs=$?
tail -n 1 "$out/runs.txt"

# MERGE AND MEASURE
shopt -s nullglob
data=("$out"/data/*.dat)
if [ ${#data[@]} -eq 0 ]; then
  echo "FAIL no run wrote coverage data, see $out/runs.txt"
  exit 1
fi
if ! verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1; then
  cat "$out/merge.log"
  echo "FAIL verilator_coverage could not merge the data"
  exit 1
fi
python3 "$root/flow/line_coverage.py" --dat "$out/merged.dat" --root "$root" --under "$under" \
  --minimum "$minimum" --out "$out/coverage.txt" | tail -n 2
measured=$?
echo "${#data[@]} of $(grep -c . "$out/cases.list") runs wrote coverage data"
[ $measured -eq 0 ] && [ $runs -eq 0 ]
