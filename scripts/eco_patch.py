#!/usr/bin/env python3
"""Finds the logic that a functional change adds to a routed netlist and writes it as Tcl data.

Inputs are the base revision's routed netlist (flat, as the database holds it), the base's synthesized
netlist and the changed revision's synthesized netlist. Registers keep their names in all three, and each
bank's tear_guard is a kept module in both synthesized netlists, whose row differences (a_ahead,
b_ahead) are kept nets.

Every net is given a signature by simulating it on random words, with registers, ports, memory
outputs and the guard modules' outputs as named inputs. A register whose data input has another
signature in the changed netlist than in the routed one has changed; new registers are added. Their
fan-in cones are copied from the changed netlist, and each net on the way whose signature equals a
routed net's is taken from the routed netlist instead, so that only new logic is added. The guard
module's output cones, bounded by its kept nets and ports, are written apart for each bank.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GUARD_MODULE = "tear_guard"
GUARD_INSTANCE = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.u_guard$")
KEPT_NET = re.compile(r"^[ab]_ahead\[\d+\]$")
SEGMENT = 512
BIASES = [(1, "and"), (3, "and"), (5, "and"), (3, "or"), (5, "or")]   # 1/2, 1/8, 1/32, 7/8, 31/32
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# LIBERTY
def read_functions(paths):
    """Output pin functions of the combinational cells, as Python expressions on the input pins."""
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell.end()
            depth, index = 1, start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("pin (")[0].split("pin(")[0])
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = python_expression(function.group(1))
            if pins:
                functions[cell.group(1)] = pins
    if not functions:
        raise PatchError("no cell functions read from the Liberty files")
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        expression = "MASK" if expression.strip() == "1" else "0"
    return compile(f"({expression}) & MASK", function, "eval")


def read_output_pins(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[macro.group(1)].add(pin.group(1))
    if not outputs:
        raise PatchError("no output pins found in the LEF files")
    return outputs


# NETLISTS
def read_modules(path):
    text = open(path).read()
    modules = {}
    for found in re.finditer(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = found.group(1), found.group(3)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for port in declaration.group(5).split(","):
                port = unescape(port)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{bit}]"] = declaration.group(1)
                else:
                    ports[port] = declaration.group(1)
        assigns = []
        for assign in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            assigns.append((unescape(assign.group(1)), unescape(assign.group(2))))
        cells = {}
        for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", body, re.S | re.M):
            master, instance = cell.group(1), unescape(cell.group(2))
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", cell.group(3), re.S):
                net = pin.group(2)
                if net == "":
                    continue
                if net.startswith("{"):
                    # a bus pin: the first net is the most significant bit
                    bits = [unescape(item) for item in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if "'" in bit or ":" in bit:
                            raise PatchError(f"{path}: {instance} pin {pin.group(1)} takes {bit}")
                        pins[f"{pin.group(1)}[{index}]"] = bit
                    continue
                pins[pin.group(1)] = unescape(net)
            cells[instance] = (master, pins)
        modules[name] = {"ports": ports, "cells": cells, "assigns": assigns}
    return modules


def flatten(modules, top, keep=()):
    """Cells of top with the modules below it flattened as instance/cell, nets as instance/net."""
    cells = {}
    aliases = {}

    def walk(module, prefix, mapping):
        def outer(net):
            if net in mapping:
                return mapping[net]
            return prefix + net

        for name, (master, pins) in modules[module]["cells"].items():
            if master in modules and master not in keep:
                inner = {}
                for pin, net in pins.items():
                    inner[pin] = outer(net)
                walk(master, prefix + name + "/", inner)
            else:
                cells[prefix + name] = (master, {pin: outer(net) for pin, net in pins.items()})
        for left, right in modules[module]["assigns"]:
            aliases[outer(left)] = outer(right)

    walk(top, "", {})
    return cells, aliases


class Netlist:
    def __init__(self, cells, aliases, ports, outputs, functions):
        self.cells = cells
        self.aliases = aliases
        self.ports = ports
        self.functions = functions
        self.driver = {}
        self.inputs = {}
        for name, (master, pins) in cells.items():
            self.inputs[name] = []
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.inputs[name].append(pin)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise PatchError(f"assign loop at {net}")
        return net


class Simulator:
    """Values of nets on WIDTH random patterns, with named inputs drawn from one shared generator."""

    def __init__(self, netlist, boundary, draw):
        self.netlist = netlist
        self.boundary = boundary
        self.draw = draw
        self.values = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name = self.boundary(current)
            if name is not None:
                self.values[current] = self.draw(name)
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise PatchError(f"net {current} has no driver and is no named input")
            cell, out_pin = driver
            master, pins = self.netlist.cells[cell]
            function = self.netlist.functions.get(master, {}).get(out_pin)
            if function is None:
                raise PatchError(f"cell {cell} ({master}) has no function and is no named input")
            pending = [self.netlist.resolve(pins[pin]) for pin in self.netlist.inputs[cell]
                       if self.netlist.resolve(pins[pin]) not in self.values]
            if pending:
                if len(stack) > 100000:
                    raise PatchError(f"logic loop or too deep a cone at {current}")
                stack.extend(pending)
                continue
            inputs = {pin: self.values[self.netlist.resolve(pins[pin])] for pin in self.netlist.inputs[cell]}
            self.values[current] = eval(function, {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.values[net]


def support(netlist, boundary, net):
    """Named inputs in the fan-in of a net."""
    names, seen, stack = set(), set(), [net]
    while stack:
        current = netlist.resolve(stack.pop())
        if current in seen:
            continue
        seen.add(current)
        name = boundary(current)
        if name is not None or current not in netlist.driver:
            names.add(name or "undriven:" + current)
            continue
        cell = netlist.driver[current][0]
        stack.extend(netlist.cells[cell][1][pin] for pin in netlist.inputs[cell])
    return names


def structure(netlist, boundary, net, memo):
    """A hash of the cells in a net's fan-in, buffers passed over, with named inputs by name."""
    net = netlist.resolve(net)
    if net in memo:
        return memo[net]
    name = boundary(net)
    if name is not None or net not in netlist.driver:
        memo[net] = "b:" + (name or net)
        return memo[net]
    cell, out_pin = netlist.driver[net]
    master, pins = netlist.cells[cell]
    kind = re.sub(r"_\d+$", "", master)
    if kind in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"):
        memo[net] = structure(netlist, boundary, pins["A"], memo)
        return memo[net]
    parts = [kind, out_pin] + [pin + "=" + structure(netlist, boundary, pins[pin], memo)
                               for pin in sorted(netlist.inputs[cell])]
    memo[net] = hashlib.sha1("|".join(parts).encode()).hexdigest()
    return memo[net]


def smt_expression(function_text):
    """A Liberty function as an SMT-LIB term over pin names, written {PIN}."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", function_text.replace(" ", "").replace("&", "*").replace("|", "+"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        terms = [parse_not()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(not " + parse_not() + ")"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced function {function_text}")
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return "{" + token + "}"

    result = parse_or()
    if position != len(tokens):
        raise PatchError(f"unparsed function {function_text}")
    return result


def read_smt_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000].split("pin (")[0].split("pin(")[0]
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if function and direction and direction.group(1) == "output":
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = smt_expression(function.group(1))
    return functions


class SmtCone:
    """SMT-LIB definitions of nets' fan-in cones, named inputs as shared variables."""

    def __init__(self, netlist, boundary, functions, tag):
        self.netlist = netlist
        self.boundary = boundary
        self.functions = functions
        self.tag = tag
        self.defined = {}
        self.lines = []
        self.inputs = set()

    def symbol(self, text):
        return "|" + text.replace("|", "_") + "|"

    def term(self, net):
        net = self.netlist.resolve(net)
        if net in self.defined:
            return self.defined[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            name = self.boundary(current)
            if name is not None:
                self.defined[current] = self.symbol(name)
                self.inputs.add(name)
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            pending = [self.netlist.resolve(pins[pin]) for pin in self.netlist.inputs[cell]
                       if self.netlist.resolve(pins[pin]) not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions[master][out_pin]
            for pin in self.netlist.inputs[cell]:
                expression = expression.replace("{" + pin + "}", self.defined[self.netlist.resolve(pins[pin])])
            symbol = self.symbol(self.tag + ":" + current)
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.defined[current] = symbol
            stack.pop()
        return self.defined[net]


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="base revision's netlist as the routed database holds it")
    parser.add_argument("base", help="base revision's synthesized netlist")
    parser.add_argument("changed", help="changed revision's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--top", default="dsib")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--touched", nargs="*", default=[],
                        help="name prefixes of the units that the change edits")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout rewires, such as scan outputs, left out of the compare")
    parser.add_argument("--below-three", default=None,
                        help="regular expression with groups stem and bit for two-bit registers that never "
                             "hold 3, such as the pointers of three-entry queues")
    parser.add_argument("--out", required=True, help="Tcl data file to write")
    arguments = parser.parse_args()

    try:
        outputs = read_output_pins(arguments.lef)
        functions = read_functions(arguments.liberty)
        routed_modules = read_modules(arguments.routed)
        base_modules = read_modules(arguments.base)
        changed_modules = read_modules(arguments.changed)
        for modules, path in ((routed_modules, arguments.routed), (base_modules, arguments.base),
                              (changed_modules, arguments.changed)):
            if arguments.top not in modules:
                raise PatchError(f"{path}: no module {arguments.top}")
        for modules, path in ((base_modules, arguments.base), (changed_modules, arguments.changed)):
            if GUARD_MODULE not in modules:
                raise PatchError(f"{path}: no kept module {GUARD_MODULE}")

        routed = Netlist(*flatten(routed_modules, arguments.top), routed_modules[arguments.top]["ports"],
                         outputs, functions)
        changed = Netlist(*flatten(changed_modules, arguments.top, keep=(GUARD_MODULE,)),
                          changed_modules[arguments.top]["ports"], outputs, functions)

        # GUARD OUTPUTS
        # The base's guard outputs are found in the routed netlist by the top-level nets that the
        # synthesized netlist connects to them; the layout keeps a driver's net name.
        guard_outputs = {}
        base_top = base_modules[arguments.top]
        guard_ports = base_modules[GUARD_MODULE]["ports"]
        changed_guard_ports = changed_modules[GUARD_MODULE]["ports"]
        for name, (master, pins) in base_top["cells"].items():
            if master != GUARD_MODULE:
                continue
            for pin, net in pins.items():
                if guard_ports.get(pin) == "output":
                    if net not in routed.driver:
                        raise PatchError(f"guard output net {net} of {name} is not in the routed netlist")
                    guard_outputs[("routed", net)] = f"{name}/{pin}"
        changed_guards = {}
        for name, (master, pins) in changed.cells.items():
            if master != GUARD_MODULE:
                continue
            if not GUARD_INSTANCE.match(name):
                raise PatchError(f"guard instance {name} is not named as a bank's")
            changed_guards[name] = pins
            for pin, net in pins.items():
                if changed_guard_ports.get(pin) == "output":
                    changed.driver[net] = (name, pin)
                    guard_outputs[("changed", net)] = f"{name}/{pin}"
        if len(changed_guards) != 10 or len(guard_outputs) != 80:
            raise PatchError(f"found {len(changed_guards)} guard modules and {len(guard_outputs)} guard outputs")

        # NAMED INPUTS
        def named(netlist, label):
            def boundary(net):
                if net in netlist.ports and netlist.ports[net] == "input":
                    return "port:" + net
                key = guard_outputs.get((label, net))
                if key is not None:
                    return "guard:" + key
                driver = netlist.driver.get(net)
                if driver is None:
                    return None
                cell, pin = driver
                master = netlist.cells[cell][0]
                if FLOP.match(master):
                    return f"reg:{cell}/{pin}"
                if master not in functions:
                    return f"cell:{cell}/{pin}"
                return None
            return boundary

        draws = {}
        generator = random.Random(arguments.seed)

        # Each input is drawn in segments of ones and zeros at five rates, so that decodes of
        # many bits, such as a register address, are hit too.
        def word():
            value = 0
            for index, (count, kind) in enumerate(BIASES):
                segment = generator.getrandbits(SEGMENT)
                for _ in range(count - 1):
                    other = generator.getrandbits(SEGMENT)
                    segment = segment & other if kind == "and" else segment | other
                value |= segment << (index * SEGMENT)
            return value

        below_three = re.compile(arguments.below_three) if arguments.below_three else None

        # Logic that reads past a three-entry array differs between builds only at pointer value 3,
        # which the registers never hold, so such pointers are drawn below 3.
        def draw(name):
            if name not in draws:
                found = below_three.search(name) if below_three else None
                if found:
                    high = word()
                    low = word() & ~high & MASK
                    for bit, value in (("1", high), ("0", low)):
                        twin = name[:found.start("bit")] + bit + name[found.end("bit"):]
                        draws[twin] = value
                else:
                    draws[name] = word()
            return draws[name]

        routed_boundary = named(routed, "routed")
        changed_boundary = named(changed, "changed")
        routed_sim = Simulator(routed, routed_boundary, draw)
        changed_sim = Simulator(changed, changed_boundary, draw)

        # SOLVER
        # Each pair of terms is proved equal (unsat) or not (sat) over the named inputs.
        solve_count = [0]

        def solve(pairs):
            inputs = routed_smt.inputs | changed_smt.inputs
            script = ["(set-logic QF_UF)"]
            script += [f"(declare-const {routed_smt.symbol(name)} Bool)" for name in sorted(inputs)]
            script += routed_smt.lines + changed_smt.lines
            for name in sorted(inputs):
                found = below_three.search(name) if below_three else None
                if found and found.group("bit") == "1":
                    twin = name[:found.start("bit")] + "0" + name[found.end("bit"):]
                    if twin in inputs:
                        script.append(f"(assert (not (and {routed_smt.symbol(name)} {routed_smt.symbol(twin)})))")
            for before, after in pairs:
                script += ["(push 1)", f"(assert (not (= {before} {after})))", "(check-sat)", "(pop 1)"]
            solve_count[0] += 1
            path = f"{arguments.out}.{solve_count[0]}.smt2"
            with open(path, "w") as handle:
                handle.write("\n".join(script) + "\n")
            result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800)
            answers = result.stdout.split()
            if result.returncode != 0 or len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
                raise PatchError(f"the solver gave no answer for each pair: {result.stdout[:200]} "
                                 f"{result.stderr[:200]}")
            return answers

        # REGISTERS
        def registers(netlist):
            return {name for name, (master, _) in netlist.cells.items() if FLOP.match(master)}

        routed_registers = registers(routed)
        changed_registers = registers(changed)
        missing = sorted(routed_registers - changed_registers)
        if missing:
            raise PatchError(f"registers of the base are gone: {missing[:5]}")
        added = sorted(changed_registers - routed_registers)
        differing = []
        to_prove = []
        structure_memo = ({}, {})
        smt_functions = read_smt_functions(arguments.liberty)
        routed_smt = SmtCone(routed, routed_boundary, smt_functions, "before")
        changed_smt = SmtCone(changed, changed_boundary, smt_functions, "after")
        for name in sorted(routed_registers):
            routed_d = routed.cells[name][1]["D"]
            changed_d = changed.cells[name][1]["D"]
            if routed_sim.value(routed_d) != changed_sim.value(changed_d):
                differing.append(name)
            elif any(name.startswith(scope) for scope in arguments.touched):
                # Random words rarely meet a full address decode, so in the units that the change
                # edits a register whose logic differs in form is proved equal or not by a solver
                if (structure(routed, routed_boundary, routed_d, structure_memo[0]) !=
                        structure(changed, changed_boundary, changed_d, structure_memo[1])):
                    to_prove.append((name, routed_smt.term(routed_d), changed_smt.term(changed_d)))
        if to_prove:
            answers = solve([(before, after) for _, before, after in to_prove])
            for (name, _, _), answer in zip(to_prove, answers):
                if answer == "sat":
                    differing.append(name)
            print(f"eco_patch: {len(to_prove)} registers of the edited units proved by the solver, "
                  f"{answers.count('sat')} of them changed")

        # Inputs of memories, clock gates and outputs keep their function
        checked = 0
        for name, (master, pins) in changed.cells.items():
            if FLOP.match(master) or master in functions or master == GUARD_MODULE:
                continue
            if name not in routed.cells:
                raise PatchError(f"cell {name} is new in the changed netlist")
            routed_pins = routed.cells[name][1]
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or pin not in routed_pins:
                    continue
                if routed_sim.value(routed_pins[pin]) != changed_sim.value(net):
                    before = support(routed, routed_boundary, routed_pins[pin])
                    after = support(changed, changed_boundary, net)
                    raise PatchError(f"the logic into {name}/{pin} changed, which the patch does not cover; "
                                     f"inputs only before {sorted(before - after)[:6]}, "
                                     f"only after {sorted(after - before)[:6]}")
                checked += 1
        for port, direction in changed.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
                if routed_sim.value(port) != changed_sim.value(port):
                    raise PatchError(f"output {port} changed, which the patch does not cover")
                checked += 1

        # REUSE
        # Routed nets by signature, buffered copies before the ports themselves
        by_signature = {}
        for net in sorted(routed.driver, key=lambda net: (net in routed.ports, net)):
            try:
                signature = routed_sim.value(net)
            except PatchError:
                continue
            by_signature.setdefault(signature, []).append(net)
        for port, direction in routed.ports.items():
            if direction == "input":
                by_signature.setdefault(routed_sim.value(port), []).append(port)

        # CONES
        # A net is taken from the routed netlist where a routed net has its signature and the solver
        # proves the two equal; else its driver is copied.
        def net_of_routed_register(cell):
            net = routed.cells[cell][1].get("Q")
            if net is None:
                raise PatchError(f"register {cell} has no Q net in the routed netlist")
            return net

        # A net whose signature several routed nets share may meet a wrong twin again and again, so
        # after three proved wrong it is copied
        banned = set()
        wrong_count = defaultdict(int)
        copied = set()
        for attempt in range(20):
            new_cells = []
            seen = set()
            net_refs = {}
            reuses = []

            def reference(net):
                net = changed.resolve(net)
                if net in net_refs:
                    return net_refs[net]
                boundary = changed_boundary(net)
                if boundary is not None and boundary.startswith("reg:"):
                    cell = boundary[4:].split("/")[0]
                    ref = "new:" + net if cell in added else "db:" + net_of_routed_register(cell)
                    net_refs[net] = ref
                    return ref
                signature = changed_sim.value(net)
                twins = [twin for twin in by_signature.get(signature, [])
                         if (net, twin) not in banned and net not in copied]
                if twins:
                    ref = "db:" + twins[0]
                    reuses.append((net, twins[0]))
                elif boundary is not None:
                    raise PatchError(f"net {net} ({boundary}) has no routed twin")
                else:
                    ref = "new:" + net
                    cell = changed.driver[net][0]
                    if cell not in seen:
                        seen.add(cell)
                        new_cells.append(cell)
                        for pin in changed.inputs[cell]:
                            reference(changed.cells[cell][1][pin])
                net_refs[net] = ref
                return ref

            register_pins = []
            for name in added + differing:
                register_pins.append((name, "D", reference(changed.cells[name][1]["D"])))
            guard_inputs = []
            for name in sorted(changed_guards):
                for pin, net in sorted(changed_guards[name].items()):
                    if pin.startswith("guard["):
                        guard_inputs.append((name, pin, reference(net)))

            unproved = [(net, twin) for net, twin in reuses if not changed_boundary(net)]
            answers = solve([(changed_smt.term(net), routed_smt.term(twin)) for net, twin in unproved])
            wrong = {pair for pair, answer in zip(unproved, answers) if answer == "sat"}
            print(f"eco_patch: {len(unproved)} nets taken from the routed netlist, {len(wrong)} of them "
                  f"proved different and copied instead")
            if not wrong:
                break
            banned |= wrong
            for net, _ in wrong:
                wrong_count[net] += 1
                if wrong_count[net] == 3:
                    copied.add(net)
                    print(f"eco_patch: {net} met three wrong twins among "
                          f"{len(by_signature.get(changed_sim.value(net), []))} and is copied")
        else:
            raise PatchError("no set of reused nets was proved equal in 20 rounds")

        # GUARD MODULE
        def module_cone(module_name, modules):
            module = modules[module_name]
            cells, aliases = flatten(modules, module_name)
            netlist = Netlist(cells, aliases, module["ports"], outputs, functions)
            kept = {net for net in netlist.driver if KEPT_NET.match(net)}
            if len(kept) != 18:
                raise PatchError(f"{module_name} has {len(kept)} kept row difference nets, not 18")
            order = []
            visited = set()
            stack = [port for port, direction in module["ports"].items() if direction == "output"]
            while stack:
                net = netlist.resolve(stack.pop())
                if net in visited or KEPT_NET.match(net) or module["ports"].get(net) == "input":
                    continue
                visited.add(net)
                cell = netlist.driver.get(net)
                if cell is None:
                    raise PatchError(f"{module_name} net {net} has no driver")
                if cell[0] not in order:
                    order.append(cell[0])
                stack.extend(netlist.cells[cell[0]][1][pin] for pin in netlist.inputs[cell[0]])
            return netlist, module, order

        base_guard = module_cone(GUARD_MODULE, base_modules)
        changed_guard = module_cone(GUARD_MODULE, changed_modules)

        def guard_ref(module, net):
            if KEPT_NET.match(net):
                return "kept:" + net
            direction = module["ports"].get(net)
            if direction == "input":
                return "port:" + net
            if direction == "output":
                return "out:" + net
            return "local:" + net

        # OUTPUT
        lines = ["# Written by scripts/eco_patch.py; not edited"]
        lines.append(f"set eco_new_registers {tcl_list(tcl_list([tcl_word(name), changed.cells[name][0], tcl_word(changed.cells[name][1]['Q'])]) for name in added)}")
        lines.append(f"set eco_changed_registers {tcl_list(tcl_word(name) for name in differing)}")
        entries = []
        for name in new_cells:
            master, pins = changed.cells[name]
            connections = " ".join(f"{pin} {tcl_word(net_refs[changed.resolve(net)] if pin in changed.inputs[name] else 'new:' + changed.resolve(net))}"
                                   for pin, net in sorted(pins.items()))
            entries.append(tcl_list([tcl_word(name), master, tcl_list([connections])]))
        lines.append(f"set eco_top_cells {tcl_list(entries)}")
        lines.append(f"set eco_register_pins {tcl_list(tcl_list([tcl_word(name), pin, tcl_word(ref)]) for name, pin, ref in register_pins)}")
        lines.append(f"set eco_guard_inputs {tcl_list(tcl_list([tcl_word(name), pin, tcl_word(ref)]) for name, pin, ref in guard_inputs)}")
        netlist, module, order = changed_guard
        entries = []
        for name in order:
            master, pins = netlist.cells[name]
            connections = " ".join(f"{pin} {tcl_word(guard_ref(module, netlist.resolve(net)))}"
                                   for pin, net in sorted(pins.items()))
            entries.append(tcl_list([tcl_word(name), master, tcl_list([connections])]))
        lines.append(f"set eco_guard_cells {tcl_list(entries)}")
        netlist, module, order = base_guard
        entries = []
        for name in order:
            master, pins = netlist.cells[name]
            connections = " ".join(f"{pin} {tcl_word(guard_ref(module, netlist.resolve(net)))}"
                                   for pin, net in sorted(pins.items()))
            entries.append(tcl_list([tcl_word(name), master, tcl_list([connections])]))
        lines.append(f"set eco_guard_base_cells {tcl_list(entries)}")
        open(arguments.out, "w").write("\n".join(lines) + "\n")

        print(f"eco_patch: {len(added)} new registers: {' '.join(added)}")
        print(f"eco_patch: {len(differing)} registers with a changed function: {' '.join(differing)}")
        print(f"eco_patch: {checked} memory, clock gate and output pins keep their function")
        print(f"eco_patch: {len(new_cells)} new top-level cells")
        print(f"eco_patch: guard compare of {len(base_guard[2])} cells in the base and {len(changed_guard[2])} "
              f"in the change, in each of the ten banks")
    except (PatchError, OSError, KeyError) as error:
        print(f"eco_patch: FAIL {error!r}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
