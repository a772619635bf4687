#!/bin/sh
# Usage: damage.sh FAULT VIEWS COPY
set -eu
fault=$1
views=$2
copy=$3

# The copy shares its files with the views by hard links, so a damaged file is
# written anew and then moved over its link, never edited in place.
rm -rf "$copy"
mkdir -p "$(dirname "$copy")"
cp -al "$views" "$copy"

replace() {
  sed -e "$2" "$views/$1" > "$copy/$1.damaged"
  mv "$copy/$1.damaged" "$copy/$1"
  if cmp -s "$views/$1" "$copy/$1"; then
    echo "damage.sh: $fault left $1 as it was"
    exit 1
  fi
}

case $fault in
  capture_sdc_port)
    replace capture.sdc 's/{scan_en}/{scan_enable}/g' ;;
  capture_model_missing)
    rm "$copy/dsib_capture_fast.lib" ;;
  capture_fast_from_slow)
    sed -e 's/dsib_capture_slow/dsib_capture_fast/; s/nom_voltage : 1.08;/nom_voltage : 1.32;/' \
      "$views/dsib_capture_slow.lib" > "$copy/dsib_capture_fast.lib.damaged"
    mv "$copy/dsib_capture_fast.lib.damaged" "$copy/dsib_capture_fast.lib" ;;
  func_sdc_port)
    replace func.sdc 's/{axi_wvalid}/{axi_wvalidd}/g' ;;
  lef_pin)
    replace dsib.lef 's/^  PIN te$/  PIN tee/; s/^  END te$/  END tee/' ;;
  lef_overlap)
    replace dsib.lef '/^    LAYER OVERLAP ;$/,/^  END$/{/LAYER OVERLAP/d; /RECT/d}' ;;
  pg_open)
    replace dsib_pg.v '0,/^    \.VDD(VDD),$/{//d}' ;;
  spef_net)
    replace dsib_fast.spef '/^\*D_NET \*5 /,/^\*END/d' ;;
  *)
    echo "damage.sh: no fault named $fault"
    exit 1 ;;
esac
