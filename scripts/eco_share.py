#!/usr/bin/env python3
"""Standard cells that an ECO added, resized or moved against its start, and the places of the macros."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class CannotRun(Exception):
    pass


def read_components(path):
    """Each component's master and placement by name, read up to its semicolon."""
    if not path.is_file():
        raise CannotRun(f"no DEF {path}")
    components = {}
    declared = None
    text = []
    with open(path) as source:
        for line in source:
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            entry = " ".join(text)
            text = []
            found = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            if found is None:
                raise CannotRun(f"{path}: unreadable component '{entry[:60]}'")
            placed = PLACEMENT.search(entry)
            place = (placed[1], int(placed[2]), int(placed[3]), placed[4]) if placed else ("UNPLACED",)
            components[found[1].replace("\\", "")] = (found[2], place)
    if declared is None:
        raise CannotRun(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CannotRun(f"{path} declares {declared} components and lists {len(components)}")
    return components


def split_cells(components):
    """Row cells without taps, fill and decap, and the macros: masters outside the kit's rows."""
    cells, macros = {}, {}
    for name, (master, place) in components.items():
        if re.search(r"_ASAP7_75t_(SL|L|R)$", master) is None:
            macros[name] = (master, place)
        elif not master.startswith(PHYSICAL):
            cells[name] = (master, place)
    return cells, macros


def compare(level, start_path, eco_path, limit):
    start_cells, start_macros = split_cells(read_components(start_path))
    eco_cells, eco_macros = split_cells(read_components(eco_path))
    if not start_cells:
        raise CannotRun(f"{start_path} holds no standard cell")

    added = [name for name in eco_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in eco_cells]
    resized, moved = [], []
    for name, (master, place) in eco_cells.items():
        if name not in start_cells:
            continue
        start_master, start_place = start_cells[name]
        if master != start_master:
            resized.append(name)
        elif place[1:] != start_place[1:]:
            moved.append(name)

    changed = len(added) + len(resized) + len(moved)
    share = 100.0 * changed / len(start_cells)
    kinds = {}
    for name in added:
        prefix = re.match(r"[A-Za-z_]+?(?=_?\d|[.\[]|$)", name)
        prefix = prefix[0] if prefix else name
        kinds[prefix] = kinds.get(prefix, 0) + 1
    text = (f"{share:.2f}% of {len(start_cells)} cells ({len(added)} added, {len(resized)} resized, "
            f"{len(moved)} moved; {len(removed)} removed)")
    if kinds:
        common = sorted(kinds.items(), key=lambda kind: -kind[1])
        text += ", added as " + ", ".join(f"{count} {prefix}*" for prefix, count in common[:6])
        if len(common) > 6:
            text += f" and {sum(count for _, count in common[6:])} others"
    items = []
    if limit is None:
        items.append((None, f"cells changed {level}", text + ", no limit"))
    else:
        items.append((share <= limit, f"cells changed {level}", f"{text}, {limit:g}% at most"))

    # Macros keep master, status, place and orientation.
    differences = []
    for name, start in sorted(start_macros.items()):
        if name not in eco_macros:
            differences.append(f"{name} removed")
        elif eco_macros[name] != start:
            differences.append(f"{name} {start[0]} {' '.join(map(str, start[1]))} -> "
                               f"{eco_macros[name][0]} {' '.join(map(str, eco_macros[name][1]))}")
    differences += [f"{name} added" for name in sorted(eco_macros) if name not in start_macros]
    if not start_macros:
        items.append((False, f"macros {level}", f"{start_path} holds no macro"))
    elif differences:
        items.append((False, f"macros {level}", f"{len(differences)} differ: " + "; ".join(differences[:5])))
    else:
        items.append((True, f"macros {level}", f"{len(start_macros)} in place, as in {start_path}"))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "START", "ECO"),
                        help="level, the DEF that the ECO started from and the ECO's DEF")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=PERCENT",
                        help="share of the start's standard cells that the level's ECO may change")
    args = parser.parse_args()
    limits = {}
    for entry in args.limit:
        name, _, value = entry.partition("=")
        limits[name] = float(value)

    items = []
    for name, start, eco in args.level:
        try:
            items += compare(name, Path(start), Path(eco), limits.get(name))
        except (CannotRun, OSError) as error:
            items.append((False, f"ECO share {name}", str(error)))

    print("Taps, fill and decap cells are not counted, and a macro is any cell outside the kit's rows.")
    for ok, name, text in items:
        label = "note" if ok is None else "pass" if ok else "FAIL"
        print(f"{label}  {name}: {text}")
    judged = [ok for ok, _, _ in items if ok is not None]
    passed = sum(judged)
    print(f"{passed} passed, {len(judged) - passed} failed")
    sys.exit(0 if passed == len(judged) else 1)


if __name__ == "__main__":
    main()
