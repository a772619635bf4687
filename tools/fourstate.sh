#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# design files given as arguments replace those of design.json, to try the check on a damaged copy
if [ $# -gt 0 ]; then
  design=("$@")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  [ -f tb/models/sg13g2_slgcp_1.v ] && echo tb/models/sg13g2_slgcp_1.v
  printf '%s\n' "${design[@]}"
  echo tb/dsib_tb_pkg.sv
  echo tests/fourstate/fourstate_tb.sv
} > "$out/files.f"

# Registers start unknown, which is the point of the check.
status=0
timeout 600 poppy sim -f "$out/files.f" --top fourstate_tb --timescale 1ns/1ps --seed 1 \
  > "$out/fourstate.log" 2>&1 || status=$?
tail -n 20 "$out/fourstate.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$out/fourstate.log"; then
  echo "fourstate: FAIL (see $out/fourstate.log)"
  exit 1
fi
echo "fourstate: PASS"
