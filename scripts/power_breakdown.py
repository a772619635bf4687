#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from macro_power import MacroPowerError, configured_shares

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001

UNIT_ORDER = ["u_link_a", "u_link_b", "u_win_a", "u_win_b", "u_scan", "u_counters", "u_regs", "banks",
              "reset synchronizers", "top"]
BANK_PARTS = ["u_queue_a", "u_queue_b", "u_merge", "u_arbiter", "u_guard", "u_sram", "read and control"]


class BreakdownError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.macro = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def physical(self):
        return all(self.functions.get(pin) in ("0", "1") for pin in self.outputs)


def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    comment = False
    for line in open(path, errors="replace"):
        if comment:
            if "*/" not in line:
                continue
            line = line.split("*/", 1)[1]
            comment = False
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            line, comment = line.split("/*", 1)[0], True
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match and cell is None:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and pin is None:
                pin = match.group(2)
                pin_depth = depth
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and pin is None:
                cell.sequential = True
            elif "clock_gating_integrated_cell" in line:
                cell.gate = True
            elif pin is not None:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match:
                    cell.pins[pin] = match.group(1)
                if re.match(r"\s*(clock|clock_gate_clock_pin)\s*:\s*\"?true", line):
                    cell.clock_pins.add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cell.functions[pin] = match.group(1).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None


def liberty_files(signoff_dir):
    script = f"{signoff_dir}/power/power.tcl"
    try:
        text = open(script).read()
    except OSError as error:
        raise BreakdownError(f"{script}: {error.strerror}")
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise BreakdownError(f"{script}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# POWER TABLE
def read_instances(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    if not lines:
        raise BreakdownError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
            for column in COLUMNS[2:]:
                row[column] = float(fields[index[column]])
                if not math.isfinite(row[column]):
                    raise ValueError
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line[:120]!r}")
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-6 * max(abs(row["total_w"]), 1e-9) + 1e-15:
            raise BreakdownError(f"{path}:{number}: total_w {row['total_w']:g} is not the sum of its parts {parts:g}")
        if not row["instance"] or not row["cell"]:
            raise BreakdownError(f"{path}:{number}: unparsed line: {line[:120]!r}")
        if row["instance"] in seen:
            raise BreakdownError(f"{path}:{number}: second row of {row['instance']}")
        seen.add(row["instance"])
        rows.append(row)
    return rows


# NETLIST
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.outputs = set()
        self.inputs = set()
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    netlist = Netlist()
    try:
        text = open(path).read()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement or statement.startswith("module "):
            continue
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            names = [clean(name) for name in re.split(r",\s*", match.group(5)) if name.strip()]
            if match.group(1) in ("input", "output"):
                bits = [f"{name}[{bit}]" for name in names
                        for bit in range(min(int(match.group(3)), int(match.group(4))),
                                         max(int(match.group(3)), int(match.group(4))) + 1)] \
                    if match.group(2) else names
                (netlist.inputs if match.group(1) == "input" else netlist.outputs).update(bits)
            continue
        match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
        if match:
            left, right = clean(match.group(1)), clean(match.group(2))
            if right not in ("1'b0", "1'b1") and netlist.net(left) != netlist.net(right):
                netlist.alias[netlist.net(left)] = netlist.net(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise BreakdownError(f"{path}: unparsed statement: {statement[:120]!r}")
        instance = clean(match.group(2))
        netlist.cells[instance] = match.group(1)
        connections = []
        for pin, nets in pin_pattern.findall(match.group(3)):
            for net in nets.strip("{} \n").split(","):
                if net.strip() and not re.match(r"\d+'[bh]", net.strip()):
                    connections.append((pin, clean(net)))
        netlist.pins[instance] = connections
    return netlist


# CLOCKS
def read_clocks(signoff_dir):
    path = f"{signoff_dir}/power/mode.sdc"
    try:
        text = open(path).read()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    clocks = {}
    for line in text.splitlines():
        if not re.match(r"create_(generated_)?clock\b", line):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        ports = re.findall(r"get_ports\s+\{?([^}\]\s]+)", line)
        if name and ports:
            clocks[name.group(1)] = ports[-1]
    if not clocks:
        raise BreakdownError(f"{path}: no clock on a port")
    return clocks


def trace_clocks(netlist, library, clocks):
    sinks = defaultdict(list)
    for instance, pins in netlist.pins.items():
        cell = library.get(netlist.cells[instance])
        if cell is None:
            continue
        for pin, net in pins:
            if cell.pins.get(pin) == "input":
                sinks[netlist.net(net)].append((instance, pin))
    role = {}
    stack = [(netlist.net(port), clock, None) for clock, port in clocks.items()]
    seen = set()
    while stack:
        net, clock, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks[net]:
            cell = library[netlist.cells[instance]]
            if cell.gate:
                if pin in cell.clock_pins:
                    role[instance] = ("gate", clock, instance)
                    stack += [(netlist.net(out_net), clock, instance)
                              for out, out_net in netlist.pins[instance] if out in cell.outputs]
            elif cell.sequential or cell.macro or not cell.outputs:
                if pin in cell.clock_pins or cell.macro:
                    role[instance] = ("leaf", clock, gate)
            else:
                role.setdefault(instance, ("tree", clock, gate))
                stack += [(netlist.net(out_net), clock, gate)
                          for out, out_net in netlist.pins[instance] if out in cell.outputs]
    return role


# ACTIVITY
def read_activity(path):
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in lines:
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no pin activity")
    return activity


# UNITS
def unit_of_name(name):
    path = name.rsplit("/", 1)[0] if "/" in name else name
    match = re.match(r"g_bank\[(\d+)\]\.u_bank\.([A-Za-z_]\w*)", path)
    if match:
        part = match.group(2) if match.group(2) in BANK_PARTS else "read and control"
        return ("bank", int(match.group(1)), part)
    match = re.match(r"(u_rst_\w+)[./]", name)
    if match:
        return ("reset synchronizers", None, match.group(1))
    match = re.match(r"(u_\w+)[./]", path + "/")
    if match and match.group(1) in UNIT_ORDER:
        return (match.group(1), None, None)
    return None


def assign_units(netlist, library, roles):
    units = {}
    for instance in netlist.cells:
        if roles.get(instance, ("",))[0] == "tree":
            continue
        unit = unit_of_name(instance)
        if unit:
            units[instance] = unit
    loads = defaultdict(list)
    drivers = {}
    for instance, pins in netlist.pins.items():
        cell = library.get(netlist.cells[instance])
        if cell is None:
            continue
        for pin, net in pins:
            if cell.pins.get(pin) == "output":
                drivers[instance] = drivers.get(instance, []) + [netlist.net(net)]
            elif cell.pins.get(pin) == "input":
                loads[netlist.net(net)].append(instance)
    open_cells = [instance for instance in netlist.cells
                  if instance not in units and roles.get(instance, ("",))[0] != "tree"]

    # Unnamed logic belongs to the unit that most of its loads belong to, found from the registers back
    changed = True
    while changed and open_cells:
        changed = False
        left = []
        for instance in open_cells:
            votes = Counter(units[load] for net in drivers.get(instance, []) for load in loads[net] if load in units)
            if votes:
                units[instance] = votes.most_common(1)[0][0]
                changed = True
            else:
                left.append(instance)
        open_cells = left
    for instance in open_cells:
        units[instance] = ("top", None, None)
    return units


# REPORT
def breakdown(signoff_dir, netlist_path, shares):
    report_path = f"{signoff_dir}/report.json"
    try:
        figures = json.load(open(report_path))["figures"]
        power_mw = float(figures["power_mw"])
        window_ns = float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{report_path}: no power_mw or workload_ns figure ({error})")
    rows = read_instances(f"{signoff_dir}/power/instances.tsv")

    # The sign-off adds the configured share to each macro, which its power table leaves out
    for macro, share_mw in shares.items():
        copies = [row for row in rows if row["cell"] == macro]
        if not copies:
            raise BreakdownError(f"power.macro_mw names {macro}, which has no row in the power table")
        for row in copies:
            row["total_w"] += share_mw / 1e3
    total = sum(row["total_w"] for row in rows) * 1e3
    if abs(total - power_mw) > TOLERANCE * power_mw:
        raise BreakdownError(f"instances add up to {total:.4f} mW, the sign-off's power_mw is {power_mw:.4f} mW "
                             f"({100 * (total - power_mw) / power_mw:+.3f} %)")
    if not netlist_path:
        found = [f"{signoff_dir}/layout/{name}" for name in ("final.v", "final.pg.v")
                 if os.path.isfile(f"{signoff_dir}/layout/{name}")]
        if not found:
            raise BreakdownError(f"{signoff_dir}/layout: no netlist")
        netlist_path = found[0]
    library = {}
    # The run reads the kit's cells first; a cell of any later file is a macro
    for number, path in enumerate(liberty_files(signoff_dir)):
        cells = {}
        read_liberty(path, cells)
        for cell in cells.values():
            cell.macro = number > 0
        library.update(cells)
    netlist = read_netlist(netlist_path)
    clocks = read_clocks(signoff_dir)
    roles = trace_clocks(netlist, library, clocks)
    units = assign_units(netlist, library, roles)
    activity = read_activity(f"{signoff_dir}/activity/activity.tcl")
    missing = sorted(set(netlist.cells) - {row["instance"] for row in rows})
    if missing:
        raise BreakdownError(f"{len(missing)} instances of {netlist_path} have no row in the power table, "
                             f"{', '.join(missing[:3])} among them")
    records = []
    for row in rows:
        instance, cell_name = row["instance"], row["cell"]
        cell = library.get(cell_name)
        if cell is None:
            raise BreakdownError(f"cell {cell_name} of {instance} is in no Liberty file of the run")
        role = roles.get(instance)
        if cell.macro:
            group = "macros"
        elif cell.physical:
            group = "fill, tie and antenna"
        elif role and role[0] == "tree":
            group = f"clock tree {role[1]} " + ("below gates" if role[2] else "above gates")
        elif role and role[0] == "gate":
            group = f"clock gates {role[1]}"
        elif cell.sequential:
            if not role:
                raise BreakdownError(f"flop {instance} is reached by no clock of the run")
            group = f"flops {role[1]} " + ("gated" if role[2] else "free")
        else:
            group = "combinational"
        if instance not in netlist.cells and group != "fill, tie and antenna":
            raise BreakdownError(f"instance {instance} of the power table is not in {netlist_path}")
        if role and role[0] == "tree":
            unit = ("clock tree", None, role[1])
        else:
            unit = units.get(instance, unit_of_name(instance) or ("top", None, None))
        records.append((instance, unit, group, row["total_w"] * 1e3, cell.sequential and not cell.gate))
    design = {"netlist": netlist, "library": library, "roles": roles, "activity": activity, "window_ns": window_ns}
    return power_mw, records, clocks, design


def pin_rate(design, instance, pins):
    for pin in pins:
        found = design["activity"].get(f"{instance}.{pin}")
        if found:
            return found[0]
    return None


def group_column(group):
    if group.startswith("flops"):
        return "flops " + group.split()[-1]
    if group.startswith("clock gates"):
        return "clock gates"
    return group


def unit_label(unit):
    kind, _, part = unit
    if kind == "bank":
        return "banks"
    if kind == "clock tree":
        return f"clock tree {part}"
    return kind


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    print(f"\n{title}")
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    for line in lines:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by unit and by clock group")
    parser.add_argument("signoff_dir", help="the sign-off's output folder, with power/ and report.json")
    parser.add_argument("--netlist", help="default: layout/final.v of that folder, else layout/final.pg.v")
    parser.add_argument("--registers", type=int, default=30, help="how many registers to list")
    parser.add_argument("--tsv", help="write every figure to this file as section, key, milliwatts")
    parser.add_argument("--config", help="the run's sign-off configuration, whose power.macro_mw the macros take")
    args = parser.parse_args()
    try:
        shares = {}
        if args.config:
            try:
                shares = configured_shares(args.config)
            except MacroPowerError as error:
                raise BreakdownError(str(error))
        power_mw, records, clocks, design = breakdown(args.signoff_dir, args.netlist, shares)
        total = sum(record[3] for record in records)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    figures = []

    # BY UNIT
    by_unit = defaultdict(float)
    cells_by_unit = Counter()
    flops_by_unit = Counter()
    for _, unit, group, power, flop in records:
        if group == "fill, tie and antenna":
            continue
        by_unit[unit_label(unit)] += power
        cells_by_unit[unit_label(unit)] += 1
        flops_by_unit[unit_label(unit)] += flop
    physical = sum(record[3] for record in records if record[2] == "fill, tie and antenna")
    order = UNIT_ORDER + [f"clock tree {clock}" for clock in clocks]
    lines = [(label, cells_by_unit[label], flops_by_unit[label], f"{by_unit[label]:.3f}",
              f"{100 * by_unit[label] / total:.1f}") for label in order]
    lines.append(("fill, tie and antenna", "", "", f"{physical:.3f}", f"{100 * physical / total:.1f}"))
    lines.append(("total", sum(cells_by_unit.values()), sum(flops_by_unit.values()), f"{total:.3f}", "100.0"))
    table(f"Power by unit (sign-off power_mw {power_mw:.3f})", ("unit", "cells", "flops", "mW", "%"), lines)
    figures += [("unit", line[0], line[3]) for line in lines]

    # BY CLOCK GROUP
    groups = defaultdict(float)
    counts = Counter()
    for _, _, group, power, _ in records:
        groups[group] += power
        counts[group] += 1
    group_order = []
    for clock in clocks:
        group_order += [f"flops {clock} free", f"flops {clock} gated", f"clock gates {clock}",
                        f"clock tree {clock} above gates", f"clock tree {clock} below gates"]
    group_order += ["combinational", "macros", "fill, tie and antenna"]
    lines = [(group, counts[group], f"{groups[group]:.3f}", f"{100 * groups[group] / total:.1f}")
             for group in group_order if counts[group] or group.startswith("flops")]
    lines.append(("total", sum(counts.values()), f"{total:.3f}", "100.0"))
    table("Power by clock group", ("group", "cells", "mW", "%"), lines)
    figures += [("group", line[0], line[2]) for line in lines]

    # UNIT AGAINST GROUP
    columns = ["flops free", "flops gated", "clock gates", "combinational", "macros"]
    matrix = defaultdict(float)
    free_flops = Counter()
    for _, unit, group, power, _ in records:
        if group.startswith("clock tree") or group == "fill, tie and antenna":
            continue
        column = group_column(group)
        matrix[(unit_label(unit), column)] += power
        if column == "flops free":
            free_flops[unit_label(unit)] += 1
    lines = []
    for label in UNIT_ORDER:
        per_flop = 1e3 * matrix[(label, "flops free")] / free_flops[label] if free_flops[label] else 0.0
        lines.append((label, *(f"{matrix[(label, column)]:.3f}" for column in columns), free_flops[label],
                      f"{per_flop:.2f}"))
    table("Unit against group (mW), with the free flops and their power each (uW)",
          ("unit", *columns, "free flops", "uW/flop"), lines)
    figures += [(f"unit {line[0]}", column, value) for line in lines for column, value in zip(columns, line[1:])]

    # BANKS
    banks = sorted({unit[1] for _, unit, _, _, _ in records if unit[0] == "bank"})
    per_bank = defaultdict(float)
    per_part = defaultdict(float)
    for _, unit, group, power, _ in records:
        if unit[0] == "bank" and group != "fill, tie and antenna":
            per_bank[unit[1]] += power
            per_part[unit[2]] += power
    lines = [(f"g_bank[{bank}]", f"{per_bank[bank]:.3f}") for bank in banks]
    lines.append(("all banks", f"{sum(per_bank.values()):.3f}"))
    table("Banks (mW)", ("bank", "mW"), lines)
    figures += [("bank", line[0], line[1]) for line in lines]
    lines = [(part, f"{per_part[part]:.3f}") for part in BANK_PARTS]
    table("Parts of the banks, all banks summed (mW)", ("part", "mW"), lines)
    figures += [("bank part", line[0], line[1]) for line in lines]

    # CLOCK TREE BY UNIT
    # A buffer that drives clock pins directly is counted with the unit of most of those pins; the buffers
    # above them stay in the trunk
    library, netlist = design["library"], design["netlist"]
    unit_of = {record[0]: unit_label(record[1]) for record in records}
    loads = defaultdict(list)
    for instance, pins in netlist.pins.items():
        cell = library.get(netlist.cells[instance])
        for pin, net in pins:
            if cell and cell.pins.get(pin) == "input":
                loads[netlist.net(net)].append(instance)
    tree = defaultdict(float)
    power_of = {record[0]: record[3] for record in records}
    for instance, role in design["roles"].items():
        if role[0] != "tree":
            continue
        cell = library[netlist.cells[instance]]
        votes = Counter(unit_of[load] for out, net in netlist.pins[instance] if out in cell.outputs
                        for load in loads[netlist.net(net)]
                        if design["roles"].get(load, ("",))[0] in ("leaf", "gate") and load in unit_of)
        label = votes.most_common(1)[0][0] if votes else "trunk"
        tree[(role[1], label)] += power_of.get(instance, 0.0)
    lines = [(f"{clock}: {label}", f"{power:.3f}") for (clock, label), power in
             sorted(tree.items(), key=lambda item: (item[0][0] != next(iter(clocks)), -item[1]))]
    table("Clock tree by the unit of its leaves (mW)", ("clock: unit", "mW"), lines)
    figures += [("clock tree", line[0], line[1]) for line in lines]

    # CLOCK GATES
    # A gate's output rate is read from the workload's activity; a gate counted at its clock's rate would
    # show 100 % here
    gates = defaultdict(list)
    for instance, role in design["roles"].items():
        if role[0] != "gate":
            continue
        cell = library[netlist.cells[instance]]
        clock_rate = pin_rate(design, instance, sorted(cell.clock_pins))
        gate_rate = pin_rate(design, instance, cell.outputs)
        if clock_rate is None or gate_rate is None:
            print(f"power_breakdown: FAIL: no activity on the pins of clock gate {instance}", file=sys.stderr)
            return 1
        gates[re.sub(r"\[\d+\]", "[*]", instance)].append((gate_rate, clock_rate))
    lines = []
    for pattern, rates in sorted(gates.items()):
        out = [rate[0] for rate in rates]
        share = 100 * sum(out) / sum(rate[1] for rate in rates)
        pulses = sum(out) / len(out) / 2 * design["window_ns"] * 1e-9
        lines.append((pattern, len(rates), f"{min(out):.4g}", f"{sum(out) / len(out):.4g}", f"{max(out):.4g}",
                      f"{share:.3f}", f"{pulses:.1f}"))
    table(f"Clock gate outputs in the window of {design['window_ns']:.0f} ns (toggles per second)",
          ("gates", "count", "min", "mean", "max", "% of clock", "pulses each"), lines)

    # DATA ACTIVITY OF FREE FLOPS
    # Q toggles per clock edge bound a register's load rate from below; a free flop that toggles in under
    # 1 % of its edges is paying clock power for nothing in this window
    rare = defaultdict(lambda: [0, 0.0])
    toggles = defaultdict(list)
    for instance, unit, group, power, _ in records:
        if not (group.startswith("flops") and group.endswith("free")):
            continue
        cell = library[netlist.cells[instance]]
        clock_rate = pin_rate(design, instance, sorted(cell.clock_pins))
        data_rate = pin_rate(design, instance, cell.outputs)
        if not clock_rate or data_rate is None:
            continue
        per_edge = data_rate / (clock_rate / 2)
        toggles[unit_label(unit)].append(per_edge)
        if per_edge < 0.01:
            rare[unit_label(unit)][0] += 1
            rare[unit_label(unit)][1] += power
    lines = []
    for label in UNIT_ORDER:
        if toggles[label]:
            lines.append((label, len(toggles[label]), f"{100 * sum(toggles[label]) / len(toggles[label]):.2f}",
                          rare[label][0], f"{rare[label][1]:.3f}"))
    table("Free flops: Q toggles per clock edge (%), and the flops under 1 % with their power (mW)",
          ("unit", "free flops", "toggles %", "under 1 %", "their mW"), lines)
    figures += [("rare flops", line[0], line[4]) for line in lines]

    # REGISTERS OF FREE FLOPS
    # Registers are named as synthesis left them, bits and banks folded; under 8 bits a gate costs more
    # than it saves, so those are left out
    registers = defaultdict(lambda: [0, 0.0, 0.0])
    width = Counter()
    for instance, unit, group, power, _ in records:
        if not (group.startswith("flops") and group.endswith("free")):
            continue
        cell = library[netlist.cells[instance]]
        clock_rate = pin_rate(design, instance, sorted(cell.clock_pins))
        data_rate = pin_rate(design, instance, cell.outputs) or 0.0
        register = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", instance))
        width[register] += 1
        entry = registers[register]
        entry[0] += 1
        entry[1] += power
        entry[2] += data_rate / (clock_rate / 2) if clock_rate else 0.0
    folded = defaultdict(lambda: [0, 0.0, 0.0])
    for register, (count, power, rate) in registers.items():
        if width[register] >= 8:
            entry = folded[re.sub(r"\[\d+\]", "[*]", register)]
            entry[0] += count
            entry[1] += power
            entry[2] += rate
    lines = [(name, count, f"{power:.3f}", f"{100 * rate / count:.2f}")
             for name, (count, power, rate) in sorted(folded.items(), key=lambda item: -item[1][1])][:args.registers]
    table(f"Free registers of 8 flops or more, the {args.registers} of most power (banks folded)",
          ("register", "flops", "mW", "toggles %"), lines)
    figures += [("register", line[0], line[2]) for line in lines]

    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("section\tkey\tmW\n")
            for section, key, value in figures:
                file.write(f"{section}\t{key}\t{value}\n")
    print(f"\npower_breakdown: {len(records)} instances, {total:.4f} mW against power_mw {power_mw:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
