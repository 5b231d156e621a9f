#!/usr/bin/env python3
"""Placed cells of a level by origin: synthesis, clock tree, hold repair, repeaters and other repair, taps."""

import argparse
import re
import sys
from pathlib import Path

from cell_shares import CannotRun, choose_def, read_components

# Names that the layout steps give the cells they add
ORIGINS = (
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)|macro_clock_buffer$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("repeaters on long nets", re.compile(r"^(load_slew|max_length|wire|split)\d+$")),
    ("port buffers", re.compile(r"^(input_buffer|output_buffer)\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|remap|clone|gate_clone|resize)\d+$")),
)


def synthesized_names(netlist):
    names = set()
    for found in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist.read_text(), re.M):
        names.add(found[1].lstrip("\\"))
    return names


def count(level, def_path, netlist):
    synthesized = synthesized_names(netlist)
    counts = {"synthesis": 0, "taps": 0, "tie cells": 0}
    counts.update({origin: 0 for origin, _ in ORIGINS})
    others = []
    for name, master in read_components(def_path):
        if master.startswith(("FILLER", "DECAP")) or not re.search(r"_ASAP7_75t_(SL|L|R)$", master):
            continue
        if master.startswith("TAPCELL"):
            counts["taps"] += 1
        elif master.startswith(("TIEHI", "TIELO")):
            counts["tie cells"] += 1
        elif name in synthesized and not ORIGINS[0][1].search(name):
            counts["synthesis"] += 1
        else:
            for origin, pattern in ORIGINS:
                if pattern.search(name):
                    counts[origin] += 1
                    break
            else:
                others.append(name)
    counts["other"] = len(others)
    return counts, others[:5]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=LAYOUT=NETLIST, a layout folder or DEF and the synthesized netlist")
    args = parser.parse_args()

    failed = 0
    for level in args.level:
        name, layout, netlist = level.split("=")
        try:
            def_path = choose_def(Path(layout))
            if not Path(netlist).is_file():
                raise CannotRun(f"no netlist {netlist}")
            counts, others = count(name, def_path, Path(netlist))
        except (CannotRun, OSError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        total = sum(counts.values())
        print(f"{name}: {total} placed cells in {def_path}, fill and decap left out")
        for origin, number in counts.items():
            print(f"  {origin:24s} {number:7d}  {100.0 * number / total:5.1f}%")
        if others:
            print(f"  other cells such as {', '.join(others)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
