#!/bin/sh
# Sequential miters of the RTL against the release 1.1.1 RTL, one job per unit and parameter set.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_proofs}
reference=$root/tests/cases/rtl_1_1_1
cell_model=$root/tb/models/sg13g2_slgcp_1.v
parallel=${RTL_PROOF_JOBS:-1}

# JOB
# $1 job, $2 folder of the new RTL, $3 job folder. The job's job.conf names the top, the RTL files
# read in both copies (clock_gate.sv always is), files of its own folder read in both copies, the
# parameters of the new copy's top, the engine and the mode.
write_job() {
  job=$1
  new=$2
  dir=$3
  top= files= both= parameters= engine= mode=prove depth=20 fault_file= fault_sed= fault_engine= fault_mode= fault_depth=
  . "$root/tests/rtl_proofs/$job/job.conf"
  # A faulty copy may name an engine of its own where the proof's engine cannot write its counterexample
  if [ "$4" = fault ] && [ -n "$fault_engine" ]; then
    engine=$fault_engine
    mode=${fault_mode:-bmc}
    depth=${fault_depth:-$depth}
  fi
  test -n "$top" -a -n "$files" -a -n "$engine" || { echo "$job: job.conf lacks top, files or engine"; exit 1; }
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in $both; do cp "$root/tests/rtl_proofs/$job/$file" "$dir/"; done
  cp "$root/tests/rtl_proofs/$job/miter.sv" "$dir/"
  {
    echo "read_slang $(for f in $files; do printf '%s ' "$reference/$f"; done)$reference/clock_gate.sv $cell_model $both --top $top"
    echo "hierarchy -top $top"
    echo "flatten"
    echo "rename $top ${top}_ref"
    echo "design -stash ref"
    echo "read_slang $(for f in $files; do printf '%s ' "$new/$f"; done)$new/clock_gate.sv $cell_model $both --top $top$(for p in $parameters; do printf ' -G %s' "$p"; done)"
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

# $1 job folder; prints the verdict, which is PASS only for DONE (PASS
run_job() {
  ( cd "$1" && timeout "${MITER_TIMEOUT:-3600}" sby -f check.sby > sby.log 2>&1 ) || true
  verdict=$(grep -o 'DONE ([A-Z]*' "$1/sby.log" | tail -n 1 | sed 's/DONE (//')
  echo "${verdict:-ERROR}"
}

# $1 job, $2 proof or fault. The job's lines go to its .txt file and its exit status to its .status
# file, which a job that stops early never writes.
one_job() {
  job=$1
  kind=$2
  mkdir -p "$build/$job"
  rm -f "$build/$job/$kind.txt" "$build/$job/$kind.status"
  status=0
  start=$(date +%s)
  if [ "$kind" = proof ]; then
    write_job "$job" "$root/rtl" "$build/$job/proof"
    verdict=$(run_job "$build/$job/proof")
    echo "$job: proof $verdict ($mode, $engine, $(bound)) in $(( $(date +%s) - start )) s"
    [ "$verdict" = PASS ] || { status=1; tail -n 20 "$build/$job/proof/sby.log"; }

  # A copy of the RTL with the job's stated fault must fail the same miter
  else
    fault_file= fault_sed=
    . "$root/tests/rtl_proofs/$job/job.conf"
    if [ -z "$fault_file" ]; then
      echo "$job: job.conf names no fault"
      status=1
    else
      rm -rf "$build/$job/fault_rtl"
      cp -r "$root/rtl" "$build/$job/fault_rtl"
      sed -i "$fault_sed" "$build/$job/fault_rtl/$fault_file"
      if cmp -s "$root/rtl/$fault_file" "$build/$job/fault_rtl/$fault_file"; then
        echo "$job: the fault's edit changed nothing in $fault_file"
        status=1
      else
        write_job "$job" "$build/$job/fault_rtl" "$build/$job/fault" fault
        verdict=$(run_job "$build/$job/fault")
        echo "$job: faulty copy $verdict ($mode, $engine, $(bound); must be FAIL) in $(( $(date +%s) - start )) s"
        [ "$verdict" = FAIL ] || status=1
      fi
    fi
  fi > "$build/$job/$kind.txt"
  echo $status > "$build/$job/$kind.status"
}

if [ "$1" = --job ]; then
  one_job "$2" "$3"
  exit 0
fi

# JOBS
# Every proof and every faulty copy is a job of its own, RTL_PROOF_JOBS of them at a time
jobs=${*:-$(cd "$root/tests/rtl_proofs" && ls -d */ | tr -d /)}
status=0
mkdir -p "$build"
for job in $jobs; do
  test -f "$root/tests/rtl_proofs/$job/job.conf" || { echo "$job: no job.conf" >&2; status=1; continue; }
  rm -f "$build/$job/proof.status" "$build/$job/fault.status"
  echo "$job proof"
  echo "$job fault"
done > "$build/jobs.txt"
xargs -P "$parallel" -L 1 sh "$0" --job < "$build/jobs.txt" || true

for job in $jobs; do
  test -f "$root/tests/rtl_proofs/$job/job.conf" || continue
  for kind in proof fault; do
    cat "$build/$job/$kind.txt" 2> /dev/null || true
    if [ ! -f "$build/$job/$kind.status" ]; then
      echo "$job: the $kind job stopped before its answer"
      status=1
    elif [ "$(cat "$build/$job/$kind.status")" != 0 ]; then
      status=1
    fi
  done
done

# Every unit that differs from release 1.1.1 needs a job. A job may also cover a file that only sets
# its top's parameters, and does so for that file's content alone, named by its hash.
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  cmp -s "$file" "$reference/$name" && continue
  grep -qsx "top=${name%.sv}" "$root"/tests/rtl_proofs/*/job.conf && continue
  hash=$(sha256sum < "$file" | cut -c 1-64)
  grep -qs "^covered=.*$name=$hash" "$root"/tests/rtl_proofs/*/job.conf && continue
  echo "$name: differs from release 1.1.1 and no job proves it"
  status=1
done
exit $status
