#!/bin/sh
# Sequential miters of the gated RTL against the release 1.0.1 RTL, one unit each.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gating}
reference=$root/tests/cases/rtl_1_0_1
cell_model=$root/tb/models/sg13g2_slgcp_1.v
jobs=${GATING_PROOF_JOBS:-1}

# JOB
# $1 unit, $2 folder of the new RTL, $3 job folder. The unit's job.conf names the top, the RTL files
# read in both copies, files of its own folder read in both copies, the engine and the mode. The gate
# cell's model is read in both copies, because the 1.0.1 write queue already has gates.
write_job() {
  unit=$1
  new=$2
  dir=$3
  top= files= both= engine= mode=prove depth=20 fault_file= fault_sed= fault_engine= fault_mode= fault_depth=
  . "$root/tests/gating/$unit/job.conf"
  # A faulty copy may name an engine of its own where the proof's engine cannot write its counterexample
  if [ "$4" = fault ] && [ -n "$fault_engine" ]; then
    engine=$fault_engine
    mode=${fault_mode:-bmc}
    depth=${fault_depth:-$depth}
  fi
  test -n "$top" -a -n "$files" -a -n "$engine" || { echo "$unit: job.conf lacks top, files or engine"; exit 1; }
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in $both; do cp "$root/tests/gating/$unit/$file" "$dir/"; done
  cp "$root/tests/gating/$unit/miter.sv" "$dir/"
  {
    echo "read_slang $(for f in $files; do printf '%s ' "$reference/$f"; done)$cell_model $both --top $top"
    echo "hierarchy -top $top"
    echo "flatten"
    echo "rename $top ${top}_ref"
    echo "design -stash ref"
    echo "read_slang $(for f in $files; do printf '%s ' "$new/$f"; done)$new/clock_gate.sv $cell_model $both --top $top"
    echo "hierarchy -top $top"
    echo "flatten"
    echo "rename $top ${top}_new"
    echo "design -stash new"
    echo "design -copy-from ref -as ${top}_ref ${top}_ref"
    echo "design -copy-from new -as ${top}_new ${top}_new"
    echo "read_verilog -formal -sv miter.sv"
    echo "hierarchy -top ${top}_miter"
    echo "prep -top ${top}_miter"
    echo "setundef -init -zero"
  } > "$dir/check.ys"
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "script check.ys"
    echo
    echo "[files]"
    echo "check.ys"
    echo "miter.sv"
    for file in $both; do echo "$file"; done
  } > "$dir/check.sby"
}

# PDR proves without a bound; induction and BMC go to the job's depth
bound() {
  case "$mode $engine" in
    "prove abc"*) echo "unbounded" ;;
    *) echo "depth $depth" ;;
  esac
}

# $1 job folder; prints the verdict line and returns 0 only for DONE (PASS
run_job() {
  ( cd "$1" && timeout "${MITER_TIMEOUT:-3600}" sby -f check.sby > sby.log 2>&1 ) || true
  verdict=$(grep -o 'DONE ([A-Z]*' "$1/sby.log" | tail -n 1 | sed 's/DONE (//')
  echo "${verdict:-ERROR}"
}

# $1 unit, $2 proof or fault. The job's lines go to its .txt file and its exit status to its .status
# file, which a job that stops early never writes.
unit_job() {
  unit=$1
  kind=$2
  mkdir -p "$build/$unit"
  rm -f "$build/$unit/$kind.txt" "$build/$unit/$kind.status"
  status=0
  start=$(date +%s)
  if [ "$kind" = proof ]; then
    write_job "$unit" "$root/rtl" "$build/$unit/proof"
    verdict=$(run_job "$build/$unit/proof")
    echo "$unit: proof $verdict ($mode, $engine, $(bound)) in $(( $(date +%s) - start )) s"
    [ "$verdict" = PASS ] || { status=1; tail -n 20 "$build/$unit/proof/sby.log"; }

  # A copy of the gated RTL with the unit's stated fault must fail the same miter
  else
    fault_file= fault_sed=
    . "$root/tests/gating/$unit/job.conf"
    if [ -z "$fault_file" ]; then
      echo "$unit: job.conf names no fault"
      status=1
    else
      rm -rf "$build/$unit/fault_rtl"
      cp -r "$root/rtl" "$build/$unit/fault_rtl"
      sed -i "$fault_sed" "$build/$unit/fault_rtl/$fault_file"
      if cmp -s "$root/rtl/$fault_file" "$build/$unit/fault_rtl/$fault_file"; then
        echo "$unit: the fault's edit changed nothing in $fault_file"
        status=1
      else
        write_job "$unit" "$build/$unit/fault_rtl" "$build/$unit/fault" fault
        verdict=$(run_job "$build/$unit/fault")
        echo "$unit: faulty copy $verdict ($mode, $engine, $(bound); must be FAIL) in $(( $(date +%s) - start )) s"
        [ "$verdict" = FAIL ] || status=1
      fi
    fi
  fi > "$build/$unit/$kind.txt"
  echo $status > "$build/$unit/$kind.status"
}

if [ "$1" = --job ]; then
  unit_job "$2" "$3"
  exit 0
fi

# JOBS
# Every proof and every faulty copy is a job of its own
# The window generator's proof takes longest, so its jobs go first when every unit runs
units=${*:-$(cd "$root/tests/gating" && { ls -d window_gen/; ls -d */ | grep -vx window_gen/; } | tr -d /)}
status=0
mkdir -p "$build"
for unit in $units; do
  test -f "$root/tests/gating/$unit/job.conf" || { echo "$unit: no job.conf" >&2; status=1; continue; }
  rm -f "$build/$unit/proof.status" "$build/$unit/fault.status"
  echo "$unit proof"
  echo "$unit fault"
done > "$build/jobs.txt"
xargs -P "$jobs" -L 1 sh "$0" --job < "$build/jobs.txt" || true

for unit in $units; do
  test -f "$root/tests/gating/$unit/job.conf" || continue
  for kind in proof fault; do
    cat "$build/$unit/$kind.txt" 2> /dev/null || true
    if [ ! -f "$build/$unit/$kind.status" ]; then
      echo "$unit: the $kind job stopped before its answer"
      status=1
    elif [ "$(cat "$build/$unit/$kind.status")" != 0 ]; then
      status=1
    fi
  done
done
exit $status
