#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
RTL=${SNAPSHOT_RTL:-rtl}
OUT=$BUILD/host/snapshot
mkdir -p "$OUT"

SOURCES=(
  rtl/pkg/dl_pkg.sv
  rtl/common/*.sv
  "$RTL"/host/*.sv
  sim/ecp5/USRMCLK.v
  tests/host/tb_snapshot.sv
)

passed=0
failed=0
for top in tb_capture tb_snapshot; do
  for seed in 1 2; do
    echo "$top, seed $seed"
    log=$OUT/$top.$seed.log
    rm -f "$log"
    if [ "$seed" = 1 ]; then
      if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
           -Mdir "$OUT/$top" "${SOURCES[@]}" > "$OUT/$top.build.log" 2>&1; then
        tail -n 30 "$OUT/$top.build.log"
        echo "FAIL $top does not build"
        failed=$((failed + 1))
        break
      fi
    fi
    timeout 600 "$OUT/$top/V$top" +seed=$seed > "$log" 2>&1 || true
    grep -E '^(PASS|FAIL|  |longest|buffer capture)' "$log" || true
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [ -z "$summary" ]; then
      echo "FAIL no result from the run, see $log"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
