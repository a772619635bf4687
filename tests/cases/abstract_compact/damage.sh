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

# Pins move by one track (0.48 um) and the die grows by one row (3.78 um).
# The obstructions cover the die on every layer, whatever its figures, so
# the faults read the die from the LEF's SIZE line.
case $fault in
  def_pin_moved)
    damage final.def '/^ *- te \+ NET /{pin=1} pin && /\+ (PLACED|FIXED) \(/{$4 += 480; pin=0} {print}'
    echo "def shape te: table has " > "$copy/expected" ;;
  lef_pin_moved)
    damage dsib.lef '/^ *PIN te$/{pin=1} /^ *END te$/{pin=0} pin && $1 == "RECT" {$2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48)} {print}'
    echo "lef shape te: table has " > "$copy/expected" ;;
  def_pin_layer)
    damage final.def '/^ *- te \+ NET /{pin=1} pin && /\+ LAYER /{$3 = ($3 == "Metal2" ? "Metal4" : "Metal2"); pin=0} {print}'
    echo "def shape te: table has " > "$copy/expected" ;;
  supply_pin_moved)
    damage dsib.lef '/^ *PIN VDD$/{pin=1} /^ *END VDD$/{pin=0} pin && $1 == "RECT" && !moved {$2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48); moved=1} {print}'
    echo "lef shape VDD: table has " > "$copy/expected" ;;
  def_die)
    damage final.def '/^DIEAREA /{$8 += 3780} {print}'
    echo "def die: table has" > "$copy/expected" ;;
  lef_size)
    damage dsib.lef '$1 == "SIZE" {$4 = sprintf("%.3f", $4 + 3.78)} {print}'
    echo "lef size: table has" > "$copy/expected" ;;
  lef_obstruction)
    damage dsib.lef '$1 == "SIZE" {width=$2} $1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2} obs && layer == "Metal4" && $1 == "RECT" && $4 + 0 == width + 0 {$4 = sprintf("%.3f", width * 2 / 3)} {print}'
    echo "lef obs Metal4: leaves .* of the die rectangle free" > "$copy/expected" ;;
  lef_obstruction_flat)
    # the second rectangle that the first chip's L-shape leaves when its
    # keep-out is 0 x 0: it lies along the north edge and has no area
    damage dsib.lef '$1 == "SIZE" {width=$2; height=$4} $1 == "OBS" {obs=1} {print} obs && $1 == "LAYER" && $2 == "Metal3" {printf "      RECT 0.000 %.3f %.3f %.3f ;\n", height, width, height}'
    echo "lef obs Metal3: a rectangle without area" > "$copy/expected" ;;
  lef_obstruction_layer)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2} !(obs && layer == "Metal2" && ($1 == "LAYER" || $1 == "RECT")) {print}'
    echo "lef obs Metal2: no shape, where the die rectangle is wanted" > "$copy/expected" ;;
  lef_overlap_missing)
    damage dsib.lef '$1 == "OBS" {obs=1} obs && $1 == "LAYER" {layer=$2} !(obs && layer == "OVERLAP" && ($1 == "LAYER" || $1 == "RECT")) {print}'
    echo "lef overlap: no shape" > "$copy/expected" ;;
  keepout_left_in)
    # every layer and the OVERLAP shape cut back to the first chip's L-shape,
    # a keep-out of a third of the width and height in the northeast corner
    damage dsib.lef '
      $1 == "SIZE" {width=$2; height=$4}
      $1 == "OBS" {obs=1}
      obs && $1 == "RECT" && $2 + 0 == 0 && $3 + 0 == 0 && $4 + 0 == width + 0 && $5 + 0 == height + 0 {
        printf "      RECT 0.000 0.000 %.3f %.3f ;\n", width, height * 2 / 3
        printf "      RECT 0.000 %.3f %.3f %.3f ;\n", height * 2 / 3, width * 2 / 3, height
        next
      }
      {print}'
    echo "lef (obs Metal1|overlap): leaves .* of the die rectangle free" > "$copy/expected" ;;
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
