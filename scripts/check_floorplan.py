#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

SRAM_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")

# TOLERANCES
UTILIZATION_TOLERANCE = 0.005  # absolute, on the share
KEEPOUT_TOLERANCE = 0.002  # absolute, on the share of the die
KEEPOUT_SHARE = 0.10  # of the die, at the northeast corner
ASPECT_TOLERANCE = 0.005  # relative
EDGE_TOLERANCE_UM = 0.5
CLOCK_PIN_REACH_UM = 200.0  # clock and reset pins stand this close to the keep-out
STRIP_DENSITY_LIMIT = 0.70

# SPARE CELLS
# Each island holds this mix and as many tie-low cells as its inputs need at the Liberty's
# default_max_fanout of 8, which the sign-off's electrical check holds the ties to.
SPARE_MIX = {"sg13g2_inv_1": 5, "sg13g2_nand2_1": 4, "sg13g2_nor2_1": 3, "sg13g2_a21oi_1": 2,
             "sg13g2_mux2_1": 1, "sg13g2_buf_1": 2, "sg13g2_xor2_1": 1}
SPARE_TIE = "sg13g2_tielo"
SPARE_TIE_FANOUT = 8
# Legalisation puts an island's cells within about 20 um of its unit's centroid, and timing repair
# and the change revision's new registers and guard cells move a centroid by some 20 um more. 60 um
# (16 rows) leaves room for both and keeps each island well inside its unit, whose cells lie a median
# 25 to 340 um from their centroid, so that a metal change reaches its logic on short wires.
SPARE_REACH_UM = 60.0
# The units that the islands serve, by the names of their cells. The change revision names the
# guard compare's cells that it builds u_guard_eco_*.
SPARE_UNITS = [(f"bank{bank}", rf"^g_bank\[{bank}\]\.u_bank\.u_(arbiter\.|guard/|guard_eco_)") for bank in range(10)]
SPARE_UNITS += [("scan", r"^u_scan\."), ("regs", r"^u_regs\."), ("link_a", r"^u_link_a\."),
                ("link_b", r"^u_link_b\."), ("win_a", r"^u_win_a\."), ("win_b", r"^u_win_b\.")]
# The metal change takes an inverter and a 2-input NAND of the register file's island
SPARE_NEEDS = {"regs": ["sg13g2_inv_1", "sg13g2_nand2_1"]}

PIN_EDGES = [
    (("clk", "axi_clk", "rst_n", "axi_rst_n"), "north"),
    (("lnka_*",), "west"),
    (("lnkb_*",), "east"),
    (("pix_*", "te", "scan_*", "test_mode"), "south"),
    (("axi_*",), "north"),
]

# COMPACT DERIVATIVE
# The derivative's die is a plain rectangle with its north edge on the north macro row. The AXI, clock
# and reset pins stand over the north row's middle gap on its vertical layers, the pixel, tearing and
# test pins over the south row's middle gap, and the links on the west and east edges of the spine.
COMPACT_PIN_EDGES = [
    (("axi_*", "clk", "axi_clk", "rst_n", "axi_rst_n"), "north"),
    (("lnka_*",), "west"),
    (("lnkb_*",), "east"),
    (("pix_*", "te", "scan_*", "test_mode"), "south"),
]
COMPACT_NORTH_LAYERS = ("Metal2", "Metal4")
# Columns snap to the site grid and the east macro to the core's edge, so a channel can be a site off
CHANNEL_TOLERANCE_UM = 1.0
SITE_WIDTH_UM = 0.48
ROW_HEIGHT_UM = 3.78
# Rows end on the site grid and on whole rows beside a halo, which leaves slivers up to a row wide
# next to each halo. The channels between macros carry only halos and straps and may have no rows.
# Every other part of the core must be under a row.
ROW_COVER_TOLERANCE_UM2 = 1.0
SPARE_SHARE_RANGE = (0.01, 0.035)  # of every cell but fill and decap


# LEVELS
# Settings and limits of each sign-off level. The first chip's three levels share the base's targets.
LEVELS = {
    "dsib": ("flow/config.mk", "signoff/dsib.limits.toml"),
    "dsib_eco": ("flow/config.mk", "signoff/dsib.limits.toml"),
    "dsib_metal": ("flow/config.mk", "signoff/dsib.limits.toml"),
    "dsib_compact": ("flow/compact.mk", "signoff/dsib_compact.limits.toml"),
}
BASE_SETTINGS = ("FP_UTILIZATION", "FP_DIE_WIDTH", "FP_DIE_HEIGHT", "FP_KEEPOUT_WIDTH", "FP_KEEPOUT_HEIGHT",
                 "SCAN_CHAINS")
COMPACT_SETTINGS = ("FP_DIE_WIDTH", "FP_DIE_HEIGHT", "FP_CORE_MARGIN", "FP_SPINE_HEIGHT", "FP_ROW_GAP", "FP_CHANNEL",
                    "FP_MACRO_HALO", "FP_KEEPOUT_WIDTH", "FP_KEEPOUT_HEIGHT", "SCAN_CHAINS", "SPARE_REACH_UM")


class CheckError(Exception):
    pass


def matches(name, patterns):
    for pattern in patterns:
        if pattern.endswith("*") and name.startswith(pattern[:-1]):
            return True
        if name == pattern:
            return True
    return False


def unescape(name):
    return name.replace("\\", "")


# READERS
def read_config(path, environment=True):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2)
    if environment:
        for name in settings:
            if name in os.environ:
                settings[name] = os.environ[name]
    return settings


def read_goal(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return float(goal["max"])
    raise CheckError(f"the limits hold no maximum for {figure}")


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise CheckError(f"LEF {path}: {name} has no size")
            outputs = set()
            inputs = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
                elif re.search(r"DIRECTION INPUT", pin.group(2)) and not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    inputs.add(pin.group(1))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "outputs": outputs,
                             "inputs": inputs}
    if not masters:
        raise CheckError("no cell found in the LEF files")
    return masters


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    design["rows"] = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = found.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        found = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[unescape(name)] = {
                "master": master, "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                "orient": place.group(4), "status": place.group(1)}
        else:
            components[unescape(name)] = {"master": master, "x": None, "y": None, "orient": None, "status": None}
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        found = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not found:
            continue
        name = unescape(found.group(1))
        use = re.search(r"\+ USE (\S+)", item)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        shapes = []
        for (layer, x0, y0, x1, y1), (px, py, orient) in zip(layers, places):
            if orient not in ("N", "FN", "S", "FS"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            shapes.append((layer, (int(px) + min(int(x0), int(x1))) / scale, (int(py) + min(int(y0), int(y1))) / scale,
                           (int(px) + max(int(x0), int(x1))) / scale, (int(py) + max(int(y0), int(y1))) / scale))
        pins[name] = {"net": unescape(found.group(2)), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    blockages = []
    for item in statements(section(text, "BLOCKAGES")):
        rects = [tuple(int(value) / scale for value in rect)
                 for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
        layer = re.match(r"- LAYER (\S+)", item)
        kind = ("layer", layer.group(1)) if layer else ("soft" if "SOFT" in item else "placement", None)
        for rect in rects:
            blockages.append((kind[0], kind[1], rect))
    design["blockages"] = blockages

    nets = {}
    wires = []
    for item in statements(section(text, "NETS")):
        found = re.match(r"- (\S+)(.*)", item, re.S)
        if not found:
            continue
        name = unescape(found.group(1))
        body = found.group(2)
        head = body.split("+", 1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
            wires.append((name, layer))
    design["nets"] = nets
    design["wires"] = wires

    special = []
    for item in statements(section(text, "SPECIALNETS")):
        name = re.match(r"- (\S+)", item)
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (.*?)(?=NEW|$)", item, re.S):
            points = [(int(x) / scale, int(y) / scale)
                      for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", rest) if x != "*" and y != "*"]
            if len(points) >= 2:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                half = int(width) / scale / 2
                special.append((name.group(1) if name else "", layer,
                                (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)))
    design["special"] = special
    return design


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    modules = {found.group(1): found.group(2)
               for found in re.finditer(r"^module (\w+)\b(.*?)^endmodule", text, re.S | re.M)}
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    # kept modules are flattened as the layout names their cells: instance/cell
    def flatten(module, prefix, depth):
        if depth > 8:
            raise CheckError(f"{path}: modules nested deeper than 8 levels")
        instances = {}
        for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", modules[module], re.M):
            if found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = prefix + unescape(found.group(2)).lstrip("\\")
            if found.group(1) in modules:
                instances.update(flatten(found.group(1), name + "/", depth + 1))
            else:
                instances[name] = found.group(1)
        return instances

    instances = flatten(top, "", 0)
    if not any(FLOP.match(master) for master in instances.values()):
        raise CheckError(f"{path}: no flop found in {top}")
    return instances


def scan_twin(master):
    return re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", master) if FLOP.match(master) else master


# GEOMETRY
def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(a, b):
    epsilon = 1e-4  # below the database unit, so shapes that abut do not count
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


def expand(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def uncovered(area, pieces):
    """Area of the rectangle area outside every piece, and that part as rectangles, the largest first."""
    ys = sorted({area[1], area[3]} | {value for piece in pieces for value in (piece[1], piece[3])
                                      if area[1] < value < area[3]})
    open_by_span = {}
    found = []
    for low, high in zip(ys, ys[1:]):
        spans = sorted((max(piece[0], area[0]), min(piece[2], area[2])) for piece in pieces
                       if piece[1] <= low and piece[3] >= high and piece[0] < area[2] and piece[2] > area[0])
        gaps = []
        reach = area[0]
        for left, right in spans:
            if left > reach:
                gaps.append((reach, left))
            reach = max(reach, right)
        if reach < area[2]:
            gaps.append((reach, area[2]))
        # a gap that continues one of the band below grows upward
        following = {}
        for left, right in gaps:
            rect = open_by_span.get((left, right))
            if rect is not None and rect[3] == low:
                rect[3] = high
            else:
                rect = [left, low, right, high]
                found.append(rect)
            following[(left, right)] = rect
        open_by_span = following
    total = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in found)
    return total, sorted(found, key=lambda rect: -(rect[2] - rect[0]) * (rect[3] - rect[1]))


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
        if not ok:
            self.failures.append(label)

    def figure(self, label, detail):
        print(f"INFO  {label}: {detail}")


def find_keepout(design):
    die = design["die"]
    layers_of = defaultdict(list)
    for kind, layer, rect in design["blockages"]:
        if kind == "layer":
            layers_of[layer].append(rect)
    for rect in layers_of.get("Metal1", []):
        if abs(rect[2] - die[2]) > EDGE_TOLERANCE_UM or abs(rect[3] - die[3]) > EDGE_TOLERANCE_UM:
            continue
        covered = [layer for layer in LAYERS
                   if any(overlap(other, rect) >= overlap(rect, rect) - 1e-6 for other in layers_of.get(layer, []))]
        if covered == LAYERS:
            return rect
    raise CheckError("no routing blockage on every layer at the northeast corner of the die")


def check_outline(design, masters, settings, netlist, stage, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width / height - 1.5) <= 1.5 * ASPECT_TOLERANCE, "outline",
                 f"die {width:.2f} x {height:.2f} um, aspect {width / height:.4f} (3:2)")

    frozen = [float(settings[name]) for name in ("FP_DIE_WIDTH", "FP_DIE_HEIGHT")]
    report.check(abs(width - frozen[0]) <= 0.005 and abs(height - frozen[1]) <= 0.005, "frozen die",
                 f"die {width:.2f} x {height:.2f} um against the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")

    keepout = find_keepout(design)
    keepout_share = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / (width * height)
    target = KEEPOUT_SHARE
    frozen = [float(settings[name]) for name in ("FP_KEEPOUT_WIDTH", "FP_KEEPOUT_HEIGHT")]
    report.check(abs(keepout[2] - keepout[0] - frozen[0]) <= 0.005 and abs(keepout[3] - keepout[1] - frozen[1]) <= 0.005,
                 "frozen keep-out", f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um against the "
                 f"frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    report.check(abs(keepout_share - target) <= KEEPOUT_TOLERANCE, "keep-out area",
                 f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um at "
                 f"({keepout[0]:.2f} {keepout[1]:.2f}), {100 * keepout_share:.2f} % of the die (target {100 * target:.0f} %)")

    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    if unplaced and (stage == "place" or any(design["components"][name]["master"] == SRAM_MASTER
                                             for name in unplaced)):
        raise CheckError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    in_keepout = [name for name, component in design["components"].items()
                  if component["x"] is not None and inside(component_box(component, masters), keepout)]
    report.check(not in_keepout, "keep-out empty of cells", f"{len(in_keepout)} inside {in_keepout[:3]}")
    covered = sum(overlap(rect, keepout) for kind, _, rect in design["blockages"] if kind == "placement")
    rows_in = sum(overlap((x, y, x + length, y + 1e-3), keepout) for x, y, length in design["rows"])
    report.check(covered >= 0.99 * overlap(core_box(design, masters), keepout), "keep-out placement blockage",
                 f"{covered / 1e6:.3f} mm2 blocked of the keep-out's core part, {rows_in:.1f} um of rows inside")
    wires_in = [(name, layer) for name, layer, rect in design["special"] if inside(rect, keepout)]
    report.check(not wires_in, "keep-out empty of supply wires", f"{len(wires_in)} inside {wires_in[:3]}")

    # utilization of the netlist's cells, flops counted as their scan twins
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, keepout)
    macro_area = 0.0
    netlist_area = 0.0
    for master_name in netlist.values():
        master = masters.get(scan_twin(master_name))
        if master is None:
            raise CheckError(f"netlist cell {master_name} has no LEF")
        area = master["width"] * master["height"]
        if master_name == SRAM_MASTER:
            macro_area += area
        else:
            netlist_area += area
    placed_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                      for component in design["components"].values()
                      if component["x"] is not None and not FILL.match(component["master"]))
    target = float(settings["FP_UTILIZATION"])
    share = (netlist_area + macro_area) / core_area
    report.check(abs(share - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{100 * share:.2f} % of the core less the keep-out with the netlist's cells "
                 f"(target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f} %), "
                 f"{100 * placed_area / core_area:.2f} % with every placed cell")
    return keepout, core


def core_box(design, masters):
    boxes = [(x, y, x + length, y) for x, y, length in design["rows"]]
    boxes += [component_box(component, masters) for component in design["components"].values()
              if component["master"] == SRAM_MASTER]
    if not boxes:
        raise CheckError("no rows and no macros")
    row_height = 3.78
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(max(box[3] for box in boxes),
                                              max(y + row_height for _, y, _ in design["rows"])))


def check_macros(design, masters, keepout, core, report):
    banks = {}
    for name, component in design["components"].items():
        if component["master"] != SRAM_MASTER:
            continue
        found = re.search(r"g_bank\[(\d+)\]", name)
        if not found:
            raise CheckError(f"macro {name} has no bank index")
        banks[int(found.group(1))] = (name, component, component_box(component, masters))
    report.check(sorted(banks) == list(range(10)), "macros", f"banks {sorted(banks)}")
    if sorted(banks) != list(range(10)):
        return

    south = [banks[bank] for bank in range(5)]
    north = [banks[bank] for bank in range(5, 10)]
    bad = [name for name, component, _ in south if component["orient"] != "FS"]
    bad += [name for name, component, _ in north if component["orient"] != "N"]
    report.check(not bad, "macro orientation", "south row mirrored (FS), north row upright (N)"
                 + (f"; wrong: {bad}" if bad else ""))

    south_ok = all(abs(box[1] - core[1]) < EDGE_TOLERANCE_UM for _, _, box in south)
    north_ok = all(abs(box[3] - keepout[1]) < EDGE_TOLERANCE_UM for _, _, box in north)
    report.check(south_ok and north_ok, "macro rows",
                 f"south row on the core edge at {core[1]:.2f}: {south_ok}, "
                 f"north row under the keep-out at {keepout[1]:.2f}: {north_ok}")

    ordered = True
    for row in (south, north):
        xs = [box[0] for _, _, box in row]
        ordered &= xs == sorted(xs) and len({round(box[1], 2) for _, _, box in row}) == 1
    report.check(ordered, "bank order", "banks 0 to 4 and 5 to 9 west to east in straight rows")

    spine = north[0][2][1] - south[0][2][3]
    report.check(spine > 0, "spine", f"{spine:.2f} um between the rows")
    for label, row in (("south", south), ("north", north)):
        spaces = [row[index + 1][2][0] - row[index][2][2] for index in range(4)]
        widest = spaces.index(max(spaces))
        report.check(widest in (1, 2) and max(spaces) > min(spaces), f"{label} row gap",
                     f"channels {', '.join(f'{space:.1f}' for space in spaces)} um, gap after macro {widest + 1}")


def check_pins(design, keepout, settings, report):
    die = design["die"]
    top_layer = settings["top_layer"]
    allowed = LAYERS[:LAYERS.index(top_layer) + 1]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in allowed:
                misplaced.append(f"{name} on {layer}")
            edges = []
            if abs(x0 - die[0]) < EDGE_TOLERANCE_UM:
                edges.append("west")
            if abs(x1 - die[2]) < EDGE_TOLERANCE_UM:
                edges.append("east")
            if abs(y0 - die[1]) < EDGE_TOLERANCE_UM:
                edges.append("south")
            if abs(y1 - die[3]) < EDGE_TOLERANCE_UM:
                edges.append("north")
            wanted = next((edge for patterns, edge in PIN_EDGES if matches(name, patterns)), None)
            if wanted is None:
                misplaced.append(f"{name} has no edge rule")
            elif wanted not in edges:
                misplaced.append(f"{name} on {edges or 'no edge'}, not {wanted}")
            if inside((x0, y0, x1, y1), keepout):
                misplaced.append(f"{name} in the keep-out")
            if name in PIN_EDGES[0][0] and not keepout[0] - CLOCK_PIN_REACH_UM <= x0 <= keepout[0]:
                misplaced.append(f"{name} at x {x0:.1f}, not beside the keep-out")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.check(not misplaced, "pin edges and layers",
                 f"{signal_pins} signal pins on {allowed[0]} to {allowed[-1]}"
                 + (f"; {len(misplaced)} misses: {misplaced[:5]}" if misplaced else ""))
    check_wires_and_feeds(design, allowed, top_layer, report)


def pin_edges(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = []
    if abs(x0 - die[0]) < EDGE_TOLERANCE_UM:
        edges.append("west")
    if abs(x1 - die[2]) < EDGE_TOLERANCE_UM:
        edges.append("east")
    if abs(y0 - die[1]) < EDGE_TOLERANCE_UM:
        edges.append("south")
    if abs(y1 - die[3]) < EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges


def check_compact_pins(design, masters, settings, report):
    die = design["die"]
    top_layer = settings["top_layer"]
    allowed = LAYERS[:LAYERS.index(top_layer) + 1]
    rows = macro_rows(design, masters)
    if rows is None:
        raise CheckError("the pins' places follow the macro rows, and not all ten macros are placed")
    south, north = rows
    # each edge's span: the middle gap of the row under it, or the spine's height
    spans = {"north": (0, *middle_gap(north)), "south": (0, *middle_gap(south)),
             "west": (1, south[0][3], north[0][1]), "east": (1, south[4][3], north[4][1])}
    misplaced = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        wanted = next((edge for patterns, edge in COMPACT_PIN_EDGES if matches(name, patterns)), None)
        if wanted is None:
            misplaced.append(f"{name} has no edge rule")
            continue
        counts[wanted] += 1
        for shape in pin["shapes"]:
            layer = shape[0]
            if layer not in allowed:
                misplaced.append(f"{name} on {layer}")
            if wanted == "north" and layer not in COMPACT_NORTH_LAYERS:
                misplaced.append(f"{name} on {layer}, not on {' or '.join(COMPACT_NORTH_LAYERS)}")
            edges = pin_edges(shape, die)
            if wanted not in edges:
                misplaced.append(f"{name} on {edges or 'no edge'}, not {wanted}")
                continue
            axis, low, high = spans[wanted]
            if shape[1 + axis] < low - EDGE_TOLERANCE_UM or shape[3 + axis] > high + EDGE_TOLERANCE_UM:
                where = "the row's middle gap" if axis == 0 else "the spine"
                misplaced.append(f"{name} at {'xy'[axis]} {shape[1 + axis]:.2f}, outside {where} "
                                 f"({low:.2f} to {high:.2f})")
    signal_pins = sum(counts.values())
    report.check(not misplaced, "pin edges and layers",
                 f"{signal_pins} signal pins on {allowed[0]} to {allowed[-1]}: "
                 + ", ".join(f"{counts[edge]} {edge}" for edge in ("north", "west", "east", "south"))
                 + f", north ones over the north row's middle gap ({spans['north'][1]:.2f} to {spans['north'][2]:.2f}) "
                 f"on {' and '.join(COMPACT_NORTH_LAYERS)}, south ones over the south row's "
                 f"({spans['south'][1]:.2f} to {spans['south'][2]:.2f}), links within the spine"
                 + (f"; {len(misplaced)} misses: {misplaced[:5]}" if misplaced else ""))
    check_wires_and_feeds(design, allowed, top_layer, report)


def check_wires_and_feeds(design, allowed, top_layer, report):
    high = sorted({layer for name, layer in design["wires"] if layer not in allowed})
    report.check(not high, "signal routing layers",
                 f"{len(design['wires'])} routed segments" + (f", above {top_layer}: {high}" if high else "")
                 + ("" if design["wires"] else " (not routed yet)"))
    feeds = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND") and pin["shapes"]]
    report.check(sorted(feeds) == ["VDD", "VSS"], "supply feed pins", f"{sorted(feeds)}")


def check_wide_top_metal(design, report):
    # the kit's TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from a
    # neighbour that runs beside it for more than 50 um
    shapes = [rect for _, layer, rect in design["special"] if layer == "TopMetal2"]
    wide = [rect for rect in shapes if min(rect[2] - rect[0], rect[3] - rect[1]) > 5.0 + 1e-6]
    close = 0
    for rect in wide:
        for other in shapes:
            if other is rect:
                continue
            run_x = min(rect[2], other[2]) - max(rect[0], other[0])
            run_y = min(rect[3], other[3]) - max(rect[1], other[1])
            gap_x, gap_y = -run_x, -run_y
            if (run_x > 50 and 0 < gap_y < 5) or (run_y > 50 and 0 < gap_x < 5):
                close += 1
    report.check(close == 0, "TopMetal2 wide lines",
                 f"{len(shapes)} supply shapes, {len(wide)} wider than 5 um, {close} closer than 5 um over 50 um")


def check_strips(design, masters, report):
    banks = {}
    for name, component in design["components"].items():
        found = re.search(r"g_bank\[(\d+)\]", name)
        if component["master"] == SRAM_MASTER and found:
            banks[int(found.group(1))] = component_box(component, masters)
    if len(banks) != 10:
        return
    middle = (banks[0][3] + banks[5][1]) / 2
    cells = [(component_box(component, masters), masters[component["master"]])
             for component in design["components"].values()
             if component["master"] != SRAM_MASTER and component["x"] is not None
             and not FILL.match(component["master"])]
    worst = 0.0
    for bank, box in banks.items():
        strip = (box[0], box[3], box[2], middle) if bank < 5 else (box[0], middle, box[2], box[1])
        row_area = sum(overlap((x, y, x + length, y + 3.78), strip) for x, y, length in design["rows"])
        cell_area = sum(master["width"] * master["height"] for cell_box, master in cells
                        if strip[0] <= cell_box[0] < strip[2] and strip[1] <= cell_box[1] < strip[3])
        if row_area > 0:
            worst = max(worst, cell_area / row_area)
    report.check(worst <= STRIP_DENSITY_LIMIT, "bank strip density",
                 f"densest strip {100 * worst:.1f} % (limit {100 * STRIP_DENSITY_LIMIT:.0f} %)")


# COMPACT DERIVATIVE
def macro_rows(design, masters):
    banks = {}
    for name, component in design["components"].items():
        found = re.search(r"g_bank\[(\d+)\]", name)
        if component["master"] == SRAM_MASTER and found and component["x"] is not None:
            banks[int(found.group(1))] = component_box(component, masters)
    if sorted(banks) != list(range(10)):
        return None
    return [banks[bank] for bank in range(5)], [banks[bank] for bank in range(5, 10)]


def middle_gap(row):
    return row[2][2], row[3][0]


def check_compact_outline(design, masters, settings, netlist, stage, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    bound = settings["die_area_max"]
    report.check(width * height <= bound, "die area", f"die {width:.2f} x {height:.2f} um, "
                 f"{width * height / 1e6:.4f} mm2 (at most {bound / 1e6:.4f} mm2)")
    report.figure("aspect", f"{width / height:.3f}:1")

    frozen = [float(settings[name]) for name in ("FP_DIE_WIDTH", "FP_DIE_HEIGHT")]
    report.check(abs(width - frozen[0]) <= 0.005 and abs(height - frozen[1]) <= 0.005, "frozen die",
                 f"die {width:.2f} x {height:.2f} um against the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")

    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    if unplaced and (stage == "place" or any(design["components"][name]["master"] == SRAM_MASTER
                                             for name in unplaced)):
        raise CheckError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")

    core = core_box(design, masters)
    margin = float(settings["FP_CORE_MARGIN"])
    offsets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    # the core's west and east edges lie on the site grid
    limits = [SITE_WIDTH_UM, EDGE_TOLERANCE_UM, SITE_WIDTH_UM, EDGE_TOLERANCE_UM]
    report.check(all(abs(offset - margin) < limit for offset, limit in zip(offsets, limits)), "core margin",
                 f"west, south, east, north {', '.join(f'{offset:.2f}' for offset in offsets)} um "
                 f"(frozen {margin:.2f} um)")

    # NO KEEP-OUT
    # Only the macros' halos and the channels between them may be blocked, and rows must cover the
    # rest of the core.
    keepout = [float(settings[name]) for name in ("FP_KEEPOUT_WIDTH", "FP_KEEPOUT_HEIGHT")]
    obstructions = sorted({layer for kind, layer, _ in design["blockages"] if kind == "layer"})
    report.check(keepout == [0.0, 0.0] and not obstructions, "no keep-out",
                 f"frozen keep-out {keepout[0]:g} x {keepout[1]:g} um, routing obstructions on "
                 f"{obstructions or 'no layer'}")

    halo = float(settings["FP_MACRO_HALO"])
    rows = macro_rows(design, masters)
    macros = [component_box(component, masters) for component in design["components"].values()
              if component["master"] == SRAM_MASTER and component["x"] is not None]
    zones = [expand(box, halo) for box in macros]
    for row in rows or []:
        zones += [(row[index][2], row[index][1] - halo, row[index + 1][0], row[index][3] + halo) for index in range(4)]
    stray = []
    for kind, _, rect in design["blockages"]:
        if kind == "layer":
            continue
        if uncovered(rect, zones)[0] > ROW_COVER_TOLERANCE_UM2:
            stray.append(f"{kind} {' '.join(f'{value:.2f}' for value in rect)}")
    blocked = sum(1 for kind, _, _ in design["blockages"] if kind != "layer")
    report.check(not stray, "placement blockages",
                 f"{blocked} placement blockages, each within a macro's {halo:g} um halo or a channel between macros"
                 + (f"; {len(stray)} outside: {stray[:3]}" if stray else ""))

    pieces = [(round(x, 4), round(y, 4), round(x + length, 4), round(y + ROW_HEIGHT_UM, 4))
              for x, y, length in design["rows"]]
    pieces += [expand(zone, ROW_HEIGHT_UM + SITE_WIDTH_UM) for zone in zones]
    area, gaps = uncovered(core, pieces)
    report.check(area <= ROW_COVER_TOLERANCE_UM2, "row cover",
                 f"{len(design['rows'])} rows cover the core but for the macros, their halos and the channels"
                 + (f"; {area:.1f} um2 in {len(gaps)} places without rows, the largest "
                    f"{' '.join(f'{value:.2f}' for value in gaps[0])}" if area > ROW_COVER_TOLERANCE_UM2 else ""))

    # utilization of the netlist's cells, flops counted as their scan twins
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    netlist_area = 0.0
    for master_name in netlist.values():
        master = masters.get(scan_twin(master_name))
        if master is None:
            raise CheckError(f"netlist cell {master_name} has no LEF")
        netlist_area += master["width"] * master["height"]
    placed_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                      for component in design["components"].values()
                      if component["x"] is not None and not FILL.match(component["master"]))
    report.figure("utilization", f"{100 * netlist_area / core_area:.2f} % of the core with the netlist's cells "
                  f"and macros, {100 * placed_area / core_area:.2f} % with every placed cell")
    return core


def check_compact_macros(design, masters, core, settings, report):
    banks = {}
    for name, component in design["components"].items():
        if component["master"] != SRAM_MASTER:
            continue
        found = re.search(r"g_bank\[(\d+)\]", name)
        if not found:
            raise CheckError(f"macro {name} has no bank index")
        banks[int(found.group(1))] = (name, component, component_box(component, masters))
    report.check(sorted(banks) == list(range(10)), "macros", f"banks {sorted(banks)}")
    if sorted(banks) != list(range(10)):
        return

    south = [banks[bank] for bank in range(5)]
    north = [banks[bank] for bank in range(5, 10)]
    bad = [name for name, component, _ in south if component["orient"] != "FS"]
    bad += [name for name, component, _ in north if component["orient"] != "N"]
    report.check(not bad, "macro orientation", "south row mirrored (FS), north row upright (N)"
                 + (f"; wrong: {bad}" if bad else ""))

    # the north row's top edge is the core's, with no band of rows above it
    north_top = min(box[3] for _, _, box in north)
    above = [y for _, y, _ in design["rows"] if y > north_top - EDGE_TOLERANCE_UM]
    south_ok = all(abs(box[1] - core[1]) < EDGE_TOLERANCE_UM for _, _, box in south)
    north_ok = all(abs(box[3] - core[3]) < EDGE_TOLERANCE_UM for _, _, box in north) and not above
    sides_ok = all(abs(row[0][2][0] - core[0]) < EDGE_TOLERANCE_UM and abs(row[4][2][2] - core[2]) < EDGE_TOLERANCE_UM
                   for row in (south, north))
    report.check(south_ok and north_ok and sides_ok, "macro rows",
                 f"south row on the core's south edge at {core[1]:.2f}: {south_ok}, north row on its north edge "
                 f"at {core[3]:.2f} with no row above: {north_ok}"
                 + (f" ({len(above)} rows above)" if above else "")
                 + f", rows from the core's west to its east edge: {sides_ok}")

    ordered = True
    for row in (south, north):
        xs = [box[0] for _, _, box in row]
        ordered &= xs == sorted(xs) and len({round(box[1], 2) for _, _, box in row}) == 1
    report.check(ordered, "bank order", "banks 0 to 4 and 5 to 9 west to east in straight rows")

    spine = north[0][2][1] - south[0][2][3]
    target = float(settings["FP_SPINE_HEIGHT"])
    report.check(abs(spine - target) <= ROW_HEIGHT_UM, "spine",
                 f"{spine:.2f} um between the rows (frozen {target:g} um, within a row)")
    gap_target = float(settings["FP_ROW_GAP"])
    channel_target = float(settings["FP_CHANNEL"])
    for label, row in (("south", south), ("north", north)):
        spaces = [row[index + 1][2][0] - row[index][2][2] for index in range(4)]
        ok = abs(spaces[2] - gap_target) <= CHANNEL_TOLERANCE_UM
        ok &= all(abs(spaces[index] - channel_target) <= CHANNEL_TOLERANCE_UM for index in (0, 1, 3))
        report.check(ok, f"{label} row gap",
                     f"channels {', '.join(f'{space:.1f}' for space in spaces)} um (frozen {channel_target:g} um, "
                     f"and {gap_target:g} um after macro 3)")


def check_scan(design, masters, netlist_flops, chain_count, report):
    components = design["components"]
    plain = [name for name, component in components.items()
             if FLOP.match(component["master"]) and not SCAN_FLOP.match(component["master"])]
    scan = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    missing = sorted(netlist_flops - scan)
    report.check(not plain and not missing, "scan flops",
                 f"{len(scan)} scan flops, {len(plain)} plain flops, {len(missing)} of the netlist's "
                 f"{len(netlist_flops)} flops not scan flops" + (f" {missing[:3]}" if missing else ""))

    pins_of = defaultdict(dict)
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[unescape(pin)] = net
            else:
                pins_of[inst][pin] = net
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters.get(components[inst]["master"]) if inst in components else None
            if master is None:
                raise CheckError(f"net {net}: unknown instance {inst}")
            if pin in master["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_of(net):
        for _ in range(64):
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    return unescape(pin)
            if net not in driver:
                return None
            inst, _ = driver[net]
            pins = pins_of[inst]
            net = pins.get("CLK") or pins.get("A")
            if net is None:
                return None
        return None

    def next_scan_inputs(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(inst)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    for output in ("X", "Y"):
                        if output in pins_of[inst]:
                            queue.append(pins_of[inst][output])
        return found, seen

    chains = []
    in_chain = set()
    for index in range(chain_count):
        start = port_net.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or end not in port_net:
            raise CheckError(f"scan_in[{index}] or {end} has no net")
        flops = []
        net = start
        while True:
            found, seen = next_scan_inputs(net)
            if port_net[end] in seen:
                if found:
                    raise CheckError(f"chain {index} forks at net {net}")
                break
            if len(found) != 1:
                flops = None
                break
            flop = found[0]
            if flop in in_chain:
                raise CheckError(f"chain {index} meets {flop} again")
            in_chain.add(flop)
            flops.append(flop)
            net = pins_of[flop].get("Q")
            if net is None:
                raise CheckError(f"{flop} drives no Q net")
        chains.append(flops)

    if any(flops is None or not flops for flops in chains):
        report.check(False, "scan chains", f"{sum(1 for flops in chains if not flops)} of {chain_count} "
                     "chains do not run from scan_in to scan_out")
        return
    lengths = [len(flops) for flops in chains]
    report.check(in_chain == scan, "scan chain cover",
                 f"{len(in_chain)} of {len(scan)} scan flops in {chain_count} chains")
    domains = defaultdict(list)
    mixed = []
    for index, flops in enumerate(chains):
        clocks = {clock_of(pins_of[flop].get("CLK")) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            mixed.append(f"chain {index}: {sorted(map(str, clocks))}")
        else:
            domains[clocks.pop()].append(len(flops))
    report.check(not mixed, "one clock a chain",
                 "; ".join(f"{clock}: {len(found)} chains" for clock, found in sorted(domains.items()))
                 + (f"; mixed {mixed}" if mixed else ""))
    balanced = all(max(found) - min(found) <= 1 for found in domains.values())
    report.check(balanced, "chain lengths", f"{lengths} (within one flop in each clock)")
    # scan enable: every SCE pin, flops and clock gates alike, hangs on scan_en
    # through buffers and pairs of inverters alone
    def source_port(net):
        inverted = False
        for _ in range(64):
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    return None if inverted else unescape(pin)
            if net not in driver:
                return None
            inst, _ = driver[net]
            master = components[inst]["master"]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                return None
            inverted ^= master.startswith("sg13g2_inv")
            net = pins_of[inst].get("A")
        return None

    enables = [(inst, pins["SCE"]) for inst, pins in pins_of.items() if "SCE" in pins]
    stray = [inst for inst, net in enables if source_port(net) != "scan_en"]
    gates = sum(1 for inst, _ in enables if components[inst]["master"].startswith("sg13g2_slgcp"))
    report.check(not stray and len(enables) >= len(scan), "scan enable",
                 f"{len(enables)} SCE pins ({gates} clock gates) on scan_en through buffers"
                 + (f"; not: {stray[:3]}" if stray else ""))

    ends = [flops[-1] for flops in chains if any(inst == "PIN" for inst, _ in design["nets"].get(
        pins_of[flops[-1]].get("D"), []))]
    report.check(not ends, "chain ends", "no chain ends on a synchronizer's first stage"
                 + (f"; ends on {ends}" if ends else ""))


def check_spares(design, masters, report, used=(), flop_reach=None):
    """With flop_reach, the derivative's rule: unit islands at their unit's flops, and further
    islands so that every flop lies within flop_reach (Manhattan) of an island's centre."""
    components = design["components"]
    units = [unit for unit, _ in SPARE_UNITS]
    islands = defaultdict(list)
    stray = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        unit = next((unit for unit in sorted(units, key=len, reverse=True) if name.startswith(f"spare_{unit}_")), None)
        reach_island = re.match(r"spare_(reach\d+)_", name)
        if unit is None and flop_reach is not None and reach_island:
            unit = reach_island.group(1)
        if unit is None:
            stray.append(name)
        else:
            islands[unit].append(name)
    missing = [unit for unit in units if unit not in islands]
    spare_count = sum(len(cells) for cells in islands.values())
    if flop_reach is None:
        report.check(not missing and not stray and len(islands) == len(units), "spare islands",
                     f"{len(islands)} of {len(units)} islands, {spare_count} cells"
                     + (f"; missing {missing}" if missing else "") + (f"; of no unit {stray[:3]}" if stray else ""))
    else:
        reach_islands = sum(1 for unit in islands if unit not in units)
        report.check(not missing and not stray, "spare islands",
                     f"{len(units) - len(missing)} of {len(units)} unit islands and {reach_islands} reach islands, "
                     f"{spare_count} cells"
                     + (f"; missing {missing}" if missing else "") + (f"; of no island {stray[:3]}" if stray else ""))

    # the mix, with the ties that the inputs need
    wrong_mix = []
    area = 0.0
    for unit, cells in sorted(islands.items()):
        counts = defaultdict(int)
        for name in cells:
            counts[components[name]["master"]] += 1
            master = masters[components[name]["master"]]
            area += master["width"] * master["height"]
        inputs = sum(len(masters[master]["inputs"]) * count for master, count in SPARE_MIX.items())
        wanted = dict(SPARE_MIX, **{SPARE_TIE: -(-inputs // SPARE_TIE_FANOUT)})
        if dict(counts) != wanted:
            wrong_mix.append(f"{unit}: " + ", ".join(f"{master} {counts.get(master, 0)} not {wanted.get(master, 0)}"
                                                      for master in sorted(set(counts) | set(wanted))
                                                      if counts.get(master, 0) != wanted.get(master, 0)))
        for master in SPARE_NEEDS.get(unit, []):
            if counts.get(master, 0) < 1:
                wrong_mix.append(f"{unit}: no {master}")
    report.check(not wrong_mix, "spare mix",
                 ", ".join(f"{count} {master}" for master, count in SPARE_MIX.items())
                 + f" and the ties for their inputs in each island, {area:.1f} um2 in all"
                 + (f"; {'; '.join(wrong_mix[:4])}" if wrong_mix else ""))

    # every spare input on a tie of its own island, every output open
    net_of = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst in components and pin not in masters[components[inst]["master"]]["outputs"]:
                loads[net].append(inst)
    tie_faults = []
    tie_nets = 0
    for unit, cells in sorted(islands.items()):
        island = set(cells)
        for name in cells:
            master = masters[components[name]["master"]]
            if components[name]["master"] == SPARE_TIE:
                net = net_of.get((name, "L_LO"))
                if net is None:
                    tie_faults.append(f"{name} drives no net")
                    continue
                tie_nets += 1
                strangers = [load for load in loads[net] if load not in island]
                if strangers:
                    tie_faults.append(f"{net} reaches {strangers[0]} outside its island")
                if len(loads[net]) > SPARE_TIE_FANOUT:
                    tie_faults.append(f"{net} has {len(loads[net])} loads")
                continue
            for pin in sorted(master["inputs"]):
                net = net_of.get((name, pin))
                drivers = [inst for inst, other in design["nets"].get(net, [])
                           if inst in components and other in masters[components[inst]["master"]]["outputs"]]
                tied = net is not None and len(drivers) == 1 and drivers[0] in island \
                    and components[drivers[0]]["master"] == SPARE_TIE
                if name in used:
                    # a spare that a metal change put to use takes its inputs from the design
                    if net is None or tied or any(components[driver]["master"] == SPARE_TIE for driver in drivers):
                        tie_faults.append(f"{name}/{pin} on {net or 'no net'}, a used spare left on a tie")
                elif not tied:
                    tie_faults.append(f"{name}/{pin} on {net or 'no net'}, not a tie of its island")
            for pin in sorted(master["outputs"]):
                if name in used and (name, pin) not in net_of:
                    tie_faults.append(f"{name}/{pin} of a used spare drives nothing")
                elif name not in used and (name, pin) in net_of:
                    tie_faults.append(f"{name}/{pin} drives {net_of[(name, pin)]}")
    report.check(not tie_faults, "spare ties",
                 f"every spare input on one of {tie_nets} island ties of at most {SPARE_TIE_FANOUT} loads, every output open"
                 + (f", but for the {len(used)} spares in use: {', '.join(sorted(used))}" if used else "")
                 + (f"; {len(tie_faults)} faults: {tie_faults[:3]}" if tie_faults else ""))

    loose = [name for cells in islands.values() for name in cells if components[name]["status"] != "FIXED"]
    report.check(not loose, "spares fixed", f"{spare_count - len(loose)} of {spare_count} spare cells FIXED"
                 + (f"; not {loose[:3]}" if loose else ""))

    # distance of each island's farthest cell from the centroid of its unit's cells, or of its unit's
    # flops in the derivative
    centres = defaultdict(list)
    for name, component in components.items():
        if component["x"] is None or name.startswith("spare_"):
            continue
        if flop_reach is not None and not FLOP.match(component["master"]):
            continue
        for unit, pattern in SPARE_UNITS:
            if re.match(pattern, name):
                box = component_box(component, masters)
                centres[unit].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                break
    reach = {}
    far = []
    for unit, cells in sorted(islands.items()):
        if unit not in units:
            continue
        if not centres[unit]:
            far.append(f"{unit}: no {'cell' if flop_reach is None else 'flop'} of the unit")
            continue
        cx = sum(x for x, _ in centres[unit]) / len(centres[unit])
        cy = sum(y for _, y in centres[unit]) / len(centres[unit])
        distances = []
        for name in cells:
            if components[name]["x"] is None:
                distances.append(float("inf"))
                continue
            box = component_box(components[name], masters)
            distances.append(((box[0] + box[2]) / 2 - cx) ** 2 + ((box[1] + box[3]) / 2 - cy) ** 2)
        reach[unit] = max(distances) ** 0.5
        if reach[unit] > SPARE_REACH_UM:
            far.append(f"{unit} {reach[unit]:.1f} um")
    anchor = "its unit's centroid" if flop_reach is None else "the centroid of its unit's flops"
    report.check(not far and reach, "spare reach",
                 f"farthest spare cell {max(reach.values(), default=0):.1f} um from {anchor} "
                 f"(limit {SPARE_REACH_UM:.0f} um): " + ", ".join(f"{unit} {value:.1f}" for unit, value in reach.items())
                 + (f"; too far: {far}" if far else ""))
    if flop_reach is None:
        return

    # every flop within reach of an island's centre
    island_centres = []
    for unit, cells in sorted(islands.items()):
        boxes = [component_box(components[name], masters) for name in cells if components[name]["x"] is not None]
        if boxes:
            island_centres.append((unit, sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                                   sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)))
    worst = (0.0, None, None, None)
    flops = 0
    for name, component in components.items():
        if component["x"] is None or not FLOP.match(component["master"]):
            continue
        flops += 1
        box = component_box(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, island = min(((abs(x - cx) + abs(y - cy), unit) for unit, cx, cy in island_centres),
                               default=(float("inf"), None))
        if distance > worst[0]:
            worst = (distance, name, (x, y), island)
    distance, name, place, island = worst
    report.check(flops > 0 and distance <= flop_reach, "flop reach",
                 f"{flops} flops, the farthest {name} at ({place[0]:.1f} {place[1]:.1f}) {distance:.1f} um "
                 f"from the centre of island {island} (limit {flop_reach:g} um, Manhattan)" if name else
                 f"{flops} flops, {len(island_centres)} islands")

    cells = sum(1 for component in components.values()
                if component["master"] != SRAM_MASTER and not FILL.match(component["master"]))
    share = spare_count / cells if cells else 0.0
    low, high = SPARE_SHARE_RANGE
    report.check(low <= share <= high, "spare share",
                 f"{spare_count} spare cells of {cells} cells, {100 * share:.2f} % "
                 f"({100 * low:g} to {100 * high:g} %, fill and decap cells not counted)")


def main():
    parser = argparse.ArgumentParser(description="Holds a DEF of the block to its floorplan and scan targets.")
    parser.add_argument("def_file", help="floorplanned or placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--level", choices=sorted(LEVELS), default="dsib",
                        help="sign-off level whose targets apply: the first chip's three or the compact derivative")
    parser.add_argument("--config", help="floorplan and scan settings (default: the level's)")
    parser.add_argument("--limits", help="targets with the top routing layer (default: the level's)")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEF (default: from the environment)")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place",
                        help="scan chains are checked once placed")
    parser.add_argument("--top", default="dsib")
    parser.add_argument("--used-spares", help="file naming the spare cells that a metal change put to use, a line each")
    arguments = parser.parse_args()
    used = set()
    if arguments.used_spares:
        try:
            used = {line.strip() for line in open(arguments.used_spares) if line.strip()}
        except OSError as error:
            sys.exit(f"FAIL {arguments.used_spares}: {error}")
        if not used:
            sys.exit(f"FAIL {arguments.used_spares} names no spare cell")

    compact = arguments.level == "dsib_compact"
    config = arguments.config or LEVELS[arguments.level][0]
    limits_path = arguments.limits or LEVELS[arguments.level][1]

    report = Report()
    try:
        # The make files export the first chip's settings, whose names the derivative's file shares,
        # so the derivative's settings are taken from its file alone.
        settings = read_config(config, environment=not compact)
        for name in COMPACT_SETTINGS if compact else BASE_SETTINGS:
            if name not in settings:
                raise CheckError(f"{config}: no {name}")
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        settings["top_layer"] = limits["routing"]["top_layer"]
        if compact:
            settings["die_area_max"] = read_goal(limits, "die_area_um2")
        lefs = arguments.lef or [os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
        masters = read_lef_masters(lefs)
        netlist = read_netlist(arguments.netlist, arguments.top)
        netlist_flops = {name for name, master in netlist.items() if FLOP.match(master)}
        design = read_def(arguments.def_file)
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise CheckError(f"masters without LEF: {sorted(unknown)}")

        if compact:
            core = check_compact_outline(design, masters, settings, netlist, arguments.stage, report)
            check_compact_macros(design, masters, core, settings, report)
            check_compact_pins(design, masters, settings, report)
        else:
            keepout, core = check_outline(design, masters, settings, netlist, arguments.stage, report)
            check_macros(design, masters, keepout, core, report)
            check_pins(design, keepout, settings, report)
        check_wide_top_metal(design, report)
        check_strips(design, masters, report)
        if arguments.stage == "place":
            check_scan(design, masters, netlist_flops, int(settings["SCAN_CHAINS"]), report)
            check_spares(design, masters, report, used, float(settings["SPARE_REACH_UM"]) if compact else None)
        else:
            plain = [name for name in netlist_flops
                     if not SCAN_FLOP.match(design["components"].get(name, {}).get("master", ""))]
            report.check(not plain, "scan flops", f"{len(netlist_flops) - len(plain)} of {len(netlist_flops)} flops swapped")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot check: {error}")
        return 2

    if report.failures:
        print(f"{len(report.failures)} checks failed: {', '.join(report.failures)}")
        return 1
    print("floorplan and scan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
