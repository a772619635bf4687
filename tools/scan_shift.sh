#!/bin/bash
# usage: tools/scan_shift.sh NETLIST WORK_DIR [SEED]
set -euo pipefail
netlist=$1
work=$2
seed=${3:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

python3 tests/scan/trace_chains.py "$netlist" --plusargs "$work/chains.args" | tee "$work/chains.txt"

# The kit's cell models, without their timing
timeout 1800 poppy sim -nospecify --top scan_shift_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$netlist" tests/scan/scan_shift_tb.sv \
  -f "$work/chains.args" +seed=$seed > "$work/sim.log" 2>&1 || true
tail -12 "$work/sim.log"
grep -q '^scan shift passed' "$work/sim.log"
