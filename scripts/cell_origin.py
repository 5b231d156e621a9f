#!/usr/bin/env python3
"""Placed cells of a level by origin: synthesis, clock tree, hold repair, repeaters and other repair, taps."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cell_shares import CannotRun, choose_def, read_areas, read_components

# Names that the layout steps give the cells they add
ORIGINS = (
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)|macro_clock_buffer$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("repeaters on long nets", re.compile(r"^(load_slew|max_length|wire|split)\d+$")),
    ("port buffers", re.compile(r"^(input_buffer|output_buffer)\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|remap|clone|gate_clone|resize)\d+$")),
)
ADDED = ("tie cells",) + tuple(origin for origin, _ in ORIGINS) + ("other",)

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def synthesized_names(netlist):
    names = set()
    for found in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist.read_text(), re.M):
        names.add(found[1].lstrip("\\"))
    return names


def origin_of(name, master, synthesized):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name in synthesized and not ORIGINS[0][1].search(name):
        return "synthesis"
    for origin, pattern in ORIGINS:
        if pattern.search(name):
            return origin
    return "other"


def count(level, def_path, netlist):
    synthesized = synthesized_names(netlist)
    counts = {"synthesis": 0, "taps": 0, "tie cells": 0}
    counts.update({origin: 0 for origin, _ in ORIGINS})
    counts["other"] = 0
    cells, others = [], []
    for name, master in read_components(def_path):
        if master.startswith(("FILLER", "DECAP")) or not re.search(r"_ASAP7_75t_(SL|L|R)$", master):
            continue
        origin = origin_of(name, master, synthesized)
        counts[origin] += 1
        cells.append((name, master, origin))
        if origin == "other":
            others.append(name)
    return counts, others[:5], cells


def read_places(def_path):
    """Placement point of each component, in microns."""
    places, scale = {}, None
    with open(def_path) as source:
        for line in source:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                scale = float(found[1])
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[found[1].replace("\\", "")] = (int(found[2]), int(found[3]))
            if line.startswith("END COMPONENTS"):
                break
    if scale is None:
        raise CannotRun(f"{def_path} gives no distance units")
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}


def read_box(text):
    name, _, corners = text.partition("=")
    try:
        x0, y0, x1, y1 = (float(value) for value in corners.split(","))
    except ValueError:
        raise CannotRun(f"--area {text}: NAME=X0,Y0,X1,Y1 in microns expected")
    if not name or x1 <= x0 or y1 <= y0:
        raise CannotRun(f"--area {text}: a name and a box with X1 over X0 and Y1 over Y0 expected")
    return name, (x0, y0, x1, y1)


def in_area(cells, places, box):
    x0, y0, x1, y1 = box
    inside = []
    for cell in cells:
        if cell[0] not in places:
            raise CannotRun(f"{cell[0]} is not placed")
        x, y = places[cell[0]]
        if x0 <= x < x1 and y0 <= y < y1:
            inside.append(cell)
    return inside


def read_pins(lefs):
    """Output pins of each macro, and whether it holds state: a clock pin, or a block such as an SRAM."""
    pins = {}
    for lef in lefs:
        if not lef.is_file():
            raise CannotRun(f"no LEF {lef}")
        text = lef.read_text()
        for macro in re.finditer(r"^MACRO[ \t]+(\S+)[ \t]*$(.*?)^END[ \t]+\1[ \t]*$", text, re.M | re.S):
            body = macro[2]
            outputs = set()
            sequential = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT\b", pin[2]):
                    outputs.add(re.sub(r"\[\d+\]$", "", pin[1]))
                if re.search(r"USE\s+CLOCK\b", pin[2]):
                    sequential = True
            pins[macro[1]] = (outputs, sequential)
    return pins


class Netlist:
    """One flat module: its instances with the nets on each pin, its port bits and its assigns."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        self.tokens = [(found[1] or found[2] or found[3] or found[4], found.lastindex == 2)
                       for found in TOKEN.finditer(text)]
        self.position = 0
        self.path = path
        self.modules = []
        self.widths = {}
        self.inputs, self.outputs = [], []
        self.aliases = {}
        self.instances = []
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise CannotRun(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token[0]

    def expect(self, text):
        token = self.next()
        if token != text:
            raise CannotRun(f"{self.path}: expected '{text}' and read '{token}' (token {self.position})")

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise CannotRun(f"{self.path}: expected a bit index and read '{token}' (token {self.position})")
        return int(token)

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def parse(self):
        while self.position < len(self.tokens):
            word, plain = self.tokens[self.position]
            self.position += 1
            if plain and word == "module":
                self.modules.append(self.next())
                while self.next() != ";":
                    pass
            elif plain and word == "endmodule":
                continue
            elif plain and word in ("input", "output", "inout", "wire"):
                self.declare(word)
            elif plain and word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.aliases[target] = source
            else:
                self.instance(word)
        if len(self.modules) != 1:
            raise CannotRun(f"{self.path} holds {len(self.modules)} modules where one flat module is expected")

    def declare(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            bits = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
        while True:
            name = self.next()
            if bits is not None:
                self.widths[name] = bits
            expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if kind == "input":
                self.inputs += expanded
            elif kind == "output":
                self.outputs += expanded
            if self.next() == ";":
                break

    def expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                if self.next() == "}":
                    return nets
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d", token) or token.startswith("'"):
            return [None]
        if self.peek() == "[":
            self.next()
            msb = self.number()
            if self.peek() == ":":
                self.next()
                lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{token}[{msb}]"]
        if token in self.widths:
            return [f"{token}[{bit}]" for bit in self.widths[token]]
        return [token]

    def instance(self, master):
        name = self.next()
        self.expect("(")
        connections = []
        while self.peek() != ")":
            if self.next() != ".":
                raise CannotRun(f"{self.path}: instance {name} connects its pins by position")
            pin = self.next()
            self.expect("(")
            connections.append((pin, self.expression()))
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append((name, master, connections))


def unit_of(name, module):
    """First level of the RTL hierarchy in a register's name, with generate indices grouped."""
    parts = name.split(".")
    if len(parts) == 1:
        return module
    unit = []
    for part in parts[:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if not re.search(r"\[\d+\]$", part):
            break
    return ".".join(unit)


class Cones:
    """Registers and ports that each net reaches forward, or comes from backward, through combinational cells."""

    def __init__(self, netlist, pins):
        module = netlist.modules[0]
        self.index = {name: number for number, (name, _, _) in enumerate(netlist.instances)}
        self.sequential = []
        self.unit = []
        self.outputs = [[] for _ in netlist.instances]
        self.inputs = [[] for _ in netlist.instances]
        self.driver = {}
        self.loads = {}
        self.ends = {}

        def root(net):
            while net in netlist.aliases:
                net = netlist.aliases[net]
            return net

        for number, (name, master, connections) in enumerate(netlist.instances):
            if master not in pins:
                raise CannotRun(f"no LEF gives the pins of {master} ({name})")
            output_pins, sequential = pins[master]
            self.sequential.append(sequential)
            self.unit.append(unit_of(name, module) if sequential else None)
            for pin, nets in connections:
                for net in nets:
                    if net is None:
                        continue
                    net = root(net)
                    if pin in output_pins:
                        self.driver[net] = number
                        self.outputs[number].append(net)
                    else:
                        self.loads.setdefault(net, []).append(number)
                        self.inputs[number].append(net)
        self.registers = sum(self.sequential)
        if not self.registers:
            raise CannotRun(f"{netlist.path} holds no register")

        # Ports take the numbers after the instances
        for bit in netlist.inputs:
            self.driver[root(bit)] = len(self.unit)
            self.unit.append("ports")
        for bit in netlist.outputs:
            self.ends.setdefault(root(bit), []).append(len(self.unit))
            self.unit.append("ports")
        self.forward_memo, self.backward_memo = {}, {}

    def fanout(self, net):
        ends = list(self.ends.get(net, ()))
        nets = []
        for load in self.loads.get(net, ()):
            if self.sequential[load]:
                ends.append(load)
            else:
                nets += self.outputs[load]
        return ends, nets

    def fanin(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return [], []
        if driver >= len(self.sequential) or self.sequential[driver]:
            return [driver], []
        return [], self.inputs[driver]

    def cone(self, start, expand, memo):
        # Depth first without recursion, as adder chains run deeper than Python's stack
        stack, visiting = [start], set()
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            ends, nets = expand(net)
            pending = [child for child in nets if child not in memo and child not in visiting]
            if pending and net not in visiting:
                visiting.add(net)
                stack += pending
                continue
            reached = set(ends)
            for child in nets:
                reached |= memo.get(child, frozenset())
            memo[net] = frozenset(reached)
            visiting.discard(net)
            stack.pop()
        return memo[start]

    def attribute(self, name):
        number = self.index.get(name)
        if number is None:
            raise CannotRun(f"the routed netlist has no cell {name}")
        if self.sequential[number]:
            return self.unit[number], "own name", "none"
        reached, direction = set(), "forward"
        for net in self.outputs[number]:
            reached |= self.cone(net, self.fanout, self.forward_memo)
        if not reached:
            direction = "backward"
            for net in self.inputs[number]:
                reached |= self.cone(net, self.fanin, self.backward_memo)
        tally = Counter(self.unit[end] for end in reached)
        if not tally:
            return "unattributed", "nothing", direction
        unit, votes = tally.most_common(1)[0]
        if len(tally) == 1:
            return unit, "one unit", direction
        if 2 * votes > len(reached):
            return unit, "majority", direction
        return "shared", "shared", direction


def split_units(cells, cones, areas, origins=ADDED):
    counts, area, rules = {}, {}, Counter()
    for name, master, origin in cells:
        if origin not in origins:
            continue
        if master not in areas:
            raise CannotRun(f"no LEF gives the size of {master}")
        unit, rule, direction = cones.attribute(name)
        rules[rule] += 1
        rules[direction] += 1
        counts.setdefault(unit, Counter())[origin] += 1
        area.setdefault(unit, Counter())[origin] += areas[master]
    return counts, area, rules, cones.registers


def print_units(netlist_path, counts, area, rules, registers, origins=ADDED):
    kind = "cells" if "synthesis" in origins else "added cells"
    print(f"  {kind} by the unit that they serve, traced in {netlist_path} ({registers} registers, clock gates and macros)")
    print("  rule: a cell goes to the unit of the registers and output ports that its fanout reaches, or else of")
    print("  those that drive it, and to shared where no unit holds more than half of them")
    print(f"  {rules['one unit']} cells reached one unit, {rules['majority']} went to a majority, "
          f"{rules['shared']} are shared and {rules['nothing']} reached nothing, "
          f"{rules['backward']} of them traced backward"
          + (f", {rules['own name']} registers by their own name" if rules["own name"] else ""))
    units = sorted(counts, key=lambda unit: -sum(area[unit].values()))
    header = f"  {'unit':28s}" + "".join(f"{origin.split()[0]:>10s}" for origin in origins) + f"{'total':>10s}"
    for title, table, form in (("cells", counts, "d"), ("area, um2", area, ".1f")):
        print(f"  {title}")
        print(header)
        for unit in units + ["all"]:
            if unit == "all":
                row = [sum(table[each][origin] for each in units) for origin in origins]
            else:
                row = [table[unit][origin] for origin in origins]
            print(f"  {unit:28s}" + "".join(f"{value:>10{form}}" for value in row) + f"{sum(row):>10{form}}")


def print_counts(title, counts, others):
    total = sum(counts.values())
    print(title)
    for origin, number in counts.items():
        print(f"  {origin:24s} {number:7d}  {100.0 * number / total if total else 0.0:5.1f}%")
    if others:
        print(f"  other cells such as {', '.join(others)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=LAYOUT=NETLIST, a layout folder or DEF and the synthesized netlist")
    parser.add_argument("--units", action="store_true",
                        help="split the added cells by the design unit they serve, from the routed netlist")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="cell or macro LEF, for the pins and sizes that --units needs")
    parser.add_argument("--area", action="append", default=[],
                        help="NAME=X0,Y0,X1,Y1 in microns: count the cells placed in this box as well")
    args = parser.parse_args()
    if args.units and not args.lef:
        parser.error("--units needs the LEF of every cell and macro (--lef)")
    try:
        boxes = [read_box(text) for text in args.area]
    except CannotRun as error:
        parser.error(str(error))

    failed = 0
    for level in args.level:
        name, layout, netlist = level.split("=")
        try:
            def_path = choose_def(Path(layout))
            if not Path(netlist).is_file():
                raise CannotRun(f"no netlist {netlist}")
            counts, others, cells = count(name, def_path, Path(netlist))
            areas = []
            if boxes:
                places = read_places(def_path)
                for area, box in boxes:
                    inside = in_area(cells, places, box)
                    tally = Counter({origin: 0 for origin in counts})
                    tally.update(origin for _, _, origin in inside)
                    areas.append((area, box, inside, dict(tally)))
            if args.units:
                routed = def_path.with_suffix(".v")
                if not routed.is_file():
                    raise CannotRun(f"no netlist {routed} beside {def_path.name}")
                cones = Cones(Netlist(routed), read_pins(args.lef))
                sizes = read_areas(args.lef)
                units = split_units(cells, cones, sizes)
                area_units = [split_units(inside, cones, sizes, ("synthesis",) + ADDED) for _, _, inside, _ in areas]
        except (CannotRun, OSError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        print_counts(f"{name}: {sum(counts.values())} placed cells in {def_path}, fill and decap left out",
                     counts, others)
        if args.units:
            print_units(routed, *units)
        for number, (area, box, inside, tally) in enumerate(areas):
            corners = ", ".join(f"{value:g}" for value in box)
            print_counts(f"{name} {area}: {len(inside)} cells placed in ({corners}) um", tally, [])
            if args.units:
                print_units(routed, *area_units[number], ("synthesis",) + ADDED)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
