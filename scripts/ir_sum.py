#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up per rail."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


class CannotRun(Exception):
    pass


def read_drops(folder):
    """Drop and bar in percent for each rail, from the ir check of a whole sign-off run."""
    path = folder / "report.json"
    if not path.is_file():
        raise CannotRun(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("early") or "ir" in report.get("not_run", []):
        raise CannotRun(f"{path} is not of a whole run with the ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)", item["text"])
        if found is None:
            raise CannotRun(f"{path}: {item['name']} gives no figure ({item['text']})")
        drops[item["name"][len("drop/"):]] = (float(found[1]), float(found[2]))
    if not drops:
        raise CannotRun(f"{path}: the ir check gives no drop")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", type=Path, required=True, help="output folder of the partition's sign-off run")
    parser.add_argument("--top", type=Path, required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--part-limits", type=Path, required=True, help="limits file that holds the partition's share")
    parser.add_argument("--top-limits", type=Path, required=True, help="limits file that holds the top's share")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply for both levels")
    args = parser.parse_args()

    items = []
    shares = []
    for path in (args.part_limits, args.top_limits):
        try:
            shares.append(float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]))
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            items.append((False, f"share {path}", f"no limits.ir_drop_pct ({error})"))
    levels = {}
    for name, folder in (("mpic_part", args.part), ("mpic_top", args.top)):
        try:
            levels[name] = read_drops(folder)
        except (CannotRun, OSError, ValueError) as error:
            items.append((False, f"drop {name}", str(error)))

    if len(levels) == 2 and len(shares) == 2:
        part, top = levels["mpic_part"], levels["mpic_top"]
        for rail in sorted(part.keys() | top.keys()):
            if rail not in part or rail not in top:
                items.append((False, f"{rail} sum", f"only {'mpic_part' if rail in part else 'mpic_top'} gives a drop"))
                continue

            # The split holds only if each level was judged against its own share.
            bars = (part[rail][1], top[rail][1])
            items.append((bars == tuple(shares) and sum(shares) <= args.limit, f"{rail} shares",
                          f"mpic_part judged against {bars[0]:g}%, mpic_top against {bars[1]:g}%, "
                          f"{shares[0]:g}% and {shares[1]:g}% in the limits, {args.limit:g}% in all"))

            total = part[rail][0] + top[rail][0]
            items.append((total <= args.limit, f"{rail} sum",
                          f"{part[rail][0]:.3f}% in mpic_part and {top[rail][0]:.3f}% in mpic_top add to {total:.3f}%, "
                          f"{args.limit:g}% at most"))

    for ok, name, text in items:
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}")
    passed = sum(ok for ok, _, _ in items)
    print(f"{passed} passed, {len(items) - passed} failed")
    sys.exit(0 if passed == len(items) else 1)


if __name__ == "__main__":
    main()
