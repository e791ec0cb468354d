#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
OUT=$BUILD/write_arbiter_proof
mkdir -p "$OUT"

CELLS_BB=$(yosys-config --datdir)/ecp5/cells_bb.v
PACKAGES="rtl/pkg/dl_pkg.sv rtl/link/link_pkg.sv"
SOURCES=$(ls rtl/common/*.sv rtl/rx/*.sv rtl/buf/*.sv rtl/sched/*.sv rtl/array/*.sv rtl/link/*.sv \
  rtl/host/*.sv rtl/top/*.sv | grep -vxF -e rtl/pkg/dl_pkg.sv -e rtl/link/link_pkg.sv -e rtl/sched/buf_ctl.sv | sort | tr '\n' ' ')

# Each lane keeps its real write queue, and the entries pushed into it are cut free, so
# the proof holds for any section traffic. The asynchronous resets become synchronous
# ones, and the reset may come in any cycle after the first.
prove() {
  local design=$1 log=$2
  timeout 600 yosys -q -l "$log" -p "read_slang --empty-blackboxes -v $CELLS_BB $PACKAGES $SOURCES $design \
      tests/formal/write_collision.sv --top write_collision; \
    hierarchy -top write_collision; proc; flatten; \
    select -assert-count 8 w:u_ctl.*.u_lane.push w:u_ctl.*.u_lane.push_entry; \
    cutpoint w:u_ctl.*.u_lane.push w:u_ctl.*.u_lane.push_entry; \
    setundef -undriven -anyseq; opt_clean; async2sync; opt -fast; \
    sat -tempinduct -maxsteps 12 -set-at 1 rst_n 0 -prove collision 0 -verify" > /dev/null 2>&1
}

passed=0
failed=0

# DESIGN
if prove rtl/sched/buf_ctl.sv "$OUT/design.log" && grep -q 'Induction step proven: SUCCESS!' "$OUT/design.log"; then
  passed=$((passed + 1))
  echo "PASS no two lanes are granted one layer and bank in a cycle, from any state"
else
  failed=$((failed + 1))
  echo "FAIL the write grants can collide or the proof did not finish, see $OUT/design.log"
fi

# PLANTED FAULT
# Lanes compared by the bank now at their head, not the one that will be there when the
# grant is used, must give a collision that is reached from reset.
sed 's/write_next\[q\] && write_next_bank\[q\] == write_next_bank\[p\]/write_next[q] \&\& write_head_bank[q] == write_head_bank[p]/' \
  rtl/sched/buf_ctl.sv > "$OUT/buf_ctl_bad.sv"
if cmp -s rtl/sched/buf_ctl.sv "$OUT/buf_ctl_bad.sv"; then
  failed=$((failed + 1))
  echo "FAIL the planted fault did not change the copy"
elif ! prove "$OUT/buf_ctl_bad.sv" "$OUT/bad.log" && grep -q 'model found for base case: FAIL!' "$OUT/bad.log"; then
  passed=$((passed + 1))
  echo "PASS grants chosen from the present heads collide, in a trace of $(grep -c 'Trying induction' "$OUT/bad.log") cycles from reset"
else
  failed=$((failed + 1))
  echo "FAIL the proof missed the planted fault, see $OUT/bad.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
