#!/usr/bin/env bash
# Runs every CI check, one line each, and ends with the pass and fail counts.
set -u

cd "$(dirname "$0")/.."
export BUILD=${BUILD:-build}
export TB_BUILD=${TB_BUILD:-$BUILD/tb}
LOGS=$BUILD/checks
INPUTS=$BUILD/inputs
rm -rf "$INPUTS"
mkdir -p "$LOGS"
passed=0
failed=0
known=0
failures=()

# Checks that fail today for a reason listed in the README's known issues. They still run,
# and one that starts to pass fails the run until it is taken off the list.
declare -A known_miss
while read -r name reason; do
  [ -z "$name" ] || [[ "$name" == \#* ]] && continue
  known_miss[$name]=$reason
done < tests/known_misses.txt

verdict() {
  local name=$1 ok=$2 note=$3
  if [ -n "${known_miss[$name]+set}" ]; then
    if [ "$ok" = 1 ]; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL $name passes but is listed in tests/known_misses.txt $note"
    else
      known=$((known + 1))
      echo "KNOWN $name $note: ${known_miss[$name]}"
    fi
  elif [ "$ok" = 1 ]; then
    passed=$((passed + 1))
    echo "PASS $name $note"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name $note"
  fi
}

run() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS
  if timeout "$limit" "$@" > "$LOGS/$name.log" 2>&1; then
    verdict "$name" 1 "($((SECONDS - start)) s)"
  else
    verdict "$name" 0 "($((SECONDS - start)) s, log $LOGS/$name.log)"
    [ -n "${known_miss[$name]+set}" ] || tail -n 20 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# A long check can run beside the others. Its verdict comes when it is waited for.
declare -A background_pid background_start
start_background() {
  local name=$1 limit=$2
  shift 2
  background_start[$name]=$SECONDS
  rm -f "$LOGS/$name.seconds"
  (
    start=$SECONDS
    timeout "$limit" "$@" > "$LOGS/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$LOGS/$name.seconds"
    exit $status
  ) &
  background_pid[$name]=$!
}

finish_background() {
  local name=$1
  local elapsed
  if wait "${background_pid[$name]}"; then
    elapsed=$(cat "$LOGS/$name.seconds" 2>/dev/null || echo "?")
    verdict "$name" 1 "($elapsed s, run beside other checks)"
  else
    elapsed=$(cat "$LOGS/$name.seconds" 2>/dev/null || echo "?")
    verdict "$name" 0 "($elapsed s, log $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# One check per line of a case list, from the runner's result lines
run_case_list() {
  local list=$1 limit=$2
  timeout "$limit" tb/run_cases.sh -j 8 "$list" > "$LOGS/top_cases.log" 2>&1
  local lines
  lines=$(grep -E '^(PASS|FAIL) ' "$LOGS/top_cases.log" | grep -v 'left no result' || true)
  if [ -z "$lines" ]; then
    verdict top_cases 0 "(no case results, log $LOGS/top_cases.log)"
    tail -n 20 "$LOGS/top_cases.log" | sed 's/^/    /'
    return
  fi
  local count=0
  while read -r result rest; do
    count=$((count + 1))
    local args=${rest%% (expected*}
    local name="case:${args// /_}"
    if [ "$result" = PASS ]; then verdict "$name" 1 ""; else verdict "$name" 0 "(${rest#* (})"; fi
  done <<< "$lines"
  local expected
  expected=$(grep -cvE '^\s*(#|$)' "$list")
  [ "$count" -ge "$expected" ] || verdict top_cases_complete 0 "($count results for $expected lines)"
}

# Synthesis needs only the RTL, so it starts first and runs beside the simulations.
start_background synth 2400 make synth

# MODEL AND PINOUT
run model_unit 600 make -C model test
run pin_check 60 python3 scripts/pin_check.py --lpf constraints/dlrp.lpf --doc doc/pin_plan.rst
sed 's/"link_data\[5\]" SITE "N1"/"link_data[5]" SITE "D29"/' constraints/dlrp.lpf > "$LOGS/bad_bank.lpf"
run pin_check_rejects_bad_bank 60 bash -c "python3 scripts/pin_check.py --lpf $LOGS/bad_bank.lpf | tee $LOGS/bad_bank.out; \
  [ \${PIPESTATUS[0]} = 1 ] && grep -qx 'FAIL: link_data\[5\]: ball D29 is in bank 2, plan says bank 6' $LOGS/bad_bank.out"

# LINT
run lint 600 make lint

# UNIT TESTBENCHES
# Each builds into its own folder, so they run side by side and report in order. The
# repository files that each one reads are noted for the planted-fault check.
units=()
for unit in tests/unit/*.sh; do
  [ -e "$unit" ] || { run unit_tests_present 1 false; break; }
  name=unit_$(basename "$unit" .sh)
  units+=("$name")
  start_background "$name" 1200 python3 scripts/faults.py record "$INPUTS/$name.json" "$unit"
done
for name in "${units[@]}"; do
  finish_background "$name"
done

# PLANTED FAULTS
# The fault copies run beside the checks below. A copy runs again only the unit tests that
# read a file that differs from the clean tree.
start_background planted_faults 5400 python3 scripts/faults.py run

# TOP-LEVEL CASES
run_case_list tests/ci_cases.txt 3600
run four_state 1200 tb/run_icarus.sh

# SYNTHESIS AND PACKING
finish_background synth
run ports_have_pins 60 python3 scripts/pin_check.py --lpf constraints/dlrp.lpf --ports "$BUILD/synth/dlrp_top.json"
grep -v '"host_irq_n"' constraints/dlrp.lpf > "$LOGS/missing_pin.lpf"
run ports_have_pins_rejects_missing_pin 60 bash -c "python3 scripts/pin_check.py --lpf $LOGS/missing_pin.lpf \
  --ports $BUILD/synth/dlrp_top.json | tee $LOGS/missing_pin.out; [ \${PIPESTATUS[0]} = 1 ] && \
  grep -qx 'FAIL: host_irq_n: top-level port has no pin' $LOGS/missing_pin.out"
run delay_taps 60 python3 scripts/delay_check.py --netlist "$BUILD/synth/dlrp_top.json"
sed 's/"DEL_VALUE": "00000000000000000000000000100111"/"DEL_VALUE": "00000000000000000000000000000000"/' \
  "$BUILD/synth/dlrp_top.json" > "$LOGS/zero_taps.json"
run delay_taps_rejects_zero 60 bash -c "python3 scripts/delay_check.py --netlist $LOGS/zero_taps.json | tee $LOGS/zero_taps.out; \
  [ \${PIPESTATUS[0]} = 1 ] && grep -q ': 0 taps in SCLK_CENTERED, 39 expected$' $LOGS/zero_taps.out"
run pack 1200 make pack
run resources 60 python3 scripts/resources.py --stat "$BUILD/synth/stat.txt"
sed -E 's/^( +)[0-9]+( +DP16KD)$/\1209\2/' "$BUILD/synth/stat.txt" > "$LOGS/too_many_ebr.txt"
run resources_rejects_too_many_ebr 60 bash -c "python3 scripts/resources.py --stat $LOGS/too_many_ebr.txt \
  | tee $LOGS/too_many_ebr.out; [ \${PIPESTATUS[0]} = 1 ] && grep -q 'FAIL: 209 EBRs exceed the device' $LOGS/too_many_ebr.out"

finish_background planted_faults

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
[ "$known" -eq 0 ] || echo "$known known misses, listed in tests/known_misses.txt and the README"
echo "checks took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
