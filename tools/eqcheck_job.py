"""Writes the equivalence job for one netlist against its RTL reference."""

import argparse
import pathlib
import re
import shutil
import sys


def drop_output_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not found in the header of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")
    return text[:header.start(1)] + kept + text[header.end(1):header.end()] + body


def golden_x(findings):
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "z" in kinds or "stop" in kinds:
        sys.exit(f"the reference has findings that the job cannot take: {sorted(kinds & {'z', 'stop'})}")
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    if loose:
        print(f"unknown values in the reference ({', '.join(loose)}), so they are taken as free to match")
        return "dont_care"
    return "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cells", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    inputs = args.folder / "in"
    netlist = drop_output_ports(args.netlist.read_text(), args.top, args.remove_port)
    (inputs / "netlist.v").write_text(netlist)

    hints = []
    if args.stages is not None:
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x(inputs / 'reference.findings')}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
        print(f"clocks {', '.join(args.clocks)}, so the control rule is off and neither glitches on clocks "
              "and resets nor crossings between the clocks are checked")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.ignore_cells:
        lines.append(f"ignored_cells: {quoted(args.ignore_cells)}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (args.folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
