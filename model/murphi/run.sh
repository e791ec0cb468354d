#!/usr/bin/env bash
# Generates, compiles and runs every Murphi model, and fails unless each one finishes clean.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/buf_ctl/murphi}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failed=0

# NAME SOURCE SED-EXPRESSION RUMUR-OPTIONS...
check() {
  local name=$1 source=$2 edit=$3
  shift 3
  local model=$out/$name.m
  if [ -n "$edit" ]; then
    sed "$edit" "$source" > "$model"
    if cmp -s "$source" "$model"; then
      echo "FAIL $name: configuration edit changed nothing"
      failed=1
      return
    fi
  else
    cp "$source" "$model"
  fi

  if ! rumur --quiet --threads "$threads" --pack-state off "$@" --output "$out/$name.c" "$model"; then
    echo "FAIL $name: rumur"
    failed=1
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: compile"
    failed=1
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "FAIL $name ($took s, $states), trace in $out/$name.log"
    grep -E 'failed|error' "$out/$name.log" | head -n 5
    failed=1
  else
    echo "PASS $name ($took s, $states)"
  fi
}

check msg_data    "$here/ownership_msg.m" ''
check msg_weights "$here/ownership_msg.m" 's/^  WEIGHTS : false;/  WEIGHTS : true;/'

# The cycle model idles once its last group is released, which rumur would report as a
# deadlock. Its liveness property checks progress instead, in the runs small enough for
# rumur's liveness pass.
one_port='s/^  NLANE  : 2;/  NLANE  : 1;/'
one_symbol='s/^  NSYM   : 2;/  NSYM   : 1;/'
one_section='s/^  SECTIONS : 2;/  SECTIONS : 1;/'
no_marker='s/^  MARKER : true; /  MARKER : false;/'
no_stalls='s/^  STALLS : true; /  STALLS : false;/'
no_resets='s/^  RESETS : true; /  RESETS : false;/'
no_progress='s/^  PROGRESS : true; /  PROGRESS : false;/'
both_full='s/^  PLAN_FIRST : 0;/  PLAN_FIRST : 8;/;s/^  PLAN_LAST  : PLANS - 1;/  PLAN_LAST  : 8;/'

check pipe_lanes       "$here/sched_pipe.m" "$one_symbol;$one_section;$no_marker;$no_stalls;$no_resets;$no_progress;$both_full" --deadlock-detection off
check pipe_slots       "$here/sched_pipe.m" "$one_port;$one_section;$no_resets" --deadlock-detection off
check pipe_slots_quiet "$here/sched_pipe.m" "$one_port;$one_section;$no_resets;$no_marker" --deadlock-detection off
check pipe_resets      "$here/sched_pipe.m" "$one_port;$one_symbol;$one_section;$no_marker" --deadlock-detection off
check pipe_reset_slots "$here/sched_pipe.m" "$one_port;$one_section;$no_marker;$no_stalls;$no_progress" --deadlock-detection off

exit $failed
