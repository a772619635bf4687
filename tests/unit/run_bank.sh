#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
seed=${SEED:-1}
rtl=$root/rtl
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
banks=${*:-"0 9"}

# FAULTY COPIES
# With FAULT set, the bench runs on a copy of the RTL with that one edit and passes only if the named
# case fails. read_gate_grant: the read register's gate takes the grant itself. merge_link_late: the
# merge unit's link takes the grant one edge late, as a gate on the registered grant would.
fault_case=
case ${FAULT:-} in
  "") ;;
  read_gate_grant)
    fault_file=bank_ctrl.sv
    fault_sed='s/\.enable     (read_issued || !rst_n)/.enable     (sram_read || !rst_n)/'
    fault_case="merge with next word queued" ;;
  merge_link_late)
    fault_file=merge_unit.sv
    fault_sed='/^            link_b <= start_link_b;$/d; s/^          stage <= DUE;$/          stage  <= DUE;\n          link_b <= start_link_b;/'
    fault_case="merge with next word queued" ;;
  *)
    echo "unknown fault $FAULT" >&2
    exit 1 ;;
esac
if [ -n "$fault_case" ]; then
  build=$build/fault_$FAULT
  rm -rf "$build"
  mkdir -p "$build"
  cp -r "$rtl" "$build/rtl"
  rtl=$build/rtl
  error_limit=100000
  sed -i "$fault_sed" "$rtl/$fault_file"
  if cmp -s "$root/rtl/$fault_file" "$rtl/$fault_file"; then
    echo "$FAULT: the edit changed nothing in $fault_file" >&2
    exit 1
  fi
fi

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
  "$build/$name/$name" +verilator+seed+"$seed" +verilator+error+limit+${error_limit:-100} > "$build/$name.log" 2>&1 || status=$?
  if [ -n "$fault_case" ]; then
    grep "^case" "$build/$name.log"
    if grep -q "^case $fault_case *FAIL" "$build/$name.log"; then
      echo "$name: $FAULT fails case $fault_case, as it must"
      continue
    fi
    echo "$name: $FAULT passes case $fault_case" >&2
    exit 1
  fi
  cat "$build/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^bank_ctrl_tb: PASS" "$build/$name.log"; then
    echo "$name: failed" >&2
    exit 1
  fi
done
