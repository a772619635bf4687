#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

TABLE_FIELDS = {
    ("def", "units"): 3,
    ("def", "pin"): 6,
    ("def", "shape"): 11,
    ("lef", "units"): 3,
    ("lef", "size"): 4,
    ("lef", "pin"): 5,
    ("lef", "shape"): 8,
    ("lef", "obs"): 7,
}

# DEF orientations as maps of a shape's offset from the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise CheckError(f"{where}: '{text}' is not an integer")
    return int(text)


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# DEF
def read_def(path):
    """Die, units and pins of a DEF, read up to the end of its PINS section."""
    abstract = {}
    design = None
    pins_text = None
    declared = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";":
                    raise CheckError(f"{path}:{number}: unparsed units line")
                abstract[("def", "units")] = (str(integer(words[3], f"{path}:{number}")),)
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2 or not line.rstrip().endswith(";"):
                    raise CheckError(f"{path}:{number}: unparsed DIEAREA line")
                abstract[("def", "die")] = tuple(str(int(value)) for point in points for value in point)
            elif words[0] == "PINS":
                if len(words) != 3 or words[2] != ";":
                    raise CheckError(f"{path}:{number}: unparsed PINS line")
                declared = integer(words[1], f"{path}:{number}")
                pins_text = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif pins_text is not None:
                pins_text.append(line)
    if design is None:
        raise CheckError(f"{path}: no DESIGN line")
    for key, label in ((("def", "units"), "UNITS"), (("def", "die"), "DIEAREA")):
        if key not in abstract:
            raise CheckError(f"{path}: no {label} line")
    if pins_text is None:
        raise CheckError(f"{path}: no PINS section")

    # every statement up to its semicolon is one pin
    statements = "".join(pins_text).split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}: the PINS section ends inside a pin: {statements[-1].split()[:4]}")
    count = 0
    for statement in statements[:-1]:
        name, pin, shapes = parse_def_pin(statement.split(), path)
        if ("def", "pin", name) in abstract:
            raise CheckError(f"{path}: pin {name} is given twice")
        abstract[("def", "pin", name)] = pin
        abstract[("def", "shape", name)] = tuple(sorted(shapes))
        count += 1
    if count == 0:
        raise CheckError(f"{path}: the PINS section is empty")
    if count != declared:
        raise CheckError(f"{path}: PINS declares {declared} pins and holds {count}")
    return design, abstract


def parse_def_pin(tokens, path):
    where = f"{path}: pin {tokens[1] if len(tokens) > 1 else '?'}"
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"{where}: unparsed statement {' '.join(tokens[:6])}")
    name = tokens[1]
    net, direction, use = None, "NONE", "SIGNAL"
    ports = [{"layers": [], "place": None}]
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise CheckError(f"{where}: statement ends early")
        values = tokens[index:index + count]
        index += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise CheckError(f"{where}: unparsed point {opening} {x} {y} {closing}")
        return integer(x, where), integer(y, where)

    while index < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise CheckError(f"{where}: unparsed word {plus}")
        if keyword == "NET":
            net = take(1)[0]
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            direction = take(1)[0]
        elif keyword == "USE":
            use = take(1)[0]
        elif keyword == "PORT":
            if ports[-1]["layers"] or ports[-1]["place"]:
                ports.append({"layers": [], "place": None})
        elif keyword == "LAYER":
            layer = take(1)[0]
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            ports[-1]["layers"].append((layer, point(), point()))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            # the status is left out: a pin fixed in a later run has the same abstract
            place = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{where}: unknown orientation {orientation}")
            ports[-1]["place"] = (place, orientation)
        elif keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CheckError(f"{where}: unparsed keyword {keyword}")
    if net is None:
        raise CheckError(f"{where}: no NET")

    shapes = []
    for port in ports:
        if not port["layers"] or port["place"] is None:
            raise CheckError(f"{where}: a port without a shape or a placement")
        (px, py), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, first, second in port["layers"]:
            x0, y0 = turn(*first)
            x1, y1 = turn(*second)
            rect = box(px + x0, py + y0, px + x1, py + y1)
            shapes.append(" ".join([layer, *map(str, rect), orientation, str(px), str(py)]))
    return name, (direction, use, net), shapes


# LEF
class LefTokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.items.extend((word, number) for word in line.split())
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: the file ends early")
        word = self.items[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        number = self.items[min(self.index, len(self.items)) - 1][1] if self.items else 0
        raise CheckError(f"{self.path}:{number}: {text}")


def lef_value(text, units, tokens):
    try:
        value = float(text) * units
    except ValueError:
        tokens.fail(f"'{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        tokens.fail(f"{text} is off the database grid")
    return int(round(value))


def read_geometry(tokens, units):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0] if words else tokens.fail("LAYER without a name")
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                tokens.fail("unparsed RECT")
            shapes.append((layer, box(*(lef_value(value, units, tokens) for value in words))))
        elif word in ("CLASS", "WIDTH"):
            pass
        else:
            tokens.fail(f"unparsed geometry {word}")


def read_lef(path, design):
    """Size, pins and obstructions of the design's macro in a LEF."""
    tokens = LefTokens(path)
    abstract = {}
    units = None
    found = False
    while tokens.index < len(tokens.items):
        word = tokens.next()
        if word == "UNITS":
            while True:
                word = tokens.next()
                if word == "END":
                    tokens.next()
                    break
                words = tokens.statement()
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    units = int(words[1])
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "END" and tokens.next() == "LIBRARY":
            break
        elif word == "MACRO":
            name = tokens.next()
            if units is None:
                tokens.fail("no UNITS before the macro")
            macro = read_macro(tokens, name, units)
            if name == design:
                found = True
                abstract.update(macro)
        else:
            tokens.fail(f"unparsed word {word}")
    if not found:
        raise CheckError(f"{path}: no macro {design}")
    abstract[("lef", "units")] = (str(units),)
    return abstract


def read_macro(tokens, name, units):
    abstract = {}
    obstructions = {}
    pins = 0
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"macro {name} ends with another name")
            break
        if word == "PIN":
            pin = tokens.next()
            direction, use, shapes = "NONE", "SIGNAL", []
            while True:
                word = tokens.next()
                if word == "END":
                    if tokens.next() != pin:
                        tokens.fail(f"pin {pin} ends with another name")
                    break
                if word == "PORT":
                    shapes += read_geometry(tokens, units)
                    continue
                words = tokens.statement()
                if word == "DIRECTION" and len(words) == 1:
                    direction = words[0]
                elif word == "USE" and len(words) == 1:
                    use = words[0]
                elif word == "SHAPE" or word.startswith("ANTENNA"):
                    # antenna figures follow the routing inside, which the abstract leaves free
                    pass
                else:
                    tokens.fail(f"unparsed pin statement {word}")
            if ("lef", "pin", pin) in abstract:
                tokens.fail(f"pin {pin} is given twice")
            if not shapes:
                tokens.fail(f"pin {pin} has no shape")
            abstract[("lef", "pin", pin)] = (direction, use)
            abstract[("lef", "shape", pin)] = tuple(sorted(" ".join([layer, *map(str, rect)]) for layer, rect in shapes))
            pins += 1
        elif word == "OBS":
            for layer, rect in read_geometry(tokens, units):
                obstructions.setdefault(layer, []).append(" ".join(map(str, rect)))
        else:
            words = tokens.statement()
            if word == "SIZE" and len(words) == 3 and words[1] == "BY":
                abstract[("lef", "size")] = tuple(str(lef_value(value, units, tokens)) for value in (words[0], words[2]))
            elif word == "ORIGIN" and any(lef_value(value, units, tokens) for value in words):
                tokens.fail("the macro's ORIGIN is not 0 0")
            elif word not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                tokens.fail(f"unparsed macro statement {word}")
    if ("lef", "size") not in abstract:
        tokens.fail(f"macro {name} has no SIZE")
    if pins == 0:
        tokens.fail(f"macro {name} has no pins")
    for layer, rects in obstructions.items():
        abstract[("lef", "obs", layer)] = tuple(sorted(rects))
    return abstract


# TABLE
TABLE_ORDER = {"units": 0, "die": 1, "size": 1, "obs": 2, "pin": 3, "shape": 3}


def table_lines(abstract):
    lines = []
    for key in sorted(abstract, key=lambda key: (key[0], TABLE_ORDER[key[1]], key[2:], key[1])):
        if key[1] == "obs":
            continue
        value = abstract[key]
        if key[1] in ("shape", "obs"):
            lines += [" ".join([*key, item]) for item in value]
        else:
            lines.append(" ".join([*key, *value]))
    return lines


def read_table(path):
    abstract = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            kind = tuple(words[:2])
            if kind not in TABLE_FIELDS and kind != ("def", "die"):
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
            if kind == ("def", "die"):
                if len(words) < 6 or len(words) % 2:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
                abstract[kind] = tuple(str(integer(value, where)) for value in words[2:])
                continue
            if len(words) != TABLE_FIELDS[kind]:
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
            if kind == ("def", "shape"):
                for value in words[4:8] + words[9:]:
                    integer(value, where)
                abstract.setdefault((*kind, words[2]), []).append(" ".join(words[3:]))
            elif kind == ("lef", "shape"):
                for value in words[4:]:
                    integer(value, where)
                abstract.setdefault((*kind, words[2]), []).append(" ".join(words[3:]))
            elif kind == ("lef", "obs"):
                # Release 1.1.1 obstructed the keep-out too, so its rows are read and left out; the
                # obstructions are compared with the L-shape of the die less the keep-out instead
                for value in words[3:]:
                    integer(value, where)
            elif kind[1] == "pin":
                abstract[(*kind, words[2])] = tuple(words[3:])
            else:
                abstract[kind] = tuple(str(integer(value, where)) for value in words[2:])
    for key in list(abstract):
        if key[1] in ("shape", "obs"):
            abstract[key] = tuple(sorted(abstract[key]))
    return abstract


def require_sections(abstract, source, with_lef):
    needed = [("def", "units"), ("def", "die"), ("def", "pin")]
    if with_lef:
        needed += [("lef", "units"), ("lef", "size"), ("lef", "pin")]
    present = {key[:2] for key in abstract}
    missing = [" ".join(kind) for kind in needed if kind not in present]
    if missing:
        raise CheckError(f"{source} has no {', '.join(missing)} lines")


def read_layout(def_path, lef_path):
    design, abstract = read_def(def_path)
    if lef_path:
        abstract.update(read_lef(lef_path, design))
    return abstract


# BLOCK SHAPE
# The first chip's block is the die less the PLL keep-out in its northeast corner, and the derivative's,
# with a keep-out of 0 x 0, the whole die. Its obstructions on every layer and its shape on the OVERLAP
# layer must cover exactly that shape, in whatever rectangles the LEF gives it.
OVERLAP = "OVERLAP"


def block_shape(die, keepout, units):
    """Rectangles of the block, the keep-out's rectangle or None, and the shape's name."""
    width, height = (round(value * units) for value in die)
    keepout_width, keepout_height = (round(value * units) for value in keepout)
    if keepout_width == 0 and keepout_height == 0 and width > 0 and height > 0:
        return [(0, 0, width, height)], None, "die rectangle"
    if not (0 < keepout_width < width and 0 < keepout_height < height):
        raise CheckError(f"the keep-out {keepout[0]} x {keepout[1]} um does not fit the die {die[0]} x {die[1]} um")
    west, south = width - keepout_width, height - keepout_height
    return [(0, 0, width, south), (0, south, west, height)], (west, south, width, height), "L-shape"


def covered(rects, x, y):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in rects)


def region_difference(found, wanted):
    """Area and bounding box of what found covers beyond wanted, and of what it leaves of wanted."""
    xs = sorted({value for rect in found + wanted for value in (rect[0], rect[2])})
    ys = sorted({value for rect in found + wanted for value in (rect[1], rect[3])})
    extra, missing = [0, None], [0, None]
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            inside_found, inside_wanted = covered(found, x0, y0), covered(wanted, x0, y0)
            if inside_found == inside_wanted:
                continue
            tally = extra if inside_found else missing
            tally[0] += (x1 - x0) * (y1 - y0)
            if tally[1] is None:
                tally[1] = [x0, y0, x1, y1]
            else:
                tally[1] = [min(tally[1][0], x0), min(tally[1][1], y0), max(tally[1][2], x1), max(tally[1][3], y1)]
    return extra, missing


def compare_shape(layout, die, keepout, layers):
    """Differences of the LEF's obstructions and OVERLAP shape from the block's shape, and pins in the keep-out."""
    units = int(layout[("lef", "units")][0])
    wanted, keepout_box, shape_name = block_shape(die, keepout, units)
    wanted_text = "the L-shape of the die less the keep-out" if keepout_box else "the die rectangle"
    obstructions = {key[2]: [tuple(map(int, item.split())) for item in value]
                    for key, value in layout.items() if key[:2] == ("lef", "obs")}
    differences = []
    for layer in sorted(set(obstructions) | set(layers) | {OVERLAP}):
        name = "lef overlap" if layer == OVERLAP else f"lef obs {layer}"
        if layer not in obstructions:
            differences.append(f"{name}: no shape, where {wanted_text} is wanted")
            continue
        if layer not in layers and layer != OVERLAP:
            differences.append(f"{name}: a layer that the abstract does not obstruct")
            continue
        for rect in obstructions[layer]:
            if rect[0] == rect[2] or rect[1] == rect[3]:
                differences.append(f"{name}: a rectangle without area, "
                                   f"{' '.join(f'{value / units:.3f}' for value in rect)}")
        extra, missing = region_difference(obstructions[layer], wanted)
        if extra[0]:
            inside = ", in the keep-out," if keepout_box and covered([keepout_box], *extra[1][:2]) else ""
            differences.append(f"{name}: covers {extra[0] / units ** 2:.2f} um2 outside the {shape_name}{inside} "
                               f"within {' '.join(f'{value / units:.3f}' for value in extra[1])}")
        if missing[0]:
            differences.append(f"{name}: leaves {missing[0] / units ** 2:.2f} um2 of the {shape_name} free, "
                               f"within {' '.join(f'{value / units:.3f}' for value in missing[1])}")
    if keepout_box is None:
        return differences

    x0, y0, x1, y1 = keepout_box
    for key, shapes in sorted(layout.items()):
        if key[1] != "shape":
            continue
        scale = units if key[0] == "lef" else int(layout[("def", "units")][0])
        for shape in shapes:
            left, low, right, high = (int(value) * units // scale for value in shape.split()[1:5])
            if left < x1 and right > x0 and low < y1 and high > y0:
                differences.append(f"{describe(key)}: {shape.split()[0]} shape lies in the keep-out")
    return differences


# LEF FROM THE TABLE
# The derivative's table holds the DEF's abstract alone. The LEF then has the die's size and every pin of
# the table with its direction, use and shapes, taken to the die's origin.
def lef_rows(table, source):
    units = table[("def", "units")]
    die = [int(value) for value in table[("def", "die")]]
    if len(die) != 4:
        raise CheckError(f"{source}: the die is no rectangle, so the LEF's size does not follow from it")
    rows = {("lef", "units"): units, ("lef", "size"): (str(die[2] - die[0]), str(die[3] - die[1]))}
    for key, value in table.items():
        if key[:2] == ("def", "pin"):
            rows[("lef", "pin", key[2])] = value[:2]
        elif key[:2] == ("def", "shape"):
            shapes = []
            for item in value:
                layer, *rect = item.split()[:5]
                rect = [int(rect[0]) - die[0], int(rect[1]) - die[1], int(rect[2]) - die[0], int(rect[3]) - die[1]]
                shapes.append(" ".join([layer, *map(str, rect)]))
            rows[("lef", "shape", key[2])] = tuple(sorted(shapes))
    return rows


def supply_pins(abstract):
    return {key[2] for key, value in abstract.items() if key[:2] == ("def", "pin") and value[1] in ("POWER", "GROUND")}


# COMPARE
def describe(key):
    return " ".join(key)


def compare(table, layout):
    differences = []
    for key in sorted(set(table) | set(layout)):
        if key not in layout:
            differences.append(f"{describe(key)}: in the table, not in the layout")
        elif key not in table:
            differences.append(f"{describe(key)}: in the layout, not in the table")
        elif table[key] != layout[key]:
            if key[1] in ("shape", "obs"):
                gone = sorted(set(table[key]) - set(layout[key]))
                new = sorted(set(layout[key]) - set(table[key]))
                differences.append(f"{describe(key)}: table has {gone or 'the same shapes'}, "
                                   f"layout has {new or 'the same shapes'}"
                                   + ("" if gone or new else f" ({len(table[key])} against {len(layout[key])})"))
            else:
                differences.append(f"{describe(key)}: table has {' '.join(table[key])}, "
                                   f"layout has {' '.join(layout[key])}")
    return differences


def summary(abstract):
    pins = sum(1 for key in abstract if key[:2] == ("def", "pin"))
    text = f"die, {pins} DEF pins"
    if ("lef", "size") in abstract:
        lef_pins = sum(1 for key in abstract if key[:2] == ("lef", "pin"))
        text += f", LEF size and {lef_pins} LEF pins"
    return text


def shape_summary(abstract, keepout):
    layers = [key[2] for key in abstract if key[:2] == ("lef", "obs") and key[2] != OVERLAP]
    rects = sum(len(abstract[key]) for key in abstract if key[:2] == ("lef", "obs"))
    block = "the whole die" if keepout == [0, 0] else f"the die less the keep-out of {keepout[0]:g} x {keepout[1]:g} um"
    return f"; obstructions on {len(layers)} layers and the OVERLAP shape, {rects} rectangles, cover {block}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_files", nargs="+", metavar="DEF", help="final DEF (several only with --write)")
    parser.add_argument("--lef", nargs="+", default=[], help="abstract LEF of each DEF, in the same order")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--table", help="table to compare with")
    action.add_argument("--write", metavar="TABLE", help="write the table; every DEF and LEF pair must give the same")
    parser.add_argument("--source", default="", help="the run that made the layouts, for the table's first line")
    parser.add_argument("--revisions", nargs="+", default=[], help="name of each DEF's revision, for the first line")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the specification's die in um, for the L-shape of the LEF's obstructions")
    parser.add_argument("--keep-out", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the specification's keep-out in the die's northeast corner, in um")
    parser.add_argument("--layers", nargs="+", default=[], help="layers that the LEF obstructs")
    parser.add_argument("--lef-from-table", action="store_true",
                        help="the table holds DEF rows alone, and the LEF's size and pins are held to them")
    arguments = parser.parse_args()
    try:
        if arguments.lef and len(arguments.lef) != len(arguments.def_files):
            raise CheckError("give one LEF for each DEF, or none")
        if arguments.table and len(arguments.def_files) != 1:
            raise CheckError("compare one DEF at a time")
        pairs = list(zip(arguments.def_files, arguments.lef or [None] * len(arguments.def_files)))

        if arguments.write:
            first = None
            for def_path, lef_path in pairs:
                abstract = read_layout(def_path, lef_path)
                require_sections(abstract, def_path, bool(lef_path))
                if first is not None and abstract != first:
                    differences = compare(first, abstract)
                    raise CheckError(f"{def_path} gives another abstract than {pairs[0][0]}: {differences[0]}")
                first = abstract
            names = arguments.revisions or [f"layout {number + 1}" for number in range(len(pairs))]
            if len(names) != len(pairs):
                raise CheckError("give one revision name for each DEF")
            sources = []
            for name, (def_path, lef_path) in zip(names, pairs):
                sources.append(f"{name} {os.path.basename(def_path)} sha256 {sha256(def_path)}"
                               + (f" with {os.path.basename(lef_path)} sha256 {sha256(lef_path)}" if lef_path else ""))
            header = [f"# Written by scripts/check_abstract.py --write from {arguments.source or 'these layouts'}: "
                      f"{', '.join(sources)}. {'Each gives' if len(pairs) > 1 else 'It gives'} this table."]
            header.append("# Database units. A DEF shape is the layer, x0 y0 x1 y1, the orientation and the placement, "
                          "and a LEF shape or obstruction the layer and x0 y0 x1 y1.")
            with open(arguments.write, "w") as handle:
                handle.write("\n".join(header + table_lines(first)) + "\n")
            print(f"Wrote {arguments.write}: {summary(first)}")
            return 0

        def_path, lef_path = pairs[0]
        table = read_table(arguments.table)
        table_has_lef = any(key[0] == "lef" for key in table)
        if arguments.lef_from_table:
            if table_has_lef:
                raise CheckError(f"{arguments.table} holds LEF rows, and --lef-from-table takes DEF rows alone")
            if not lef_path:
                raise CheckError("--lef-from-table needs a LEF")
            require_sections(table, arguments.table, False)
            table.update(lef_rows(table, arguments.table))
            table_has_lef = True
        require_sections(table, arguments.table, table_has_lef)
        if table_has_lef and not lef_path:
            raise CheckError(f"{arguments.table} holds a LEF abstract and no LEF was given")
        if lef_path and not table_has_lef:
            raise CheckError(f"{arguments.table} holds no LEF abstract")
        if lef_path and not (arguments.die and arguments.keep_out and arguments.layers):
            raise CheckError("a LEF is compared with the block shape of --die and --keep-out on --layers, "
                             "and one is missing")
        layout = read_layout(def_path, lef_path)
        require_sections(layout, def_path, bool(lef_path))
        name = def_path + (f" and {lef_path}" if lef_path else "")
        differences = []
        if arguments.die:
            units = int(table[("def", "units")][0])
            figures = ("0", "0", *(str(round(value * units)) for value in arguments.die))
            if table[("def", "die")] != figures:
                differences.append(f"def die: table has {' '.join(table[('def', 'die')])}, "
                                   f"the figures give {' '.join(figures)}")
        compared = {key: value for key, value in layout.items() if key[:2] != ("lef", "obs")}
        supplies = []
        if arguments.lef_from_table and not supply_pins(table):
            # A pin table of signal pins alone leaves the supply pins to the grid. Each must then be the same
            # in the DEF and the LEF, and there must be a power and a ground pin.
            supplies = sorted(supply_pins(layout))
            uses = {layout[("def", "pin", pin)][1] for pin in supplies}
            if uses != {"POWER", "GROUND"}:
                differences.append(f"def pin: the layout has supply pins {supplies}, not a power and a ground pin")
            own = lef_rows({key: value for key, value in layout.items()
                            if key[0] == "def" and (len(key) == 2 or key[2] in supplies)}, def_path)
            own = {key: value for key, value in own.items() if len(key) == 3}
            written = {key: value for key, value in compared.items()
                       if key[0] == "lef" and len(key) == 3 and key[2] in supplies}
            differences += [f"{line} (LEF against DEF)" for line in compare(own, written)]
            compared = {key: value for key, value in compared.items() if len(key) < 3 or key[2] not in supplies}
        differences += compare(table, compared)
        if lef_path:
            differences += compare_shape(layout, arguments.die, arguments.keep_out, arguments.layers)
        for line in differences:
            print(f"FAIL  abstract: {line}")
        if differences:
            print(f"FAIL  abstract: {len(differences)} differences between {name} and {arguments.table}")
            return 1
        shape = shape_summary(layout, arguments.keep_out) if lef_path else ""
        if supplies:
            shape += f"; supply pins {', '.join(supplies)} equal in the DEF and the LEF"
        print(f"PASS  abstract: {summary(layout)} of {name} equal to {arguments.table}{shape}")
        return 0
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  abstract: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
