#!/bin/sh
# The four-state check against damaged copies of the RTL, each of which it must fail with its own message.
# REVISION=eco damages the change's sources, which make eco-src prepares.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
check=${FOURSTATE_CHECK:-tools/fourstate.sh}
case ${REVISION:-base} in
  base) source_root=$root ;;
  eco)  source_root=$root/build/eco/src ;;
  *)    echo "unknown revision $REVISION" >&2; exit 1 ;;
esac
[ -f "$source_root/rtl/dsib.sv" ] || { echo "no sources in $source_root (make eco-src)" >&2; exit 1; }
build=$root/build/fourstate_faults/${REVISION:-base}

# DAMAGED COPIES
# read_gate_stale: the register file's read data gate also opens on a register without a reset, so axi_rdata
# takes unknown clock edges after the resets, although the simulation loads it with known data.
# waiting_gate_stale: the waiting scan address gate also opens on such a register, which the reasoning
# behind its unknown edges does not allow.
damage() {
  case $1 in
    read_gate_stale)
      file=axi_regs.sv
      perl -0pi -e 's/  clock_gate u_read_gate \(\n    \.clk        \(axi_clk\),\n    \.enable     \(ar_take\),/  logic read_again;\n\n  always_ff \@(posedge axi_clk) begin\n    read_again <= read_again;\n  end\n\n  clock_gate u_read_gate (\n    .clk        (axi_clk),\n    .enable     (ar_take || read_again),/' "$rtl/$file"
      message="u_regs.u_read_gate passes an unknown clock edge" ;;
    waiting_gate_stale)
      file=bank_arbiter.sv
      perl -0pi -e 's/  clock_gate u_waiting_gate \(\n    \.clk        \(clk\),\n    \.enable     \(\(scan_rd_addr != waiting_address\) \|\| !rst_n\),/  logic wait_again;\n\n  always_ff \@(posedge clk) begin\n    wait_again <= wait_again;\n  end\n\n  clock_gate u_waiting_gate (\n    .clk        (clk),\n    .enable     ((scan_rd_addr != waiting_address) || !rst_n || wait_again),/' "$rtl/$file"
      message="the waiting address gate's enable is not the compare of the two addresses" ;;
    *)
      echo "unknown damage $1" >&2; exit 1 ;;
  esac
  if cmp -s "$source_root/rtl/$file" "$rtl/$file"; then
    echo "$1: the edit changed nothing in $file" >&2
    exit 1
  fi
}

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
for variant in ${FAULT:-read_gate_stale waiting_gate_stale}; do
  dir=$build/$variant
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_root/rtl" "$dir/rtl"
  rtl=$dir/rtl
  damage "$variant"
  sources=""
  for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
  done
  status=0
  (cd "$root" && FOURSTATE_OUT="$dir/out" "$check" $sources) > "$dir/check.log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    echo "${REVISION:-base} $variant: the four-state check passes" >&2
    exit 1
  fi
  if ! grep -q -- "$message" "$dir/out/fourstate.log"; then
    echo "${REVISION:-base} $variant: the check fails, but without '$message'" >&2
    tail -n 5 "$dir/out/fourstate.log" >&2
    exit 1
  fi
  echo "${REVISION:-base} $variant: the four-state check fails, as it must"
  grep -m 2 -- "$message" "$dir/out/fourstate.log"
done
