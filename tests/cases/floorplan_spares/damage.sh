#!/bin/sh
# Usage: damage.sh FAULT DEF COPY
set -eu
fault=$1
def=$2
copy=$3

# The copy is written anew from the placed DEF, which is never touched
rm -rf "$copy"
mkdir -p "$copy"

damage() {
  awk "$@" "$def" > "$copy/2_place.def"
  if cmp -s "$def" "$copy/2_place.def"; then
    echo "damage.sh: $fault left the DEF as it was"
    exit 1
  fi
}

# Components stand one to a line; a net runs from its name to the line that
# ends with a semicolon.
case $fault in
  island_removed)
    damage '/^ *- spare_scan_/ && !nets {next} /^NETS /{nets=1} nets && /^ *- spare_scan_tie_/{skip=1} skip {if (/;$/) skip=0; next} {print}'
    echo "FAIL  spare islands: .*missing \\['scan'\\]" > "$copy/expected" ;;
  input_untied)
    damage '/^NETS /{nets=1} nets && /^ *- spare_regs_tie_/{net=1} net {sub(/\( spare_regs_nand2_0 B \) /, ""); if (/;$/) net=0} {print}'
    echo "FAIL  spare ties: .*spare_regs_nand2_0/B on no net" > "$copy/expected" ;;
  island_moved)
    damage '/^NETS /{nets=1} !nets && /^ *- spare_win_b_/{for (i = 1; i < NF; i++) if ($i == "(") {$(i + 1) += 200000; break}} {print}'
    echo "FAIL  spare reach: .*too far: \\['win_b " > "$copy/expected" ;;
  island_loose)
    damage '/^NETS /{nets=1} !nets && /^ *- spare_link_a_/{sub(/\+ FIXED/, "+ PLACED")} {print}'
    echo "FAIL  spares fixed: 330 of 352 .*spare_link_a_" > "$copy/expected" ;;
  *)
    echo "damage.sh: no fault named $fault"
    exit 1 ;;
esac
