#!/usr/bin/env python3
"""Compares the supply straps of two DEF files on the layers that a change must leave as they are."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def special_shapes(path, layers):
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS section")
    shapes = set()
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = net.group(1), net.group(2)
        # each routed piece: + ROUTED or NEW, then layer, width, shape and points
        for piece in re.finditer(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\w+(?:\s+\w+)?)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*|\w+\s*)+)",
                                 body):
            layer = piece.group(1)
            if layer in layers:
                points = " ".join(piece.group(4).split())
                shapes.add((name, layer, piece.group(2), points))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the base revision")
    parser.add_argument("final", help="DEF of the changed revision")
    parser.add_argument("--layers", nargs="+", default=["Metal5"])
    arguments = parser.parse_args()
    try:
        before = special_shapes(arguments.start, arguments.layers)
        after = special_shapes(arguments.final, arguments.layers)
        if not before:
            raise CheckError(f"{arguments.start}: no supply shapes on {' '.join(arguments.layers)}")
        gone = sorted(before - after)
        new = sorted(after - before)
        status = "PASS" if not gone and not new else "FAIL"
        print(f"{status}  frozen grid on {' '.join(arguments.layers)}: {len(before)} supply shapes in the base, "
              f"{len(gone)} gone and {len(new)} new in the change" + (f", first {(gone + new)[:2]}" if gone or new else ""))
        return 0 if status == "PASS" else 1
    except (CheckError, OSError) as error:
        print(f"FAIL  frozen grid: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
