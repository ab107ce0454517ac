#!/usr/bin/env python3
"""Loss of hold slack from the ECO stage's timing to sign-off's, by class of path, against the
ECO stage's hold margin."""

import argparse
import sys

from hold_classes import CLASSES, path_class
from hold_differences import TableError, read_table


def losses(eco, signoff, window, tile_copies):
    """Worst loss of each class over the endpoints that either view puts under the window."""
    table = {name: {"ends": 0, "loss": None, "at": "-", "before": None, "after": None} for name in CLASSES}
    for endpoint in sorted(set(eco) & set(signoff)):
        before = eco[endpoint]["slack"]
        after = signoff[endpoint]["slack"]
        if min(before, after) >= window:
            continue
        row = table[path_class(endpoint, eco[endpoint]["start"], tile_copies)]
        row["ends"] += 1
        loss = before - after
        if row["loss"] is None or loss > row["loss"]:
            row.update(loss=loss, at=endpoint, before=before, after=after)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the ECO stage's hold margin, ps")
    parser.add_argument("--eco", required=True, help="table of the final layout with the flow's parasitics")
    parser.add_argument("--signoff", required=True, help="table of the final layout as sign-off times it")
    parser.add_argument("--window", type=float, default=30.0, help="endpoints under this slack in either view, ps")
    parser.add_argument("--tile-copies", action="store_true", help="the level holds the tile's copies as macros")
    arguments = parser.parse_args()

    try:
        eco = read_table(arguments.eco)
        signoff = read_table(arguments.signoff)
    except TableError as error:
        print(f"FAIL ECO hold loss: {error}")
        return 1
    common = set(eco) & set(signoff)
    if not common:
        print("FAIL ECO hold loss: the two tables share no endpoint")
        return 1

    table = losses(eco, signoff, arguments.window, arguments.tile_copies)
    print(f"{arguments.level}, ECO stage to sign-off at {arguments.corner}: {len(common)} endpoints in both, "
          f"classes over those under {arguments.window:g} ps, margin {arguments.margin:g} ps")
    status = 0
    for name in CLASSES:
        row = table[name]
        if row["loss"] is None:
            print(f"  {name:9s} no endpoint under {arguments.window:g} ps")
            continue
        verdict = "within the margin" if row["loss"] <= arguments.margin else "OVER the margin"
        print(f"  {name:9s} {row['ends']:5d} ends, worst loss {row['loss']:+6.2f} ps ({row['before']:.1f} to "
              f"{row['after']:.1f} ps at {row['at']}), {verdict}")
        if row["loss"] > arguments.margin:
            status = 1
    print(f"{'FAIL' if status else 'PASS'} ECO hold loss of {arguments.level} at {arguments.corner}")
    return status


if __name__ == "__main__":
    sys.exit(main())
