#!/usr/bin/env python3
"""Writes the patched copy of the RTL, bench and model that a late functional change runs on."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, required=True, help="patch for patch -p1 against the checkout")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, emptied first")
    args = parser.parse_args()

    if not args.patch.is_file():
        sys.exit(f"no patch {args.patch}")
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, args.out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, args.out / name)

    # Every hunk must apply exactly, so a patch that no longer fits the checkout stops the build.
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", str(args.out),
                             "-i", str(args.patch.resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"the patch does not apply:\n{result.stderr}")

    cases = args.out / "tests" / "cases"
    result = subprocess.run([sys.executable, str(args.out / "model" / "cases.py"), "--out", str(cases)])
    if result.returncode != 0:
        sys.exit("the patched model could not write its case files")

    # Sign-off runs from the checkout's root, so the copy's design file names its own files and case folder.
    design = json.loads((args.out / "design.json").read_text())
    prefix = args.out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    bench["plusargs"] = [f"{line} +cases={prefix}tests/cases/" for line in bench["plusargs"]]
    design["model"] = prefix + design["model"]
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched copy in {args.out}")


if __name__ == "__main__":
    main()
