#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["endpoint", "check", "slack_ps", "startpoint", "copy"]
RECORD = re.compile(r"[a-z_]+")


class TableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Endpoints of one table, the project's own or sign-off's (sta.tsv), which is told by its first
# line. A flat table is cut to the copies of the block, each endpoint named as in the block alone
# and kept at its worst copy, or to the top's own endpoints.
def read_table(path, part=None):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path} is missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"{path} cannot be read: {error}") from None
    if lines and lines[0].split("\t") == COLUMNS:
        rows = own_rows(path, lines)
    elif lines and RECORD.fullmatch(lines[0].split("\t")[0]) and "\t" in lines[0]:
        rows = signoff_rows(path, lines)
    else:
        raise TableError(f"{path} starts neither with the header {' '.join(COLUMNS)} nor with a line of sign-off's table")
    endpoints = {}
    for endpoint, check, slack, start, copy in rows:
        endpoint = plain(endpoint)
        if part == "block":
            if copy == "-":
                continue
            endpoint = endpoint[len(plain(copy)) + 1:]
        elif part == "top" and copy != "-":
            continue
        row = {"slack": slack, "check": check, "start": plain(start), "copy": copy}
        if endpoint not in endpoints or slack < endpoints[endpoint]["slack"]:
            endpoints[endpoint] = row
    if not endpoints:
        raise TableError(f"{path} holds no endpoint" + (f" of the {part}" if part else ""))
    return endpoints


def slack_value(path, number, line, text, scale=1.0):
    try:
        slack = float(text) * scale
    except ValueError:
        raise TableError(f"{path} line {number} has no slack: {line}") from None
    if not math.isfinite(slack):
        raise TableError(f"{path} line {number} has no finite slack: {line}")
    return slack


def own_rows(path, lines):
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path} line {number} has {len(fields)} fields: {line}")
        endpoint, check, slack, start, copy = fields
        rows.append((endpoint, check, slack_value(path, number, line, slack), start, copy))
    return rows


# Sign-off's table holds one record a line, named by its first field. Its min side's hold checks
# are kept, in ps, and its output hold checks left out. Every slack record is read in full, so
# that a damaged one fails.
def signoff_rows(path, lines):
    rows = []
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if not RECORD.fullmatch(fields[0]):
            raise TableError(f"{path} line {number} is no record of sign-off's table: {line}")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise TableError(f"{path} line {number} has {len(fields)} fields, not 7: {line}")
        _, side, role, port, slack, endpoint, start = fields
        if side not in ("max", "min") or port not in ("0", "1") or not role or not endpoint or not start:
            raise TableError(f"{path} line {number} cannot be read: {line}")
        slack = slack_value(path, number, line, slack, 1000.0)
        if side == "min" and role == "hold":
            rows.append((endpoint, role, slack, start, "-"))
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


# Change of hold slack per endpoint from one table to the other, over the endpoints within the
# window above the margin in the first. Returns the largest loss over all of them and over the
# paths from registers and macros, each None without such endpoints.
def compare(title, before, after, margin, window, listed, changes_file=None):
    common = sorted(set(before) & set(after))
    if not common:
        raise TableError(f"{title}: the tables share no endpoint")
    limit = margin + window
    near = [name for name in common if before[name]["slack"] <= limit]
    print(f"{title}: {len(common)} endpoints in both, {len(set(before) - set(after))} only before, "
          f"{len(set(after) - set(before))} only after; {len(near)} at or under {limit:g} ps before "
          f"({window:g} ps above the {margin:g} ps margin)")
    for side, table in (("before", before), ("after", after)):
        worst = min(table, key=lambda name: table[name]["slack"])
        print(f"  worst {side}: {table[worst]['slack']:.1f} ps at {worst}")
    entering = [name for name in common if before[name]["slack"] > limit and after[name]["slack"] <= limit]
    if entering:
        worst = min(entering, key=lambda name: after[name]["slack"] - before[name]["slack"])
        print(f"  {len(entering)} endpoints more than {limit:g} ps before end under it, worst "
              f"{after[worst]['slack'] - before[worst]['slack']:+.2f} ps ({before[worst]['slack']:.1f} to "
              f"{after[worst]['slack']:.1f} ps) at {worst}")
    if not near:
        print("  no endpoint near the margin, so no figure")
        return None, None
    changes = {name: after[name]["slack"] - before[name]["slack"] for name in near}
    if changes_file:
        with open(changes_file, "w") as out:
            out.write("endpoint\tbefore_ps\tafter_ps\tchange_ps\tstartpoint\tcopy\n")
            for name in sorted(near, key=lambda name: changes[name]):
                out.write(f"{name}\t{before[name]['slack']:.3f}\t{after[name]['slack']:.3f}\t{changes[name]:.3f}\t"
                          f"{after[name]['start']}\t{after[name]['copy']}\n")
    values = list(changes.values())
    print(f"  change of hold slack: worst {min(values):+.2f} ps, 1st percentile {percentile(values, 0.01):+.2f} ps, "
          f"median {statistics.median(values):+.2f} ps, best {max(values):+.2f} ps")
    # a path from a port counts its hold from the input budget's reference register, which the
    # flow and sign-off may choose differently
    registers = [name for name in near if "/" in before[name]["start"] and "/" in after[name]["start"]]
    register_loss = None
    if registers:
        worst = min(registers, key=lambda name: changes[name])
        print(f"  paths from registers and macros: {len(registers)} endpoints, worst {changes[worst]:+.2f} ps at {worst}")
        register_loss = max(0.0, -changes[worst])
    else:
        print("  paths from registers and macros: none near the margin")
    for name in sorted(near, key=lambda name: changes[name])[:listed]:
        copy = after[name]["copy"]
        where = f" in {copy}" if copy != "-" else ""
        print(f"  {changes[name]:+7.2f} ps  {before[name]['slack']:6.1f} to {after[name]['slack']:6.1f} ps  {name}{where}"
              f" ({after[name]['check']}, from {after[name]['start']})")
    return max(0.0, -min(values)), register_loss


def main():
    parser = argparse.ArgumentParser(description="change of hold slack per endpoint between the repair's "
                                     "timing, sign-off's or the ECO stage's and flat timing, and the hold "
                                     "margin it gives")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the repair's hold margin in use, ps")
    parser.add_argument("--window", type=float, default=20.0, help="endpoints within this much above the margin, ps")
    parser.add_argument("--repair", required=True, help="table of the last hold repair's own estimate")
    parser.add_argument("--signoff", help="table of the routed layout as sign-off times it")
    parser.add_argument("--eco", help="table of the final layout as the ECO stage times it, in place of --signoff")
    parser.add_argument("--alone", help="table of the routed level alone, with the parasitics of flat timing")
    parser.add_argument("--flat", help="table of flat timing of the top")
    parser.add_argument("--part", choices=["block", "top"], help="the level's part of the flat table")
    parser.add_argument("--listed", type=int, default=5, help="largest losses listed")
    parser.add_argument("--changes", type=Path, help="folder for the per-endpoint changes near the margin")
    arguments = parser.parse_args()
    if bool(arguments.alone) != bool(arguments.flat) or bool(arguments.flat) != bool(arguments.part):
        parser.error("--alone, --flat and --part go together")
    if bool(arguments.signoff) == bool(arguments.eco):
        parser.error("give either --signoff or --eco")

    # The ECO stage pads whatever global route leaves, so with its timing the margin covers only
    # the loss from global route to the ECO stage on paths from registers and macros.
    if arguments.eco:
        after, view, suffix = arguments.eco, "the ECO stage", "repair_eco"
    else:
        after, view, suffix = arguments.signoff, "sign-off", "repair_signoff"
    try:
        repair = read_table(arguments.repair)
        later = read_table(after)
        stem = arguments.changes / f"{arguments.level}_{arguments.corner}" if arguments.changes else None
        loss, register_loss = compare(f"{arguments.level}, repair to {view} at {arguments.corner}", repair, later,
                                      arguments.margin, arguments.window, arguments.listed,
                                      stem and f"{stem}_{suffix}.tsv")
        flat_loss = 0.0
        if arguments.flat:
            alone = read_table(arguments.alone)
            flat = read_table(arguments.flat, arguments.part)
            flat_loss, _ = compare(f"{arguments.level}, alone to flat at {arguments.corner}", alone, flat,
                                   arguments.margin, arguments.window, arguments.listed,
                                   stem and f"{stem}_alone_flat.tsv")
    except TableError as error:
        print(f"FAIL hold differences: {error}")
        return 1

    if arguments.eco:
        # At a corner where no register or macro path comes near the margin (SS, as a rule), global
        # route needs no margin for it.
        if register_loss is None:
            print(f"{arguments.level} global-route hold margin from the differences at {arguments.corner}: "
                  f"no register or macro path within {arguments.window:g} ps of the margin, so none "
                  f"({arguments.margin:g} ps in use)")
            return 0
        print(f"{arguments.level} global-route hold margin from the differences at {arguments.corner}: "
              f"{register_loss:.2f} ps on register and macro paths, so {math.ceil(register_loss - 1e-9)} ps "
              f"({arguments.margin:g} ps in use)")
        return 0

    if loss is None or flat_loss is None:
        print(f"FAIL hold differences: {arguments.level} at {arguments.corner} gives no margin")
        return 1
    total = loss + flat_loss
    print(f"{arguments.level} hold margin from the differences at {arguments.corner}: "
          f"{loss:.2f} + {flat_loss:.2f} = {total:.2f} ps, so {math.ceil(total - 1e-9)} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
