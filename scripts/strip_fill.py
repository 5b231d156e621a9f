#!/usr/bin/env python3
"""Copy of a DEF without its fill and decap cells."""

import re
import sys

PHYSICAL = ("FILLER", "DECAP")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        lines = stream.readlines()

    start = next((i for i, line in enumerate(lines) if re.match(r"COMPONENTS\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        sys.exit(f"{source} has no COMPONENTS section")

    # A component may run over several lines, up to its semicolon.
    kept, component = [], []
    for line in lines[start + 1:end]:
        component.append(line)
        if line.rstrip().endswith(";"):
            found = re.match(r"\s*-\s+\S+\s+(\S+)", component[0])
            if found is None or not found[1].startswith(PHYSICAL):
                kept.append(component)
            component = []
    removed = int(re.match(r"COMPONENTS\s+(\d+)", lines[start])[1]) - len(kept)

    with open(target, "w") as stream:
        stream.writelines(lines[:start])
        stream.write(f"COMPONENTS {len(kept)} ;\n")
        for component in kept:
            stream.writelines(component)
        stream.writelines(lines[end:])
    print(f"{source}: {removed} fill and decap cells left out of {target}")


if __name__ == "__main__":
    main()
