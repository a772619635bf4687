#!/bin/sh
# Usage: damage.sh FAULT DEF LEF TABLE COPY
set -eu
fault=$1
def=$2
lef=$3
table=$4
copy=$5

# The copy links to the three files, and the damaged one is written anew in
# its place, so the originals are never touched.
rm -rf "$copy"
mkdir -p "$copy"
ln -s "$(realpath "$def")" "$copy/final.def"
ln -s "$(realpath "$lef")" "$copy/dsib.lef"
ln -s "$(realpath "$table")" "$copy/abstract.txt"

damage() {
  file=$1
  shift
  awk "$@" "$copy/$file" > "$copy/$file.damaged"
  if cmp -s "$copy/$file" "$copy/$file.damaged"; then
    echo "damage.sh: $fault left $file as it was"
    exit 1
  fi
  rm "$copy/$file"
  mv "$copy/$file.damaged" "$copy/$file"
}

# te sits on Metal4 at the south edge, where the Metal4 tracks are 0.48 um
# apart. The die and the macro grow by one row (3.78 um). Each layer's
# obstruction and the OVERLAP shape are two rectangles: the die's full width
# south of the keep-out, then the part west of it up to the north edge.
case $fault in
  def_pin_moved)
    damage final.def '/^ *- te \+ NET /{pin=1} pin && /\+ (PLACED|FIXED) \(/{$4 += 480; pin=0} {print}'
    echo "def shape te: table has \\['Metal4 .* has \\['Metal4 " > "$copy/expected" ;;
  lef_pin_moved)
    damage dsib.lef '/^ *PIN te$/{pin=1} /^ *END te$/{pin=0} pin && $1 == "RECT" {$2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48)} {print}'
    echo "lef shape te: table has \\['Metal4 .* has \\['Metal4 " > "$copy/expected" ;;
  def_pin_layer)
    damage final.def '/^ *- te \+ NET /{pin=1} pin && /\+ LAYER Metal4 /{sub(/Metal4/, "Metal2"); pin=0} {print}'
    echo "def shape te: table has \\['Metal4 .* has \\['Metal2 " > "$copy/expected" ;;
  lef_pin_layer)
    damage dsib.lef '/^ *PIN te$/{pin=1} /^ *END te$/{pin=0} pin && $1 == "LAYER" {sub(/Metal4/, "Metal2")} {print}'
    echo "lef shape te: table has \\['Metal4 .* has \\['Metal2 " > "$copy/expected" ;;
  def_die)
    damage final.def '/^DIEAREA /{$8 += 3780} {print}'
    echo "def die: table has" > "$copy/expected" ;;
  lef_size)
    damage dsib.lef '$1 == "SIZE" {$4 = sprintf("%.3f", $4 + 3.78)} {print}'
    echo "lef size: table has" > "$copy/expected" ;;
  lef_obstruction)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2} obs && layer == "Metal4" && $1 == "RECT" {$4 = sprintf("%.3f", $4 - 1387.68)} {print}'
    echo "lef obs Metal4: leaves .* of the L-shape free" > "$copy/expected" ;;
  lef_obstruction_keepout)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2; first=1} obs && layer == "Metal4" && $1 == "RECT" && first {$5 = "2910.600"; first=0} {print}'
    echo "lef obs Metal4: covers .* in the keep-out" > "$copy/expected" ;;
  lef_obstruction_layer)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2} !(obs && layer == "Metal2" && ($1 == "LAYER" || $1 == "RECT")) {print}'
    echo "lef obs Metal2: no shape" > "$copy/expected" ;;
  lef_overlap)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2; first=1} obs && layer == "OVERLAP" && $1 == "RECT" && first {$5 = "2910.600"; first=0} {print}'
    echo "lef overlap: covers .* in the keep-out" > "$copy/expected" ;;
  lef_overlap_missing)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2} !(obs && layer == "OVERLAP" && ($1 == "LAYER" || $1 == "RECT")) {print}'
    echo "lef overlap: no shape" > "$copy/expected" ;;
  lef_pin_keepout)
    damage dsib.lef '/^ *PIN te$/{pin=1} /^ *END te$/{pin=0} pin && $1 == "RECT" {$2 = "4300.000"; $3 = "2909.880"; $4 = "4300.200"; $5 = "2910.600"} {print}'
    echo "lef shape te: Metal4 shape lies in the keep-out" > "$copy/expected" ;;
  def_pins_empty)
    damage final.def '/^PINS [0-9]+ ;/{print "PINS 0 ;"; skip=1; next} /^END PINS/{skip=0} !skip {print}'
    echo "the PINS section is empty" > "$copy/expected" ;;
  def_pins_missing)
    damage final.def '/^PINS [0-9]+ ;/{skip=1} !skip {print} /^END PINS/{skip=0}'
    echo "no PINS section" > "$copy/expected" ;;
  table_line)
    damage abstract.txt '{print} $1 == "def" && $2 == "pin" && $3 == "te" {print "def pin te OUTPUT"}'
    echo "unparsed line" > "$copy/expected" ;;
  *)
    echo "damage.sh: no fault named $fault"
    exit 1 ;;
esac
