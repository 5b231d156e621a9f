#!/usr/bin/env python3
"""Threshold voltage and hold buffer shares of each level's standard cells, from its DEF."""

import argparse
import re
import sys
from pathlib import Path

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class CannotRun(Exception):
    pass


def choose_def(path):
    if path.is_dir():
        for name in ("final.def", "place.def"):
            if (path / name).is_file():
                return path / name
        raise CannotRun(f"no final.def or place.def in {path}")
    if not path.is_file():
        raise CannotRun(f"no DEF {path}")
    return path


def read_components(path):
    components = []
    declared = None
    with open(path) as source:
        for line in source:
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                components.append((found[1].replace("\\", ""), found[2]))
    if declared is None:
        raise CannotRun(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {len(components)}")
    return components


def read_areas(lefs):
    areas = {}
    for lef in lefs:
        if not lef.is_file():
            raise CannotRun(f"no LEF {lef}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                              lef.read_text(), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def standard_cells(components):
    """Row cells by flavor, with taps, fill and decap left out. Anything else is a macro."""
    cells, macros = [], {}
    for name, master in components:
        found = re.match(r".*_ASAP7_75t_(SL|L|R)$", master)
        if found is None:
            macros[master] = macros.get(master, 0) + 1
        elif not master.startswith(PHYSICAL):
            cells.append((name, master, FLAVORS[found[1]]))
    return cells, macros


def measure_vt(level, path, limit):
    cells, macros = standard_cells(read_components(path))
    if not cells:
        raise CannotRun(f"{path} holds no standard cell")
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    for _, _, flavor in cells:
        counts[flavor] += 1
    share = 100.0 * counts["SLVT"] / len(cells)
    spread = ", ".join(f"{flavor} {count}" for flavor, count in counts.items())
    left_out = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    text = f"{share:.1f}% of {len(cells)} cells ({spread}), {limit:g}% at most, in {path.name}"
    if left_out:
        text += f", macros left out ({left_out})"
    return share <= limit, f"SLVT share {level}", text


def measure_hold(level, path, limit, areas, prefixes):
    cells, _ = standard_cells(read_components(path))
    if not cells:
        raise CannotRun(f"{path} holds no standard cell")
    unknown = sorted({master for _, master, _ in cells if master not in areas})
    if unknown:
        raise CannotRun(f"no LEF gives the size of {', '.join(unknown[:5])}")
    pattern = re.compile(rf"^({'|'.join(map(re.escape, prefixes))})\d+$")
    total = sum(areas[master] for _, master, _ in cells)
    hold_masters = {}
    for name, master, _ in cells:
        if pattern.match(name):
            hold_masters[master] = hold_masters.get(master, 0) + 1
    hold_area = sum(areas[master] * count for master, count in hold_masters.items())
    share = 100.0 * hold_area / total
    count = sum(hold_masters.values())
    text = f"{share:.2f}% ({count} cells, {hold_area:.1f} um2 of {total:.1f} um2), {limit:g}% at most, in {path.name}"
    if hold_masters:
        text += " (" + ", ".join(f"{number} {master}" for master, number in sorted(hold_masters.items())) + ")"
    return share < limit, f"hold buffer share {level}", text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measure", choices=("vt", "hold"), required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=PATH, a DEF or a layout folder (its final.def, else its place.def)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="cell LEF, for the hold share")
    parser.add_argument("--hold-prefix", action="append", default=[], help="name prefix of hold repair cells")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    args = parser.parse_args()

    items = []
    areas = None
    for level in args.level:
        name, _, path = level.partition("=")
        try:
            path = choose_def(Path(path))
            if args.measure == "vt":
                items.append(measure_vt(name, path, args.limit))
            else:
                if areas is None:
                    areas = read_areas(args.lef)
                items.append(measure_hold(name, path, args.limit, areas, args.hold_prefix or ["hold"]))
        except (CannotRun, OSError) as error:
            items.append((False, f"{args.measure} {name}", str(error)))

    print("Taps, fill and decap cells are not counted, nor are macros.")
    for ok, name, text in items:
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
    passed = sum(ok for ok, _, _ in items)
    print(f"{passed} passed, {len(items) - passed} failed")
    sys.exit(0 if passed == len(items) else 1)


if __name__ == "__main__":
    main()
