#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r")\s*;\s*$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+(\w+)", text)
    if not match or "endmodule" not in text:
        raise ValueError(f"{path}: no module")
    body = text[match.end():text.rindex("endmodule")]
    instances = {}
    aliases = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        # a port that a cell drives directly is its own net
        if head == "output":
            bus = re.match(r"output\s+\[(\d+):(\d+)\]\s+(" + IDENT + r")\s*$", statement + " ")
            if bus:
                high, low, port = int(bus.group(1)), int(bus.group(2)), net_name(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    aliases[f"{port}[{bit}]"] = f"{port}[{bit}]"
            else:
                for port in statement.split(None, 1)[1].split(","):
                    aliases[net_name(port)] = net_name(port)
            continue
        if head in ("input", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            assign = ASSIGN.match(statement + " ;")
            if not assign:
                raise ValueError(f"{path}: can't read '{statement[:80]}'")
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement + " ;")
        if not instance:
            raise ValueError(f"{path}: can't read '{statement[:80]}'")
        master, name, pins = instance.groups()
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        instances[net_name(name)] = (master, connections)
    return instances, aliases


def trace(instances, aliases, chains):
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in ("A", "SCD"):
                loads[net].append((name, pin))
    outputs = defaultdict(list)
    for port, net in aliases.items():
        if port.startswith("scan_out["):
            outputs[net].append(port)

    def next_stops(net):
        """Chain ends reachable from net through buffers: (kind, name, inverted)."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in outputs.get(current, []):
                stops.append(("port", port, inverted))
            for name, pin in loads.get(current, []):
                master, connections = instances[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    stops.append(("flop", name, inverted))
                elif pin == "A" and BUFFER.match(master) and "X" in connections:
                    pending.append((connections["X"], inverted))
                elif pin == "A" and INVERTER.match(master) and "Y" in connections:
                    pending.append((connections["Y"], not inverted))
        return stops

    results = []
    placed = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = False
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = f"after {length} flops" if length else "at its input"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                raise ValueError(f"chain {chain} {where} reaches {found}")
            kind, name, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends at {name}")
                break
            if name in placed:
                raise ValueError(f"{name} is on chains {placed[name]} and {chain}")
            placed[name] = chain
            length += 1
            master, connections = instances[name]
            if "Q" not in connections:
                raise ValueError(f"{name} has no Q net")
            net = connections["Q"]
        results.append((length, inverted))
    loose = [name for name, (master, _) in instances.items()
             if SCAN_FLOP.match(master) and name not in placed]
    if loose:
        raise ValueError(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Traces each scan chain of a flat netlist from scan_in[i] to scan_out[i], "
                    "through buffers, inverters and delay cells.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    arguments = parser.parse_args()
    try:
        instances, aliases = read_netlist(arguments.netlist)
        results = trace(instances, aliases, arguments.chains)
    except (OSError, ValueError) as error:
        print(f"trace_chains: {error}", file=sys.stderr)
        return 1
    for chain, (length, inverted) in enumerate(results):
        print(f"chain {chain}: {length} flops{', inverted' if inverted else ''}")
    print(f"total: {sum(length for length, _ in results)} scan flops")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain, (length, inverted) in enumerate(results):
                handle.write(f"+length_{chain}={length}\n+inverted_{chain}={int(inverted)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
