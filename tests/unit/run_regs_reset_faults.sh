#!/bin/sh
# Reset cases of the register file's bench against copies of the RTL with CTRL put behind a gate.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=${SOURCE_ROOT:-$root}
build=${BUILD_DIR:-$root/build/unit}/regs_reset_faults
seed=${SEED:-1}

# $1 variant, $2 the gate's term besides the CTRL write. good opens on the
# register reset and must pass; no_reset ignores every reset and must fail
# case A; core_reset opens on the core reset and must fail case B.
run_variant() {
  variant=$1
  dir=$build/$variant
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_root/rtl" "$dir/rtl"
  cp "$source_root/tests/unit/axi_regs_tb.sv" "$dir/"

  GATE_TERM=$2 perl -0pi -e '
    s/  always_ff \@\(posedge axi_clk\) begin\n(    if \(!rst_n\) begin\n      cfg_prio <= 1.b1;\n.*?)    end else if \((write_fire[^\n]*)\) begin\n/  logic ctrl_clk;\n\n  clock_gate u_ctrl_gate (\n    .clk        (axi_clk),\n    .enable     (($2) || $ENV{GATE_TERM}),\n    .test_enable(scan_en),\n    .gclk       (ctrl_clk)\n  );\n\n  always_ff \@(posedge ctrl_clk) begin\n$1    end else begin\n/s
  ' "$dir/rtl/axi_regs.sv"
  if [ "$variant" = core_reset ]; then
    perl -0pi -e 's/(  input  logic +rst_n,\n)/$1  input  logic                       core_rst_n,\n/' "$dir/rtl/axi_regs.sv"
    perl -0pi -e 's/(    \.rst_n +\(regs_rst_n\),\n)/$1    .core_rst_n    (core_rst_n),\n/' "$dir/axi_regs_tb.sv"
    grep -q '(core_rst_n)' "$dir/axi_regs_tb.sv" || { echo "$variant: bench edit failed"; exit 1; }
  fi
  grep -q 'u_ctrl_gate' "$dir/rtl/axi_regs.sv" || { echo "$variant: RTL edit failed"; exit 1; }

  rtl=$dir/rtl
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module axi_regs_tb -Mdir "$dir/obj" -o axi_regs_tb \
    "$rtl/dsib_pkg.sv" "$rtl/clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$rtl/reset_sync.sv" \
    "$rtl/event_counters.sv" "$rtl/axi_regs.sv" "$rtl/scan_out.sv" "$dir/axi_regs_tb.sv" > "$dir/build.log" 2>&1 || {
      cat "$dir/build.log"
      exit 1
    }
  "$dir/obj/axi_regs_tb" +verilator+seed+"$seed" > "$dir/run.log" 2>&1 || true
}

status=0

run_variant good '!rst_n'
if grep -q '^axi_regs_tb PASSED' "$build/good/run.log"; then
  echo "CTRL gated on the register reset: PASSED"
else
  echo "CTRL gated on the register reset: FAILED (must pass)"
  grep ERROR "$build/good/run.log" | head -n 5
  status=1
fi

run_variant no_reset "1'b0"
if grep -q 'ERROR.*case A:' "$build/no_reset/run.log" && ! grep -q '^axi_regs_tb PASSED' "$build/no_reset/run.log"; then
  echo "CTRL gate without a reset: case A FAILED as it must"
  grep 'case A:' "$build/no_reset/run.log" | head -n 2
else
  echo "CTRL gate without a reset: case A did not fail"
  status=1
fi

run_variant core_reset '!core_rst_n'
if grep -q 'ERROR.*case B:' "$build/core_reset/run.log" && ! grep -q '^axi_regs_tb PASSED' "$build/core_reset/run.log"; then
  echo "CTRL gate on the core reset: case B FAILED as it must"
  grep 'case B:' "$build/core_reset/run.log" | head -n 2
else
  echo "CTRL gate on the core reset: case B did not fail"
  status=1
fi

exit $status
