#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
seed=${SEED:-1}
rtl=$root/rtl
benches=${*:-"link_rx_tb window_gen_tb"}

mkdir -p "$build"
for bench in $benches; do
  case $bench in
    link_rx_tb)
      sources="$rtl/dsib_pkg.sv $rtl/clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v $rtl/header_ecc.sv $rtl/crc16.sv $rtl/packet_parser.sv $rtl/dcs_decoder.sv $rtl/link_rx.sv"
      ;;
    window_gen_tb)
      sources="$rtl/dsib_pkg.sv $rtl/clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v $rtl/word_packer.sv $rtl/window_gen.sv"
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
  status=0
  "$build/$bench/$bench" +verilator+seed+"$seed" > "$build/$bench.log" 2>&1 || status=$?
  cat "$build/$bench.log"
  if [ $status -ne 0 ] || ! grep -q "^$bench: PASS" "$build/$bench.log"; then
    echo "$bench: failed" >&2
    exit 1
  fi
done
