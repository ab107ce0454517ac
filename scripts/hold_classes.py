#!/usr/bin/env python3
"""Worst hold slack by class of path: inputs, registers, macros and scan links."""

import argparse
import csv
import re
import sys
from pathlib import Path

CLASSES = ["inputs", "registers", "macros", "scan"]

# SRAMs at both levels, and the tile's copies at the top
SRAM = re.compile(r"\.u_macro/")
TILE_COPY = re.compile(r"^u_lane\d/")


class Failure(Exception):
    pass


def read_signoff(path):
    """(endpoint, startpoint, slack in ps) of each hold end in a sign-off timing table."""
    ends = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) != 7:
            raise Failure(f"{path}:{number}: a hold row of {len(fields)} fields, not 7")
        ends.append((fields[5], fields[6], float(fields[4]) * 1000.0))
    return ends


def read_endpoints(path):
    """The same from a table of the project's hold timing (endpoint, check, slack_ps, startpoint)."""
    ends = []
    with open(path, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = {"endpoint", "check", "slack_ps", "startpoint"} - set(rows.fieldnames or [])
        if missing:
            raise Failure(f"{path}: no column {', '.join(sorted(missing))}")
        for row in rows:
            if row["check"] == "hold":
                ends.append((row["endpoint"], row["startpoint"], float(row["slack_ps"])))
    return ends


def path_class(endpoint, startpoint, tile_copies):
    if endpoint.endswith("/SI"):
        return "scan"
    if "/" not in startpoint:
        return "inputs"
    if SRAM.search(endpoint) or SRAM.search(startpoint):
        return "macros"
    if tile_copies and (TILE_COPY.match(endpoint) or TILE_COPY.match(startpoint)):
        return "macros"
    return "registers"


def summary(ends, window, tile_copies):
    table = {name: {"ends": 0, "near": 0, "worst": None, "at": "-"} for name in CLASSES}
    for endpoint, startpoint, slack in ends:
        row = table[path_class(endpoint, startpoint, tile_copies)]
        row["ends"] += 1
        if slack < window:
            row["near"] += 1
        if row["worst"] is None or slack < row["worst"]:
            row["worst"] = slack
            row["at"] = f"{startpoint} to {endpoint}"
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", default=[], metavar="NAME=TABLE",
                        help="a sign-off timing table (sta.tsv) of one level at one corner")
    parser.add_argument("--endpoints", action="append", default=[], metavar="NAME=TABLE",
                        help="a table of the project's hold timing, such as flat timing's")
    parser.add_argument("--tile-copies", action="append", default=[], metavar="NAME",
                        help="a view in which the tile's copies are macros")
    parser.add_argument("--window", type=float, default=10.0, help="ends under this slack are counted, ps")
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    views = [(spec, read_signoff) for spec in args.signoff] + [(spec, read_endpoints) for spec in args.endpoints]
    if not views:
        parser.error("no table given")
    rows = []
    try:
        for spec, reader in views:
            name, _, path = spec.partition("=")
            if not path:
                raise Failure(f"{spec}: give NAME=TABLE")
            if not Path(path).is_file():
                raise Failure(f"{path}: missing")
            ends = reader(path)
            if not ends:
                raise Failure(f"{path}: no hold end")
            table = summary(ends, args.window, name in args.tile_copies)
            for class_name in CLASSES:
                row = table[class_name]
                rows.append([name, class_name, row["ends"], row["near"],
                             "-" if row["worst"] is None else f"{row['worst']:.1f}", row["at"]])
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    header = ["view", "class", "ends", f"under {args.window:g} ps", "worst ps", "worst path"]
    width = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width[column]) for column, value in enumerate(row[:5])) + "  " + str(row[5]))
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(header)
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
