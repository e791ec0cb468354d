#!/bin/bash
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="$root/rtl/pkg/dl_pkg.sv $root/rtl/link/link_pkg.sv $root/rtl/common/reset_sync.sv \
     $root/rtl/common/cdc_sync.sv $root/rtl/common/cdc_handshake.sv $root/rtl/common/cdc_fifo.sv \
     $root/rtl/link/symbol_timing.sv $root/rtl/link/time_copy.sv $root/rtl/link/link_framer.sv"

# The time copy is timed as the right framers use it, with the carrier and the start gate
for top in symbol_timing time_copy link_framer; do
  params=""
  [ "$top" = time_copy ] && params="-G FRAMERS=1"
  yosys -q -l "$out/$top.synth.log" \
    -p "read_slang $rtl --top $top $params; synth_ecp5 -top $top -json $out/$top.json; stat"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 164 \
    --threads 2 --seed 1 --json "$out/$top.json" --report "$out/$top.report.json" \
    -l "$out/$top.pnr.log"
  grep -E "Max frequency for clock" "$out/$top.pnr.log" | tail -n 3
done
