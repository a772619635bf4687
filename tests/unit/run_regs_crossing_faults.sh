#!/bin/sh
# The register file bench's crossing sweep against copies of the RTL with one fault each.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=${SOURCE_ROOT:-$root}
build=${BUILD_DIR:-$root/build/unit}/regs_crossing_faults
seed=${SEED:-1}
threads=${THREADS:-3}
faults="none copy_late copy_default sync_one_stage ready_ungated response_ungated status_late"
if grep -q cfg_guard "$source_root/rtl/scan_out.sv"; then
  faults="$faults guard_late"
fi
faults=${FAULT:-$faults}

# $1 names the fault; none is the RTL as it stands and must pass
make_copy() {
  dir=$1
  rtl=$dir/rtl
  case $2 in
    none)
      return 0
      ;;
    copy_late | guard_late)
      copy=prio
      [ "$2" = guard_late ] && copy=guard
      COPY=$copy perl -0pi -e 's/  always_ff \@\(posedge clk\) begin\n    if \(!rst_n\) begin\n      $ENV{COPY} <= cfg_$ENV{COPY};\n    end else if \(frame_start\) begin\n      $ENV{COPY} <= cfg_$ENV{COPY};\n    end\n  end\n/  logic $ENV{COPY}_load;\n\n  always_ff \@(posedge clk) begin\n    $ENV{COPY}_load <= !rst_n || frame_start;\n    if ($ENV{COPY}_load) begin\n      $ENV{COPY} <= cfg_$ENV{COPY};\n    end\n  end\n/' "$rtl/scan_out.sv"
      grep -q "${copy}_load <=" "$rtl/scan_out.sv"
      ;;
    copy_default)
      perl -0pi -e 's/(    if \(!rst_n\) begin\n      prio <= )cfg_prio;/${1}1\x27b1;/' "$rtl/scan_out.sv"
      grep -q "prio <= 1'b1" "$rtl/scan_out.sv"
      ;;
    sync_one_stage)
      perl -pi -e 's/stage_second <= stage_first;/stage_second <= rst_n_in;/' "$rtl/reset_sync.sv"
      grep -q 'stage_second <= rst_n_in' "$rtl/reset_sync.sv"
      ;;
    ready_ungated)
      perl -pi -e 's/assign (axi_(aw|w|ar)ready) = rst_n && /assign $1 = /' "$rtl/axi_regs.sv"
      test "$(grep -c 'ready = rst_n' "$rtl/axi_regs.sv")" = 0
      ;;
    response_ungated)
      perl -pi -e 's/assign (axi_[br]valid) = rst_n && /assign $1 = /' "$rtl/axi_regs.sv"
      test "$(grep -c 'valid = rst_n' "$rtl/axi_regs.sv")" = 0
      ;;
    status_late)
      perl -0pi -e 's/(WORD_W\x27\(REG_STATUS\[5:2\]\):\s+read_value = )([^;]+);/${1}status_held;/; $status = $2; s/  \/\/ READ DATA\n/  logic [31:0] status_held;\n\n  always_ff \@(posedge axi_clk) begin\n    status_held <= $status;\n  end\n\n  \/\/ READ DATA\n/' "$rtl/axi_regs.sv"
      grep -q 'status_held <= {' "$rtl/axi_regs.sv"
      ;;
    *)
      echo "unknown fault $2" >&2
      exit 2
      ;;
  esac
}

run_fault() {
  fault=$1
  dir=$build/$fault
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_root/rtl" "$dir/rtl"
  make_copy "$dir" "$fault" || { echo "$fault: RTL edit failed"; exit 1; }
  rtl=$dir/rtl
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module axi_regs_tb -Mdir "$dir/obj" -o axi_regs_tb \
    "$rtl/dsib_pkg.sv" "$rtl/clock_gate.sv" "$source_root/tb/models/sg13g2_slgcp_1.v" "$rtl/reset_sync.sv" \
    "$rtl/event_counters.sv" "$rtl/axi_regs.sv" "$rtl/scan_out.sv" "$source_root/tests/unit/axi_regs_tb.sv" \
    > "$dir/build.log" 2>&1 || {
      cat "$dir/build.log"
      exit 1
    }
  "$dir/obj/axi_regs_tb" +verilator+seed+"$seed" > "$dir/run.log" 2>&1 || true
}

status=0
for fault in $faults; do
  run_fault "$fault"
  log=$build/$fault/run.log
  if [ "$fault" = none ]; then
    if grep -q '^axi_regs_tb PASSED' "$log" && grep -q '^sweep points .* sweep errors 0$' "$log"; then
      echo "RTL as it stands: PASSED"
    else
      echo "RTL as it stands: FAILED (must pass)"
      grep ERROR "$log" | head -n 5
      status=1
    fi
  elif grep -q 'ERROR.*sweep:' "$log" && ! grep -q '^axi_regs_tb PASSED' "$log"; then
    echo "$fault: the sweep FAILED as it must"
    grep -m1 -A1 'ERROR.*sweep:' "$log"
  else
    echo "$fault: the sweep did not fail"
    status=1
  fi
done

exit $status
