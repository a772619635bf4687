#!/usr/bin/env python3
"""Compares or rewrites the change's frozen except list with the base cells that the ECO stage removed or moved."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

BEGIN = "  # BEGIN cells that the stage removed or moved (make eco-frozen)"
END = "  # END cells that the stage removed or moved"
NAME = re.compile(r"^[A-Za-z0-9_$.\\\[\]/]+$")


class FrozenError(Exception):
    pass


def read_names(path):
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name = line.strip()
        if not name:
            continue
        if not NAME.match(name):
            raise FrozenError(f"{path}:{number}: not a cell name: {line!r}")
        names.append(name)
    return names


def pattern(name):
    # Brackets are escaped in the database and would be a character class in a pattern
    return name.replace("\\[", "?").replace("\\]", "?").replace("[", "?").replace("]", "?")


def block_lines(names):
    patterns = sorted(set(pattern(name) for name in names))
    lines = [BEGIN]
    for start in range(0, len(patterns), 6):
        lines.append("  " + " ".join(f'"{item}",' for item in patterns[start:start + 6]))
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the change's sign-off configuration")
    parser.add_argument("--removed", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the list instead of comparing it")
    arguments = parser.parse_args()
    try:
        names = read_names(arguments.removed) + read_names(arguments.moved)
        text = Path(arguments.config).read_text().splitlines()
        if text.count(BEGIN) != 1 or text.count(END) != 1:
            raise FrozenError(f"{arguments.config}: the marker lines must each stand once")
        begin, end = text.index(BEGIN), text.index(END)
        if end < begin:
            raise FrozenError(f"{arguments.config}: the end marker stands before the begin marker")

        # Names that a pattern written above the block already covers stay out of it
        start = max(number for number, line in enumerate(text[:begin]) if line.startswith("except = ["))
        fixed = re.findall(r'"([^"]+)"', "\n".join(text[start + 1:begin]))
        names = [name for name in names if not any(fnmatch.fnmatchcase(pattern(name), item) for item in fixed)]
        wanted = block_lines(names)
        if arguments.write:
            Path(arguments.config).write_text("\n".join(text[:begin] + wanted + text[end + 1:]) + "\n")
            print(f"eco-frozen: {len(names)} cells written to {arguments.config}")
        elif text[begin:end + 1] != wanted:
            raise FrozenError(f"{arguments.config}: the except list differs from the stage's {len(names)} "
                              "removed and moved cells; run make eco-frozen")
        else:
            print(f"eco-frozen: the except list names the stage's {len(names)} removed and moved cells")
    except (FrozenError, OSError) as error:
        print(f"eco-frozen: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
