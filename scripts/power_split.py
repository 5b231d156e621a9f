#!/usr/bin/env python3
"""Power of a level's own cells by class and origin in a sign-off power run, and its repair's threshold swaps."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cell_origin import origin_of, synthesized_names
from cell_shares import CannotRun, choose_def, read_components

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage", "total")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CLASSES = ("clock tree", "clock gates", "registers", "combinational", "tie cells",
           "timing repair, placement", "timing repair, later", "repeaters, placement", "repeaters, later",
           "port buffers", "hold repair", "other")


def read_power(path):
    """Each leaf instance's master and power in watts, from the run's instances.tsv."""
    if not path.is_file():
        raise CannotRun(f"no power table {path}")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CannotRun(f"{path} lacks the column(s) {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell, *values = (fields[index] for index in where)
            try:
                power[name.replace("\\", "")] = (cell, tuple(float(value) for value in values))
            except ValueError:
                raise CannotRun(f"{path}:{number}: unreadable power figure in '{line.strip()[:80]}'")
    if not power:
        raise CannotRun(f"{path} lists no instance")
    return power


def run_setting(script):
    """Corner of the libraries, parasitics and activity that the run's power.tcl reads."""
    if not script.is_file():
        raise CannotRun(f"no power script {script}")
    text = script.read_text()
    corners = sorted(set(re.findall(r"_(SS|TT|FF)_nldm", text)))
    spef = re.search(r'set ::so::spef "([^"]*)"', text)
    activity = re.search(r'set ::so::annotate "([^"]*)"', text)
    if len(corners) != 1 or spef is None or activity is None:
        raise CannotRun(f"{script} does not name one library corner, its parasitics and its activity")
    return corners[0], Path(spef[1]).name, activity[1]


def instance_masters(netlist):
    if not netlist.is_file():
        raise CannotRun(f"no netlist {netlist}")
    masters = {}
    for found in INSTANCE.finditer(netlist.read_text()):
        if VT.search(found[1]):
            masters[found[2].lstrip("\\")] = found[1]
    if not masters:
        raise CannotRun(f"{netlist} holds no standard cell")
    return masters


def class_of(name, master, origin, placed):
    if origin == "synthesis":
        if CLOCK_GATE.match(master):
            return "clock gates"
        return "registers" if REGISTER.match(master) else "combinational"
    stage = "placement" if name in placed else "later"
    if origin == "timing repair":
        return f"timing repair, {stage}"
    if origin == "repeaters on long nets":
        return f"repeaters, {stage}"
    return origin if origin in CLASSES else "other"


def split(power, components, synthesized, placed, excluded):
    """Sums by class of the level's own cells, with the excluded macros and the physical cells apart."""
    sums = {name: [0, [0.0] * len(KINDS)] for name in CLASSES + ("excluded", "physical")}
    listed = set()
    for name, master in components:
        if name not in power:
            raise CannotRun(f"the power table has no instance {name} ({master})")
        cell, values = power[name]
        if cell != master:
            raise CannotRun(f"{name} is {master} in the layout and {cell} in the power table")
        listed.add(name)
        if master in excluded:
            group = "excluded"
        elif master.startswith(PHYSICAL):
            group = "physical"
        elif not VT.search(master):
            raise CannotRun(f"{name} is a macro ({master}) that --exclude does not name")
        else:
            group = class_of(name, master, origin_of(name, master, synthesized), placed)
        sums[group][0] += 1
        sums[group][1] = [total + value for total, value in zip(sums[group][1], values)]
    unlisted = sorted(set(power) - listed)
    if unlisted:
        raise CannotRun(f"{len(unlisted)} instances of the power table are not in the layout, such as {unlisted[0]}")
    return sums


def print_split(sums):
    own = [sum(sums[group][1][index] for group in CLASSES) for index in range(len(KINDS))]
    print(f"  {'class':26s}{'cells':>8s}" + "".join(f"{kind + ' mW':>14s}" for kind in KINDS) + f"{'share':>8s}")
    for group in CLASSES + ("own cells", "physical", "excluded"):
        if group == "own cells":
            count, values = sum(sums[each][0] for each in CLASSES), own
        else:
            count, values = sums[group]
        if not count:
            continue
        share = f"{100.0 * values[3] / own[3]:7.1f}%" if group in CLASSES and own[3] else ""
        print(f"  {group:26s}{count:8d}" + "".join(f"{1e3 * value:14.4f}" for value in values) + f"{share:>8s}")


def count_swaps(synthesized, routed, power):
    """Cells that keep their name from synthesis and end on another threshold voltage."""
    kept, cells, leakage, total = 0, Counter(), Counter(), Counter()
    for name, before in synthesized.items():
        after = routed.get(name)
        if after is None:
            continue
        kept += 1
        old, new = VT.search(before), VT.search(after)
        if old[1] == new[1]:
            continue
        if name not in power:
            raise CannotRun(f"the power table has no instance {name}")
        same = before[:old.start()] == after[:new.start()]
        key = (f"{old[1]} to {new[1]}", "threshold alone" if same else "with a new cell")
        cells[key] += 1
        leakage[key] += power[name][1][2]
        total[key] += power[name][1][3]
    return kept, cells, leakage, total


def print_swaps(swaps, sums):
    kept, cells, leakage, total = swaps
    own_leakage = sum(sums[group][1][2] for group in CLASSES)
    print(f"  {kept} synthesized cells keep their name in the routed netlist, "
          f"and {sum(cells.values())} of them changed threshold voltage")
    print(f"  {'direction':12s}{'change':18s}{'cells':>8s}{'leakage mW':>14s}{'total mW':>12s}")
    for key in sorted(cells):
        print(f"  {key[0]:12s}{key[1]:18s}{cells[key]:8d}{1e3 * leakage[key]:14.5f}{1e3 * total[key]:12.4f}")
    swapped = sum(leakage.values())
    share = f", {100.0 * swapped / own_leakage:.1f}% of the own cells' {1e3 * own_leakage:.5f} mW" if own_leakage else ""
    print(f"  {'all':30s}{sum(cells.values()):8d}{1e3 * swapped:14.5f}{1e3 * sum(total.values()):12.4f}{share}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=POWER=LAYOUT=NETLIST: the power folder of a sign-off run, the layout folder "
                             "and the synthesized netlist")
    parser.add_argument("--exclude", action="append", default=[],
                        help="master left out of the own cells, such as an SRAM or a hardened partition")
    parser.add_argument("--swaps", action="store_true",
                        help="count the threshold swaps against the routed netlist beside the layout's DEF")
    args = parser.parse_args()

    failed = 0
    for level in args.level:
        fields = level.split("=")
        if len(fields) != 4:
            parser.error(f"--level {level}: NAME=POWER=LAYOUT=NETLIST expected")
        name, power_dir, layout, netlist = fields
        try:
            corner, spef, activity = run_setting(Path(power_dir) / "power.tcl")
            power = read_power(Path(power_dir) / "instances.tsv")
            def_path = choose_def(Path(layout))
            placed_path = def_path.with_name("place.def")
            if not placed_path.is_file():
                raise CannotRun(f"no placed DEF {placed_path}, which splits the repair by stage")
            if not Path(netlist).is_file():
                raise CannotRun(f"no netlist {netlist}")
            placed = {cell for cell, _ in read_components(placed_path)}
            sums = split(power, read_components(def_path), synthesized_names(Path(netlist)), placed,
                         set(args.exclude))
            if args.swaps:
                swaps = count_swaps(instance_masters(Path(netlist)), instance_masters(def_path.with_suffix(".v")),
                                    power)
        except (CannotRun, OSError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        print(f"{name}: power of {def_path} at corner {corner} with {spef} and the activity of {activity}")
        print(f"  repair already in {placed_path.name} counts as placement, and {', '.join(args.exclude) or 'no macro'} is left out")
        print_split(sums)
        if args.swaps:
            print_swaps(swaps, sums)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
