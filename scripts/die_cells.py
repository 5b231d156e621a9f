#!/usr/bin/env python3
"""Placed cells of the whole die, each partition copy and the top's own, against a limit."""

import argparse
import re
import sys
from pathlib import Path

from cell_shares import CannotRun, choose_def, read_components


def placed_cells(def_path):
    """Standard cells with taps and tie cells, fill and decap left out, as cell_origin.py counts them."""
    return sum(1 for _, master in read_components(def_path)
               if not master.startswith(("FILLER", "DECAP")) and re.search(r"_ASAP7_75t_(SL|L|R)$", master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", type=Path, required=True, help="the partition's layout folder or DEF")
    parser.add_argument("--copies", type=int, required=True, help="partition copies on the die")
    parser.add_argument("--top", type=Path, required=True, help="the top's layout folder or DEF")
    parser.add_argument("--max", type=int, required=True, help="most placed cells on the die")
    args = parser.parse_args()

    part_def = choose_def(args.part)
    top_def = choose_def(args.top)
    if part_def.name != "final.def" or top_def.name != "final.def":
        raise CannotRun("both levels must be routed (final.def)")
    part = placed_cells(part_def)
    top = placed_cells(top_def)
    if not part or not top:
        raise CannotRun(f"no placed cells in {part_def if not part else top_def}")
    die = args.copies * part + top
    verdict = "pass" if die <= args.max else "FAIL"
    print(f"{verdict}  die cells: {args.copies} x {part:,} in {part_def} and {top:,} in {top_def} make "
          f"{die:,}, at most {args.max:,}")
    return 0 if die <= args.max else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL  die cells: {error}")
        sys.exit(1)
