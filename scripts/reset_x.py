#!/usr/bin/env python3
"""Four-state reset simulation of a routed level: no control output unknown after reset."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import CannotRun, read_kit_models, read_netlist, write_cell_models


def run(args, items):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise CannotRun(f"{args.netlist} has no module {args.level}")
    sources = [args.netlist]
    if args.part_netlist is not None:
        part_modules = read_netlist(args.part_netlist)
        if "mpic_part" not in part_modules:
            raise CannotRun(f"{args.part_netlist} has no module mpic_part")
        modules.update(part_modules)
        sources.append(args.part_netlist)

    # Cell models
    kit_files, kit_cells = read_kit_models()
    masters = set()
    for module in modules.values():
        masters.update(master for master in module["masters"] if master not in modules)
    cells = {master for master in masters if master.endswith(("_R", "_L", "_SL"))}
    macros = masters - cells
    for model in args.model:
        macros -= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    if macros:
        raise CannotRun(f"no model given for {', '.join(sorted(macros))}")
    cell_file = out / "cells.v"
    write_cell_models(cells, kit_cells, cell_file)
    if not args.bench.is_file():
        raise CannotRun(f"no bench {args.bench}")
    (out / "sources.f").write_text("".join(f"{path}\n" for path in [args.bench, *sources, *args.model, cell_file,
                                                                     *kit_files]))

    # Simulation
    started = time.monotonic()
    with open(out / "run.log", "w") as log:
        simulated = subprocess.run(args.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                   timeout=args.timeout)
    seconds = time.monotonic() - started
    output = (out / "run.log").read_text(errors="replace")
    for line in output.splitlines():
        found = re.match(r"(pass|FAIL)  (\S+): (.*)$", line)
        if found:
            items.append((found[1] == "pass", found[2], found[3]))
    if simulated.returncode != 0:
        raise CannotRun(f"the simulation ended with exit {simulated.returncode}; see {out / 'run.log'}")
    if not re.search(rf"^reset check of {args.level}: \d+ passed, \d+ failed$", output, re.M):
        raise CannotRun(f"the bench ended before its results; see {out / 'run.log'}")
    print(f"{args.level}: {' and '.join(map(str, sources))}, simulation {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level under test")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--part-netlist", type=Path, help="netlist of the partition, for the top")
    parser.add_argument("--model", type=Path, action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", type=Path, default=Path("tb/reset_x_bench.sv"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on OUT/sources.f")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    items = []
    try:
        run(args, items)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        items.append((False, f"reset check {args.level}", str(error)))
    for ok, name, text in items:
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
    passed = sum(ok for ok, _, _ in items)
    print(f"{passed} passed, {len(items) - passed} failed")
    sys.exit(0 if passed == len(items) and passed > 0 else 1)


if __name__ == "__main__":
    main()
