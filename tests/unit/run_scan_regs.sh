#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
seed=${SEED:-1}
rtl=$root/rtl
benches=${*:-"scan_out_tb axi_regs_tb"}

mkdir -p "$build"
for bench in $benches; do
  case $bench in
    scan_out_tb)
      sources="$rtl/dsib_pkg.sv $rtl/clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v $rtl/scan_out.sv"
      ;;
    axi_regs_tb)
      sources="$rtl/dsib_pkg.sv $rtl/clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v $rtl/reset_sync.sv $rtl/event_counters.sv $rtl/axi_regs.sv $rtl/scan_out.sv"
      ;;
    *)
      echo "unknown bench $bench" >&2
      exit 2
      ;;
  esac
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    $sources "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 || {
      cat "$build/$bench.build.log" >&2
      exit 1
    }
  "$build/$bench/$bench" +verilator+seed+"$seed" > "$build/$bench.log" 2>&1 || {
      cat "$build/$bench.log" >&2
      exit 1
    }
  cat "$build/$bench.log"
  grep -q "^$bench PASSED" "$build/$bench.log"
done
