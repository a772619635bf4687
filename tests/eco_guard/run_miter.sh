#!/bin/sh
# Sequential miter of the change's guard broadcast against the change of release 1.1.1, with faulty copies.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/guard_proof}
reference=$root/tests/cases/rtl_1_1_1_eco
new=${NEW_RTL:-$root/build/eco/src/rtl}
cell_model=$root/tb/models/sg13g2_slgcp_1.v
macro_model=$root/tests/gating/bank_ctrl/sram_macro.sv
files=$(cd "$root" && python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("design.json"))["files"]))')

test -n "$files" || { echo "guard-proof: design.json lists no RTL files"; exit 1; }
for file in $files; do
  test -f "$reference/$file" || { echo "guard-proof: $reference/$file is missing (make reference-eco-rtl)"; exit 1; }
  test -f "$new/$file" || { echo "guard-proof: $new/$file is missing (make eco-src)"; exit 1; }
done

# CHANGED LINES
# The argument that composes the proof needs the two patches to change the same lines in every file but
# dsib.sv, where only the bank copies differ
changed_lines() {
  awk -v skip="$2" '
    /^diff / { file = $NF; sub(/^b\//, "", file); next }
    /^(---|\+\+\+) / { next }
    /^[-+]/ && file != skip { print file ": " $0 }
  ' "$1"
}
mkdir -p "$build"
changed_lines "$reference/rtl.patch" rtl/dsib.sv > "$build/lines_reference.txt"
changed_lines "$root/eco/rtl.patch" rtl/dsib.sv > "$build/lines_new.txt"
test -s "$build/lines_new.txt" || { echo "guard-proof: no changed lines read from eco/rtl.patch"; exit 1; }
if ! cmp -s "$build/lines_reference.txt" "$build/lines_new.txt"; then
  diff "$build/lines_reference.txt" "$build/lines_new.txt" | head -n 20
  echo "guard-proof: the change edits files other than dsib.sv unlike release 1.1.1"
  exit 1
fi

# CUT
# $1 RTL folder, $2 module name, $3 output. The whole top is read, and the synchronized core reset, the
# register file's cfg_prio and cfg_guard, the banks' read data and each compare's head rows become free
# inputs. Only the cone of the compared signals stays, and a signal in it left without a driver fails.
cut_design() {
  {
    echo "read_slang $(for f in $files; do printf '%s ' "$1/$f"; done)$cell_model $macro_model --top dsib"
    echo "hierarchy -top dsib"
    echo "flatten"
    echo "cd dsib"
    echo "delete -port w:*"
    echo "expose -input w:clk w:scan_en w:pix_line_req w:pix_ready"
    echo "expose -input w:core_rst_n w:cfg_prio w:cfg_guard w:rd_valid w:rd_data"
    for bank in 0 1 2 3 4 5 6 7 8 9; do
      echo "expose -input w:g_bank?$bank?.u_bank.u_guard.a_row w:g_bank?$bank?.u_bank.u_guard.b_row"
      echo "rename g_bank[$bank].u_bank.u_guard.a_row a_row_$bank"
      echo "rename g_bank[$bank].u_bank.u_guard.b_row b_row_$bank"
      echo "rename -output g_bank[$bank].u_bank.u_guard.guard bank_guard_$bank"
      for hold in a_write_hold a_read_hold b_write_hold b_read_hold; do
        echo "rename -output g_bank[$bank].u_bank.u_guard.$hold ${hold}_$bank"
      done
    done
    echo "expose w:scan_rd_valid w:scan_rd_bank w:scan_rd_addr w:scan_active w:scan_row w:blank w:prio w:guard"
    echo "expose w:pix_data w:pix_valid w:pix_sof w:pix_eol w:te"
    echo "cd .."
    echo "opt_clean -purge"
    echo "check -assert"
    echo "rename dsib $2"
    echo "tee -o $3.stat stat"
    echo "write_rtlil $3"
  } > "$3.ys"
  timeout 600 yosys -q -s "$3.ys" > "$3.log" 2>&1 || { tail -n 20 "$3.log"; return 1; }
  # The cut leaves the ten compares and the scan-out, and nothing of the queues, arbiters or macros
  for bank in 0 1 2 3 4 5 6 7 8 9; do
    grep -q "a_row_$bank" "$3" || { echo "guard-proof: $2 has no cut at bank $bank's head rows"; return 1; }
  done
  if grep -qE 'u_(queue_[ab]|arbiter|merge|sram)\.' "$3"; then
    echo "guard-proof: the cone of $2 still holds bank logic behind the cut"
    return 1
  fi
}

# $1 job folder, $2 RTL folder of the change, $3 mode, $4 engine, $5 options of the miter's reader
run_job() {
  rm -rf "$1"
  mkdir -p "$1"
  cut_design "$reference" dsib_ref "$1/dsib_ref.il" || return 1
  cut_design "$2" dsib_new "$1/dsib_new.il" || return 1
  cp "$root/tests/eco_guard/miter.sv" "$1/"
  cat > "$1/check.sby" <<EOF
[options]
mode $3
depth 16
multiclock on

[engines]
$4

[script]
read_rtlil dsib_ref.il
read_rtlil dsib_new.il
read_verilog -formal -sv $5 miter.sv
prep -top guard_miter
setundef -init -zero

[files]
dsib_ref.il
dsib_new.il
miter.sv
EOF
  ( cd "$1" && timeout "${MITER_TIMEOUT:-3600}" sby -f check.sby > sby.log 2>&1 ) || true
  verdict=$(grep -o 'DONE ([A-Z]*' "$1/sby.log" | tail -n 1 | sed 's/DONE (//')
  echo "${verdict:-ERROR}"
}

status=0
start=$(date +%s)
verdict=$(run_job "$build/proof" "$new" prove "abc scorr; pdr")
echo "guard broadcast: proof $verdict (unbounded, abc scorr and pdr) in $(( $(date +%s) - start )) s"
[ "$verdict" = PASS ] || { status=1; tail -n 20 "$build/proof/sby.log"; }

# FAULTY COPIES
# Each one edits the bank copies of dsib.sv and must fail: a copy passed on from the scan-out's copy (the
# lag of one register), a copy that still loads through row 0's scan, and a copy loaded from a register
# stage of cfg_guard.
fault_lag='s/if (!scan_active) begin/if (1'"'"'b1) begin/; s/guard_copy <= cfg_guard;/guard_copy <= guard;/'
fault_row0='s/if (!scan_active) begin/if (!scan_active || scan_row == 8'"'"'d0) begin/'
fault_stage='s/^\( *\)logic \[1:0\] guard_copy;/&\n\1logic [1:0] guard_stage;\n\n\1always_ff @(posedge clk) guard_stage <= cfg_guard;/; s/guard_copy <= cfg_guard;/guard_copy <= guard_stage;/'
for fault in lag row0 stage; do
  eval "edit=\$fault_$fault"
  rm -rf "$build/fault_$fault"
  mkdir -p "$build/fault_$fault"
  cp -r "$new" "$build/fault_$fault/rtl"
  sed -i "$edit" "$build/fault_$fault/rtl/dsib.sv"
  if cmp -s "$new/dsib.sv" "$build/fault_$fault/rtl/dsib.sv"; then
    echo "guard broadcast: the edit of fault $fault changed nothing"
    status=1
    continue
  fi
  start=$(date +%s)
  verdict=$(run_job "$build/fault_$fault/job" "$build/fault_$fault/rtl" bmc "smtbmc yices" -DCOMPARED_ONLY)
  echo "guard broadcast: faulty copy $fault $verdict (bmc, depth 16) in $(( $(date +%s) - start )) s; must be FAIL"
  [ "$verdict" = FAIL ] || status=1
done
exit $status
