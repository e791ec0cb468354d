#!/usr/bin/env bash
# Synthesizes ebr_512x36 alone as the image does and simulates the netlist on the DP16KD model.
set -euo pipefail
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}/ebr
MODEL=${DP16KD_MODEL:-sim/ecp5/DP16KD.v}
MAP=${BRAM_MAP:-$(yosys-config --datdir)/lattice/brams_map_16kd.v}
mkdir -p "$BUILD"

# TOOL MAPPING
# The wide pseudo-dual-port block must carry data bits 0 to 17 on DIA and DOA and 18 to 35 on DIB and DOB.
# The module is cut out first. grep -q in a pipe can stop awk early, and pipefail then
# takes the broken pipe for a missing pin.
awk '/module \$__PDPW16KD_/,/endmodule/' "$MAP" > "$BUILD/pdpw16kd_map.v"
for pin in 'DIA0(DI\[0\])' 'DIA17(DI\[17\])' 'DIB0(DI\[18\])' 'DIB17(DI\[35\])' \
           'DOA0(DO\[0\])' 'DOA17(DO\[17\])' 'DOB0(DO\[18\])' 'DOB17(DO\[35\])'; do
  if ! grep -q "\.$pin" "$BUILD/pdpw16kd_map.v"; then
    echo "FAIL $MAP does not map .$pin"
    exit 1
  fi
done

# SYNTHESIS
yosys -q -l "$BUILD/yosys.log" -p "read_slang rtl/buf/ebr_512x36.sv --top ebr_512x36; \
  synth_ecp5 -top ebr_512x36 -nowidelut; rename ebr_512x36 ebr_512x36_net; \
  select -assert-count 1 t:DP16KD; select -assert-none t:PDPW16KD; write_verilog -noattr $BUILD/ebr_net.v"
grep -q 'DATA_WIDTH_A(32.d36)' "$BUILD/ebr_net.v"

# SIMULATION
iverilog -g2012 -o "$BUILD/ebr_map.vvp" -s ebr_map_tb tests/ebr/ebr_map_tb.sv rtl/buf/ebr_512x36.sv \
  "$BUILD/ebr_net.v" "$MODEL"
vvp -n "$BUILD/ebr_map.vvp" | tee "$BUILD/ebr_map.log"
grep -q '^PASS ebr_map_tb' "$BUILD/ebr_map.log"
