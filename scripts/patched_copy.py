#!/usr/bin/env python3
"""Writes the patched copy of the RTL, bench and model that a late functional change runs on."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "design.json", "designs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, action="append", required=True,
                        help="patch for patch -p1 against the checkout, applied in the order given")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, emptied first")
    parser.add_argument("--no-cases", action="store_true", help="leave the case files to a later step")
    args = parser.parse_args()

    for patch in args.patch:
        if not patch.is_file():
            sys.exit(f"no patch {patch}")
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
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d",
                                 str(args.out), "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stderr}")

    if not args.no_cases:
        cases = args.out / "tests" / "cases"
        result = subprocess.run([sys.executable, str(args.out / "model" / "cases.py"), "--out", str(cases)])
        if result.returncode != 0:
            sys.exit("the patched model could not write its case files")

    # Sign-off runs from the checkout's root, so the copy's design files name its own files and case folder.
    prefix = args.out.as_posix().rstrip("/") + "/"
    for path in [args.out / "design.json", *sorted((args.out / "designs").glob("*.json"))]:
        design = json.loads(path.read_text())
        design["files"] = [prefix + name for name in design["files"]]
        bench = design["bench"]
        bench["files"] = [prefix + name for name in bench["files"]]
        bench["data"] = [prefix + name for name in bench["data"]]
        bench["plusargs"] = [f"{line} +cases={prefix}tests/cases/" for line in bench["plusargs"]]
        design["model"] = prefix + design["model"]
        path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched copy in {args.out}")


if __name__ == "__main__":
    main()
