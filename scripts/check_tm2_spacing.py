#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0         # a line wider than this
SPACE_UM = 5.0        # keeps this far from any other
PARALLEL_UM = 50.0    # where the two run side by side for more than this
REPORT_UM = 20.0      # pairs up to this far apart are listed as measured


def load(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        if not lefs or not layer_map:
            raise ValueError("a DEF needs --lef and --map")
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.map_file = layer_map
        options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise ValueError(f"{path} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise ValueError(f"{path} has no TopMetal2 shapes")
    return layout.dbu, metal


def pairs(metal, wide, distance, dbu):
    """Places closer than distance between any TopMetal2 and its wide parts,
    with over PARALLEL_UM of projection, each once."""
    # The wide parts lie on the metal itself, which would shield every pair.
    found = metal.separation_check(
        wide, int(round(distance / dbu)), False, db.Metrics.Euclidian, None,
        int(round(PARALLEL_UM / dbu)) + 1, None, False)
    places = {}
    for pair in found.each():
        places.setdefault(str(pair.bbox()), pair)
    return list(places.values())


def main():
    parser = argparse.ArgumentParser(
        description="Measures the space beside TopMetal2 lines wider than 5 um where they run "
                    "side by side with another line for over 50 um (the kit's TM2.bR).")
    parser.add_argument("layout", help="GDS, or DEF with --lef and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.layout):
            raise ValueError(f"no file {arguments.layout}")
        dbu, metal = load(arguments.layout, arguments.lef, arguments.map)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"check_tm2_spacing: {error}", file=sys.stderr)
        return 1

    # The wide parts are what survives an opening by half the width, so a
    # line of exactly 5 um is not wide, as in the kit's deck.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} parts wider than {WIDE_UM} um")
    neighbours = metal.space_check(int(round(REPORT_UM / dbu)), False, db.Metrics.Euclidian, None,
                                   int(round(PARALLEL_UM / dbu)) + 1, None)
    closest = min((pair.distance() * dbu for pair in neighbours.each()), default=None)
    if closest is not None:
        print(f"closest lines of any width over runs above {PARALLEL_UM} um: {closest:.3f} um apart")

    measured = sorted(pairs(metal, wide, REPORT_UM, dbu), key=lambda pair: pair.distance())
    violations = [pair for pair in measured if pair.distance() * dbu < SPACE_UM]
    for pair in measured[:10]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:7.3f} um at ({box.left * dbu:.2f} {box.bottom * dbu:.2f})"
              f" - ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    if not measured:
        print(f"  no wide line runs beside another within {REPORT_UM} um for over {PARALLEL_UM} um")
    if violations:
        print(f"FAIL: {len(violations)} places under {SPACE_UM} um")
        return 1
    print(f"PASS: every wide TopMetal2 line keeps {SPACE_UM} um over parallel runs above {PARALLEL_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
