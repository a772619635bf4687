#!/bin/bash
# run_faults.sh RUNNER OUT_DIR: each damaged copy must fail a random-start run by the testbench's verdict.
set -euo pipefail
cd "$(dirname "$0")/../.."

runner=$1
out=$2
faults=${FAULT:-"blank_no_reset response_no_reset"}

# $1 is the copy's RTL folder, $2 the register whose reset is taken out
make_copy() {
  case $2 in
    blank_no_reset)
      file=$1/scan_out.sv
      register=blank
      ;;
    response_no_reset)
      file=$1/axi_regs.sv
      register=b_pending
      ;;
    *)
      echo "unknown fault $2" >&2
      exit 2
      ;;
  esac
  REGISTER=$register perl -0pi -e \
    's/    if \(!rst_n\) begin\n      $ENV{REGISTER} <= [^\n]*\n(      \w+ <= [^\n]*\n)*    end else if/    if/' "$file"
  REGISTER=$register perl -0ne 'exit(/if \(!rst_n\) begin\n      $ENV{REGISTER} </ ? 1 : 0)' "$file"
}

status=0
for fault in $faults; do
  copy=$out/$fault
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  make_copy "$copy/rtl" "$fault" || { echo "$fault: RTL edit failed"; exit 1; }
  if "$runner" design.json "$copy/runs" "$copy/rtl" > "$copy/runs.log" 2>&1; then
    echo "$fault: every random-start run passed (must fail)"
    status=1
  elif grep -q '^BENCH FAIL' "$copy"/runs/*.log; then
    echo "$fault: FAILED as it must, in $(grep -c '^FAIL' "$copy/runs/results.txt") of $(wc -l < "$copy/runs/jobs.txt") runs"
    grep -m 2 '^FAIL' "$copy/runs/results.txt"
  else
    echo "$fault: failed without a testbench verdict"
    tail -n 5 "$copy/runs.log"
    status=1
  fi
done

exit $status
