#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/array/faults
status=0

plant() {
  name=$1 file=$2 expr=$3 bench=$4
  dir=$work/$name
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  cp "$root"/rtl/array/*.sv "$dir/rtl/"
  sed -i "$expr" "$dir/rtl/$file"
  if cmp -s "$root/rtl/array/$file" "$dir/rtl/$file"; then
    echo "$name: fault did not apply"
    status=1
    return
  fi
  rtl="$root/rtl/pkg/dl_pkg.sv $dir/rtl/*.sv $root/sim/ecp5/MULT18X18D.v"
  if [ "$bench" = sim ]; then
    verilator --binary --timing -j 2 --unroll-count 4 --timescale 1ns/1ps -Wno-fatal -Wno-PINMISSING \
      -Wno-WIDTH -Wno-UNUSED --top-module precode_tb -Mdir "$dir/obj" $rtl "$here/precode_tb.sv" \
      -o Vprecode_tb > "$dir/build.log" 2>&1 || { echo "$name: build failed"; status=1; return; }
    run="$dir/obj/Vprecode_tb"
  else
    iverilog -g2012 -o "$dir/x.vvp" -s precode_x_tb $rtl "$here/precode_x_tb.sv" > "$dir/build.log" 2>&1 ||
      { echo "$name: build failed"; status=1; return; }
    run="vvp -n $dir/x.vvp"
  fi
  if $run > "$dir/run.log" 2>&1; then
    echo "$name: NOT DETECTED"
    status=1
  else
    echo "$name: detected, $(grep -m1 -E 'ERROR|FAIL' "$dir/run.log")"
  fi
}

# FAULTS
# Each line plants one fault in a copy of the RTL, and the named testbench must fail.
plant rounding   scale_sat.sv   's/(shift_in - 5.d1)/(shift_in)/'                         sim
plant exponent   compressor.sv  's/7.b0000001: exponent <= 3.d1/7'"'"'b0000001: exponent <= 3'"'"'d0/' sim
plant tag_check  precode.sv     's/lane\[8:5\] == current.sym\[7:4\] \&\&/1'"'"'b1 \&\&/'     sim
plant carrier    precode.sv     's/ \&\& group_prbs\[j\];/;/'                            sim
plant room       precode.sv     's/= at_commit \&\& room_all;/= at_commit;/;s/= at_commit \&\& !room_all;/= 1'"'"'b0;/' sim
plant reset      precode.sv     "s/if (!rst_n) rd_en <= 1'b0;/if (!rst_n) rd_en <= 1'bx;/"  xcheck
exit $status
