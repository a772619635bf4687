import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top into internal wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[body_start:body_end]

    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"(^|\n)(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1\2wire\3%s;" % port, body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")

    new_header = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    sys.stdout.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
