#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path
from typing import NamedTuple

import klayout.db as db

CORNER_VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
SUPPLIES = {"VDD", "VSS"}
TOP = "dsib"

failures = []


class Model(NamedTuple):
    library: str
    voltage: float
    pins: dict
    arcs: dict
    clock_to_output: dict  # worst table entry of each output, in ns
    period: float


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def report(text):
    print(f"Check: {text}")


def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {TOP}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE for {TOP}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M))
    return (float(size.group(1)), float(size.group(2))), pins


def read_verilog(path):
    text = path.read_text()
    module = re.search(rf"^module {TOP}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {TOP}")
    body = module.group(1)
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                high, low = (int(bound) for bound in width.strip("[]").split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+(\S+)\s*\(", body, re.M))
    return ports, instances


def read_liberty(path):
    text = path.read_text()
    library = re.search(r'^\s*library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    cell = re.search(rf'^\s*cell\s*\(\s*"?{TOP}"?\s*\)', text, re.M)
    if not library or not voltage or not cell:
        raise ValueError(f"{path} has no library name, no nom_voltage or no cell {TOP}")
    pins = {}
    arcs = {}
    clock_to_output = {}
    period = 0.0
    for chunk in re.split(r'\n\s*pin\s*\(\s*"', text[cell.end():])[1:]:
        name = chunk.split('"', 1)[0]
        groups = chunk.split("timing()")[1:]
        pins[name] = len(groups)
        for group in groups:
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            kind = kind.group(1) if kind else "combinational"
            arcs[kind] = arcs.get(kind, 0) + 1
            if kind == "minimum_period":
                for values in re.findall(r"rise_constraint\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)", group):
                    period = max(period, *(float(number) for number in re.findall(r"[0-9.]+", values)))
            if kind == "rising_edge":
                for values in re.findall(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)", group):
                    numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?\d+)?", values)]
                    clock_to_output[name] = max(clock_to_output.get(name, 0.0), *numbers)
    return Model(library.group(1), float(voltage.group(1)), pins, arcs, clock_to_output, period)


def spef_cap_unit(path):
    with path.open() as spef:
        for _, line in zip(range(40), spef):
            match = re.match(r"\*C_UNIT\s+([0-9.]+)\s+PF\s*$", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} has no C_UNIT in PF in its header")


def main():
    parser = argparse.ArgumentParser(description="Reads a revision's hand-off views back and compares them.")
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--cap-scale", action="append", default=[], metavar="CORNER=FACTOR",
                        help="capacitance unit of a corner's SPEF against the typical one")
    parser.add_argument("--model", action="append", default=[], metavar="MODE=CORNER",
                        help="a timing model to read; its corners go from slow to fast")
    arguments = parser.parse_args()
    views = arguments.views
    scales = {"typ": 1.0}
    for entry in arguments.cap_scale:
        corner, factor = entry.split("=")
        scales[corner] = float(factor)
    model_corners = {}
    for entry in arguments.model:
        mode, corner = entry.split("=")
        if corner not in CORNER_VOLTAGES:
            parser.error(f"--model {entry}: {corner} is none of {', '.join(CORNER_VOLTAGES)}")
        model_corners.setdefault(mode, []).append(corner)
    for mode, corners in model_corners.items():
        if len(corners) < 2:
            parser.error(f"the {mode} models need a slow and a fast corner at least")

    # LEF
    (width, height), lef_pins = read_lef(views / f"{TOP}.lef")
    signal_pins = lef_pins - SUPPLIES
    report(f"{TOP}.lef {width} x {height} um, {len(signal_pins)} signal pins and {len(lef_pins & SUPPLIES)} supply pins")
    if not SUPPLIES <= lef_pins:
        fail(f"{TOP}.lef lacks supply pins {sorted(SUPPLIES - lef_pins)}")

    abstract = db.Layout()
    abstract.read(str(views / f"{TOP}.lef"))
    names = [cell.name for cell in abstract.top_cells()]
    if names != [TOP]:
        fail(f"KLayout reads top cells {names} from {TOP}.lef")
    else:
        box = abstract.top_cell().dbbox()
        report(f"KLayout reads {TOP}.lef as cell {TOP}, {box.width():.3f} x {box.height():.3f} um")

    # GDS
    layout = db.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    names = [cell.name for cell in layout.top_cells()]
    if names != [TOP]:
        fail(f"{TOP}.gds has top cells {names}, not {TOP} alone")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        report(f"{TOP}.gds top cell {TOP} at ({box.left:.3f}, {box.bottom:.3f}), {box.width():.3f} x {box.height():.3f} um")
        if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 \
                or abs(box.height() - height) > 1e-3:
            fail(f"{TOP}.gds spans {box}, the LEF gives 0,0 to {width},{height}")
        labels = set()
        for index in layout.layer_indexes():
            shapes = top.begin_shapes_rec(index)
            shapes.max_depth = 0
            while not shapes.at_end():
                if shapes.shape().is_text():
                    labels.add(shapes.shape().text_string)
                shapes.next()
        report(f"{TOP}.gds has {len(labels)} pin labels at the top")
        if labels != lef_pins:
            fail(f"pin labels of {TOP}.gds and pins of {TOP}.lef differ: "
                 f"{sorted(labels ^ lef_pins)[:10]}")

    # NETLISTS
    ports, instances = read_verilog(views / f"{TOP}.v")
    supply_ports, supply_instances = read_verilog(views / f"{TOP}_pg.v")
    report(f"{TOP}.v {len(ports)} ports, {len(instances)} instances; "
           f"{TOP}_pg.v {len(supply_ports)} ports, {len(supply_instances)} instances")
    if ports != signal_pins:
        fail(f"ports of {TOP}.v and signal pins of the LEF differ: {sorted(ports ^ signal_pins)[:10]}")
    if supply_ports != lef_pins:
        fail(f"ports of {TOP}_pg.v and pins of the LEF differ: {sorted(supply_ports ^ lef_pins)[:10]}")
    if not instances or instances != supply_instances:
        fail(f"{TOP}.v and {TOP}_pg.v hold different instances ({len(instances ^ supply_instances)} apart)")

    # TIMING MODELS
    # A model written with other corners loaded took the slow corner's minimum
    # period, so delays and periods must fall from slow to fast.
    for mode, corners in model_corners.items():
        models = {}
        for corner in corners:
            name = f"{TOP}_{corner}" if mode == "func" else f"{TOP}_{mode}_{corner}"
            model = models[corner] = read_liberty(views / f"{name}.lib")
            untimed = sorted(pin for pin, count in model.pins.items() if count == 0)
            report(f"{name}.lib library {model.library} at {model.voltage} V, {len(model.pins)} pins, "
                   f"{', '.join(f'{count} {kind}' for kind, count in sorted(model.arcs.items()))}, "
                   f"clock-to-output up to {max(model.clock_to_output.values(), default=0.0):.3f} ns, "
                   f"minimum period {model.period:.3f} ns, {len(untimed)} pins without arcs")
            if model.library != name:
                fail(f"{name}.lib holds the library {model.library}")
            if model.voltage != CORNER_VOLTAGES[corner]:
                fail(f"{name}.lib is at {model.voltage} V, not {CORNER_VOLTAGES[corner]} V")
            if set(model.pins) != signal_pins:
                fail(f"pins of {name}.lib and the LEF differ: {sorted(set(model.pins) ^ signal_pins)[:10]}")
            for kind in ("setup_rising", "hold_rising", "rising_edge"):
                if model.arcs.get(kind, 0) == 0:
                    fail(f"{name}.lib has no {kind} arc")
        if len({tuple(sorted(model.arcs.items())) for model in models.values()}) != 1:
            fail(f"the {mode} models hold different arcs")
        ordered = [corner for corner in CORNER_VOLTAGES if corner in models]
        for figure, values in (("clock-to-output", [max(models[corner].clock_to_output.values(), default=0.0)
                                                     for corner in ordered]),
                               ("minimum period", [models[corner].period for corner in ordered])):
            if any(slower <= faster for slower, faster in zip(values, values[1:])):
                fail(f"{mode} {figure} does not fall from {ordered[0]} to {ordered[-1]}: {values}")

        # Clock-to-output of every output, fast against slow
        slow, fast = models[ordered[0]].clock_to_output, models[ordered[-1]].clock_to_output
        outputs = sorted(set(slow) | set(fast))
        faster = [pin for pin in outputs if 0.0 < fast.get(pin, 0.0) < slow.get(pin, 0.0)]
        report(f"{mode} clock-to-output at {ordered[-1]} under {ordered[0]} on {len(faster)} of {len(outputs)} outputs, "
               f"worst {max(fast.values(), default=0.0):.3f} ns against {max(slow.values(), default=0.0):.3f} ns")
        if not outputs or len(faster) != len(outputs):
            fail(f"{mode} clock-to-output at {ordered[-1]} is not under {ordered[0]} on "
                 f"{sorted(set(outputs) - set(faster))[:10]}")

    # PARASITICS
    typical_size = (views / f"{TOP}_typ.spef").stat().st_size
    for corner, factor in scales.items():
        path = views / f"{TOP}_{corner}.spef"
        unit = spef_cap_unit(path)
        report(f"{TOP}_{corner}.spef {path.stat().st_size} bytes, capacitance unit {unit} pF")
        if unit != factor:
            fail(f"{TOP}_{corner}.spef counts capacitance in {unit} pF, not {factor} pF")
        if abs(path.stat().st_size - typical_size) > 8:
            fail(f"{TOP}_{corner}.spef differs from the typical one beyond its header")

    if failures:
        print(f"check_views: {len(failures)} checks failed")
        return 1
    print(f"check_views: {views} read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
