#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
filelist="$root/tb/dut.f"
sim=verilator
trace=0
build_only=0
while getopts "f:s:tb" opt; do
  case $opt in
    f) filelist=$(realpath "$OPTARG") ;;
    s) sim=$OPTARG ;;
    t) trace=1 ;;
    b) build_only=1 ;;
    *) echo "usage: $0 [-f FILELIST] [-s verilator|icarus] [-t] [-b] CASE [+plusarg ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# FILE LIST
# Lines are paths or globs, from the repository root unless absolute, and the
# first match of a file wins. A line "@phase1 +PLUSARG" gives what starts the
# right divider one edge-clock cycle late, for cases with sclk_r_phase 1.
if [ ! -f "$filelist" ]; then
  echo "FAIL file list $filelist not found" >&2
  exit 2
fi
sources=("$root/tb/tb_pkg.sv")
phase1=()
while read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [ -z "$line" ] && continue
  if [[ "$line" == @phase1* ]]; then
    phase1+=(${line#@phase1})
    continue
  fi
  matched=0
  pattern=$root/$line
  [[ "$line" == /* ]] && pattern=$line
  for path in $pattern; do
    [ -f "$path" ] || continue
    matched=1
    [[ " ${sources[*]} " == *" $path "* ]] || sources+=("$path")
  done
  if [ $matched -eq 0 ]; then
    echo "FAIL $line in $(basename "$filelist") matches no file" >&2
    exit 2
  fi
done < "$filelist"
for path in tb_clock.sv rgmii_tx.sv link_rx.sv spi_master.sv output_check.sv mdio_phy.sv fcs_monitor.sv tb_top.sv; do
  sources+=("$root/tb/$path")
done

# BUILD
# A build is reused while the sources, their times and the options are the same.
name=$(basename "$filelist" .f)-$sim
[ $trace -eq 1 ] && name=$name-trace
build_root=$(realpath -m "${TB_BUILD:-$root/build/tb}")
build="$build_root/$name"
mkdir -p "$build"
stamp=$( (echo "$sim $trace"; ls -l --time-style=full-iso "${sources[@]}") | sha1sum | cut -c1-16)

if [ "$sim" = verilator ]; then
  binary="$build/Vtb_top"
  if [ ! -x "$binary" ] || { [ -z "${TB_PREBUILT:-}" ] && [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ]; }; then
    options=(--binary --timing -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style
             --timescale 1ns/1ps --top-module tb_top -j 2 -Mdir "$build/obj")
    [ $trace -eq 1 ] && options+=(--trace-fst -DTRACE)
    if ! verilator "${options[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
      tail -30 "$build/build.log" >&2
      echo "FAIL build, see $build/build.log" >&2
      exit 2
    fi
    cp "$build/obj/Vtb_top" "$binary"
    echo "$stamp" > "$build/stamp"
  fi
  run=("$binary")
elif [ "$sim" = icarus ]; then
  binary="$build/tb.vvp"
  if [ ! -f "$binary" ] || { [ -z "${TB_PREBUILT:-}" ] && [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ]; }; then
    options=(-g2012 -s tb_top -o "$binary")
    [ $trace -eq 1 ] && options+=(-DTRACE)
    if ! iverilog "${options[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
      tail -30 "$build/build.log" >&2
      echo "FAIL build, see $build/build.log" >&2
      exit 2
    fi
    echo "$stamp" > "$build/stamp"
  fi
  run=(vvp -n "$binary")
else
  echo "FAIL unknown simulator $sim" >&2
  exit 2
fi
[ $build_only -eq 1 ] && exit 0

# RUN
if [ $# -lt 1 ]; then
  echo "FAIL no case given" >&2
  exit 2
fi
case_name=$1
shift
case_dir="$root/tests/cases/$case_name"
[ -d "$case_name" ] && case_dir=$(realpath "$case_name")
extra=()
phase=$(awk '$1 == "sclk_r_phase" {print $2}' "$case_dir/config.txt" 2>/dev/null)
if [ "${phase:-0}" = 1 ]; then
  if [ ${#phase1[@]} -eq 0 ]; then
    echo "FAIL the case needs sclk_r_phase 1, and $(basename "$filelist") gives no @phase1 line"
    exit 1
  fi
  extra+=("${phase1[@]}")
fi
[ $trace -eq 1 ] && extra+=("+trace=$build/$(basename "$case_dir").fst")

mkdir -p "$build_root/logs"
log=${TB_LOG:-$build_root/logs/$(basename "$case_dir")-$sim.log}
timeout "${TB_TIMEOUT:-3600}" "${run[@]}" "+case=$case_dir" "${extra[@]}" "$@" > "$log" 2>&1
code=$?
cat "$log"
verdict=$(grep -E '^(PASS|FAIL [0-9]+)$' "$log" | tail -1)
if [ $code -eq 124 ]; then
  echo "FAIL time-out after ${TB_TIMEOUT:-3600} s"
  exit 1
fi
if [ $code -eq 0 ] && [ "$verdict" = PASS ]; then
  exit 0
fi
[ -z "$verdict" ] && echo "FAIL the simulation ended without a verdict (exit code $code)"
exit 1
