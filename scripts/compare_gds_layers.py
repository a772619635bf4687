#!/usr/bin/env python3
"""Compares the GDS of two revisions of one layout layer by layer: fails if any front-end layer
(wells, implants, active, poly, contacts) or any layer that is not a metal or via layer differs, and
lists the metal and via layers that changed.

Layer numbers come from the kit's layer table (a KLayout .lyp file) by name. The compare is
hierarchical: shapes that differ in a cell count on their layer wherever the cell is placed, and a
placement that differs counts on every layer that the placed cell holds.
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers made before the first metal, by the kit's names: wells and buried layer, implants and
# the implant block, active area, gate poly and its resistor layer, thick gate oxide, salicide block
# and contacts. Any other layer that is not a metal or via layer fails too where it differs.
FRONT_END = ("NWell", "PWell", "nBuLay", "pSD", "nSD", "EXTBlock", "Activ", "GatPoly", "PolyRes",
             "ThickGateOx", "SalBlock", "Cont")
# Routing masks: metals and the cuts between them
ROUTING = re.compile(r"^(Metal[0-9]|TopMetal[0-9]|Via[0-9]|TopVia[0-9])$")
PRINTED = 10


class CheckError(Exception):
    pass


def read_layer_table(path):
    """Kit name ('Activ') and purpose of each layer and datatype of the .lyp file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{path}: {error}")
    table = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if not match or "." not in name:
            continue
        base, purpose = name.split(".", 1)
        table[(int(match.group(1)), int(match.group(2)))] = (base, purpose)
    if not table:
        raise CheckError(f"{path}: no layers with a name and a source")
    return table


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        raise CheckError(f"{path}: {len(layout.top_cells())} top cells, not one")
    return layout


def placed_cells(layout):
    """Names of the cells that are placed under the top cell, the top included."""
    top = layout.top_cell()
    names = {top.name}
    for index in top.called_cells():
        names.add(layout.cell(index).name)
    return names


def cell_layers(layout, cell):
    """(layer, datatype) of every layer that the cell holds shapes on, its children included."""
    result = set()
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            result.add((info.layer, info.datatype))
    return result


def compare(layout_a, layout_b):
    """Number of differing shapes or placements on each (layer, datatype), and where they are."""
    differences = collections.Counter()
    places = collections.defaultdict(set)
    placed_a = placed_cells(layout_a)
    placed_b = placed_cells(layout_b)
    state = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a, cell_b)

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_differs(*_):
        cell_a, cell_b = state["cell"]
        placed = (cell_a is not None and cell_a.name in placed_a) or (cell_b is not None and cell_b.name in placed_b)
        if placed:
            differences[state["layer"]] += 1
            places[state["layer"]].add((cell_a or cell_b).name)

    def instance_differs(layout, instance):
        cell_a, cell_b = state["cell"]
        parent = cell_a or cell_b
        if parent.name not in placed_a and parent.name not in placed_b:
            return
        child = layout.cell(instance.cell_index)
        for layer in cell_layers(layout, child):
            differences[layer] += 1
            places[layer].add(f"{parent.name}: placement of {child.name}")

    def layer_only(layout):
        def handler(info):
            for cell_name in (placed_a if layout is layout_a else placed_b):
                index = layout.find_layer(info)
                if index is not None and not layout.cell(cell_name).bbox(index).empty():
                    differences[(info.layer, info.datatype)] += 1
                    places[(info.layer, info.datatype)].add("layer in one file only")
                    break
        return handler

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for event in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{event}_in_a_only").__iadd__(shape_differs)
        getattr(diff, f"on_{event}_in_b_only").__iadd__(shape_differs)
    diff.on_instance_in_a_only += lambda instance, prop: instance_differs(layout_a, instance)
    diff.on_instance_in_b_only += lambda instance, prop: instance_differs(layout_b, instance)
    diff.on_layer_in_a_only += layer_only(layout_a)
    diff.on_layer_in_b_only += layer_only(layout_b)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(layout_a, layout_b, flags)
    # A cell that only one file places shows as placements above; its own shapes are then new
    return differences, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start", help="GDS of the revision that the change starts from")
    parser.add_argument("final", help="GDS of the changed revision")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer table (.lyp)")
    arguments = parser.parse_args()
    try:
        table = read_layer_table(arguments.layers)
        names = {base for base, _ in table.values()}
        missing = [name for name in FRONT_END if name not in names]
        if missing:
            raise CheckError(f"{arguments.layers} has no layer {', '.join(missing)}")
        front_end = sorted(key for key, (base, _) in table.items() if base in FRONT_END)
        layout_a = read_gds(arguments.start)
        layout_b = read_gds(arguments.final)
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise CheckError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
        if layout_a.top_cell().name != layout_b.top_cell().name:
            raise CheckError(f"top cells differ: {layout_a.top_cell().name} and {layout_b.top_cell().name}")
        present = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())}
        checked = sorted(set(front_end) & present)
        if not any(table[key][0] in ("Activ", "GatPoly") for key in checked):
            raise CheckError("neither file holds Activ or GatPoly shapes")
        differences, places = compare(layout_a, layout_b)

        def label(key):
            base, purpose = table.get(key, ("unnamed", "?"))
            return f"{base}.{purpose} {key[0]}/{key[1]}"

        faults = []
        routing = collections.Counter()
        for key, count in sorted(differences.items()):
            base = table.get(key, ("unnamed", "?"))[0]
            where = ", ".join(sorted(places[key])[:3])
            if base in FRONT_END:
                faults.append(f"front-end layer {label(key)}: {count} differences ({where})")
            elif ROUTING.match(base):
                routing[base] += count
                print(f"Changed: {label(key)}: {count} differences")
            else:
                faults.append(f"layer {label(key)}, neither front end nor routing: {count} differences ({where})")
        masks = sorted(routing, key=lambda name: (re.sub(r"\d", "", name), name))
        print(f"Masks changed: {' '.join(masks) if masks else 'none'}")
        for fault in faults[:PRINTED]:
            print(f"FAIL  {fault}")
        summary = (f"{len(checked)} front-end layers and datatypes held in the files, "
                   f"{len(masks)} metal and via masks changed")
        if faults:
            print(f"FAIL  GDS layers: {len(faults)} layers other than metal and via differ; {summary}")
            return 1
        print(f"PASS  GDS layers: no front-end layer differs; {summary}")
        return 0
    except CheckError as error:
        print(f"FAIL  GDS layers: cannot compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
