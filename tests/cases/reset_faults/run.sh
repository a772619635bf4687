#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
test=${TEST:-resets}

# FAULTS
# The top testbench runs test=resets (or TEST) on a copy of the RTL with one edit, and the script passes
# only if that run fails with the message of the check that the fault targets.
# link_ready_in_reset: the register behind the link ready is set, not cleared, by the reset.
# link_ready_ungated: the link ready is that register alone, so it is high at the reset's first edge.
# awready_in_reset: the write address ready is not gated by the reset.
# pix_valid_in_reset: the register behind pix_valid holds its value through the reset.
# pix_valid_ungated: pix_valid is that register alone, so it is high at the reset's first edge.
# arready_late: the read address ready waits one more axi_clk edge after the reset.
# copy_only_at_row0: the core's copy of PRIO keeps its value while the core reset acts.
# ctrl_without_reset: CTRL.PRIO keeps its value through the register reset.
# copy_one_edge_late: the core's copy of PRIO also loads at the first edge after the core reset.
case ${FAULT:-} in
  link_ready_in_reset)
    file=link_rx.sv
    edit="s/slot_free <= 1'b0;/slot_free <= 1'b1;/"
    message="ready is not low while the core is in reset" ;;
  link_ready_ungated)
    file=link_rx.sv
    edit="s/assign lnk_ready  = rst_n \&\& slot_free;/assign lnk_ready  = slot_free;/"
    message="ready is not low while the core is in reset" ;;
  awready_in_reset)
    file=axi_regs.sv
    edit="s/assign axi_awready = rst_n \&\& /assign axi_awready = /"
    message="AXI ready is not low while the register file is in reset" ;;
  pix_valid_in_reset)
    file=scan_out.sv
    edit="s/pixel_valid <= 1'b0;/pixel_valid <= pixel_valid;/"
    message="pix_valid is not low while the core is in reset" ;;
  pix_valid_ungated)
    file=scan_out.sv
    edit="s/assign pix_valid = rst_n \&\& pixel_valid;/assign pix_valid = pixel_valid;/"
    message="pix_valid is not low while the core is in reset" ;;
  arready_late)
    file=axi_regs.sv
    edit="s/assign axi_arready = rst_n \&\& /assign axi_arready = rst_n \&\& rst_seen \&\& /; s/^  logic              rresp_error;/  logic              rresp_error;\n  logic              rst_seen;\n  always_ff @(posedge axi_clk) rst_seen <= rst_n;/"
    message="an AXI ready is not high at axi_clk edge" ;;
  copy_only_at_row0)
    file=scan_out.sv
    edit="0,/prio <= cfg_prio;/s//prio <= prio;/"
    message="STATUS read" ;;
  ctrl_without_reset)
    file=axi_regs.sv
    edit="s/cfg_prio <= 1'b1;/cfg_prio <= cfg_prio;/"
    message="register 004 reads" ;;
  copy_one_edge_late)
    file=scan_out.sv
    edit="s/^    end else if (frame_start) begin/    end else if (frame_start || reset_seen) begin/; s/^  \/\/ CORE COPY OF PRIO/  logic reset_seen;\n  always_ff @(posedge clk) reset_seen <= !rst_n;\n\n  \/\/ CORE COPY OF PRIO/"
    message="STATUS read" ;;
  *)
    echo "FAULT must name one of the faults in $0" >&2
    exit 1 ;;
esac

build=$root/build/reset_faults/$FAULT
rm -rf "$build"
mkdir -p "$build"
cp -r "$root/rtl" "$build/rtl"
sed -i "$edit" "$build/rtl/$file"
if cmp -s "$root/rtl/$file" "$build/rtl/$file"; then
  echo "$FAULT: the edit changed nothing in $file" >&2
  exit 1
fi

# the bench as the design description lists it, with the faulty copy of the RTL
sources=$(cd "$root" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' |
  sed "s#rtl/#$build/rtl/#g")
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module dsib_tb --Mdir "$build/obj" -o bench -Itb \
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $sources \
  > "$build/build.log" 2>&1
"$build/obj/bench" +test=$test +period_ns=10.0 > "$build/run.log" 2>&1 || true

if grep -q "BENCH PASS" "$build/run.log"; then
  echo "$FAULT: test=$test passed on the faulty copy" >&2
  exit 1
fi
if ! grep -q "$message" "$build/run.log"; then
  echo "$FAULT: test=$test failed, but not with \"$message\"" >&2
  grep -m 3 ERROR "$build/run.log" >&2 || true
  exit 1
fi
echo "$FAULT: test=$test fails as expected"
grep -m 2 ERROR "$build/run.log"
