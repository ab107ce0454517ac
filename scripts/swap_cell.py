#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one instance's cell swapped, as a bad input."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--cell", required=True, help="the cell that the instance must hold now")
    parser.add_argument("--to", required=True, help="the cell with the same pins that takes its place")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+){re.escape(args.instance)}(\s*\()", re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"swap_cell: {len(matches)} instances {args.instance} of {args.cell} in {args.netlist}")
    text = pattern.sub(lambda match: f"{match.group(1)}{args.to}{match.group(2)}{args.instance}{match.group(3)}", text)
    open(args.out, "w").write(text)
    print(f"swap_cell: {args.instance} is {args.to} in place of {args.cell}")


if __name__ == "__main__":
    main()
