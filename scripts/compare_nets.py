#!/usr/bin/env python3
"""Compares the routed DEFs of two revisions of one layout, of which the second may differ only in a
listed set of nets.

Every component must keep its master, place, orientation and status, no component may come or go,
every net that is not listed must keep its pins, its wires and its vias, and the supply nets, pins,
via definitions and the rest of the file (die, rows, tracks, blockages, rules) must stay as they are.
The listed nets may differ, come or go; each one is printed with what changed in it.
"""

import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PRINTED = 20


class CheckError(Exception):
    pass


def read_def(path):
    """The file as its header lines and a table for each section of named statements."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    sections = {}
    header = []
    position = 0
    pattern = re.compile(r"^(%s) (\d+) ;\s*$(.*?)^END \1\s*$" % "|".join(SECTIONS), re.S | re.M)
    for match in pattern.finditer(text):
        header.extend(text[position:match.start()].splitlines())
        position = match.end()
        name, count, body = match.group(1), int(match.group(2)), match.group(3)
        if name in sections:
            raise CheckError(f"{path}: two {name} sections")
        statements = {}
        chunks = re.split(r"^\s*- ", body, flags=re.M)
        if chunks[0].strip():
            raise CheckError(f"{path}: {name}: unparsed text {chunks[0].strip()[:60]!r}")
        for chunk in chunks[1:]:
            tokens = chunk.split()
            if not tokens or tokens[-1] != ";":
                raise CheckError(f"{path}: {name}: a statement does not end with ';': {chunk.strip()[:60]!r}")
            if tokens[0] in statements:
                raise CheckError(f"{path}: {name}: {tokens[0]} is named twice")
            statements[tokens[0]] = tokens
        if len(statements) != count:
            raise CheckError(f"{path}: {name} says {count} statements and holds {len(statements)}")
        sections[name] = statements
    header.extend(text[position:].splitlines())
    header = [line.strip() for line in header if line.strip() and not line.strip().startswith("#")]
    for line in header:
        if re.match(r"(%s) \d+ ;" % "|".join(SECTIONS), line):
            raise CheckError(f"{path}: section {line.split()[0]} has no end")
    for name in ("COMPONENTS", "NETS"):
        if not sections.get(name):
            raise CheckError(f"{path}: no {name}")
    return header, sections


def split_statement(tokens):
    """Pins, routing and other properties of a net's statement (without its name and ';')."""
    body = tokens[1:-1]
    pins = []
    index = 0
    while index < len(body) and body[index] == "(":
        end = body.index(")", index)
        pins.append(" ".join(body[index + 1:end]))
        index = end + 1
    properties = []
    routing = []
    while index < len(body):
        if body[index] != "+":
            raise CheckError(f"net {tokens[0]}: unparsed {' '.join(body[index:index + 6])!r}")
        end = index + 1
        keyword = body[end] if end < len(body) else ""
        end += 1
        # Modifiers inside a routed piece of a supply net belong to the piece
        while end < len(body) and not (body[end] == "+" and (end + 1 >= len(body) or body[end + 1] not in ("SHAPE", "MASK", "STYLE"))):
            end += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing.append(body[index + 1:end])
        else:
            properties.append(" ".join(body[index + 1:end]))
        index = end
    return pins, properties, routing


def shapes(routing, net):
    """Each wire segment, via and rectangle of a net's routing, with its layer, status and modifiers."""
    result = collections.Counter()
    for group in routing:
        status = group[0]
        pieces = []
        piece = []
        for token in group[1:]:
            if token == "NEW" and piece:
                pieces.append(piece)
                piece = []
            elif token != "NEW":
                piece.append(token)
        if piece:
            pieces.append(piece)
        for piece in pieces:
            layer = piece[0]
            modifiers = []
            point = None
            index = 1
            while index < len(piece):
                token = piece[index]
                if token == "(":
                    end = piece.index(")", index)
                    values = piece[index + 1:end]
                    if len(values) not in (2, 3):
                        raise CheckError(f"net {net}: unparsed point {' '.join(values)!r}")
                    x = values[0] if values[0] != "*" else (point[0] if point else None)
                    y = values[1] if values[1] != "*" else (point[1] if point else None)
                    if x is None or y is None:
                        raise CheckError(f"net {net}: a point repeats one before it that is not there")
                    current = (x, y, values[2] if len(values) == 3 else "")
                    if point is not None:
                        result[("wire", status, layer, tuple(modifiers), point, current)] += 1
                    point = current
                    index = end + 1
                elif token == "RECT":
                    end = piece.index(")", index)
                    result[("rect", status, layer, tuple(modifiers), point, tuple(piece[index + 2:end]))] += 1
                    index = end + 1
                elif token == "VIRTUAL":
                    end = piece.index(")", index)
                    result[("virtual", status, layer, point, tuple(piece[index + 2:end]))] += 1
                    index = end + 1
                elif token in ("TAPER",):
                    modifiers.append(token)
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    modifiers.append(f"{token} {piece[index + 1]}")
                    index += 2
                elif token == "+":
                    index += 1
                elif re.fullmatch(r"-?\d+", token) and point is None:
                    modifiers.append(f"width {token}")
                    index += 1
                else:
                    if point is None:
                        raise CheckError(f"net {net}: via {token} before any point")
                    result[("via", status, token, point)] += 1
                    if index + 1 < len(piece) and piece[index + 1] == "DO":
                        raise CheckError(f"net {net}: via arrays are not read")
                    index += 1
            if point is None:
                raise CheckError(f"net {net}: a routed piece on {layer} holds no point")
    return result


def describe(before, after, net):
    """What differs in one net's statement, in words."""
    if before is None:
        return "new in the second file"
    if after is None:
        return "gone from the second file"
    pins_before, properties_before, routing_before = split_statement(before)
    pins_after, properties_after, routing_after = split_statement(after)
    words = []
    gone = sorted(set(pins_before) - set(pins_after))
    new = sorted(set(pins_after) - set(pins_before))
    if gone or new:
        words.append("pins" + (f" -[{', '.join(gone)}]" if gone else "") + (f" +[{', '.join(new)}]" if new else ""))
    if sorted(properties_before) != sorted(properties_after):
        words.append(f"properties {sorted(set(properties_before) ^ set(properties_after))}")
    shapes_before = shapes(routing_before, net)
    shapes_after = shapes(routing_after, net)
    removed = shapes_before - shapes_after
    added = shapes_after - shapes_before
    for kind in ("wire", "via", "rect", "virtual"):
        minus = sum(count for shape, count in removed.items() if shape[0] == kind)
        plus = sum(count for shape, count in added.items() if shape[0] == kind)
        if minus or plus:
            words.append(f"{kind}s -{minus} +{plus}")
    layers = sorted({shape[2] for shape in list(removed) + list(added)})
    if layers:
        words.append(f"on {' '.join(layers)}")
    if not words:
        words.append("the same shapes written in another order")
    return ", ".join(words)


def component_fields(tokens):
    """Master and the placement of a component's statement, with any other property."""
    fields = {"master": tokens[1]}
    body = tokens[2:-1]
    index = 0
    other = []
    while index < len(body):
        if body[index] == "+" and index + 1 < len(body) and body[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
            fields["status"] = body[index + 1]
            end = body.index(")", index)
            fields["place"] = " ".join(body[index + 3:end])
            fields["orientation"] = body[end + 1]
            index = end + 2
        elif body[index] == "+" and index + 1 < len(body) and body[index + 1] == "UNPLACED":
            fields["status"] = "UNPLACED"
            index += 2
        else:
            other.append(body[index])
            index += 1
    if other:
        fields["other"] = " ".join(other)
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("start", help="routed DEF of the revision that the change starts from")
    parser.add_argument("final", help="routed DEF of the changed revision")
    parser.add_argument("--changed", required=True, help="file of the nets that may differ, one a line")
    arguments = parser.parse_args()
    try:
        try:
            listed = [line.split()[0] for line in open(arguments.changed) if line.strip() and not line.startswith("#")]
        except OSError as error:
            raise CheckError(f"{arguments.changed}: {error.strerror}")
        if not listed:
            raise CheckError(f"{arguments.changed} lists no net")
        listed = set(listed)
        header_start, start = read_def(arguments.start)
        header_final, final = read_def(arguments.final)
        faults = []

        # Die, rows, tracks and the other lines outside the sections
        if header_start != header_final:
            lines = [line for line in set(header_start) ^ set(header_final)][:3]
            faults.append(f"the lines outside the sections differ ({len(set(header_start) ^ set(header_final))} lines), "
                          f"such as {lines}")

        # Components
        components_start = start["COMPONENTS"]
        components_final = final["COMPONENTS"]
        for name in sorted(set(components_start) - set(components_final)):
            faults.append(f"component {name} is gone")
        for name in sorted(set(components_final) - set(components_start)):
            faults.append(f"component {name} is new")
        for name in sorted(set(components_start) & set(components_final)):
            if components_start[name] != components_final[name]:
                before = component_fields(components_start[name])
                after = component_fields(components_final[name])
                fields = [f"{key} {before.get(key)} -> {after.get(key)}"
                          for key in ("master", "status", "place", "orientation", "other") if before.get(key) != after.get(key)]
                faults.append(f"component {name}: {', '.join(fields)}")

        # Sections that a change in signal nets leaves as they are
        for section in ("PINS", "SPECIALNETS", "NONDEFAULTRULES"):
            table_start = start.get(section, {})
            table_final = final.get(section, {})
            for name in sorted(set(table_start) | set(table_final)):
                if table_start.get(name) != table_final.get(name):
                    what = "gone" if name not in table_final else "new" if name not in table_start else "differs"
                    faults.append(f"{section.lower()} {name} {what}")
        # A via that both files define must have one definition; new ones serve the changed nets
        vias_start = start.get("VIAS", {})
        vias_final = final.get("VIAS", {})
        for name in sorted(set(vias_start) & set(vias_final)):
            if vias_start[name] != vias_final[name]:
                faults.append(f"via definition {name} differs")
        for name in sorted(set(vias_start) - set(vias_final)):
            faults.append(f"via definition {name} is gone")

        # Nets
        nets_start = start["NETS"]
        nets_final = final["NETS"]
        changed = []
        unchanged = []
        for name in sorted(set(nets_start) | set(nets_final)):
            before = nets_start.get(name)
            after = nets_final.get(name)
            if before == after:
                if name in listed:
                    unchanged.append(name)
                continue
            if before is not None and after is not None:
                # the same pins in another order and the same shapes in another order are the same net
                pins_before, properties_before, routing_before = split_statement(before)
                pins_after, properties_after, routing_after = split_statement(after)
                if sorted(pins_before) == sorted(pins_after) and sorted(properties_before) == sorted(properties_after) \
                        and shapes(routing_before, name) == shapes(routing_after, name):
                    if name in listed:
                        unchanged.append(name)
                    continue
            description = describe(before, after, name)
            if name in listed:
                changed.append(f"{name}: {description}")
            else:
                faults.append(f"net {name} (not listed): {description}")
        missing = sorted(name for name in listed if name not in nets_start and name not in nets_final)
        for name in missing:
            faults.append(f"listed net {name} is in neither file")

        for line in changed:
            print(f"Changed: {line}")
        for name in unchanged:
            print(f"Unchanged: listed net {name} is the same in both files")
        for fault in faults[:PRINTED]:
            print(f"FAIL  {fault}")
        if len(faults) > PRINTED:
            print(f"FAIL  ... and {len(faults) - PRINTED} more")
        summary = (f"{len(nets_start)} and {len(nets_final)} nets, {len(components_start)} components, "
                   f"{len(changed)} listed nets changed")
        if faults:
            print(f"FAIL  routed DEFs: {len(faults)} differences outside the listed nets; {summary}")
            return 1
        print(f"PASS  routed DEFs: only listed nets differ; {summary}")
        return 0
    except CheckError as error:
        print(f"FAIL  routed DEFs: cannot compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
