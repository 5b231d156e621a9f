#!/usr/bin/env python3
"""Symbol-input window of a partition's timing view against an earlier view of the same partition."""

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def blocks(text, start, end):
    """(header, body) of each brace group directly inside text[start:end]."""
    found = []
    depth = 0
    header_start = start
    body_start = None
    for match in re.finditer(r"[{};]", text[start:end]):
        at = start + match.start()
        if match.group() == "{":
            if depth == 0:
                header = text[header_start:at].strip()
                body_start = at + 1
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                found.append((header, body_start, at))
                header_start = at + 1
        elif depth == 0:
            header_start = at + 1
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, value):
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    share = (value - axis[at]) / (axis[at + 1] - axis[at])
    return at, share


class View:
    def __init__(self, path):
        if not path.is_file():
            raise CannotRun(f"{path}: no timing view")
        self.path = path
        self.text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        libraries = self.groups(0, len(self.text), "library")
        if len(libraries) != 1:
            raise CannotRun(f"{path}: {len(libraries)} libraries, one expected")
        _, library_start, library_end = libraries[0]
        self.templates = {}
        for header, start, end in self.groups(library_start, library_end, "lu_table_template"):
            body = self.text[start:end]
            axes = [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
            variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            self.templates[self.name(header)] = (variables, axes)
        cells = self.groups(library_start, library_end, "cell")
        if len(cells) != 1:
            raise CannotRun(f"{path}: {len(cells)} cells, one expected")
        _, cell_start, cell_end = cells[0]
        self.pins = {self.name(header): (start, end) for header, start, end in self.groups(cell_start, cell_end, "pin")}
        for _, bus_start, bus_end in self.groups(cell_start, cell_end, "bus"):
            for header, start, end in self.groups(bus_start, bus_end, "pin"):
                self.pins[self.name(header)] = (start, end)
        if not self.pins:
            raise CannotRun(f"{path}: no pins")

    @staticmethod
    def name(header):
        found = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", header)
        return found[1] if found else ""

    def groups(self, start, end, kind):
        return [(header, body_start, body_end) for header, body_start, body_end in blocks(self.text, start, end)
                if re.match(rf"{kind}\s*\(", header)]

    def arcs(self, pin, timing_type):
        if pin not in self.pins:
            raise CannotRun(f"{self.path}: no pin {pin}")
        start, end = self.pins[pin]
        found = []
        for _, arc_start, arc_end in self.groups(start, end, "timing"):
            if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", self.text[arc_start:arc_end]):
                found.append((arc_start, arc_end))
        return found

    def table(self, arc, kind, at):
        """Value of the arc's table of this kind at the given value of each template variable."""
        arc_start, arc_end = arc
        tables = [(header, start, end) for header, start, end in blocks(self.text, arc_start, arc_end)
                  if header.startswith(kind)]
        if len(tables) != 1:
            raise CannotRun(f"{self.path}: {len(tables)} {kind} tables in one arc")
        header, start, end = tables[0]
        template = self.name(header)
        if template not in self.templates:
            raise CannotRun(f"{self.path}: table template {template} is not defined")
        variables, axes = self.templates[template]
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", self.text[start:end], re.S)[1])
        if len(axes) == 1:
            at_one, share_one = interpolate(axes[0], at[variables[0]])
            return values[at_one] * (1 - share_one) + values[at_one + 1] * share_one
        rows, columns = axes
        if len(values) != len(rows) * len(columns):
            raise CannotRun(f"{self.path}: table of {len(values)} values for a {len(rows)} by {len(columns)} template")
        row, row_share = interpolate(rows, at[variables[0]])
        column, column_share = interpolate(columns, at[variables[1]])
        corner = [values[(row + down) * len(columns) + column + right] for down in (0, 1) for right in (0, 1)]
        top = corner[0] * (1 - column_share) + corner[1] * column_share
        bottom = corner[2] * (1 - column_share) + corner[3] * column_share
        return top * (1 - row_share) + bottom * row_share

    def worst(self, pin, timing_type, at):
        arcs = self.arcs(pin, timing_type)
        if not arcs:
            raise CannotRun(f"{self.path}: pin {pin} has no {timing_type} arc")
        kinds = ("cell_rise", "cell_fall") if "clock_tree_path" in timing_type else ("rise_constraint", "fall_constraint")
        return max(self.table(arc, kind, at) for arc in arcs for kind in kinds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="the earlier view (Liberty)")
    parser.add_argument("after", type=Path, help="the new view (Liberty)")
    parser.add_argument("--clock", default="clk_sym")
    parser.add_argument("--pins", default="sym_in_*", help="pattern of the input pins in the window")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock transition at the pin, in the view's unit")
    parser.add_argument("--data-slew", type=float, default=25.0, help="data transition at the pins")
    parser.add_argument("--window", type=float, default=3.0,
                        help="most that a setup arc, taken against the longest clock path, may grow")
    args = parser.parse_args()

    before = View(args.before)
    after = View(args.after)
    at = {"related_pin_transition": args.clock_slew, "constrained_pin_transition": args.data_slew,
          "input_net_transition": args.clock_slew}
    longest = [view.worst(args.clock, "max_clock_tree_path", at) for view in (before, after)]
    shortest = [view.worst(args.clock, "min_clock_tree_path", at) for view in (before, after)]
    pins = sorted(pin for pin in before.pins if fnmatch.fnmatchcase(pin, args.pins))
    if not pins:
        raise CannotRun(f"{args.before}: no pin matches {args.pins}")
    missing = [pin for pin in pins if pin not in after.pins]
    if missing:
        raise CannotRun(f"{args.after}: lacks {len(missing)} pins of the earlier view, e.g. {missing[0]}")

    rows = []
    for pin in pins:
        setup = [view.worst(pin, "setup_rising", at) for view in (before, after)]
        hold = [view.worst(pin, "hold_rising", at) for view in (before, after)]
        rows.append((pin, setup, hold))

    print(f"{args.after} against {args.before}, at {args.clock_slew:g} clock and {args.data_slew:g} data transition")
    print(f"{'':34} {'before':>9} {'after':>9} {'change':>8}")
    print(f"{'longest clock path':34} {longest[0]:9.1f} {longest[1]:9.1f} {longest[1] - longest[0]:8.1f}")
    print(f"{'shortest clock path':34} {shortest[0]:9.1f} {shortest[1]:9.1f} {shortest[1] - shortest[0]:8.1f}")
    groups = {}
    for pin, setup, hold in rows:
        groups.setdefault(re.sub(r"\[\d+\]$", "", pin), []).append((pin, setup, hold))
    over = []
    for group, members in groups.items():
        setup_change = [setup[1] - setup[0] for _, setup, _ in members]
        window_change = [setup[1] + longest[1] - setup[0] - longest[0] for _, setup, _ in members]
        hold_change = [hold[1] - hold[0] for _, _, hold in members]
        worst_setup = max(setup[1] for _, setup, _ in members)
        print(f"{group + ' (' + str(len(members)) + ' pins)':34} "
              f"{max(setup[0] for _, setup, _ in members):9.1f} {worst_setup:9.1f} {max(setup_change):8.1f}"
              f"   setup, largest arc and largest growth")
        print(f"{'':34} {'':9} {'':9} {max(window_change):8.1f}   setup against the longest clock path")
        print(f"{'':34} {'':9} {'':9} {min(hold_change):8.1f}   hold, largest fall")
        over += [(pin, change) for (pin, _, _), change in zip(members, window_change) if change > args.window]
    if over:
        over.sort(key=lambda item: -item[1])
        print(f"FAIL: {len(over)} pins grow by more than {args.window:g} against the longest clock path, "
              f"the most {over[0][0]} by {over[0][1]:.1f}")
        return 1
    print(f"PASS: no pin grows by more than {args.window:g} against the longest clock path")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        sys.exit(f"view_window: {error}")
