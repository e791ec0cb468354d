#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
OUT=$BUILD/read_guard
mkdir -p "$OUT"

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_read_guard -Mdir "$OUT/obj" rtl/pkg/dl_pkg.sv rtl/sched/read_guard.sv \
     rtl/sched/tests/tb_read_guard.sv > "$OUT/build.log" 2>&1; then
  tail -n 30 "$OUT/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# LEGAL SEQUENCE
log=$OUT/legal.log
timeout 60 "$OUT/obj/Vtb_read_guard" +case=legal > "$log" 2>&1
code=$?
if [ $code -eq 0 ] && grep -q '^end of case legal, 9 jobs and 8 tokens, no check fired$' "$log" \
   && ! grep -q 'read_guard:' "$log"; then
  passed=$((passed + 1))
  echo "PASS legal: $(grep -m1 '^end of case' "$log")"
else
  failed=$((failed + 1))
  echo "FAIL legal: exit code $code, see $log"
fi

# BAD INPUTS
# Each run must stop on the guard's $fatal with exactly the message of its own check. A pass,
# a crash, a time-out or any other message fails.
while IFS='|' read -r name message; do
  log=$OUT/$name.log
  timeout 60 "$OUT/obj/Vtb_read_guard" +case="$name" > "$log" 2>&1
  code=$?
  first=$(grep -m1 '%Fatal' "$log" || true)
  if [ $code -eq 1 ] && [[ "$first" =~ %Fatal:\ read_guard\.sv:[0-9]+:\ .*:\ (read_guard:\ .*)$ ]] \
     && [ "${BASH_REMATCH[1]}" = "$message" ]; then
    passed=$((passed + 1))
    echo "PASS $name fails as it must: $message"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit code $code, expected '$message', got '${first:-no fatal message}'"
  fi
done <<'EOF'
stray_token|read_guard: token 21/6 answers no job held by the array
token_out_of_order|read_guard: token 18/4 answers no job held by the array
token_after_word_reset|read_guard: token 18/3 answers no job held by the array
fifth_job|read_guard: more than four jobs in the array
write_issued|read_guard: port 1 writes address 744 of an issued, unreleased group
write_in_array|read_guard: port 2 writes address 5407 of a group the array still reads
claim_in_array|read_guard: port 3 claims a PRB of slot 2 group 3 while the array reads it
bank_conflict|read_guard: ports 0 and 2 write layer 5 bank 1 in one cycle
EOF

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ]
