#!/bin/sh
# The metal revision's reset checks against the change's RTL, whose CTRL.GUARD resets to 0. The top
# testbench's test=guard_resets must pass on the metal revision's RTL and fail in each of its cases on the
# change's, and the register file's unit bench must fail on the change's register file where it reads
# CTRL.GUARD after a reset. make metal-src and make eco-src prepare both copies.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
metal=$root/build/eco/metal/src
change=$root/build/eco/src
build=${BUILD_DIR:-$root/build/metal_resets}
# Each case of test=guard_resets with the number of its checks that read the reset value: the reads of CTRL
# and STATUS; ten banks' probes and STATUS; CTRL, STATUS at the next row 0 request and a probe; STATUS twice
cases="2 both resets: CTRL and STATUS read in the first cycle
11 both resets: every bank's guard from a row 0 request in the first cycle
3 register reset alone: CTRL at once, the copies at the next row 0 request
2 core reset alone after a register reset: the copies at once"

for folder in "$metal" "$change"; do
  [ -f "$folder/rtl/axi_regs.sv" ] || { echo "no sources in $folder (make metal-src eco-src)" >&2; exit 1; }
done
if cmp -s "$metal/rtl/axi_regs.sv" "$change/rtl/axi_regs.sv"; then
  echo "the two revisions' register files are equal" >&2
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"

# TOP TESTBENCH
# $1 names the revision whose RTL the metal revision's testbench runs on
top_bench() {
  dir=$build/$1
  rtl=$metal/rtl
  [ "$1" = change ] && rtl=$change/rtl
  mkdir -p "$dir"
  sources=""
  for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/eco/metal/design.json"); do
    sources="$sources $rtl/$(basename "$file")"
  done
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module dsib_tb -Mdir "$dir/obj" -o bench -I"$metal/tb" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $sources "$metal/tb/models/sg13g2_slgcp_1.v" "$metal/tb/dsib_tb_pkg.sv" "$metal/tb/dsib_tb.sv" \
    > "$dir/build.log" 2>&1 || { cat "$dir/build.log" >&2; exit 1; }
  (cd "$root" && "$dir/obj/bench" +verilator+seed+1 +test=guard_resets +period_ns=10.0) > "$dir/run.log" 2>&1 || true
}

top_bench metal
if ! grep -q "^BENCH PASS" "$build/metal/run.log" || grep -q "^ERROR" "$build/metal/run.log"; then
  grep -m 5 "^ERROR" "$build/metal/run.log" >&2 || true
  echo "metal revision: test=guard_resets fails on its own RTL" >&2
  exit 1
fi
echo "metal revision: test=guard_resets passes"

top_bench change
if grep -q "^BENCH PASS" "$build/change/run.log"; then
  echo "change's RTL: test=guard_resets passes" >&2
  exit 1
fi
echo "$cases" | while IFS= read -r line; do
  checks=${line%% *}
  name=${line#* }
  awk -v want="case $name" '$0 == want {inside = 1; next} /^case / {inside = 0} inside && /^ERROR/' \
    "$build/change/run.log" > "$build/change/case.log"
  found=$(grep -c . "$build/change/case.log" || true)
  if [ "$found" -lt "$checks" ]; then
    cat "$build/change/case.log" >&2
    echo "change's RTL: $found errors in case '$name', where $checks checks read the reset value" >&2
    exit 1
  fi
  echo "change's RTL: case '$name' fails $found times:"
  sed 's/^/  /' "$build/change/case.log"
done

# the guard's last row in every bank: rows 2, 9, ..., 65 are in banks 2, 9, 6, 3, 0, 7, 4, 1, 8 and 5
for row in 2 9 16 23 30 37 44 51 58 65; do
  grep -q "^ERROR.*link B took all its whole words to row $row by" "$build/change/run.log" || {
    echo "change's RTL: the probe of row $row, in bank $((row % 10)), did not fail" >&2
    exit 1
  }
done
echo "change's RTL: the probes of the guard's last row fail in all ten banks"

# REGISTER FILE UNIT BENCH
# The metal revision's copy of the bench and its script, with the change's register file in place
unit=$build/unit
mkdir -p "$unit"
cp -r "$metal/rtl" "$metal/tb" "$unit/"
mkdir -p "$unit/tests"
cp -r "$metal/tests/unit" "$unit/tests/"
cp "$change/rtl/axi_regs.sv" "$unit/rtl/axi_regs.sv"
if BUILD_DIR=$unit/build sh "$unit/tests/unit/run_scan_regs.sh" axi_regs_tb > "$unit/run.log" 2>&1; then
  echo "change's register file: the metal revision's unit bench passes" >&2
  exit 1
fi
for message in "cfg_guard 00, expected 01" "case A: cfg_prio 1, cfg_guard 0 after the register reset alone" \
    "read of CTRL in the first cycle after reset gave 00000001"; do
  grep -q "$message" "$unit/run.log" || {
    grep -m 5 "^ERROR" "$unit/run.log" >&2
    echo "change's register file: the unit bench did not report '$message'" >&2
    exit 1
  }
  echo "change's register file: the unit bench reports '$message'"
done
