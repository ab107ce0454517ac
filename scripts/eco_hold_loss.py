#!/usr/bin/env python3
"""Loss of hold slack from the ECO stage's timing to sign-off's by class of path, and the ECO
stage's hold margin that it gives the internal classes. The inputs are held to a floor instead."""

import argparse
import math
import sys

from hold_classes import CLASSES, path_class
from hold_differences import TableError, read_table

INTERNAL = ["registers", "macros", "scan"]


def losses(before, after, window, tile_copies):
    """Worst loss of each class over the endpoints that either view puts under the window."""
    table = {name: {"ends": 0, "loss": None, "at": "-", "before": None, "after": None} for name in CLASSES}
    for endpoint in sorted(set(before) & set(after)):
        first = before[endpoint]["slack"]
        second = after[endpoint]["slack"]
        if min(first, second) >= window:
            continue
        row = table[path_class(endpoint, before[endpoint]["start"], tile_copies)]
        row["ends"] += 1
        loss = first - second
        if row["loss"] is None or loss > row["loss"]:
            row.update(loss=loss, at=endpoint, before=first, after=second)
    return table


def describe(row):
    return (f"{row['ends']:5d} ends, worst loss {row['loss']:+6.2f} ps ({row['before']:.1f} to "
            f"{row['after']:.1f} ps at {row['at']})")


def worst_input(signoff, tile_copies):
    ends = [name for name in signoff if path_class(name, signoff[name]["start"], tile_copies) == "inputs"]
    if not ends:
        return None
    return min(ends, key=lambda name: signoff[name]["slack"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the ECO stage's hold margin, ps")
    parser.add_argument("--eco", required=True, help="table of the final layout as the ECO stage times it")
    parser.add_argument("--signoff", required=True, help="table of the final layout as sign-off times it")
    parser.add_argument("--alone", help="table of the routed level alone, with the parasitics of flat timing")
    parser.add_argument("--flat", help="table of flat timing of the top")
    parser.add_argument("--part", choices=["block", "top"], help="the level's part of the flat table")
    parser.add_argument("--inputs-floor", type=float, help="least hold slack of an input path at sign-off, ps")
    parser.add_argument("--window", type=float, default=30.0, help="endpoints under this slack in either view, ps")
    parser.add_argument("--tile-copies", action="store_true", help="the level holds the tile's copies as macros")
    arguments = parser.parse_args()
    if bool(arguments.alone) != bool(arguments.flat) or bool(arguments.flat) != bool(arguments.part):
        parser.error("--alone, --flat and --part go together")

    try:
        eco = read_table(arguments.eco)
        signoff = read_table(arguments.signoff)
        if arguments.flat:
            alone = read_table(arguments.alone)
            flat = read_table(arguments.flat, arguments.part)
    except TableError as error:
        print(f"FAIL ECO hold loss: {error}")
        return 1
    common = set(eco) & set(signoff)
    if not common:
        print("FAIL ECO hold loss: the two tables share no endpoint")
        return 1
    status = 0

    # level-to-flat term of each class, where a gain in flat timing is not credited
    flat_terms = {name: 0.0 for name in CLASSES}
    if arguments.flat:
        shared = set(alone) & set(flat)
        if not shared:
            print("FAIL ECO hold loss: the tables of the level alone and of flat timing share no endpoint")
            return 1
        print(f"{arguments.level}, alone to flat at {arguments.corner}: {len(shared)} endpoints in both, "
              f"classes over those under {arguments.window:g} ps")
        flat_table = losses(alone, flat, arguments.window, arguments.tile_copies)
        for name in CLASSES:
            row = flat_table[name]
            if row["loss"] is None:
                print(f"  {name:9s} no endpoint under {arguments.window:g} ps")
                continue
            flat_terms[name] = max(0.0, row["loss"])
            print(f"  {name:9s} {describe(row)}")

    # residual of each class, and what it asks of the internal classes' margin
    table = losses(eco, signoff, arguments.window, arguments.tile_copies)
    print(f"{arguments.level}, ECO stage to sign-off at {arguments.corner}: {len(common)} endpoints in both, "
          f"classes over those under {arguments.window:g} ps, margin {arguments.margin:g} ps")
    largest = None
    for name in CLASSES:
        row = table[name]
        if row["loss"] is None:
            print(f"  {name:9s} no endpoint under {arguments.window:g} ps")
            continue
        if name not in INTERNAL:
            print(f"  {name:9s} {describe(row)}, not held to the margin")
            continue
        requirement = row["loss"] + flat_terms[name]
        verdict = "within the margin" if requirement <= arguments.margin else "OVER the margin"
        print(f"  {name:9s} {describe(row)}, flat {flat_terms[name]:+.2f} ps, needs {requirement:.2f} ps, {verdict}")
        if requirement > arguments.margin:
            status = 1
        if largest is None or requirement > largest[0]:
            largest = (requirement, name)

    # Inputs keep the hold slack that the chip was given for early arrival. The slack is rounded
    # to 0.01 ps first, as the floors are quoted, so that a layout at the floor passes.
    if arguments.inputs_floor is not None:
        worst = worst_input(signoff, arguments.tile_copies)
        if worst is None:
            print("  inputs at sign-off: no input path, so the floor cannot be checked")
            status = 1
        else:
            slack = signoff[worst]["slack"]
            under = round(slack, 2) < arguments.inputs_floor - 1e-9
            print(f"  inputs at sign-off: worst {slack:+.2f} ps at {worst} (from {signoff[worst]['start']}), "
                  f"floor {arguments.inputs_floor:g} ps, {'UNDER the floor' if under else 'at or over the floor'}")
            if under:
                status = 1

    # A corner whose internal ends all stand above the window asks for no margin; SS often does.
    if largest is None:
        print(f"  no internal endpoint under {arguments.window:g} ps, so this corner asks for no margin")
    else:
        print(f"{arguments.level} ECO hold margin from the residual at {arguments.corner}: {largest[0]:.2f} ps "
              f"on {largest[1]}, so {max(1, math.ceil(largest[0] - 1e-9))} ps ({arguments.margin:g} ps in use)")
    print(f"{'FAIL' if status else 'PASS'} ECO hold loss of {arguments.level} at {arguments.corner}")
    return status


if __name__ == "__main__":
    sys.exit(main())
