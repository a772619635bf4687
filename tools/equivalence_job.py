import argparse
import glob
import os
import re

# Findings of the reference under which an x may take any value in the netlist
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def main():
    parser = argparse.ArgumentParser(description="Write the job of the placed netlist's proof against the RTL.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--budget", type=int, default=1200)
    args = parser.parse_args()
    inputs = os.path.join(args.dir, "in")

    kinds = set()
    with open(os.path.join(inputs, "reference.findings")) as findings:
        for line in findings:
            if line.strip():
                kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & OPEN_VALUES else "free"

    netlist = open(os.path.join(inputs, "netlist.v")).read()
    has_scan = re.search(r"\bsg13g2_sdf\w+", netlist) is not None

    boxes = os.path.join("in", "reference.v.boxes")
    reference = ["in/reference.v"]
    candidate = ["in/netlist.v"]
    if os.path.exists(os.path.join(args.dir, boxes)):
        reference.append(boxes)
        candidate.append(boxes)
    libraries = sorted("in/" + os.path.basename(path) for path in glob.glob(os.path.join(inputs, "*.lib")))

    quoted = lambda names: "[" + ", ".join("'%s'" % name for name in names) + "]"
    lines = [
        "input_paths:",
        "  - " + quoted(reference),
        "  - " + quoted(candidate),
        "verilog_design1_top: 'dsib'",
        "verilog_design2_top: 'dsib'",
        "liberty_files: " + quoted(libraries),
        "mode: replace",
        "golden_x: " + golden_x,
        "coarse_cells: true",
        "clock: ['clk', 'axi_clk']",
        "control_rule: off",
    ]
    if has_scan:
        lines.append("constants: {scan_en: 0}")
    if os.path.isdir(os.path.join(inputs, "stages")):
        lines.append("hints: ['in/stages']")
    lines += [
        "report_json: 'report.json'",
        "threads: 4",
        "budget_wall_s: %d" % args.budget,
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
