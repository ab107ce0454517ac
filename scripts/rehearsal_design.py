#!/usr/bin/env python3
"""Write a level's design description with its sources and bench taken from a patched copy."""
import argparse
import json
import sys
from pathlib import Path


def in_copy(copy, path):
    target = copy / path
    if not target.is_file():
        sys.exit(f"rehearsal_design: {target} is missing")
    return str(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="root of the patched copy, relative to the checkout")
    parser.add_argument("design", help="the level's design description, relative to the copy's root")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads((args.copy / args.design).read_text())
    for key in ("files", "inc"):
        design[key] = [in_copy(args.copy, path) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [in_copy(args.copy, path) for path in design["bench"][key]]
    design["model"] = in_copy(args.copy, design["model"])

    # the specification, constraints and flow settings stay the checkout's own
    for path in [design["spec"], design["flow"]["config"], *design["flow"]["sdc"]]:
        if not Path(path).is_file():
            sys.exit(f"rehearsal_design: {path} is missing")

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
