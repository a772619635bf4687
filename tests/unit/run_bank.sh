#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
seed=${SEED:-1}
rtl=$root/rtl
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
banks=${*:-"0 9"}

sources="$rtl/dsib_pkg.sv $rtl/clock_gate.sv $rtl/sram_2048x64.sv $rtl/write_queue.sv \
  $rtl/tear_guard.sv $rtl/merge_unit.sv $rtl/bank_arbiter.sv $rtl/bank_ctrl.sv \
  $root/tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p "$build"
for bank in $banks; do
  name=bank_ctrl_tb_$bank
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -GBANK="$bank" --top-module bank_ctrl_tb -Mdir "$build/$name" -o "$name" \
    $sources "$root/tests/unit/bank_ctrl_tb.sv" > "$build/$name.build.log" 2>&1 || {
      cat "$build/$name.build.log" >&2
      exit 1
    }
  status=0
  "$build/$name/$name" +verilator+seed+"$seed" +verilator+error+limit+100 > "$build/$name.log" 2>&1 || status=$?
  cat "$build/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^bank_ctrl_tb: PASS" "$build/$name.log"; then
    echo "$name: failed" >&2
    exit 1
  fi
done
