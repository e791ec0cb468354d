#!/usr/bin/env bash
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 PNR_DIR COMMITTED_SEED SEED..." >&2
  exit 2
fi

dir=$1
committed=$2
shift 2

code() {
  local value
  value=$(cat "$1" 2>/dev/null)
  [[ "$value" =~ ^[0-9]+$ ]] && echo "$value" || echo missing
}

worst_slack() {
  awk '/^Clocks$/ {on = 1; next} on && /^$/ {exit} on && $5 ~ /^-?[0-9.]+$/ {
         if (min == "" || $5 < min) min = $5 } END {print (min == "" ? "-" : min)}' "$1" 2>/dev/null || echo -
}

# A run that did not finish is named with its exit code (124 is the flow's time-out) and
# with the arcs left in the last progress line of the router, when the log has one.
unfinished() {
  local rc=$1 log=$2 arcs
  arcs=$(awk -F'|' '/^Info: +[0-9]+ +\|/ && NF >= 5 {left = $4} END {gsub(/ /, "", left); print left}' "$log" 2>/dev/null)
  case $rc in
    124) printf 'stopped at its time-out (exit code 124)' ;;
    missing) printf 'left no exit code' ;;
    *) printf 'ended with exit code %s' "$rc" ;;
  esac
  if [ -n "$arcs" ]; then
    printf ', %s arcs left to route\n' "$arcs"
  else
    printf ', arcs left unknown\n'
  fi
}

echo "Written by flow/closure.sh from the reports of each seed."
echo
printf '%-6s %-9s %-8s %-10s %-10s %s\n' seed nextpnr timing crossings placement "worst slack ns"
status=0
others=0
count=0
notes=()
for seed in "$@"; do
  count=$((count + 1))
  here=$dir/seed$seed
  nextpnr=$(code "$here/nextpnr.rc")
  timing=$(code "$here/timing.rc")
  crossings=$(code "$here/crossings.rc")
  placement=$(code "$here/placement.rc")
  verdict() { [ "$1" = 0 ] && echo PASS || echo "FAIL($1)"; }
  printf '%-6s %-9s %-8s %-10s %-10s %s\n' "$seed" "$(verdict "$nextpnr")" "$(verdict "$timing")" \
    "$(verdict "$crossings")" "$(verdict "$placement")" "$(worst_slack "$here/timing.txt")"
  [ "$nextpnr" = 0 ] || notes+=("seed $seed: nextpnr $(unfinished "$nextpnr" "$here/nextpnr.log")")
  if [ "$seed" = "$committed" ]; then
    [ "$timing" = 0 ] || { echo "FAIL: the committed seed $seed does not meet timing"; status=1; }
    [ "$crossings" = 0 ] || { echo "FAIL: the committed seed $seed fails the crossing check"; status=1; }
    [ "$placement" = 0 ] || { echo "FAIL: no placement picture for the committed seed $seed"; status=1; }
  elif [ "$timing" = 0 ]; then
    others=$((others + 1))
  fi
done

[ ${#notes[@]} -eq 0 ] || { echo; printf '%s\n' "${notes[@]}"; echo; }

if [ "$count" -ne 4 ]; then
  echo "FAIL: $count seeds were run, four are required"
  status=1
fi
if [[ " $* " != *" $committed "* ]]; then
  echo "FAIL: the committed seed $committed is not among the seeds run"
  status=1
fi
if [ $others -eq 0 ]; then
  echo "FAIL: none of the other seeds meets timing"
  status=1
fi
[ $status -eq 0 ] && echo "PASS: the committed seed $committed and $others of the other seeds meet timing"
exit $status
