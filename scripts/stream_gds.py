#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Streams a routed DEF to GDS, with the cells' own layouts in place of their LEF views.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS file of library cells")
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF/DEF reader")
    arguments = parser.parse_args()

    # DEF
    # LEF paths are given whole, since the reader would take relative ones
    # from the DEF's folder and drop the vias without an error.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = arguments.map
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"stream_gds: {arguments.def_file} gives {len(tops)} top cells", file=sys.stderr)
        return 1
    top = tops[0]

    # CELL LAYOUTS
    # Each cell that the DEF places takes the library's layout instead of
    # its LEF view (pins and obstructions only).
    libraries = []
    for path in arguments.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    replaced = 0
    for name in sorted(placed):
        source = None
        for library in libraries:
            if library.has_cell(name):
                source = library.cell(name)
                break
        if source is None:
            if not name.startswith("VIA") and "_via" not in name.lower():
                missing.append(name)
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        replaced += 1
    if missing:
        print(f"stream_gds: no layout for {', '.join(missing)}", file=sys.stderr)
        return 1
    layout.cleanup()

    layout.write(arguments.gds_file)
    print(f"stream_gds: {arguments.gds_file}, top cell {top.name}, {replaced} cell layouts merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
