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
  awk "$@" > "$copy/2_place.def"
  if cmp -s "$def" "$copy/2_place.def"; then
    echo "damage.sh: $fault left the DEF as it was"
    exit 1
  fi
}

# The die's corner, read from the DIEAREA line
die_x=$(awk '/^DIEAREA/ {print $7; exit}' "$def")
die_y=$(awk '/^DIEAREA/ {print $8; exit}' "$def")
test -n "$die_x" -a -n "$die_y" || { echo "damage.sh: $def has no DIEAREA line"; exit 1; }

# Components stand one to a line and pins over several. A net runs from its
# name to the line that ends with a semicolon.
case $fault in
  keepout_left_in)
    # the first chip's keep-out: a placement blockage and an obstruction on
    # every layer over the northeast third of the die in each direction
    damage -v x0=$((die_x * 2 / 3)) -v y0=$((die_y * 2 / 3)) -v x1="$die_x" -v y1="$die_y" '
      function keepout(   layers, count, layer) {
        count = split("Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2", layers, " ")
        for (layer = 1; layer <= count; layer++)
          printf "    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n", layers[layer], x0, y0, x1, y1
        printf "    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;\n", x0, y0, x1, y1
        done = 1
      }
      /^BLOCKAGES [0-9]+ ;/ {print "BLOCKAGES " ($2 + 8) " ;"; keepout(); next}
      /^(SPECIALNETS|NETS) [0-9]+ ;/ && !done {print "BLOCKAGES 8 ;"; keepout(); print "END BLOCKAGES"}
      {print}' "$def"
    echo "FAIL  no keep-out: .*routing obstructions on \\['Metal1', " > "$copy/expected" ;;
  rows_cut)
    # rows that a keep-out would leave: the middle fifth of the die's height
    # without rows in its east quarter, and no blockage
    damage -v east=$((die_x * 3 / 4)) -v y0=$((die_y * 2 / 5)) -v y1=$((die_y * 3 / 5)) '
      $1 == "ROW" && $5 >= y0 && $5 < y1 && $4 + $8 * $12 > east {
        $8 = int((east - $4) / $12)
        if ($8 < 1) next
      }
      {print}' "$def"
    echo "FAIL  row cover: .* places without rows" > "$copy/expected" ;;
  pin_wrong_edge)
    # the first AXI pin moved to the middle of the west edge, its shape
    # touching the edge
    damage -v middle=$((die_y / 2)) '
      /^PINS / {pins = 1}
      /^END PINS/ {pins = 0}
      pins && /^ *- axi_/ && !moved {pin = 1; name = $2}
      pin && /\+ LAYER / {left = $5}
      pin && /\+ (PLACED|FIXED) \(/ {$4 = -left; $5 = middle; pin = 0; moved = 1}
      {print}
      END {if (moved) print name > "/dev/stderr"}' "$def" 2> "$copy/pin"
    pin=$(sed 's/[].[\\$*]/\\&/g' "$copy/pin")
    echo "FAIL  pin edges and layers: .*$pin on \\['west'\\], not north" > "$copy/expected" ;;
  flop_beyond_reach)
    # a flop of a bank queue, which no island serves directly, moved to the
    # centre of bank 0, whose macro keeps every island over 300 um away
    damage '
      FNR == 1 {pass++}
      pass == 1 && /^UNITS DISTANCE MICRONS/ {scale = $4 / 1000}
      pass == 1 && /^ *- g_bank\\\[0\\\]\.[^ ]* RM_IHPSG13_1P_2048x64_c2_bm_bist / {
        for (i = 1; i < NF; i++) if ($i == "(") {x = $(i + 1) + 392240 * scale; y = $(i + 2) + 313350 * scale; break}
      }
      pass == 1 {next}
      /^COMPONENTS / {components = 1}
      /^END COMPONENTS/ {components = 0}
      components && !moved && $3 ~ /^sg13g2_sdfrbpq?_[0-9]$/ && $2 ~ /^g_bank\\\[[0-9]\\\]\.u_bank\.u_queue_/ {
        for (i = 1; i < NF; i++) if ($i == "(") {$(i + 1) = x; $(i + 2) = y; break}
        moved = 1
        print $2 > "/dev/stderr"
      }
      {print}' "$def" "$def" 2> "$copy/flop"
    test -n "$(cat "$copy/flop")" || { echo "damage.sh: no bank queue flop or no bank 0 in $def"; exit 1; }
    flop=$(sed 's/\\//g; s/[].[\\$*]/\\&/g' "$copy/flop")
    echo "FAIL  flop reach: .*the farthest $flop at " > "$copy/expected" ;;
  island_mix)
    # the XOR of the first reach island taken out, with its tie connections
    damage '
      /^COMPONENTS / {components = 1}
      /^END COMPONENTS/ {components = 0}
      components && cell == "" && $2 ~ /^spare_reach[0-9]+_/ && $3 == "sg13g2_xor2_1" {cell = $2; next}
      /^NETS / {nets = 1}
      nets && cell != "" {gsub("\\( " cell " [A-Z0-9_]+ \\) ?", "")}
      {print}
      END {if (cell != "") {match(cell, /^spare_reach[0-9]+/); print substr(cell, 7, RLENGTH - 6) > "/dev/stderr"}}' \
      "$def" 2> "$copy/island"
    test -n "$(cat "$copy/island")" || { echo "damage.sh: no reach island in $def"; exit 1; }
    echo "FAIL  spare mix: .*$(cat "$copy/island"): sg13g2_xor2_1 0 not 1" > "$copy/expected" ;;
  *)
    echo "damage.sh: no fault named $fault"
    exit 1 ;;
esac
