#!/bin/sh
# The top testbench's cases of release 1.1.1 against copies of the RTL with the fault that each one targets.
# FAULT names one fault, else all run. REVISION=eco runs the change's sources, which make eco-src prepares.
# A fault passes this script only if its run fails and the first error comes in the case named for it.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${REVISION:-base}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $revision in
  base) source_root=$root; plusargs="+test=review" ;;
  eco)  source_root=$root/build/eco/src; plusargs="+test=guard_config" ;;
  *)    echo "unknown revision $revision" >&2; exit 1 ;;
esac
[ -f "$source_root/rtl/dsib.sv" ] || { echo "no sources in $source_root (make eco-src)" >&2; exit 1; }
build=${BUILD_DIR:-$root/build/top_faults}/$revision

# FAULTY COPIES
# packet_long_b: link B's parser loads packet_long as 1 at every good header, the survivor of the extra
# draws. chosen_long_b: link B's chosen_long stuck at 1. queue_takes_two: every write queue reports full
# at two words, so three late words stop the link.
edit() {
  case $1 in
    packet_long_b)
      link_b_copy 's/^        packet_long <= chosen_long;$/        packet_long <= 1'"'"'b1;/' ;;
    chosen_long_b)
      link_b_copy 's/^  assign chosen_long     = cand_long\[start_lane\];$/  assign chosen_long     = 1'"'"'b1;/' ;;
    queue_takes_two)
      sed -i 's/^      full  <= (count_next == COUNT_W.(DEPTH));$/      full  <= (count_next >= COUNT_W'"'"'(DEPTH - 1));/' "$rtl/write_queue.sv"
      changed write_queue.sv ;;
    *)
      echo "unknown fault $1" >&2; exit 1 ;;
  esac
}

expected_case() {
  case $1 in
    packet_long_b|chosen_long_b) echo "short packets after window commands" ;;
    queue_takes_two)             echo "blanking short by words" ;;
  esac
}

changed() {
  if cmp -s "$source_root/rtl/$1" "$rtl/$1"; then
    echo "$fault: the edit changed nothing in $1" >&2
    exit 1
  fi
}

# link B gets its own receiver and parser modules, and only its parser takes the edit
link_b_copy() {
  sed "s/^module packet_parser\$/module packet_parser_b/; $1" "$rtl/packet_parser.sv" > "$rtl/packet_parser_b.sv"
  sed 's/^module link_rx (/module link_rx_b (/; s/^  packet_parser u_parser (/  packet_parser_b u_parser (/' \
    "$rtl/link_rx.sv" > "$rtl/link_rx_b.sv"
  sed -i 's/^  link_rx u_link_b (/  link_rx_b u_link_b (/' "$rtl/dsib.sv"
  grep -q '^module packet_parser_b' "$rtl/packet_parser_b.sv" && grep -q 'packet_parser_b u_parser' "$rtl/link_rx_b.sv" &&
    grep -q 'link_rx_b u_link_b' "$rtl/dsib.sv" || { echo "$fault: link B copy failed" >&2; exit 1; }
  if cmp -s "$rtl/packet_parser.sv" "$rtl/packet_parser_b.sv" ||
     [ "$(diff "$rtl/packet_parser.sv" "$rtl/packet_parser_b.sv" | grep -c '^>')" -ne 2 ]; then
    echo "$fault: the edit of link B's parser failed" >&2
    exit 1
  fi
}

faults=${FAULT:-"packet_long_b chosen_long_b queue_takes_two"}
for fault in $faults; do
  dir=$build/$fault
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_root/rtl" "$dir/rtl"
  rtl=$dir/rtl
  edit "$fault"
  want=$(expected_case "$fault")

  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
  sources=""
  for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
  done
  [ -f "$rtl/link_rx_b.sv" ] && sources="$sources $rtl/link_rx_b.sv $rtl/packet_parser_b.sv"
  tb=$source_root/tb
  verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module dsib_tb -Mdir "$dir/obj" -o bench -I"$tb" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $sources "$tb/models/sg13g2_slgcp_1.v" "$tb/dsib_tb_pkg.sv" "$tb/dsib_tb.sv" > "$dir/build.log" 2>&1 || {
      cat "$dir/build.log" >&2
      exit 1
    }
  (cd "$root" && "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns=10.0) > "$dir/run.log" 2>&1 || true

  first=$(awk '/^case /{c=substr($0, 6)} /^ERROR/{print c; exit}' "$dir/run.log")
  if grep -q "^BENCH PASS" "$dir/run.log" || ! grep -q "^ERROR" "$dir/run.log"; then
    echo "$revision $fault: the bench passes" >&2
    exit 1
  fi
  if [ "$first" != "$want" ]; then
    echo "$revision $fault: the first error falls in '${first:-no case of its own}', not in '$want'" >&2
    grep -m 3 "^ERROR" "$dir/run.log" >&2
    exit 1
  fi
  echo "$revision $fault: fails in case '$want', as it must"
  grep -m 2 "^ERROR" "$dir/run.log"
done
