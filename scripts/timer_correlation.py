#!/usr/bin/env python3
"""Layout timer against sign-off, endpoint by endpoint and by path class."""

import argparse
import statistics
import sys
from pathlib import Path

CLASSES = ("input port", "output port", "partition pin", "SRAM", "clock gate", "register to register")
SRAM = "fakeregfile_128x64"
PARTITION = "mpic_part"


class CannotRun(Exception):
    pass


def path_class(end_master, start_master):
    if start_master == "port":
        return "input port"
    if end_master == "port":
        return "output port"
    if PARTITION in (end_master, start_master):
        return "partition pin"
    if SRAM in (end_master, start_master):
        return "SRAM"
    if end_master.startswith("ICG"):
        return "clock gate"
    return "register to register"


def read_layout(path):
    if not path.is_file():
        raise CannotRun(f"{path}: no layout timer report")
    ends = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["side", "slack_ns", "endpoint", "startpoint", "end_master", "start_master"]:
        raise CannotRun(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CannotRun(f"{path}:{number}: {len(fields)} fields, 6 expected")
        side, slack, end, start, end_master, start_master = fields
        ends[(side, end)] = (float(slack), path_class(end_master, start_master))
    return ends


def read_signoff(path):
    if not path.is_file():
        raise CannotRun(f"{path}: no sign-off timing facts")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise CannotRun(f"{path}:{number}: slack line with {len(fields)} fields")
        ends[(fields[1], fields[5])] = float(fields[4])
    if not ends:
        raise CannotRun(f"{path}: no slack lines")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="endpoint slacks written by flow/common/correlate.tcl")
    parser.add_argument("signoff", type=Path, help="sta.tsv of the sign-off run's corner and mode")
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--window", type=float, default=0.1,
                        help="endpoints within this many ns of their class's worst sign-off slack are compared")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    signoff = read_signoff(args.signoff)
    layout_ends = {end for side, end in layout if side == args.side}
    signoff_ends = {end for side, end in signoff if side == args.side}
    missing = signoff_ends - layout_ends
    if missing:
        raise CannotRun(f"{len(missing)} sign-off endpoints have no layout timer slack, e.g. {sorted(missing)[0]}")

    by_class = {name: [] for name in CLASSES}
    for end in signoff_ends:
        layout_slack, name = layout[(args.side, end)]
        by_class[name].append((signoff[(args.side, end)], layout_slack, end))

    print(f"{args.side} slack, layout timer against sign-off, ps ({args.layout.name} against {args.signoff})")
    print(f"{'class':22} {'ends':>6} {'sign-off':>9} {'layout':>9} {'worst':>7} "
          f"{'near':>5} {'median':>7} {'most':>7} {'least':>7}")
    for name in CLASSES:
        ends = by_class[name]
        if not ends:
            continue
        worst_signoff = min(slack for slack, _, _ in ends)
        worst_layout = min(slack for _, slack, _ in ends)
        near = [layout_slack - signoff_slack for signoff_slack, layout_slack, _ in ends
                if signoff_slack <= worst_signoff + args.window]
        print(f"{name:22} {len(ends):6d} {worst_signoff * 1e3:9.1f} {worst_layout * 1e3:9.1f} "
              f"{(worst_layout - worst_signoff) * 1e3:7.1f} {len(near):5d} {statistics.median(near) * 1e3:7.1f} "
              f"{max(near) * 1e3:7.1f} {min(near) * 1e3:7.1f}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        sys.exit(f"timer_correlation: {error}")
