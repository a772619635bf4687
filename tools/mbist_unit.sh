#!/bin/bash
# mbist_unit.sh: the self-test's unit bench; FAULT=compare runs it on a copy with one compare bit dropped
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-build/compact/src/rtl}
out=${BUILD_DIR:-build/mbist_unit}
seed=${SEED:-1}
models=$rtl/../tb/models

for file in "$rtl/dsib_pkg.sv" "$rtl/clock_gate.sv" "$rtl/mbist_ctrl.sv" "$rtl/mbist_bank.sv" \
  "$models/sg13g2_slgcp_1.v"; do
  test -f "$file" || { echo "mbist-unit: $file is missing"; exit 1; }
done

# FAULTY COPY
# Bit 17 of the compare is dropped. No injected fault fails on bit 17, so only the FLIP count can see
# it, as 320 reads fewer on every flipped bank.
case ${FAULT:-} in
  "") bank=$rtl/mbist_bank.sv ;;
  compare)
    out=$out/fault_compare
    mkdir -p "$out"
    bank=$out/mbist_bank.sv
    sed 's/(rd_data != expected)/(((rd_data ^ expected) \& ~(DATA_W'"'"'(1) << 17)) != '"'"'0)/' \
      "$rtl/mbist_bank.sv" > "$bank"
    if cmp -s "$rtl/mbist_bank.sv" "$bank"; then
      echo "mbist-unit: the compare edit changed nothing in mbist_bank.sv"
      exit 1
    fi ;;
  *) echo "mbist-unit: unknown fault $FAULT"; exit 1 ;;
esac

mkdir -p "$out"
log=$out/mbist_unit.log
{
  realpath "$rtl/dsib_pkg.sv" "$rtl/clock_gate.sv" "$models/sg13g2_slgcp_1.v" "$rtl/mbist_ctrl.sv" "$bank"
  realpath compact/tests/mbist_sram_model.sv compact/tests/mbist_unit_tb.sv
} > "$out/files.f"

status=0
SECONDS=0
timeout 300 poppy sim -f "$out/files.f" --top mbist_unit_tb --timescale 1ns/1ps --seed "$seed" --threads 2 --build-threads 2 \
  > "$log" 2>&1 || status=$?
echo "mbist-unit: simulator exit $status after $SECONDS s, log $log"
last=$(tail -n 1 "$log")

if [ -n "${FAULT:-}" ]; then
  grep -m 5 "FLIP count" "$log" || true
  if [ "$last" != "BENCH PASS" ] && grep -q "FLIP count of bank [0-9] is 20160," "$log"; then
    echo "mbist-unit: FAULT=$FAULT fails the FLIP count, as it must"
    exit 0
  fi
  echo "mbist-unit: FAULT=$FAULT was not caught by the FLIP count"
  exit 1
fi

grep -v "^  bank" "$log" | tail -n 30
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "mbist-unit: FAIL"
  exit 1
fi
echo "mbist-unit: PASS"
