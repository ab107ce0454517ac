#!/usr/bin/env python3
"""Write the design description of a patched copy for tools that run from the checkout."""
import argparse
import json
import sys
from pathlib import Path


def prefixed(copy, path):
    target = copy / path
    if not target.exists():
        sys.exit(f"eco_design: {target} is missing")
    return str(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="root of the patched copy, relative to the checkout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads((args.copy / "design.json").read_text())
    design["files"] = [prefixed(args.copy, path) for path in design["files"]]
    design["inc"] = [prefixed(args.copy, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefixed(args.copy, path) for path in bench["files"]]
    bench["inc"] = [prefixed(args.copy, path) for path in bench["inc"]]
    bench["data"] = [prefixed(args.copy, path) for path in bench["data"]]
    design["model"] = prefixed(args.copy, design["model"])

    # the specification and the flow's files are the checkout's own
    for path in [design["spec"], design["flow"]["config"], *design["flow"]["sdc"]]:
        if not Path(path).exists():
            sys.exit(f"eco_design: {path} is missing")

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
