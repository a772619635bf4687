#!/usr/bin/env python3

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
SRAM_WIDTH = 784.48
ROW_HEIGHT = 3.78
PIN_WIDTH = 0.2
PIN_DEPTH = 0.72
NORTH_PITCH = 0.96  # two tracks between neighbours, so each layer keeps a free track between its pins
NORTH_LAYERS = ("Metal2", "Metal4")

# NORTH EDGE ORDER
# The write channel lies west of the clocks and resets and the read channel east of them, so that each
# channel's nets drop through their own half of the gap.
NORTH_WEST = ["axi_awaddr", "axi_awvalid", "axi_awready", "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_wready",
              "axi_bresp", "axi_bvalid", "axi_bready"]
NORTH_MIDDLE = ["rst_n", "clk", "axi_clk", "axi_rst_n"]
NORTH_EAST = ["axi_arvalid", "axi_arready", "axi_araddr", "axi_rvalid", "axi_rready", "axi_rresp", "axi_rdata"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def snap(value, grid):
    return round(value / grid) * grid


def middle_gap(die_width, margin, row_gap):
    # The floorplan's column arithmetic: the rows snap the core inward to the site grid, the three
    # narrow channels share what the macros and the gap leave, and the gap lies east of the third macro
    sites = round((die_width - 2 * margin) / SITE_WIDTH)
    core_x0 = math.ceil(margin / SITE_WIDTH - 1e-6) * SITE_WIDTH
    core_x1 = math.floor((margin + sites * SITE_WIDTH) / SITE_WIDTH + 1e-6) * SITE_WIDTH
    channel = (core_x1 - core_x0 - 5 * SRAM_WIDTH - row_gap) / 3
    columns = []
    x = core_x0
    for column in range(5):
        columns.append(snap(x, SITE_WIDTH))
        x += SRAM_WIDTH + (row_gap if column == 2 else channel)
    return columns[2] + SRAM_WIDTH, columns[3]


def read_table(path):
    pins = {}
    order = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["def", "units"]:
                units = int(fields[2])
            elif fields[:2] == ["def", "die"]:
                die = [int(value) for value in fields[2:6]]
            elif fields[:2] == ["def", "pin"] and fields[4] == "SIGNAL":
                pins[fields[2]] = {"head": fields[2:], "shapes": []}
                order.append(fields[2])
            elif fields[:2] == ["def", "shape"] and fields[2] in pins:
                pins[fields[2]]["shapes"].append(fields[3:])
    return units, die, pins, order


def bus_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def main():
    parser = argparse.ArgumentParser(description="Write the derivative's pin table from its outline")
    parser.add_argument("--settings", required=True, help="the derivative's layout settings")
    parser.add_argument("--base-table", required=True, help="the first chip's abstract table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    width = float(settings["FP_DIE_WIDTH"])
    height = float(settings["FP_DIE_HEIGHT"])
    margin = float(settings["FP_CORE_MARGIN"])
    row_gap = float(settings["FP_ROW_GAP"])
    units, base_die, pins, order = read_table(arguments.base_table)
    base_width = base_die[2] / units

    base_gap = middle_gap(base_width, margin, row_gap)
    gap = middle_gap(width, margin, row_gap)
    south_shift = ((gap[0] + gap[1]) - (base_gap[0] + base_gap[1])) / 2
    south_shift = snap(south_shift, SITE_WIDTH)

    def dbu(value):
        return int(round(value * units))

    shapes = {}
    # WEST, EAST AND SOUTH EDGES
    # Link A keeps its place on the west edge and link B moves with the east edge. The south gap's pins
    # keep their order and spacing and move with the gap.
    for name in order:
        group = bus_order(name)[0]
        if group.startswith("lnka_") or group.startswith("lnkb_"):
            moved = []
            for layer, x0, y0, x1, y1, orient, x, y in pins[name]["shapes"]:
                shift = 0 if group.startswith("lnka_") else dbu(width) - dbu(base_width)
                moved.append((layer, int(x0) + shift, int(y0), int(x1) + shift, int(y1), orient, int(x) + shift, int(y)))
            shapes[name] = moved
        elif group.startswith("pix_") or group in ("te", "test_mode") or group.startswith("scan_"):
            moved = []
            for layer, x0, y0, x1, y1, orient, x, y in pins[name]["shapes"]:
                if int(y0) != 0:
                    sys.exit(f"compact_pins: {name} is not on the base's south edge")
                shift = dbu(south_shift)
                moved.append((layer, int(x0) + shift, 0, int(x1) + shift, int(y1), orient, int(x) + shift, int(y)))
            shapes[name] = moved

    # NORTH EDGE
    # The register ports, clocks and resets stand over the north row's middle gap, alternately on the
    # two vertical layers, centred on the gap with clk at its middle.
    north = []
    for groups in (NORTH_WEST, NORTH_MIDDLE, NORTH_EAST):
        for group in groups:
            members = sorted([name for name in order if bus_order(name)[0] == group], key=bus_order)
            if not members:
                sys.exit(f"compact_pins: no port of {group}")
            north.extend(members)
    leftover = [name for name in order if name not in shapes and name not in north]
    if leftover:
        sys.exit(f"compact_pins: no edge for {leftover}")
    centre = snap((gap[0] + gap[1]) / 2, SITE_WIDTH)
    clock_index = north.index("clk")
    for index, name in enumerate(north):
        x = centre + (index - clock_index) * NORTH_PITCH
        if not gap[0] + 5.0 <= x <= gap[1] - 5.0:
            sys.exit(f"compact_pins: {name} at x {x:.2f} falls outside the north gap {gap[0]:.2f} to {gap[1]:.2f}")
        layer = NORTH_LAYERS[index % 2]
        x_dbu = dbu(x)
        half = dbu(PIN_WIDTH / 2)
        top = dbu(height)
        shapes[name] = [(layer, x_dbu - half, top - dbu(PIN_DEPTH), x_dbu + half, top, "N", x_dbu,
                         top - dbu(PIN_DEPTH / 2))]

    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by scripts/compact_pins.py from {arguments.settings} and the link and south pins "
                     f"of {arguments.base_table}. Edit nothing here: run make compact-pins.\n")
        handle.write(f"def units {units}\n")
        handle.write(f"def die 0 0 {dbu(width)} {dbu(height)}\n")
        for name in sorted(shapes):
            handle.write("def pin " + " ".join(pins[name]["head"]) + "\n")
            for shape in shapes[name]:
                handle.write("def shape " + name + " " + " ".join(str(value) for value in shape) + "\n")
    print(f"compact_pins: {len(shapes)} signal pins, {len(north)} over the north gap "
          f"{gap[0]:.2f} to {gap[1]:.2f} um, south pins moved {south_shift:+.2f} um")


if __name__ == "__main__":
    main()
