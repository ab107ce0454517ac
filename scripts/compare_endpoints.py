#!/usr/bin/env python3
"""End-by-end slack of the flow's timing against sign-off's, by class of path."""

import argparse
import math
import sys
from pathlib import Path

from hold_classes import CLASSES, path_class

# Output ports are a class of their own here: their budgets count from a reference register that
# the flow's two-corner session and sign-off's one-corner sessions choose apart.
NAMES = CLASSES + ["outputs"]

NEAR = 0.5


class TableError(Exception):
    pass


def read_ends(path, side):
    """Slack in ps, role and startpoint of every end on one side of a sign-off timing table."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path}: missing")
    ends = {}
    rows = 0
    with open(path, errors="replace") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            rows += 1
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: a slack row of {len(fields)} fields, not 7")
            _, which, role, is_port, slack, endpoint, startpoint = fields
            if which not in ("max", "min") or is_port not in ("0", "1"):
                raise TableError(f"{path}:{number}: unread slack row: {line.strip()[:100]}")
            try:
                slack_ps = float(slack) * 1000.0
            except ValueError:
                raise TableError(f"{path}:{number}: no slack in {slack!r}") from None
            if not math.isfinite(slack_ps):
                raise TableError(f"{path}:{number}: slack {slack!r} is not finite")
            if which != side:
                continue
            key = (role, endpoint.replace("\\", ""))
            if key not in ends or slack_ps < ends[key]["slack"]:
                ends[key] = {"slack": slack_ps, "start": startpoint.replace("\\", "")}
    if not rows:
        raise TableError(f"{path}: no slack row")
    if not ends:
        raise TableError(f"{path}: no {side} end")
    return ends


def summarize(differences):
    rows = {}
    for name in NAMES + ["all"]:
        members = [item for item in differences if name == "all" or item[0] == name]
        if not members:
            rows[name] = None
            continue
        values = [item[1] for item in members]
        largest = max(members, key=lambda item: item[1])
        smallest = min(members, key=lambda item: item[1])
        rows[name] = {"ends": len(members), "mean": sum(values) / len(values),
                      "positive": largest, "negative": smallest,
                      "near": sum(1 for value in values if abs(value) > NEAR)}
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="timing table of the flow's parasitics")
    parser.add_argument("--signoff", required=True, help="sign-off's timing table (sta.tsv)")
    parser.add_argument("--side", required=True, choices=["max", "min"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--label", default="", help="corner and mode, for the report")
    parser.add_argument("--tile-copies", action="store_true", help="the level holds the tile's copies as macros")
    parser.add_argument("--window", type=float, default=math.inf, metavar="PS",
                        help="only ends under this slack in either table are compared")
    parser.add_argument("--tolerance", type=float, metavar="PS",
                        help="fail when a compared end differs by more")
    parser.add_argument("--table", type=Path, help="write a per-end TSV")
    parser.add_argument("--untimed-over", type=float, metavar="PS",
                        help="ends only in sign-off's table with more slack than this are listed, not failed")
    arguments = parser.parse_args()

    try:
        flow = read_ends(arguments.flow, arguments.side)
        signoff = read_ends(arguments.signoff, arguments.side)
    except TableError as error:
        print(f"FAIL {error}")
        return 1

    common = sorted(set(flow) & set(signoff))
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    # The router's timer lists no setup check at some scan pins in shift mode, where sign-off reads
    # them with most of the 10 ns shift period to spare; such ends are counted apart.
    untimed = []
    if arguments.untimed_over is not None:
        untimed = [key for key in only_signoff if signoff[key]["slack"] > arguments.untimed_over]
        only_signoff = [key for key in only_signoff if key not in untimed]
    compared = [key for key in common if min(flow[key]["slack"], signoff[key]["slack"]) < arguments.window]

    # the class follows sign-off's startpoint, since the worst path can start elsewhere in the flow
    differences = []
    for key in compared:
        if key[0].startswith("output"):
            name = "outputs"
        else:
            name = path_class(key[1], signoff[key]["start"], arguments.tile_copies)
        differences.append((name, flow[key]["slack"] - signoff[key]["slack"], key))

    window = "all ends" if math.isinf(arguments.window) else f"ends under {arguments.window:g} ps in either table"
    title = " ".join(part for part in (arguments.level, arguments.label, arguments.side) if part)
    print(f"{title}: flow {arguments.flow}")
    print(f"{' ' * len(title)}  sign-off {arguments.signoff}")
    print(f"ends: {len(common)} in both, {len(only_flow)} only in the flow's table, "
          f"{len(only_signoff)} only in sign-off's; compared: {len(compared)} ({window})")
    if untimed:
        least = min(signoff[key]["slack"] for key in untimed)
        print(f"ends that only sign-off times, all over {arguments.untimed_over:g} ps: {len(untimed)}, "
              f"least slack {least:.1f} ps")
    print("slack difference, flow minus sign-off, ps")
    print(f"{'class':10s} {'ends':>6s} {'mean':>7s} {'largest +':>10s} {'largest -':>10s} {'over 0.5':>8s}  "
          "endpoints of the largest + and -")
    rows = summarize(differences)
    for name in NAMES + ["all"]:
        row = rows[name]
        if row is None:
            print(f"{name:10s} {0:6d}")
            continue
        print(f"{name:10s} {row['ends']:6d} {row['mean']:+7.2f} {row['positive'][1]:+10.2f} "
              f"{row['negative'][1]:+10.2f} {row['near']:8d}  {row['positive'][2][1]}  {row['negative'][2][1]}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("endpoint\trole\tclass\tflow_ps\tsignoff_ps\tdifference_ps\tflow_start\tsignoff_start\n")
            for name, difference, key in differences:
                table.write(f"{key[1]}\t{key[0]}\t{name}\t{flow[key]['slack']:.3f}\t{signoff[key]['slack']:.3f}\t"
                            f"{difference:.3f}\t{flow[key]['start']}\t{signoff[key]['start']}\n")

    failures = []
    for label, keys in (("only in the flow's table", only_flow), ("only in sign-off's table", only_signoff)):
        if keys:
            shown = ", ".join(f"{endpoint} ({role})" for role, endpoint in keys[:5])
            failures.append(f"FAIL {len(keys)} ends {label}: {shown}{' ...' if len(keys) > 5 else ''}")
    if not compared:
        failures.append(f"FAIL no end to compare ({window})")
    if arguments.tolerance is not None:
        over = [item for item in differences if abs(item[1]) > arguments.tolerance]
        if over:
            worst = max(over, key=lambda item: abs(item[1]))
            failures.append(f"FAIL {len(over)} ends differ by more than {arguments.tolerance:g} ps, "
                            f"largest {worst[1]:+.2f} ps at {worst[2][1]} ({worst[0]})")
    print("")
    if failures:
        print("\n".join(failures))
        return 1
    limit = f", all within {arguments.tolerance:g} ps" if arguments.tolerance is not None else ""
    print(f"PASS {len(compared)} ends in both tables{limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
