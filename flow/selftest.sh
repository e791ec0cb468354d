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

# Writes a planted file from the output of a command. The file is removed when the command
# fails or leaves its source unchanged, so that the row finds no fault to check.
plant() {
  local file=$1 source=$2
  shift 2
  if ! "$@" > "$file" || [ ! -s "$file" ] || { [ -n "$source" ] && cmp -s "$file" "$source"; }; then
    rm -f "$file"
  fi
}

# Each planted fault must make its check fail with the message named for it, and never by a
# crash. A failure that the seed's own reports give does not count.
expect_failure() {
  local name=$1 planted=$2 message=$3
  shift 3
  if [ ! -s "$planted" ]; then
    failed=$((failed + 1))
    echo "FAIL $name: no fault planted, $planted was not written or equals its source"
    return
  fi
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  local found
  found=$(sed -n 's/^FAIL: //p' "$out/$name.log" | grep -E -m1 -e "$message")
  if [ $code -eq 1 ] && [ -n "$found" ]; then
    passed=$((passed + 1))
    echo "PASS $name is caught: $found"
  else
    failed=$((failed + 1))
    echo "FAIL $name is not caught (exit code $code, no FAIL line matches '$message'), see $out/$name.log"
  fi
}

literal() {
  sed 's/[][\.*^$()+?{}|/]/\\&/g' <<< "$1"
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
plant "$out/allow_fail.txt" "$seed/command.txt" sed 's/$/ --timing-allow-fail/' "$seed/command.txt"
expect_failure allow_fail_option "$out/allow_fail.txt" '^nextpnr was run with --timing-allow-fail$' \
  report "" "" "" "$out/allow_fail.txt"

plant "$out/garbled.log" "$seed/nextpnr.log" awk '/^Info: Routing complete\./ {seen = 1}
  seen && /Max frequency for clock/ && !done {sub(/MHz/, "Mhz"); done = 1} 1' "$seed/nextpnr.log"
expect_failure garbled_log_line "$out/garbled.log" '^log line not understood: Info: Max frequency for clock .* Mhz \(' \
  report "" "$out/garbled.log"

plant "$out/unrouted.log" "$seed/nextpnr.log" grep -v 'Routing complete' "$seed/nextpnr.log"
expect_failure no_routed_timing "$out/unrouted.log" "^the log has no 'Routing complete\\.' line" \
  report "" "$out/unrouted.log"

# The count is one that no real run reaches, so the message tells the planted violation
# from any that the seed has of its own.
plant "$out/hold.log" "$seed/nextpnr.log" awk '{print} /^Info: Routing complete\./ {
    print "Info: 9999 Hold/min time violations (showing 10 worst paths):"
    print "ERROR: Hold/min time violation for clock '\''posedge planted'\'':" }' "$seed/nextpnr.log"
expect_failure hold_violation "$out/hold.log" '^9999 hold violation\(s\) after routing$' \
  report "" "$out/hold.log"

rm -f "$out/slow.json"
slow=$(python3 - "$seed/report.json" "$out/slow.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
clock = sorted(report["fmax"])[0]
achieved = report["fmax"][clock]["constraint"] * 0.9
report["fmax"][clock]["achieved"] = achieved
json.dump(report, open(sys.argv[2], "w"))
print(f"clock {clock} reaches {achieved:.2f} MHz")
EOF
)
expect_failure clock_too_slow "$out/slow.json" "^$(literal "$slow"), short of its" report "$out/slow.json"

plant "$out/clocks_short.txt" "$clocks" sed '0,/^[^#[:space:]]/{/^[^#[:space:]]/s/^/#/}' "$clocks"
unlisted=$(awk '!/^#/ && NF {print $1; exit}' "$clocks" | sed 's/[][\.^$()+{}|/]/\\&/g; s/?/[^ ]/g; s/\*/[^ ]*/g')
expect_failure clock_missing_from_list "$out/clocks_short.txt" "^clock ${unlisted} is in no line of the clock list" \
  report "" "" "$out/clocks_short.txt"

# CROSSINGS
plant "$out/rules_without_sync.txt" "$rules" grep -v '^sync' "$rules"
synchronizer=$(awk '$1 == "sync" {print $3; exit}' "$rules")
expect_failure crossing_without_bound "$out/rules_without_sync.txt" \
  "^no bound for .*: capture in $(literal "$synchronizer"), " crossings "" "" "$out/rules_without_sync.txt"

rm -f "$out/late.json"
late=$(python3 - "$seed/report.json" "$seed/routed.json" "$out/late.json" <<'EOF'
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
            print(f"{cell}.{endpoint['port']}")
            sys.exit(0)
sys.exit("no bounded synchronizer endpoint to delay")
EOF
)
expect_failure crossing_over_bound "$out/late.json" "^$(literal "$late") \(.* takes 100\.00 ns, over its bound" \
  crossings "$out/late.json"

plant "$out/garbled_delay.log" "$seed/nextpnr.log" awk '/^Info: Routing complete\./ {seen = 1}
  seen && /^Info: Max delay/ && !done {sub(/ ns$/, " nsec"); done = 1} 1' "$seed/nextpnr.log"
expect_failure garbled_delay_line "$out/garbled_delay.log" '^log line not understood: Info: Max delay .* nsec$' \
  crossings "" "$out/garbled_delay.log"

plant "$out/bad_rule.txt" "" echo "held  dst_period  *"
expect_failure malformed_rule "$out/bad_rule.txt" "^$(literal "$out/bad_rule.txt"):1: expected 'KIND BOUND" \
  crossings "" "" "$out/bad_rule.txt"

# PLACEMENT PICTURE
rm -f "$out/unplaced.json"
python3 - "$seed/routed.json" "$out/unplaced.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
cells = next(iter(design["modules"].values()))["cells"]
del next(iter(cells.values()))["attributes"]["NEXTPNR_BEL"]
json.dump(design, open(sys.argv[2], "w"))
EOF
expect_failure unplaced_cell "$out/unplaced.json" '^1 cells have no placement$' \
  python3 scripts/placement_png.py --netlist "$out/unplaced.json" --png "$out/unplaced.png"

# COVERAGE FIGURE
plant "$out/broken.dat" "" printf '# SystemC::Coverage-3\nC broken line\n'
expect_failure unreadable_coverage "$out/broken.dat" "^$(literal "$out/broken.dat"):2 cannot be read$" \
  python3 flow/line_coverage.py --dat "$out/broken.dat" --root . --minimum 90

plant "$out/half.dat" "" printf "# SystemC::Coverage-3\nC '\001t\002line\001f\002rtl/sched/read_guard.sv\001l\00250\001S\00250\001' 1\nC '\001t\002line\001f\002rtl/sched/read_guard.sv\001l\00251\001S\00251\001' 0\n"
expect_failure coverage_below_minimum "$out/half.dat" '^line coverage of rtl/ is 50\.0%, required 90%$' \
  python3 flow/line_coverage.py --dat "$out/half.dat" --root . --minimum 90

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
