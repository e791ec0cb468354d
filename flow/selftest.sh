#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 SEED_DIR CLOCK_LIST CROSSING_RULES OUT_DIR" >&2
  exit 2
fi

seed=$1
clocks=$2
rules=$3
out=$4
mkdir -p "$out"
passed=0
failed=0

for input in report.json nextpnr.log routed.json command.txt; do
  if [ ! -f "$seed/$input" ]; then
    echo "FAIL $seed/$input is missing, so no fault can be planted"
    exit 1
  fi
done

# Each planted fault must make its check fail, and never by a crash.
expect_failure() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  if [ $code -eq 1 ] && grep -q '^FAIL' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name is caught: $(grep -m1 '^FAIL: ' "$out/$name.log" | cut -c7-)"
  else
    failed=$((failed + 1))
    echo "FAIL $name is not caught (exit code $code), see $out/$name.log"
  fi
}

report() {
  python3 scripts/pnr_report.py --report "${1:-$seed/report.json}" --log "${2:-$seed/nextpnr.log}" \
    --clocks "${3:-$clocks}" --command "${4:-$seed/command.txt}"
}

crossings() {
  python3 scripts/crossings.py --report "${1:-$seed/report.json}" --netlist "$seed/routed.json" \
    --log "${2:-$seed/nextpnr.log}" --rules "${3:-$rules}"
}

# BASELINE
# The timing faults below are shown alone only on reports that pass unmodified.
if report > "$out/baseline.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS baseline: the unmodified reports of $(basename "$seed") pass, so each fault below is caught alone"
else
  failed=$((failed + 1))
  echo "FAIL baseline: the unmodified reports of $(basename "$seed") already fail, so no timing fault can be shown alone"
fi

# TIMING REPORT
sed 's/$/ --timing-allow-fail/' "$seed/command.txt" > "$out/allow_fail.txt"
expect_failure allow_fail_option report "" "" "" "$out/allow_fail.txt"

awk '/^Info: Routing complete\./ {seen = 1} seen && /Max frequency for clock/ && !done {sub(/MHz/, "Mhz"); done = 1} 1' \
  "$seed/nextpnr.log" > "$out/garbled.log"
expect_failure garbled_log_line report "" "$out/garbled.log"

grep -v 'Routing complete' "$seed/nextpnr.log" > "$out/unrouted.log"
expect_failure no_routed_timing report "" "$out/unrouted.log"

awk '{print} /^Info: Routing complete\./ {
       print "Info: 1 Hold/min time violations (showing 10 worst paths):"
       print "ERROR: Hold/min time violation for clock '\''posedge planted'\'':" }' \
  "$seed/nextpnr.log" > "$out/hold.log"
expect_failure hold_violation report "" "$out/hold.log"

python3 - "$seed/report.json" "$out/slow.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
clock = sorted(report["fmax"])[0]
report["fmax"][clock]["achieved"] = report["fmax"][clock]["constraint"] * 0.9
json.dump(report, open(sys.argv[2], "w"))
EOF
expect_failure clock_too_slow report "$out/slow.json"

sed '0,/^[^#[:space:]]/{/^[^#[:space:]]/s/^/#/}' "$clocks" > "$out/clocks_short.txt"
expect_failure clock_missing_from_list report "" "" "$out/clocks_short.txt"

# CROSSINGS
grep -v '^sync' "$rules" > "$out/rules_without_sync.txt"
expect_failure crossing_without_bound crossings "" "" "$out/rules_without_sync.txt"

python3 - "$seed/report.json" "$seed/routed.json" "$out/late.json" <<'EOF'
import json, re, sys
report = json.load(open(sys.argv[1]))
cells = json.load(open(sys.argv[2]))["modules"]
cells = next(iter(cells.values()))["cells"]
# A pointer or toggle synchronizer, because lock synchronizers carry no bound
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        cell = endpoint["cell"]
        if re.search(r"(\.u_toggle|ptr)\.meta_TRELLIS_FF_Q(_[0-9]+)?$", cell) and cell in cells:
            endpoint["delay"] = [endpoint["delay"][0], 100.0]
            json.dump(report, open(sys.argv[3], "w"))
            sys.exit(0)
sys.exit("no bounded synchronizer endpoint to delay")
EOF
expect_failure crossing_over_bound crossings "$out/late.json"

awk '/^Info: Routing complete\./ {seen = 1} seen && /^Info: Max delay/ && !done {sub(/ ns$/, " nsec"); done = 1} 1' \
  "$seed/nextpnr.log" > "$out/garbled_delay.log"
expect_failure garbled_delay_line crossings "" "$out/garbled_delay.log"

echo "held  dst_period  *" > "$out/bad_rule.txt"
expect_failure malformed_rule crossings "" "" "$out/bad_rule.txt"

# PLACEMENT PICTURE
python3 - "$seed/routed.json" "$out/unplaced.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
cells = next(iter(design["modules"].values()))["cells"]
next(iter(cells.values()))["attributes"].pop("NEXTPNR_BEL", None)
json.dump(design, open(sys.argv[2], "w"))
EOF
expect_failure unplaced_cell python3 scripts/placement_png.py --netlist "$out/unplaced.json" --png "$out/unplaced.png"

# COVERAGE FIGURE
printf '# SystemC::Coverage-3\nC broken line\n' > "$out/broken.dat"
expect_failure unreadable_coverage python3 flow/line_coverage.py --dat "$out/broken.dat" --root . --minimum 90

printf "# SystemC::Coverage-3\nC '\001t\002line\001f\002rtl/sched/read_guard.sv\001l\00250\001S\00250\001' 1\nC '\001t\002line\001f\002rtl/sched/read_guard.sv\001l\00251\001S\00251\001' 0\n" \
  > "$out/half.dat"
expect_failure coverage_below_minimum python3 flow/line_coverage.py --dat "$out/half.dat" --root . --minimum 90

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
