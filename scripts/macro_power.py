#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import os
import re
import sys
import tomllib
from collections import namedtuple

MACRO_CELL = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
CLOCK_PIN = "A_CLK"
ENABLE, WRITE, READ = "A_MEN", "A_WEN", "A_REN"
STATE_PINS = (ENABLE, WRITE, READ)

# A_BIST_EN selects the port whose enables the macro samples at an edge
Port = namedtuple("Port", "name clock enable write read")
FUNCTIONAL = Port("functional", CLOCK_PIN, ENABLE, WRITE, READ)
BIST = Port("BIST", "A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")
PORTS = (FUNCTIONAL, BIST)
SELECT = "A_BIST_EN"
BIST_PINS = (BIST.clock, SELECT, BIST.enable, BIST.write, BIST.read)
DEFAULT_WORKLOAD = "test=workload"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
# The configured share and the sign-off's macro total may differ from the count by this much
COUNT_TOLERANCE = 0.02


class MacroPowerError(Exception):
    pass


# CONFIGURATION
def configured_shares(path, seen=()):
    """power.macro_mw of a sign-off configuration and the files that it includes, by macro."""
    if path in seen:
        raise MacroPowerError(f"{path} includes itself")
    try:
        config = tomllib.loads(open(path).read())
    except (OSError, ValueError) as error:
        raise MacroPowerError(f"{path}: {error}")
    shares = {}
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        for macro, share in configured_shares(other, (*seen, path)).items():
            if shares.setdefault(macro, share) != share:
                raise MacroPowerError(f"{other}: power.macro_mw.{macro} is set twice")
    for macro, share in config.get("power", {}).get("macro_mw", {}).items():
        if not isinstance(share, (int, float)) or share <= 0:
            raise MacroPowerError(f"{path}: power.macro_mw.{macro} is not a power above zero")
        if shares.setdefault(macro, share) != share:
            raise MacroPowerError(f"{path}: power.macro_mw.{macro} is set twice")
    return shares


def configured_workload(path, seen=()):
    """power.workload of a sign-off configuration or a file that it includes, or None."""
    if path in seen:
        raise MacroPowerError(f"{path} includes itself")
    try:
        config = tomllib.loads(open(path).read())
    except (OSError, ValueError) as error:
        raise MacroPowerError(f"{path}: {error}")
    included = config.get("include", [])
    found = [workload for other in ([included] if isinstance(included, str) else included)
             if (workload := configured_workload(other, (*seen, path))) is not None]
    if "workload" in config.get("power", {}):
        found.append(config["power"]["workload"])
    if len(found) > 1:
        raise MacroPowerError(f"{path}: power.workload is set twice")
    return found[0] if found else None


def workload_plusargs(workload):
    """The plusargs that a power.workload puts on the bench's command line: a run's name, plusargs, or both."""
    name, _, more = ("", "", workload) if workload.startswith("+") else workload.partition(" ")
    return [f"+{part}" for part in name.split(",") if part] + more.split()


# RUN FOLDER
def read_report(run_dir):
    path = os.path.join(run_dir, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise MacroPowerError(f"{path}: no figures ({error})")
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise MacroPowerError(f"{path}: no figure {key}")
    return figures


def read_power_script(run_dir):
    """Liberty files and activity that the power step read, moved to where the run folder now is."""
    path = os.path.join(run_dir, "power", "power.tcl")
    try:
        text = open(path).read()
    except OSError as error:
        raise MacroPowerError(f"{path}: {error}")
    settings = {}
    for key in ("here", "libs", "annotate"):
        match = re.search(rf"^set ::so::{key} (.+)$", text, re.M)
        if not match:
            raise MacroPowerError(f"{path}: no setting ::so::{key}")
        settings[key] = re.findall(r'"([^"]+)"', match.group(1))
    recorded_root = os.path.dirname(settings["here"][0])

    def moved(file):
        file = os.path.expandvars(file)
        if file.startswith(recorded_root + "/"):
            return os.path.join(run_dir, os.path.relpath(file, recorded_root))
        return file

    return [moved(file) for file in settings["libs"]], moved(settings["annotate"][0])


def read_instances(run_dir):
    path = os.path.join(run_dir, "power", "instances.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MacroPowerError(f"{path}: {error}")
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise MacroPowerError(f"{path}: header is not {' '.join(COLUMNS)}")
    macros = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise MacroPowerError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        if fields[1] == MACRO_CELL:
            macros[fields[0]] = dict(zip(COLUMNS[2:], values))
    return macros


def read_workload_log(run_dir, workload=DEFAULT_WORKLOAD):
    """The clock period and, for a window, its bounds, from the workload run that gave the activity."""
    folder = os.path.join(run_dir, "activity")
    try:
        log = open(os.path.join(folder, "run.log")).read()
        command = open(os.path.join(folder, "run.log.cmd")).read()
    except OSError as error:
        raise MacroPowerError(f"workload run: {error}")
    if not set(workload_plusargs(workload)) <= set(command.split()):
        named = "" if workload == DEFAULT_WORKLOAD else f" {workload}"
        raise MacroPowerError(f"{folder}/run.log.cmd: not the workload run{named}")
    if "BENCH PASS" not in log:
        raise MacroPowerError(f"{folder}/run.log: the workload run did not pass")
    match = re.search(r"^SIGNOFF clock clk (\S+) (\d+)$", log, re.M)
    if not match:
        raise MacroPowerError(f"{folder}/run.log: no clock line for clk")
    bounds = {}
    for key in ("so_from_ns", "so_to_ns"):
        found = re.search(rf"\+{key}=(\S+)", command)
        if found:
            bounds[key] = float(found.group(1))
    return float(match.group(1)), bounds


# ACTIVITY
def precision(text):
    """Half a unit in the last place of a figure printed with six significant digits."""
    value = float(text)
    if value == 0.0:
        return 0.0
    return 0.5 * 10 ** (math.floor(math.log10(abs(value))) - 5)


def read_activity(path, instances):
    """Activity of the macros' clock, enable and select pins, and whether the BIST port's pins have any.

    A cut-down activity may leave out every BIST pin, and the port is then taken as tied off. Once one of
    them is there, all must be.
    """
    wanted = {f"{instance}.{pin}" for instance in instances for pin in (CLOCK_PIN,) + STATE_PINS}
    wanted_bist = {f"{instance}.{pin}" for instance in instances for pin in BIST_PINS}
    activity = {}
    applied = False
    try:
        file = open(path)
    except OSError as error:
        raise MacroPowerError(f"{path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            if line.startswith("foreach "):
                applied = True
                break
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\n?', line)
            if not match:
                raise MacroPowerError(f"{path}:{number}: unparsed line: {line.strip()[:80]!r}")
            name = match.group(1).replace("\\", "")
            if name in wanted or name in wanted_bist:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise MacroPowerError(f"{path}:{number}: unparsed line: {line.strip()[:80]!r}")
                if rate < 0 or not 0.0 <= duty <= 1.0:
                    raise MacroPowerError(f"{path}:{number}: activity out of range: {line.strip()!r}")
                activity[name] = (rate, duty, precision(match.group(3)))
    if not applied:
        raise MacroPowerError(f"{path}: ends before the block that applies the activity, so it was cut short")
    bist_annotated = not wanted_bist.isdisjoint(activity)
    missing = sorted((wanted | wanted_bist if bist_annotated else wanted) - set(activity))
    if missing:
        raise MacroPowerError(f"{path}: no activity for {len(missing)} macro pins, {missing[0]} among them")
    return activity, bist_annotated


# LIBERTY
def liberty_blocks(text, kind):
    """(argument, body) of every group of this kind at the top of text."""
    blocks = []
    depth = 0
    position = 0
    opening = re.compile(rf"\b{kind}\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{{")
    while True:
        match = opening.search(text, position)
        if not match:
            return blocks
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise MacroPowerError(f"Liberty group {kind}({match.group(1)}) is not closed")
        blocks.append((match.group(1), text[start:index - 1]))
        position = index


def read_liberty(paths):
    for path in paths:
        try:
            text = re.sub(r"/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        except OSError as error:
            raise MacroPowerError(f"{path}: {error}")
        cells = dict(liberty_blocks(text, "cell"))
        if MACRO_CELL in cells:
            break
    else:
        raise MacroPowerError(f"no Liberty of the power run holds {MACRO_CELL}")

    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
    if not capacitance or not voltage:
        raise MacroPowerError(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    if farads is None:
        raise MacroPowerError(f"{path}: unknown capacitance unit {capacitance.group(2)}")
    joules = float(capacitance.group(1)) * farads * float(voltage.group(1)) ** 2

    pins = dict(liberty_blocks(cells[MACRO_CELL], "pin"))
    energies = {}
    for port in PORTS:
        clock = port.clock
        if clock not in pins:
            raise MacroPowerError(f"{path}: {MACRO_CELL} has no pin {clock}")
        energies[clock] = []
        for _, body in liberty_blocks(pins[clock], "internal_power"):
            when = re.search(r'when\s*:\s*"([^"]*)"', body)
            if not when:
                raise MacroPowerError(f"{path}: an internal_power group of {clock} has no when")
            energy = 0.0
            for kind in ("rise_power", "fall_power"):
                groups = liberty_blocks(body, kind)
                values = re.fullmatch(r'\s*values\s*\(\s*"?\s*([\d.eE+-]+)\s*"?\s*\)\s*;\s*', groups[0][1]) if groups else None
                if not values:
                    raise MacroPowerError(f"{path}: {clock} when {when.group(1)!r}: {kind} is not one scalar value")
                energy += float(values.group(1)) * joules
            energies[clock].append((when.group(1), parse_when(when.group(1), (port.enable, port.write, port.read)), energy))
        if not energies[clock]:
            raise MacroPowerError(f"{path}: {clock} has no internal_power")
    return path, energies


def nominal_corner(path):
    text = open(path, errors="replace").read(200000)
    corner = []
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([\d.eE+-]+)", text)
        if not match:
            raise MacroPowerError(f"{path}: no {key}")
        corner.append(float(match.group(1)))
    return tuple(corner)


# WHEN EXPRESSIONS
def parse_when(text, pins=STATE_PINS):
    """A when string over the given pins as a nested tuple: ('pin', name), ('not', x), ('and', x, y), ('or', x, y)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|*+()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("|", "+"):
            take()
            left = ("or", left, both())
        return left

    def both():
        left = single()
        while peek() in ("&", "*"):
            take()
            left = ("and", left, single())
        return left

    def single():
        token = take() if peek() is not None else None
        if token == "!":
            term = ("not", single())
        elif token == "(":
            term = either()
            if take() != ")":
                raise MacroPowerError(f"when {text!r}: unbalanced parentheses")
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            if token not in pins:
                raise MacroPowerError(f"when {text!r}: pin {token} is not one of {', '.join(pins)}")
            term = ("pin", token)
        else:
            raise MacroPowerError(f"when {text!r}: cannot read {token!r}")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    try:
        tree = either()
    except IndexError:
        raise MacroPowerError(f"when {text!r}: ends early")
    if position != len(tokens):
        raise MacroPowerError(f"when {text!r}: cannot read {tokens[position]!r}")
    return tree


def holds(tree, state):
    kind = tree[0]
    if kind == "pin":
        return state[tree[1]]
    if kind == "not":
        return not holds(tree[1], state)
    if kind == "and":
        return holds(tree[1], state) and holds(tree[2], state)
    return holds(tree[1], state) or holds(tree[2], state)


def independent_duty(tree, duty):
    """The duty of a condition with every pin taken as independent of the others."""
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "not":
        return 1.0 - independent_duty(tree[1], duty)
    left, right = independent_duty(tree[1], duty), independent_duty(tree[2], duty)
    if kind == "and":
        return left * right
    return left + right - left * right


def state_energies(energies, path, port=FUNCTIONAL):
    """Energy of one clock cycle in each state of a port's three enables; every state has exactly one group."""
    table = {}
    for values in itertools.product((False, True), repeat=3):
        state = dict(zip((port.enable, port.write, port.read), values))
        matches = [energy for _, tree, energy in energies if holds(tree, state)]
        if len(matches) != 1:
            label = " ".join(("" if value else "!") + pin for pin, value in state.items())
            raise MacroPowerError(f"{path}: {len(matches)} internal_power groups of {port.clock} apply to {label}")
        table[values] = matches[0]
    return table


# COUNTS
def clock_edges(instance, activity, clock, window_ns, cycles):
    rate, _, _ = activity[f"{instance}.{clock}"]
    edges = rate * window_ns * 1e-9 / 2
    if abs(edges - cycles) > 1e-4 * cycles:
        raise MacroPowerError(f"{instance}: {clock} gives {edges:.1f} rising edges where clk gives {cycles:.1f}")
    return edges


def high_cycles(instance, activity, pin, cycles, window_ns, whole_run):
    """Cycles of the window for which one pin is high, and half a unit of their last printed place."""
    toggle_rate, duty, half_unit = activity[f"{instance}.{pin}"]
    count = duty * cycles
    tolerance = half_unit * cycles + 0.01
    toggles = toggle_rate * window_ns * 1e-9
    if toggles > 2 * count + 2 + 1e-3 * toggles:
        raise MacroPowerError(f"{instance}.{pin}: {toggles:.1f} toggles for {count:.2f} high cycles")
    if count >= 1 and duty < 1 and toggles < 0.5:
        raise MacroPowerError(f"{instance}.{pin}: high for {count:.2f} cycles without a toggle")
    if whole_run and abs(count - round(count)) > tolerance:
        raise MacroPowerError(f"{instance}.{pin}: high for {count:.3f} cycles, not a whole number")
    return count, tolerance


def port_accesses(instance, activity, port, cycles, window_ns, whole_run):
    """Writes and reads at one port, with its enable's high cycles and their tolerance.

    The activity holds each pin's high time, not the joint state, so the joint state comes from the bank
    arbiter and the self-test's sequencer: a write always has the enable, and a read is the enable without
    a write. The high times must then satisfy enable = write + read, which is checked.
    """
    counts, tolerance = {}, {}
    for pin in (port.enable, port.write, port.read):
        counts[pin], tolerance[pin] = high_cycles(instance, activity, pin, cycles, window_ns, whole_run)
    spare = counts[port.enable] - counts[port.write] - counts[port.read]
    if abs(spare) > sum(tolerance.values()):
        raise MacroPowerError(f"{instance}: {port.enable} high for {counts[port.enable]:.2f} cycles, but {port.write} "
                              f"and {port.read} for {counts[port.write]:.2f} and {counts[port.read]:.2f}")
    writes, reads = counts[port.write], counts[port.read]
    if whole_run:
        writes, reads = float(round(writes)), float(round(reads))
    return writes, reads, counts[port.enable], sum(tolerance.values())


def count_states(instance, activity, window_ns, period_ns, whole_run, bist_annotated):
    """Clock cycles of one macro by the state of each port's enables, and each clock pin's rising edges.

    An edge's access is made at the port that A_BIST_EN selects, and the other port's clock pin sees no
    access. Where A_BIST_EN holds one level over the window, that is exact. Where it changes, the joint
    state is again not in the activity: the sequencer raises the BIST enables only while A_BIST_EN is high
    and the arbiter grants nothing then, so each port's enable must lie within the cycles that select it.
    """
    cycles = window_ns / period_ns
    edges = {CLOCK_PIN: clock_edges(instance, activity, CLOCK_PIN, window_ns, cycles), BIST.clock: 0.0}
    selected, select_tolerance = 0.0, 0.0
    if bist_annotated:
        edges[BIST.clock] = activity[f"{instance}.{BIST.clock}"][0] * window_ns * 1e-9 / 2
        selected, select_tolerance = high_cycles(instance, activity, SELECT, cycles, window_ns, whole_run)
    selecting = {FUNCTIONAL: cycles - selected, BIST: selected}

    states = {}
    for port in PORTS:
        writes = reads = 0.0
        if selecting[port] > select_tolerance + 0.01:
            if port is BIST:
                clock_edges(instance, activity, BIST.clock, window_ns, cycles)
            writes, reads, enabled, tolerance = port_accesses(instance, activity, port, cycles, window_ns, whole_run)
            if enabled > selecting[port] + tolerance + select_tolerance:
                raise MacroPowerError(f"{instance}: {port.enable} high for {enabled:.2f} cycles, but {SELECT} selects "
                                      f"the {port.name} port for only {selecting[port]:.2f}")
        states[port.clock] = {
            (True, True, False): writes,
            (True, False, True): reads,
            (False, False, False): edges[port.clock] - writes - reads,
        }
    return states, edges


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Macro access power of a sign-off power run, counted by kind")
    parser.add_argument("run_dir", help="the sign-off's output folder, with report.json, power/ and activity/")
    parser.add_argument("--config", help="the sign-off configuration of the run, whose power.macro_mw is checked "
                                         "(with --share, only its power.workload is read)")
    parser.add_argument("--share", action="store_true",
                        help="print the power.macro_mw that the count gives the run, and check nothing else")
    parser.add_argument("--macros", type=int, default=10, help="how many macros the design holds")
    parser.add_argument("--writes", type=int, help="writes that the workload makes in the window, all macros")
    parser.add_argument("--reads", type=int, help="reads that the workload makes in the window, all macros")
    parser.add_argument("--bist-writes", type=int, help="writes at the BIST port in the window, all macros")
    parser.add_argument("--bist-reads", type=int, help="reads at the BIST port in the window, all macros")
    parser.add_argument("--bist-per-cycle", type=float,
                        help="accesses that each macro makes at its BIST port in every cycle of the window")
    parser.add_argument("--energy-max", type=float, help="bound on the window's energy from the sign-off's power, in nJ")
    args = parser.parse_args()
    try:
        if not args.share and not args.config:
            raise MacroPowerError("give the run's configuration (--config), or ask for the share alone (--share)")
        return report(args)
    except MacroPowerError as error:
        print(f"macro_power: FAIL: {error}", file=sys.stderr)
        return 1


def report(args):
    figures = read_report(args.run_dir)
    libraries, annotate = read_power_script(args.run_dir)
    rows = read_instances(args.run_dir)
    if len(rows) != args.macros:
        raise MacroPowerError(f"the power table has {len(rows)} rows of {MACRO_CELL}, not {args.macros}")
    configured = None
    if not args.share:
        configured = configured_shares(args.config).get(MACRO_CELL)
        if configured is None:
            raise MacroPowerError(f"{args.config} sets no power.macro_mw.{MACRO_CELL}, so the sign-off's power "
                                  f"leaves out most of the macros' access power")
    workload = (configured_workload(args.config) if args.config else None) or DEFAULT_WORKLOAD
    activity, bist_annotated = read_activity(annotate, rows)
    bist_expected = [option for option, value in (("--bist-writes", args.bist_writes), ("--bist-reads", args.bist_reads),
                                                  ("--bist-per-cycle", args.bist_per_cycle)) if value is not None]
    if bist_expected and not bist_annotated:
        raise MacroPowerError(f"{annotate}: no activity for the {BIST.clock} port's pins, so its accesses cannot "
                              f"be counted against {bist_expected[0]}")
    period_ns, bounds = read_workload_log(args.run_dir, workload)
    window_ns = figures["workload_ns"]
    if bounds and abs(bounds.get("so_to_ns", math.inf) - bounds.get("so_from_ns", 0.0) - window_ns) > 1.0:
        raise MacroPowerError(f"window {bounds} does not span workload_ns {window_ns}")
    whole_run = "so_from_ns" not in bounds
    cycles = window_ns / period_ns

    # Price at the corner of the cells that the power step read
    liberty, energies = read_liberty(libraries)
    cell_corners = {nominal_corner(path) for path in libraries if path != liberty}
    if cell_corners != {nominal_corner(liberty)}:
        raise MacroPowerError(f"{liberty}: corner {nominal_corner(liberty)} is not the cells' {sorted(cell_corners)}")
    priced = {port.clock: state_energies(energies[port.clock], liberty, port) for port in PORTS}

    print(f"Run {os.path.abspath(args.run_dir)}")
    if args.config:
        print(f"Configuration {args.config}")
    print(f"Window {window_ns:.3f} ns ({'whole run' if whole_run else 'from %.0f ns' % bounds['so_from_ns']}), "
          f"clk period {period_ns:.3f} ns")
    print(f"Liberty {liberty}")
    for port in PORTS:
        table = priced[port.clock]
        print(f"{port.clock} energy per cycle: write {table[(True, True, False)] * 1e12:.4f} pJ, "
              f"read {table[(True, False, True)] * 1e12:.4f} pJ, no access {table[(False, False, False)] * 1e12:.4f} pJ")
    if not bist_annotated:
        print(f"BIST port ({BIST.clock}): no pin in the activity, taken as tied off")
    print()
    header = ("instance", "edges", "writes", "reads", "bist_writes", "bist_reads", "access_nJ", "clock_pin_mw",
              "counted_mw", "liberty_mw", "counted_macro_mw")
    print("\t".join(header))

    clocked = PORTS if bist_annotated else (FUNCTIONAL,)
    totals = dict.fromkeys(("writes", "reads", "bist_writes", "bist_reads", "energy", "reported_pin", "counted_pin",
                            "macro", "counted_macro"), 0.0)
    for instance in sorted(rows, key=lambda name: [int(part) if part.isdigit() else part
                                                  for part in re.split(r"(\d+)", name)]):
        states, edges = count_states(instance, activity, window_ns, period_ns, whole_run, bist_annotated)
        writes, reads = states[CLOCK_PIN][(True, True, False)], states[CLOCK_PIN][(True, False, True)]
        bist_writes, bist_reads = states[BIST.clock][(True, True, False)], states[BIST.clock][(True, False, True)]
        if args.writes and writes < 1:
            raise MacroPowerError(f"{instance}: no write in a workload that writes every bank")
        if args.reads and reads < 1:
            raise MacroPowerError(f"{instance}: no read in a workload that scans every bank")
        if args.bist_per_cycle is not None:
            expected = args.bist_per_cycle * cycles
            if abs(bist_writes + bist_reads - expected) > 0.5 + 1e-6 * expected:
                raise MacroPowerError(f"{instance}: {bist_writes + bist_reads:.1f} accesses at {BIST.clock} in the "
                                      f"window's {cycles:.1f} cycles, not {args.bist_per_cycle:g} a cycle ({expected:.1f})")
        energy = sum(count * priced[clock][state] for clock in states for state, count in states[clock].items())
        counted_pin = energy / (window_ns * 1e-9)

        # The power step weights each group by the product of the enables' separate duties
        reported_pin = 0.0
        for port in clocked:
            rate = activity[f"{instance}.{port.clock}"][0]
            duty = {pin: activity[f"{instance}.{pin}"][1] for pin in (port.enable, port.write, port.read)}
            reported_pin += sum(energy_of * rate / 2 * independent_duty(tree, duty)
                                for _, tree, energy_of in energies[port.clock])
        macro = rows[instance]["total_w"]
        if macro < reported_pin * (1 - 1e-6):
            raise MacroPowerError(f"{instance}: the power table gives {macro * 1e3:.6f} mW, less than its own "
                                  f"{' and '.join(port.clock for port in clocked)} share of {reported_pin * 1e3:.6f} mW")
        counted_macro = macro - reported_pin + counted_pin

        print(f"{instance}\t{edges[CLOCK_PIN]:.0f}\t{writes:.0f}\t{reads:.0f}\t{bist_writes:.0f}\t{bist_reads:.0f}\t"
              f"{energy * 1e9:.3f}\t{reported_pin * 1e3:.4f}\t{counted_pin * 1e3:.4f}\t{macro * 1e3:.4f}\t"
              f"{counted_macro * 1e3:.4f}")
        for key, value in (("writes", writes), ("reads", reads), ("bist_writes", bist_writes),
                           ("bist_reads", bist_reads), ("energy", energy), ("reported_pin", reported_pin),
                           ("counted_pin", counted_pin), ("macro", macro), ("counted_macro", counted_macro)):
            totals[key] += value

    for kind in ("writes", "reads"):
        expected = getattr(args, kind)
        if expected is not None and abs(totals[kind] - expected) > 0.5:
            raise MacroPowerError(f"{totals[kind]:.1f} {kind} counted where the workload makes {expected}")
    for kind in ("writes", "reads"):
        expected = getattr(args, f"bist_{kind}")
        if expected is not None and abs(totals[f"bist_{kind}"] - expected) > 0.5 + 1e-6 * expected:
            raise MacroPowerError(f"{totals[f'bist_{kind}']:.1f} {kind} at {BIST.clock} counted where the "
                                  f"workload makes {expected}")

    print(f"total\t\t{totals['writes']:.0f}\t{totals['reads']:.0f}\t{totals['bist_writes']:.0f}\t"
          f"{totals['bist_reads']:.0f}\t{totals['energy'] * 1e9:.3f}\t{totals['reported_pin'] * 1e3:.4f}\t"
          f"{totals['counted_pin'] * 1e3:.4f}\t{totals['macro'] * 1e3:.4f}\t{totals['counted_macro'] * 1e3:.4f}")
    print()

    # SHARE
    # The power table holds each macro's Liberty power alone. The sign-off adds power.macro_mw to every
    # macro in its figures, so the share that the count asks for is the counted total less the table's,
    # spread evenly over the macros.
    liberty_mw = totals["macro"] * 1e3
    counted_mw = totals["counted_macro"] * 1e3
    share_mw = (counted_mw - liberty_mw) / len(rows)
    summary = [
        ("macro power counted (mW)", counted_mw),
        ("macro power of the power table (mW)", liberty_mw),
        ("share that the count gives each macro (mW)", share_mw),
    ]
    if args.share:
        for label, value in summary:
            print(f"{label}\t{value:.4f}")
        print(f"\nmacro_power: power.macro_mw.{MACRO_CELL} = {share_mw:.4g} for this run "
              f"(({counted_mw:.4f} - {liberty_mw:.4f}) mW over {len(rows)} macros)")
        return 0

    reported_mw = figures["macro_power_mw"]
    expected_mw = liberty_mw + len(rows) * configured
    energy_nj = figures["power_mw"] * window_ns * 1e-3
    summary += [
        ("share configured (mW)", configured),
        ("macro_power_mw, reported", reported_mw),
        ("power_mw, reported", figures["power_mw"]),
        ("energy of the window, reported (nJ)", energy_nj),
    ]
    for label, value in summary:
        print(f"{label}\t{value:.4f}")

    if abs(reported_mw - expected_mw) > 1e-3 * expected_mw:
        raise MacroPowerError(f"macro_power_mw {reported_mw:.4f} is not the power table's {liberty_mw:.4f} mW with "
                              f"{len(rows)} x {configured:g} mW configured ({expected_mw:.4f} mW), so the run was "
                              f"made with another power.macro_mw")
    total_error = (reported_mw - counted_mw) / counted_mw
    if abs(total_error) > COUNT_TOLERANCE:
        raise MacroPowerError(f"the sign-off gives the macros {reported_mw:.4f} mW, {100 * total_error:+.2f} % off "
                              f"the {counted_mw:.4f} mW counted")

    # The table's Liberty power stands in both totals, so the total can keep within 2% where the share misses
    share_error = (configured - share_mw) / share_mw
    if abs(share_error) > COUNT_TOLERANCE:
        raise MacroPowerError(f"the configured power.macro_mw {configured:g} mW is {100 * share_error:+.2f} % off "
                              f"the share that the count gives, {share_mw:.4g} mW")
    if args.energy_max is not None and energy_nj > args.energy_max:
        raise MacroPowerError(f"the window's energy from the sign-off's power is {energy_nj:.1f} nJ, "
                              f"over the bound of {args.energy_max:.1f} nJ")
    at_bist = (f" at {CLOCK_PIN} and {totals['bist_writes']:.0f} writes and {totals['bist_reads']:.0f} reads at "
               f"{BIST.clock}" if bist_annotated else "")
    print(f"\nmacro_power: {len(rows)} macros, {totals['writes']:.0f} writes and {totals['reads']:.0f} reads{at_bist}, "
          f"{counted_mw:.3f} mW counted against {reported_mw:.3f} mW in the sign-off ({100 * total_error:+.2f} %), "
          f"share {configured:g} mW configured ({100 * share_error:+.2f} %), power_mw {figures['power_mw']:.3f}, "
          f"{energy_nj:.1f} nJ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
