#!/usr/bin/env bash
# Generates, compiles and runs every Murphi model, and fails unless each one finishes clean.
# With the argument faults, it runs the planted faults instead, each of which must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-3}
mode=${1:-runs}
mkdir -p "$out"

for tool in rumur cc timeout md5sum; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failed=0

# NAME SOURCE [CONSTANT=VALUE ...] [-- SED-EXPRESSION]
# Each setting must name a constant of the model, and a planted fault must change it.
# The cycle model idles once its last group is released, which rumur would report as a
# deadlock, so its runs check progress with the model's liveness property instead.
build() {
  local name=$1 source=$2
  shift 2
  local model=$out/$name.m
  local deadlock=stuttering
  [ "$(basename "$source")" = sched_pipe.m ] && deadlock=off
  cp "$source" "$model"
  while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
      local before
      before=$(md5sum < "$model")
      sed -i "$2" "$model"
      if [ "$before" = "$(md5sum < "$model")" ]; then
        echo "FAIL $name: the planted fault changed nothing"
        return 1
      fi
      break
    fi
    local key=${1%%=*} value=${1#*=}
    sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$model"
    if ! grep -q "^  $key : $value;" "$model"; then
      echo "FAIL $name: no constant $key in $(basename "$source")"
      return 1
    fi
    shift
  done

  if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
       --output "$out/$name.c" "$model"; then
    echo "FAIL $name: rumur"
    return 1
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: compile"
    return 1
  fi
}

# NAME, and sets status, took and states
verify() {
  local name=$1
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  took=$((SECONDS - start))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)
}

check() {
  local name=$1
  build "$@" || { failed=1; return; }
  verify "$name"
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || [ -z "$states" ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "FAIL $name ($took s, $states), trace in $out/$name.log"
    grep -E 'failed|error|violated' "$out/$name.log" | head -n 5
    failed=1
  else
    echo "PASS $name ($took s, $states)"
  fi
}

# NAME MESSAGE SOURCE [CONSTANT=VALUE ...] -- SED-EXPRESSION
# The run must stop on an error whose text contains MESSAGE.
plant() {
  local name=$1 message=$2
  shift 2
  build "$name" "$@" || { failed=1; return; }
  verify "$name"
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$status" -ne 0 ] && grep -q "$message" "$out/$name.log"; then
    echo "PASS $name stopped on \"$message\" ($took s, $states)"
  else
    echo "FAIL $name: not stopped on \"$message\" ($took s), log in $out/$name.log"
    failed=1
  fi
}

msg=$here/ownership_msg.m
pipe=$here/sched_pipe.m

quiet="RESETS=false BUF_RESETS=false WEIGHTS=false LOSS=false MARKER=false"
lanes="NSYM=1 SECTIONS=1 STALLS=false $quiet"
slots="NLANE=1 SECTIONS=1 RESETS=false BUF_RESETS=false WEIGHTS=false LOSS=false"
one="NLANE=1 NSYM=1 SECTIONS=1"
resets="$one WEIGHTS=false LOSS=false MARKER=false"
weights="NLANE=1 NSYM=1 SECTIONS=2 DATA_CHOICES=1 WEIGHT_GROUPS=1 LOSS=false MARKER=false STALLS=false"
weight_slots="NLANE=1 NSYM=2 WSLOT=1 SECTIONS=2 DATA_CHOICES=1 WEIGHT_GROUPS=1 $quiet WEIGHTS=true STALLS=false FLUSH=false"

# shellcheck disable=SC2086
if [ "$mode" = faults ]; then
  plant fault_release_claim "release with a claim in flight" "$pipe" $slots MARKER=false PLAN_LAST=2 -- \
    's/^  release_token := live & rp_at_jp & token_match & !blocked;/  release_token := live \& rp_at_jp \& token_match;/'
  plant fault_forwarding "forwarded row is stale" "$pipe" $lanes PLAN_FIRST=3 PLAN_LAST=3 -- \
    's/^    elsif old_w_valid & old_w_row = d_row then/    elsif false then/'
  plant fault_take_back "answers no outstanding group" "$pipe" $resets BUF_RESETS=false STALLS=false -- \
    's/^  if live & word_down & !jp_at_ip then/  if false then/'
  plant fault_hold_off "answers no outstanding group" "$pipe" $resets RESETS=false -- \
    's/^      BUF_RESETS & !live & !array_held & tokens_n = 0 &/      BUF_RESETS \& !live \&/'
  plant fault_weight_release "violated" "$pipe" $weights BUF_RESETS=false FLUSH=false -- \
    's/^  if WEIGHTS & rp < PEND & last_of_wslot(pos_sym(rp)) &$/  if false \&/'
  plant fault_weight_issue "without the whole weights" "$pipe" $weights RESETS=false -- \
    's/ & ready_q & slot_ok_q & weights_ok_q;/ \& ready_q \& slot_ok_q;/'
  exit $failed
fi

check msg_data    "$msg"
check msg_weights "$msg" WEIGHTS=true

# Each cycle-model run is cut to stay within the limit, and a few of them are split by
# the ports' lists of sections.
# shellcheck disable=SC2086
{
  check pipe_lanes_apart   "$pipe" $lanes PLAN_FIRST=3 PLAN_LAST=3
  check pipe_lanes_same    "$pipe" $lanes PLAN_FIRST=4 PLAN_LAST=4
  check pipe_slots_first   "$pipe" $slots PLAN_LAST=2
  check pipe_slots_second  "$pipe" $slots PLAN_FIRST=3
  check pipe_loss          "$pipe" $one RESETS=false BUF_RESETS=false WEIGHTS=false MARKER=false
  check pipe_resets        "$pipe" $resets
  check pipe_reset_slots   "$pipe" NLANE=1 SECTIONS=1 DATA_CHOICES=1 WEIGHTS=false LOSS=false MARKER=false \
    STALLS=false
  check pipe_weights       "$pipe" $weights BUF_RESETS=false FLUSH=false
  check pipe_weight_resets "$pipe" $weights RESETS=false
  check pipe_weight_slots_first  "$pipe" $weight_slots PLAN_LAST=7
  check pipe_weight_slots_second "$pipe" $weight_slots PLAN_FIRST=8
}

exit $failed
