#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
OUT=$BUILD/scale_sat_equiv
mkdir -p "$OUT"

# The stage has no feedback, and its outputs depend on the last six cycles of input only. The
# proof starts from any state and skips the first six cycles, so it covers every state
# that the stage can reach once its pipeline has filled.
prove() {
  local design=$1 log=$2
  yosys -q -l "$log" -p "read_verilog -sv tests/formal/scale_sat_ref.sv; read_verilog -sv $design; \
    proc; opt_clean; miter -equiv -flatten -make_outputs scale_sat_ref scale_sat miter; \
    hierarchy -top miter; flatten; opt -fast; \
    sat -verify -seq 10 -prove-skip 6 -prove trigger 0 miter" > /dev/null 2>&1
}

passed=0
failed=0

# DESIGN AGAINST THE REFERENCE
if prove rtl/array/scale_sat.sv "$OUT/design.log" && grep -q 'SAT proof finished - no model found: SUCCESS' "$OUT/design.log"; then
  passed=$((passed + 1))
  echo "PASS scale_sat equals its plain reference from the seventh cycle on, from any state"
else
  failed=$((failed + 1))
  echo "FAIL scale_sat differs from its reference or the proof did not finish, see $OUT/design.log"
fi

# PLANTED FAULT
# A saturated magnitude of 7E instead of 7F must be found.
sed "s/: '1;/: 7'h7E;/" rtl/array/scale_sat.sv > "$OUT/bad.sv"
if cmp -s rtl/array/scale_sat.sv "$OUT/bad.sv"; then
  failed=$((failed + 1))
  echo "FAIL the planted fault did not change the copy"
elif ! prove "$OUT/bad.sv" "$OUT/bad.log" && grep -q 'proof did fail' "$OUT/bad.log"; then
  passed=$((passed + 1))
  echo "PASS a wrong saturated magnitude is found"
else
  failed=$((failed + 1))
  echo "FAIL the proof missed the planted fault, see $OUT/bad.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
