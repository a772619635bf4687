#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}/equivalent_mutants
rtl=$root/rtl
unit=$root/tests/unit
jobs=${MUTANT_PROOF_JOBS:-1}

# CHANGED COPIES
# Each check compares the RTL with a copy that differs in one line. The copies named *_low change what the
# rest of the chip sees, so their checks must fail.
bank_copies() {
  sed -e 's/^module bank_arbiter$/module bank_arbiter_mutant/' -e "$1" $rtl/bank_arbiter.sv > $dir/bank_arbiter_mutant.sv
  sed -e 's/^module write_queue$/module write_queue_mutant/' -e "$2" $rtl/write_queue.sv > $dir/write_queue_mutant.sv
  sed -e 's/^module bank_ctrl$/module bank_ctrl_mutant/' -e 's/^  bank_arbiter #($/  bank_arbiter_mutant #(/' \
      -e 's/^  write_queue u_queue_a ($/  write_queue_mutant u_queue_a (/' $rtl/bank_ctrl.sv > $dir/bank_ctrl_mutant.sv
}

window_copy() {
  sed -e 's/^module window_gen$/module window_gen_mutant/' -e "s/^      last_col  <= '0;$/      last_col  <= 9'h100;/" \
      -e "$1" $rtl/window_gen.sv > $dir/window_gen_mutant.sv
}

bank_sby() {
  cat > $dir/check.sby <<END
[options]
mode prove
depth 10
multiclock on

[engines]
smtbmc yices

[script]
read_slang $1 dsib_pkg.sv write_queue.sv clock_gate.sv sg13g2_slgcp_1.v tear_guard.sv merge_unit.sv bank_arbiter.sv bank_ctrl.sv sram_2048x64.sv bank_arbiter_mutant.sv write_queue_mutant.sv bank_ctrl_mutant.sv bank_miter_macro.sv bank_miter.sv --top bank_miter
read_verilog -formal bank_miter_top.v
prep -top bank_miter_top
setundef -init -zero

[files]
$rtl/dsib_pkg.sv
$rtl/write_queue.sv
$rtl/clock_gate.sv
$root/tb/models/sg13g2_slgcp_1.v
$rtl/tear_guard.sv
$rtl/merge_unit.sv
$rtl/bank_arbiter.sv
$rtl/bank_ctrl.sv
$rtl/sram_2048x64.sv
$dir/bank_arbiter_mutant.sv
$dir/write_queue_mutant.sv
$dir/bank_ctrl_mutant.sv
$unit/bank_miter_macro.sv
$unit/bank_miter.sv
$unit/bank_miter_top.v
END
}

# $1 is a second engine, which runs beside the first; the first one to answer gives the result. $2 holds
# the defines of the miter.
window_sby() {
  cat > $dir/check.sby <<END
[options]
mode prove
multiclock on

[engines]
abc pdr
$1

[script]
read_slang $2 dsib_pkg.sv clock_gate.sv sg13g2_slgcp_1.v header_ecc.sv crc16.sv packet_parser.sv dcs_decoder.sv link_rx.sv word_packer.sv window_gen.sv window_gen_mutant.sv window_miter.sv --top window_miter
prep -top window_miter
setundef -init -zero

[files]
$rtl/dsib_pkg.sv
$rtl/clock_gate.sv
$root/tb/models/sg13g2_slgcp_1.v
$rtl/header_ecc.sv
$rtl/crc16.sv
$rtl/packet_parser.sv
$rtl/dcs_decoder.sv
$rtl/link_rx.sv
$rtl/word_packer.sv
$rtl/window_gen.sv
$dir/window_gen_mutant.sv
$unit/window_miter.sv
END
}

# JOB
# Each check runs in a process of its own and leaves its answer in its folder's result file
run_job() {
  check=$1
  dir=$build/$check
  rm -rf $dir
  mkdir -p $dir
  expect=PASS
  lines_expected=6
  case $check in
    sram_read)
      bank_copies "s/^  assign sram_read   = sram_enable \&\& !sram_write;$/  assign sram_read   = 1'b1;/" ""
      bank_sby "" ;;
    sram_read_low)
      bank_copies "s/^  assign sram_read   = sram_enable \&\& !sram_write;$/  assign sram_read   = 1'b0;/" ""
      bank_sby ""
      expect=FAIL ;;
    waiting_reset)
      bank_copies "s/^    .enable     ((scan_rd_addr != waiting_address) || !rst_n),$/    .enable     ((scan_rd_addr != waiting_address) || rst_n),/" ""
      bank_sby "-D WAITING_RESET" ;;
    waiting_reset_low)
      bank_copies "s/^    .enable     ((scan_rd_addr != waiting_address) || !rst_n),$/    .enable     (!rst_n),/" ""
      bank_sby "-D WAITING_RESET"
      expect=FAIL ;;
    queue_upper)
      bank_copies "" "s/^        upper <= '0;$/        upper <= (index == 2) ? push_upper : '0;/"
      bank_sby "-D QUEUE_UPPER" ;;
    # The whole miter took 56 minutes of PDR on a loaded machine. It is split in two jobs that run side
    # by side: the lemma of window_miter.sv on the generator as designed, and the miter with the lemma
    # assumed and the copies' registers stated equal, which induction proves beside PDR. last_col
    # counts only with last_col_lemma passing, since every check must give its answer.
    last_col_lemma)
      window_copy ""
      window_sby "abc scorr; pdr" "-D LAST_COL_LEMMA"
      lines_expected=2 ;;
    last_col_lemma_low)
      window_copy ""
      window_sby "" "-D LAST_COL_LEMMA_LOW"
      lines_expected=2
      expect=FAIL ;;
    last_col)
      window_copy ""
      window_sby "smtbmc yices" "-D LAST_COL_ASSUMED"
      lines_expected=2 ;;
    last_col_low)
      window_copy "s/^      have_last <= 1'b0;$/      have_last <= 1'b1;/"
      window_sby "smtbmc yices" "-D LAST_COL_ASSUMED -D LAST_COL_OUTPUTS_ONLY"
      lines_expected=3
      expect=FAIL ;;
    *)
      echo "unknown check $check" >&2
      exit 1 ;;
  esac
  # a pattern that no longer matches would leave a copy equal to the RTL, which passes for nothing
  changed=0
  for copy in $dir/*_mutant.sv; do
    lines=$(diff $rtl/$(basename $copy _mutant.sv).sv $copy | grep -c '^>' || true)
    changed=$((changed + lines))
  done
  if [ $changed -ne $lines_expected ]; then
    echo "$check: $changed lines changed in the copies, $lines_expected expected" >&2
    exit 1
  fi
  # only a finished proof counts either way: a crash or an unknown answer is an error
  start=$(date +%s)
  (cd $dir && sby -f check.sby > sby.log 2>&1) || true
  result=ERROR
  grep -q "DONE (PASS, rc=0)" $dir/sby.log && result=PASS
  grep -q "DONE (FAIL, rc=2)" $dir/sby.log && result=FAIL
  echo "$result $expect $(( $(date +%s) - start )) s $(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $dir/sby.log | tail -1)" > $dir/result
}

if [ "$1" = --job ]; then
  run_job "$2"
  exit 0
fi

# CHECKS
# The checks run side by side, the window generator's first because they take longest. A job
# that stops before its answer leaves no result file, which counts as an error.
checks=${*:-"last_col last_col_lemma last_col_low last_col_lemma_low sram_read queue_upper waiting_reset sram_read_low waiting_reset_low"}
rm -rf $build
mkdir -p $build
printf '%s\n' $checks | xargs -P "$jobs" -I '{}' sh "$0" --job '{}' || true

failed=0
for check in $checks; do
  if [ ! -f $build/$check/result ]; then
    echo "$check: ERROR, the job stopped before its answer"
    failed=1
    continue
  fi
  set -- $(cat $build/$check/result)
  [ $1 = $2 ] || failed=1
  echo "$check: $1, expected $2 ($3 s, $5 $6 $7)"
done
exit $failed
