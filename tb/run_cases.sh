#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
filelist="$root/tb/dut.f"
sim=verilator
jobs=1
while getopts "f:s:j:" opt; do
  case $opt in
    f) filelist=$(realpath "$OPTARG") ;;
    s) sim=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) echo "usage: $0 [-f FILELIST] [-s verilator|icarus] [-j 1..8] LIST" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
list=${1:?no case list given}
[ "$jobs" -gt 8 ] && jobs=8

if ! "$root/tb/run_case.sh" -f "$filelist" -s "$sim" -b; then
  echo "0 passed, 1 failed"
  exit 1
fi

# The cases share the one build made above, even if a source changes while they run.
export TB_PREBUILT=1

logs="$(realpath -m "${TB_BUILD:-$root/build/tb}")/logs/$(basename "$list" .list)-$sim"
rm -rf "$logs"
mkdir -p "$logs"

# Each line is CASE [+plusarg ...] [expect=fail [MESSAGE]], where CASE may be a
# pattern over tests/cases. A line expected to fail passes only when the
# testbench itself reports FAIL, never on a crash or a time-out. With a MESSAGE,
# a failing check must also print a line that begins with it.
run_line() {
  local index=$1
  shift
  local expect=pass
  local message=
  local args=()
  for word in "$@"; do
    if [ $expect = fail ]; then message="${message:+$message }$word"
    elif [ "$word" = expect=fail ]; then expect=fail
    else args+=("$word"); fi
  done
  local log="$logs/$index-$1.log"
  TB_LOG="$log" "$root/tb/run_case.sh" -f "$filelist" -s "$sim" "${args[@]}" > /dev/null 2>&1
  local code=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL [0-9]+)$' "$log" 2>/dev/null | tail -1)
  local result=FAIL
  if [ $expect = pass ] && [ $code -eq 0 ]; then
    result=PASS
  elif [ $expect = fail ] && [ $code -ne 0 ] && [[ "$verdict" == FAIL* ]] \
       && ! grep -q "time-out" "$log" && { [ -z "$message" ] || grep -qF -- "  FAIL  $message" "$log"; }; then
    result=PASS
  fi
  [ -n "$message" ] && expect="fail with '$message'"
  echo "$result ${args[*]} (expected $expect, testbench said ${verdict:-nothing}, log $log)" > "$logs/$index.result"
}

# A pattern leaves out the cases that the list names on lines of their own.
own_lines=" $(sed 's/#.*//' "$list" | awk 'NF && $1 !~ /[*?]/ {print $1}' | xargs) "

index=0
while read -r line; do
  line=${line%%#*}
  [ -z "$(echo "$line" | xargs)" ] && continue
  read -r pattern rest <<< "$line"
  names=("$pattern")
  if [[ "$pattern" == *[*?]* ]]; then
    names=()
    for folder in "$root"/tests/cases/$pattern; do
      [ -d "$folder" ] && [[ "$own_lines" != *" $(basename "$folder") "* ]] && names+=("$(basename "$folder")")
    done
  fi
  for name in "${names[@]}"; do
    index=$((index + 1))
    # The words of a line are split but never globbed.
    set -f
    # shellcheck disable=SC2086
    run_line $index "$name" $rest &
    set +f
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  done
done < "$list"
wait

passed=0
failed=0
for i in $(seq 1 $index); do
  if [ -f "$logs/$i.result" ]; then
    cat "$logs/$i.result"
    if grep -q '^PASS' "$logs/$i.result"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  else
    echo "FAIL line $i left no result"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
