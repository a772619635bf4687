#!/usr/bin/env python3
"""Writes a copy of the metal revision's routed DEF with one fault that the net compare must find.

moved_wire    one wire of a clock net that the stage did not change, moved by one track
moved_via     one via of such a net moved by one track
moved_cell    one cell moved by one site
resized_cell  one inverter given the next drive strength
added_cell    an antenna diode added beside a cell, as a diode repair would
"""

import argparse
import re
import sys

TRACK = 480


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("fault", choices=["moved_wire", "moved_via", "moved_cell", "resized_cell", "added_cell"])
    parser.add_argument("start", help="routed DEF of the start revision (its nets decide what is unchanged)")
    parser.add_argument("final", help="routed DEF of the metal revision")
    parser.add_argument("changed", help="the stage's list of changed nets")
    parser.add_argument("out")
    arguments = parser.parse_args()
    changed = {line.split()[0] for line in open(arguments.changed) if line.strip()}
    text = open(arguments.final).read()
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.S | re.M)
    components = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.S | re.M)
    if not nets or not components:
        print(f"damage_def: {arguments.final} has no NETS or COMPONENTS section", file=sys.stderr)
        return 1

    if arguments.fault in ("moved_wire", "moved_via"):
        # the first clock net that the stage left alone, with a wire (or via) to move
        if arguments.fault == "moved_wire":
            shape = re.compile(r"(NEW|ROUTED) (Metal\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
        else:
            shape = re.compile(r"(NEW|ROUTED) (Metal\d) \( (\d+) (\d+) \) (Via\w+)")
        for net in re.finditer(r"^    - (\S+) .*?;$", nets.group(1), re.S | re.M):
            name = net.group(1)
            if name in changed or not name.startswith("clknet"):
                continue
            match = shape.search(net.group(0))
            if not match:
                continue
            x = int(match.group(3)) + TRACK
            moved = match.group(0).replace(f"( {match.group(3)} {match.group(4)} )", f"( {x} {match.group(4)} )", 1)
            if match.group(5) not in ("*", None) and match.group(5) == match.group(3):
                moved = moved.replace(f"( {match.group(5)} ", f"( {x} ", 1)
            start = nets.start(1) + net.start() + match.start()
            text = text[:start] + moved + text[start + len(match.group(0)):]
            print(f"damage_def: {arguments.fault}: net {name}: {match.group(0)!r} -> {moved!r}")
            break
        else:
            print("damage_def: no unchanged clock net with such a shape", file=sys.stderr)
            return 1
    else:
        pattern = re.compile(r"^    - (\S+) (sg13g2_inv_1) \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", re.M)
        match = pattern.search(components.group(2))
        if not match:
            print("damage_def: no placed sg13g2_inv_1 to damage", file=sys.stderr)
            return 1
        name, master, x, y, orient = match.groups()
        line = match.group(0)
        if arguments.fault == "moved_cell":
            new = line.replace(f"( {x} {y} )", f"( {int(x) + TRACK} {y} )")
        elif arguments.fault == "resized_cell":
            new = line.replace(master, "sg13g2_inv_2")
        else:
            new = line + f"\n    - metal_fault_diode sg13g2_antennanp + PLACED ( {int(x) + TRACK} {y} ) {orient} ;"
            count = int(components.group(1))
            text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;", 1)
        start = text.index(line)
        text = text[:start] + new + text[start + len(line):]
        print(f"damage_def: {arguments.fault}: {line.strip()!r} -> {new.strip()!r}")
    open(arguments.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
