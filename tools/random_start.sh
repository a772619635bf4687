#!/bin/bash
# random_start.sh DESIGN_JSON OUT_DIR [RTL_DIR], with RANDOM_START_SEEDS and RANDOM_START_RUNS set
set -euo pipefail
cd "$(dirname "$0")/.."

design_json=$1
out=$2
rtl_dir=${3:-}
seeds=${RANDOM_START_SEEDS:?}
runs=${RANDOM_START_RUNS:?}
jobs=${RANDOM_START_JOBS:-2}
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

rm -rf "$out"
mkdir -p "$out"

# FILE LISTS
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json")
mapfile -t include < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design_json")
# a damaged copy replaces the folder of every design file
if [ -n "$rtl_dir" ]; then
  for index in "${!design[@]}"; do
    design[$index]=$rtl_dir/$(basename "${design[$index]}")
  done
fi
for file in "${design[@]}" "${bench[@]}"; do
  test -f "$file" || { echo "random-start: $file is missing"; exit 1; }
done

{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  realpath "${design[@]}"
} > "$out/design.f"
{
  cat "$out/design.f"
  realpath "${bench[@]}"
  for folder in "${include[@]}"; do
    echo "+incdir+$(realpath "$folder")"
  done
} > "$out/bench.f"
{
  cat "$out/design.f"
  realpath tb/models/sg13g2_slgcp_1.v tests/random_start/probe_tb.sv
} > "$out/probe.f"

# RANDOM VALUES SEEN
# Every register and memory of dsib starts from the seed's values. Two seeds must give different outputs
# before the first reset and different pixels from a row that nothing wrote.
for seed in 1 2; do
  timeout 300 poppy sim -f "$out/probe.f" --top probe_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
    --two-state=random:$seed --two-state-module dsib > "$out/probe_$seed.log" 2>&1 \
    || { tail -n 20 "$out/probe_$seed.log"; echo "random-start: the probe failed"; exit 1; }
  grep -h '^PROBE' "$out/probe_$seed.log" | sed "s/^/seed $seed: /"
done
for line in 'before reset' 'row 0'; do
  first=$(grep "^PROBE $line" "$out/probe_1.log" || true)
  second=$(grep "^PROBE $line" "$out/probe_2.log" || true)
  if [ -z "$first" ] || [ "$first" = "$second" ] || grep -q 'unknown 1' <<< "$first$second"; then
    echo "random-start: the probe's line '$line' does not differ between seeds"
    exit 1
  fi
done

# RUNS
# One line a job: seed, then the run's plusargs
for run in $runs; do
  for seed in $seeds; do
    echo "$seed +${run//,/ +}"
  done
done > "$out/jobs.txt"

run_job() {
  seed=$1
  shift
  name=$(echo "$seed $*" | tr -c 'a-zA-Z0-9\n' '_')
  status=0
  timeout 600 poppy sim -f "$out/bench.f" --top dsib_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
    --two-state=random:$seed --two-state-module dsib "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$out/$name.log"; then
    echo "PASS random:$seed $*"
  else
    echo "FAIL random:$seed $* (exit $status, $out/$name.log)"
    grep -m 3 ERROR "$out/$name.log" || true
  fi
}
export -f run_job
export out

xargs -P "$jobs" -L 1 bash -c 'run_job "$@"' job < "$out/jobs.txt" | tee "$out/results.txt"
total=$(wc -l < "$out/jobs.txt")
passed=$(grep -c '^PASS' "$out/results.txt" || true)
echo "random-start: $passed of $total runs passed"
test "$passed" -eq "$total"
