#!/usr/bin/env python3
"""Gives the change's synthesized registers the names that the base's synthesis gave them."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Synthesis tags a register's name with the kind of cell that it inferred, such as $_SDFF_PP0_ where it
# found a synchronous reset and $_DFF_P_ where the reset stayed in the logic before the pin, and two
# builds can tag one register differently. The layout, its frozen table and the floorplan check pair
# registers by the whole name, so the change takes the base's tag.
REGISTER = re.compile(r"^\s*sg13g2_s?dfrbpq?_\d+\s+\\(\S+)", re.M)


class RenameError(Exception):
    pass


def registers(text):
    return REGISTER.findall(text)


def stem(name):
    return name.split("$_")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's synthesized netlist")
    parser.add_argument("changed", help="the change's synthesized netlist, rewritten in place")
    parser.add_argument("--also", nargs="*", default=[],
                        help="files of the change's synthesis that name its registers too, rewritten alike")
    arguments = parser.parse_args()
    try:
        base = registers(Path(arguments.base).read_text())
        changed_text = Path(arguments.changed).read_text()
        changed = registers(changed_text)
        if not base or not changed:
            raise RenameError("no registers read from one of the netlists")
        base_by_stem = defaultdict(list)
        for name in base:
            base_by_stem[stem(name)].append(name)
        changed_by_stem = defaultdict(list)
        for name in changed:
            changed_by_stem[stem(name)].append(name)
        renames = {}
        for name in changed:
            found = base_by_stem.get(stem(name), [])
            if not found or name in found:
                continue
            if len(found) != 1 or len(changed_by_stem[stem(name)]) != 1:
                raise RenameError(f"{name} matches {found} by its name before the tag")
            renames[name] = found[0]
        if set(renames.values()) & set(changed):
            raise RenameError("a new name is already taken in the change's netlist")
        pattern = re.compile("|".join(re.escape(name) for name in sorted(renames, key=len, reverse=True)))
        for path in [arguments.changed] + arguments.also:
            text = changed_text if path == arguments.changed else Path(path).read_text()
            if renames:
                text = pattern.sub(lambda found: renames[found.group(0)], text)
            Path(path).write_text(text)
        left = set(registers(Path(arguments.changed).read_text())) - set(base)
        odd = sorted(name for name in left if stem(name) in base_by_stem)
        if odd:
            raise RenameError(f"registers still tagged unlike the base: {odd[:4]}")
        print(f"eco-register-names: {len(renames)} registers take the base's tag"
              + (f", such as {next(iter(sorted(renames.items())))[1]}" if renames else ""))
    except (RenameError, OSError, re.error) as error:
        print(f"eco-register-names: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
