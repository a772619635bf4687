#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def numbers(text, path, what):
    try:
        return [float(field) for field in text.split()]
    except ValueError:
        raise InputError(f"{path}: {what} is not a list of numbers")


# GCELL GRID
def read_grid(path):
    grid = {"adjustment": {}}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("x", "y") and len(fields) > 2:
            grid[fields[0]] = [int(value) for value in numbers(" ".join(fields[1:]), path, fields[0])]
        elif fields[0] == "adjustment" and len(fields) == 3:
            grid["adjustment"][fields[1]] = numbers(fields[2], path, "an adjustment")[0]
        elif fields[0] == "guide_bytes" and len(fields) == 2:
            grid["guide_bytes"] = int(numbers(fields[1], path, "the guide size")[0])
        else:
            raise InputError(f"{path}: unexpected line '{line[:60]}'")
    for key in ("x", "y", "guide_bytes"):
        if key not in grid:
            raise InputError(f"{path}: no '{key}' line")
    if not grid["adjustment"]:
        raise InputError(f"{path}: no layer adjustments")
    return grid


# FLOORPLAN DEF
def read_def(path, master):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    macros = []
    for statement in components.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[2] != master:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise InputError(f"{path}: {fields[1]} is not placed")
        macros.append((fields[1].replace("\\", ""), int(place.group(1)), int(place.group(2)), place.group(3)))
    if not macros:
        raise InputError(f"{path}: no instance of {master}")
    return int(units.group(1)), [int(value) for value in die.groups()], macros


# MEMORY LEF
def read_macro_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise InputError(f"{path}: no SIZE")
    pin_y = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        if re.search(r"USE (SIGNAL|CLOCK)", pin.group(2)):
            for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(2)):
                pin_y += [float(rect.group(2)), float(rect.group(4))]
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    if not pin_y or not obstruction:
        raise InputError(f"{path}: no signal pins or no OBS")
    width, height = float(size.group(1)), float(size.group(2))
    if max(pin_y) < 1.0:
        side = "bottom"
    elif min(pin_y) > height - 1.0:
        side = "top"
    else:
        raise InputError(f"{path}: signal pins are not on one horizontal edge")
    return {
        "master": macro.group(1),
        "size": (width, height),
        "side": side,
        "obstructed": set(re.findall(r"LAYER (\w+) ;", obstruction.group(1))),
    }


# TECHNOLOGY LEF
def read_tech_lef(path, layers):
    text = read_text(path)
    tracks = {}
    for name in layers:
        layer = re.search(rf"^LAYER {name}\n(.*?)^END {name}", text, re.M | re.S)
        if not layer:
            raise InputError(f"{path}: no layer {name}")
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL) ;", layer.group(1))
        pitch = re.search(r"PITCH\s+([\d.]+) ;", layer.group(1))
        offset = re.search(r"OFFSET\s+([\d.]+) ;", layer.group(1))
        if not (direction and pitch):
            raise InputError(f"{path}: no DIRECTION or PITCH on {name}")
        tracks[name] = (direction.group(1), float(pitch.group(1)), float(offset.group(1)) if offset else 0.0)
    return tracks


# GUIDES
# A guide of one gcell is a via or a pin's access and crosses nothing, so
# it counts apart from the wires.
def read_guides(path, grid, layers, wanted_rows):
    if not os.path.exists(path):
        raise InputError(f"{path}: no such file")
    if os.path.getsize(path) != grid["guide_bytes"]:
        raise InputError(f"{path}: {os.path.getsize(path)} bytes, the study wrote {grid['guide_bytes']}")
    xs, ys = grid["x"], grid["y"]
    wires, stubs = {}, {}
    net, state, nets = None, "name", 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if state == "name" and len(fields) == 1:
                net, state = fields[0], "open"
            elif state == "open" and fields == ["("]:
                state, nets = "boxes", nets + 1
            elif state == "boxes" and fields == [")"]:
                state = "name"
            elif state == "boxes" and len(fields) == 5 and all(re.fullmatch(r"-?\d+", v) for v in fields[:4]):
                if fields[4] not in layers:
                    continue
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                columns = range(bisect.bisect_right(xs, x0) - 1, bisect.bisect_left(xs, x1))
                rows = range(bisect.bisect_right(ys, y0) - 1, bisect.bisect_left(ys, y1))
                count = wires if len(columns) > 1 or len(rows) > 1 else stubs
                for row in rows:
                    for column in wanted_rows.get(row, ()):
                        if column in columns:
                            count.setdefault((fields[4], column, row), set()).add(net)
            else:
                raise InputError(f"{path}:{number}: unexpected '{line.strip()[:60]}'")
    if state != "name" or nets == 0:
        raise InputError(f"{path}: ends inside a net or holds none")
    return wires, stubs


def track_count(tracks, layer, box, macros, dbu):
    direction, pitch, offset = tracks[layer]
    pitch, offset = round(pitch * dbu), round(offset * dbu)
    x0, y0, x1, y1 = box
    low, high = (x0, x1) if direction == "VERTICAL" else (y0, y1)
    count = 0
    for position in range(offset + -(-(low - offset) // pitch) * pitch, high, pitch):
        segment = (position, y0, position, y1) if direction == "VERTICAL" else (x0, position, x1, position)
        if not any(m[0] <= segment[0] and segment[2] <= m[2] and m[1] <= segment[1] and segment[3] <= m[3]
                   for m in macros):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the memories")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rows", type=int, default=2, help="gcell rows read outward from each pin edge")
    args = parser.parse_args()

    grid = read_grid(args.grid)
    layers = list(grid["adjustment"])
    memory = read_macro_lef(args.macro_lef)
    tracks = read_tech_lef(args.tech_lef, layers)
    dbu, die, placed = read_def(args.def_file, memory["master"])
    xs, ys = grid["x"], grid["y"]
    if xs[0] != die[0] or ys[0] != die[1] or xs[-1] >= die[2] or ys[-1] >= die[3]:
        raise InputError(f"{args.grid}: the grid does not fit the die of {args.def_file}")
    x_edges, y_edges = xs + [die[2]], ys + [die[3]]

    # PIN-EDGE TILES
    # Row 1 is the first gcell row with any part outside the pin edge.
    width, height = (round(value * dbu) for value in memory["size"])
    flipped = {"N": False, "FN": False, "S": True, "FS": True}
    footprints, edges, wanted_rows = [], [], {}
    for name, x, y, orient in placed:
        if orient not in flipped:
            raise InputError(f"{args.def_file}: {name} is turned ({orient}); only N, S, FN and FS are read")
        footprint = (x, y, x + width, y + height)
        footprints.append(footprint)
        on_top = (memory["side"] == "top") != flipped[orient]
        if on_top:
            first, outward = bisect.bisect_right(ys, footprint[3]) - 1, 1
        else:
            first, outward = bisect.bisect_left(ys, footprint[1]) - 1, -1
        columns = range(bisect.bisect_right(xs, footprint[0]) - 1, bisect.bisect_left(xs, footprint[2]))
        rows = [first + outward * step for step in range(args.rows)]
        if min(rows) < 0 or max(rows) >= len(ys):
            raise InputError(f"{args.def_file}: the pin edge of {name} is at the die's edge")
        edges.append((name, "top" if on_top else "bottom", rows, columns))
        for row in rows:
            wanted_rows.setdefault(row, set()).update(columns)

    wires, stubs = read_guides(args.guides, grid, layers, wanted_rows)

    # REPORT
    print(f"Pin edges: gcell {(xs[1] - xs[0]) / dbu:.2f} x {(ys[1] - ys[0]) / dbu:.2f} um, grid {len(xs)} x {len(ys)}, "
          f"{len(placed)} memories, {args.rows} rows from each pin edge")
    print("Row 1 is the gcell row that holds the pin edge and row 2 the next one out. Usage is the nets whose")
    print("wire guides cross a tile over the layer's tracks in the tile outside the memories' obstructions,")
    print("after the layer's adjustment (nets/adjusted of all tracks at the worst tile, which is placed by its")
    print("lower-left corner), and the mean is the edge's nets over its tracks. Vias counts the nets that only")
    print("change layer or reach a pin in a tile.")
    print()
    print(f"{'memory':34} {'edge':6} {'row':>3} {'layer':6} {'mean':>6} {'worst':>6} {'nets/tracks':>14} "
          f"{'worst tile (um)':>18} {'vias max':>8}")
    summary, means = {}, {}
    for name, side, rows, columns in edges:
        if not any(key[1] in columns and key[2] in rows for key in list(wires) + list(stubs)):
            raise InputError(f"{args.guides}: no guide reaches the pin edge of {name}")
        for number, row in enumerate(rows, 1):
            for layer in layers:
                demand_total = capacity_total = 0
                worst, via_most = None, 0
                for column in columns:
                    box = (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
                    available = track_count(tracks, layer, box, footprints if layer in memory["obstructed"] else [], dbu)
                    capacity = math.floor(available * (1 - grid["adjustment"][layer]) + 1e-9)
                    demand = len(wires.get((layer, column, row), ()))
                    vias = len(stubs.get((layer, column, row), set()) - wires.get((layer, column, row), set()))
                    usage = demand / capacity if capacity else (math.inf if demand else 0.0)
                    demand_total += demand
                    capacity_total += capacity
                    via_most = max(via_most, vias)
                    if worst is None or (usage, demand) > worst[:2]:
                        worst = (usage, demand, capacity, available, box)
                mean = demand_total / capacity_total if capacity_total else math.inf
                usage, demand, capacity, available, box = worst
                place = f"({box[0] / dbu:.1f}, {box[1] / dbu:.1f})"
                tracks_text = f"{demand}/{capacity} of {available}"
                print(f"{name:34} {side:6} {number:3d} {layer:6} {mean:6.0%} {usage:6.0%} {tracks_text:>14} "
                      f"{place:>18} {via_most:8d}")
                best = summary.get((number, layer))
                if best is None or usage > best[0]:
                    summary[(number, layer)] = (usage, tracks_text, place, name)
                means.setdefault((number, layer), []).append(mean)
    print()
    for (number, layer), (usage, tracks_text, place, name) in sorted(summary.items()):
        print(f"Pin edges: row {number} {layer} mean {min(means[(number, layer)]):.0%} to "
              f"{max(means[(number, layer)]):.0%}, worst {usage:.0%} ({tracks_text}) at {place}, {name}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"pin_edge_tiles: {error}", file=sys.stderr)
        sys.exit(1)
