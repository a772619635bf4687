#!/usr/bin/env python3
"""Writes a copy of the metal revision's GDS with one front-end fault that the layer compare must find.

activ, gatpoly, nwell  a 1 um square added on that layer (by the kit's layer name) in the top cell
moved_cell             one placed standard cell moved by one site
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = {"activ": "Activ.drawing", "gatpoly": "GatPoly.drawing", "nwell": "NWell.drawing"}
SITE_UM = 0.48


def layer_number(lyp, name):
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        if properties.findtext("name") == name:
            match = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
            if match:
                return int(match.group(1)), int(match.group(2))
    raise SystemExit(f"damage_gds: {lyp} has no layer {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("fault", choices=sorted(LAYERS) + ["moved_cell"])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer table (.lyp)")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    centre = top.bbox().center()
    if arguments.fault in LAYERS:
        number, datatype = layer_number(arguments.layers, LAYERS[arguments.fault])
        index = layout.layer(number, datatype)
        size = int(round(1.0 / layout.dbu))
        top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
        print(f"damage_gds: {arguments.fault}: 1 um square on {number}/{datatype} at {centre.x * layout.dbu:.2f} "
              f"{centre.y * layout.dbu:.2f} um")
    else:
        for instance in top.each_inst():
            if instance.cell.name.startswith("sg13g2_inv_"):
                instance.transform(db.Trans(int(round(SITE_UM / layout.dbu)), 0))
                print(f"damage_gds: moved_cell: a {instance.cell.name} moved by one site")
                break
        else:
            raise SystemExit("damage_gds: no placed inverter to move")
    layout.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
