#!/usr/bin/env python3
"""Net-by-net comparison of two SPEF files of one layout: the flow's extraction against a
reference extraction (sign-off's)."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
INDUCTANCE_UNITS = {"HENRY", "MH", "UH"}
TIME_UNITS = {"NS", "PS", "US"}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
LISTS = {"*NAME_MAP", "*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS"}
NET_SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC"}
DEFAULT_CUTS = ["V1-V3=17.2", "V4-V5=11.8", "V6-V7=8.2", "V8-V9=6.3"]
DEFAULT_CLOCK = r"clknet_.*|clk_core|clk_reg"
QUANTITIES = ["total", "ground", "coupling", "resistance"]

# per-net record
TOTAL, GROUND, COUPLING, RESISTANCE, RESISTORS, PINS, LOADS = range(7)
VIAS = 7


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    # a min:typ:max triplet is read at its typical value
    if ":" in text:
        parts = text.split(":")
        if len(parts) != 3:
            raise SpefError(f"{where}: no value in {text!r}")
        text = parts[1]
    try:
        value = float(text)
    except ValueError:
        raise SpefError(f"{where}: no value in {text!r}") from None
    if not math.isfinite(value):
        raise SpefError(f"{where}: value {text!r} is not finite")
    return value


def unit_scale(fields, table, where):
    if len(fields) != 3:
        raise SpefError(f"{where}: {fields[0]} needs a value and a unit")
    unit = fields[2].upper()
    if unit not in table:
        raise SpefError(f"{where}: unknown unit {fields[2]}")
    return number(fields[1], where) * table[unit]


class Spef:
    """Per-net sums of one SPEF file, read line by line."""

    def __init__(self, path, cuts, via_tolerance):
        self.path = Path(path)
        self.cuts = cuts
        self.via_tolerance = via_tolerance
        self.nets = {}
        self.program = "-"
        self.mirror_mismatches = []
        self.unresolved = 0
        self.read()

    def read(self):
        if not self.path.is_file():
            raise SpefError(f"{self.path}: missing")
        capacitance = resistance = None
        delimiter = ":"
        names = {}
        section = None
        net = raw_net = None
        net_pins = set()
        pin_net = {}
        mirror = {}
        seen_header = False

        with open(self.path, errors="replace") as spef:
            for line_number, line in enumerate(spef, 1):
                where = f"{self.path}:{line_number}"
                if "//" in line:
                    line = re.sub(r"(^|\s)//.*", "", line)
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]

                # header
                if keyword in HEADER:
                    seen_header = True
                    if keyword == "*C_UNIT":
                        capacitance = unit_scale(fields, CAPACITANCE_UNITS, where)
                    elif keyword == "*R_UNIT":
                        resistance = unit_scale(fields, RESISTANCE_UNITS, where)
                    elif keyword == "*L_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in INDUCTANCE_UNITS:
                            raise SpefError(f"{where}: unknown inductance unit")
                    elif keyword == "*T_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in TIME_UNITS:
                            raise SpefError(f"{where}: unknown time unit")
                    elif keyword == "*DELIMITER" and len(fields) == 2:
                        delimiter = fields[1]
                    elif keyword == "*PROGRAM" and len(fields) > 1:
                        self.program = " ".join(fields[1:]).strip('"')
                    section = None
                    continue
                if not seen_header:
                    raise SpefError(f"{where}: not a SPEF header: {line.strip()[:80]}")
                if keyword in LISTS:
                    section = keyword
                    continue

                # net header
                if keyword == "*D_NET":
                    if net is not None:
                        raise SpefError(f"{where}: *D_NET inside net {net} (no *END)")
                    if capacitance is None or resistance is None:
                        raise SpefError(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                    if len(fields) not in (3, 5):
                        raise SpefError(f"{where}: *D_NET needs a name and a capacitance")
                    raw_net = fields[1]
                    net = self.resolve(raw_net, names, where)
                    if net in self.nets:
                        raise SpefError(f"{where}: net {net} is listed twice")
                    record = [0.0] * (VIAS + len(self.cuts))
                    record[TOTAL] = number(fields[2], where) * capacitance
                    self.nets[net] = record
                    net_pins = set()
                    section = "*D_NET"
                    continue
                if keyword == "*END":
                    if net is None:
                        raise SpefError(f"{where}: *END outside a net")
                    net = None
                    section = None
                    continue
                if keyword in NET_SECTIONS:
                    if net is None:
                        raise SpefError(f"{where}: {keyword} outside a net")
                    section = keyword
                    continue

                # list sections
                if section == "*NAME_MAP":
                    if len(fields) != 2 or not re.fullmatch(r"\*\d+", keyword):
                        raise SpefError(f"{where}: not a name map entry: {line.strip()[:80]}")
                    names[keyword] = plain(fields[1])
                    continue
                if section in ("*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    continue

                # connections
                if section == "*CONN":
                    if keyword in ("*P", "*I") and len(fields) >= 3:
                        net_pins.add(fields[1])
                        pin_net[fields[1]] = net
                        direction = fields[2].upper()
                        record[PINS] += 1
                        sink = "I" if keyword == "*I" else "O"
                        if direction in (sink, "B"):
                            record[LOADS] += 1
                        continue
                    if keyword == "*N" and len(fields) >= 2:
                        continue
                    raise SpefError(f"{where}: not a connection: {line.strip()[:80]}")

                # capacitors
                if section == "*CAP":
                    if len(fields) == 3:
                        record[GROUND] += number(fields[2], where) * capacitance
                        continue
                    if len(fields) == 4:
                        value = number(fields[3], where) * capacitance
                        record[COUPLING] += value
                        first, second = fields[1], fields[2]
                        if first.rpartition(delimiter)[0] == raw_net or first in net_pins:
                            other = second
                        elif second.rpartition(delimiter)[0] == raw_net or second in net_pins:
                            other = first
                        else:
                            raise SpefError(f"{where}: coupling capacitor with neither node on net {net}")
                        mirror[other] = mirror.get(other, 0.0) + value
                        continue
                    raise SpefError(f"{where}: a capacitor needs 2 or 3 fields after its index: "
                                    f"{line.strip()[:80]}")

                # resistors
                if section == "*RES":
                    if len(fields) != 4:
                        raise SpefError(f"{where}: a resistor needs 3 fields after its index: {line.strip()[:80]}")
                    value = number(fields[3], where) * resistance
                    record[RESISTANCE] += value
                    record[RESISTORS] += 1
                    for index, (_, ohms) in enumerate(self.cuts):
                        if abs(value - ohms) <= self.via_tolerance:
                            record[VIAS + index] += 1
                            break
                    continue
                if section == "*INDUC":
                    continue

                raise SpefError(f"{where}: unparsed line: {line.strip()[:80]}")

        if net is not None:
            raise SpefError(f"{self.path}: ends inside net {net}")
        if not self.nets:
            raise SpefError(f"{self.path}: no *D_NET")
        self.check_mirror(mirror, pin_net, names, delimiter)

    def resolve(self, raw, names, where):
        if raw.startswith("*") and raw[1:].isdigit():
            if raw not in names:
                raise SpefError(f"{where}: {raw} is not in the name map")
            return names[raw]
        return plain(raw)

    # Both writers list every coupling capacitor in the sections of both of its nets, with the
    # same value, so a net's coupling is the sum of the three-field entries of its own section.
    # A capacitor listed in one net's section only would leave the other net short, so every
    # net's own sum is held to the sum that the other nets list against its nodes.
    def check_mirror(self, mirror, pin_net, names, delimiter):
        listed = {}
        for node, value in mirror.items():
            raw = pin_net.get(node)
            if raw is None:
                prefix = node.rpartition(delimiter)[0] or node
                raw = names.get(prefix, plain(prefix)) if prefix.startswith("*") else plain(prefix)
                if raw not in self.nets:
                    self.unresolved += 1
                    continue
            listed[raw] = listed.get(raw, 0.0) + value
        for net, record in self.nets.items():
            other = listed.get(net, 0.0)
            if abs(record[COUPLING] - other) > 1e-6 + 1e-4 * max(record[COUPLING], other):
                self.mirror_mismatches.append((net, record[COUPLING], other))


def parse_cuts(specs):
    cuts = []
    for spec in specs:
        name, _, value = spec.partition("=")
        try:
            cuts.append((name, float(value)))
        except ValueError:
            raise SpefError(f"--cut {spec}: give LAYERS=OHMS") from None
    return cuts


def clock_matcher(pattern):
    if pattern.startswith("glob:"):
        return lambda name: fnmatch.fnmatchcase(name, pattern[5:])
    compiled = re.compile(pattern)
    return lambda name: compiled.fullmatch(name) is not None


def percentile(ordered, fraction):
    if not ordered:
        return math.nan
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio(flow, reference):
    return flow / reference if reference else math.nan


def percent(flow, reference):
    if reference:
        return 100.0 * (flow - reference) / reference
    return 0.0 if flow == reference else math.inf


def quantity_index(name):
    return {"total": TOTAL, "ground": GROUND, "coupling": COUPLING, "resistance": RESISTANCE}[name]


def no_load(record):
    return record[LOADS] == 0


def report(flow, reference, arguments, is_clock):
    common = sorted(set(flow.nets) & set(reference.nets))
    only_flow = sorted(set(flow.nets) - set(reference.nets))
    only_reference = sorted(set(reference.nets) - set(flow.nets))
    lines = []
    say = lines.append

    say(f"flow:      {flow.path} ({flow.program})")
    say(f"reference: {reference.path} ({reference.program})")
    say(f"nets: {len(flow.nets)} in the flow's file, {len(reference.nets)} in the reference, "
        f"{len(common)} in both, {len(only_flow)} only in the flow's, {len(only_reference)} only in the reference")
    say("")

    # totals
    say(f"{'totals':32s} {'flow':>12s} {'reference':>12s} {'flow/ref':>9s}")
    rows = [("capacitance, total pF", TOTAL, 1e-3), ("capacitance, ground pF", GROUND, 1e-3),
            ("capacitance, coupling pF", COUPLING, 1e-3), ("resistance kohm", RESISTANCE, 1e-3),
            ("resistors", RESISTORS, 1)]
    rows += [(f"resistors of {ohms:g} ohm ({name})", VIAS + index, 1)
             for index, (name, ohms) in enumerate(arguments.cuts)]
    sums = {}
    for label, column, scale in rows:
        sums[column] = (sum(flow.nets[net][column] for net in common), sum(reference.nets[net][column] for net in common))
        values = (sums[column][0] * scale, sums[column][1] * scale)
        text = [f"{value:12.3f}" if scale != 1 else f"{int(value):12d}" for value in values]
        say(f"{label:32s} {text[0]} {text[1]} {ratio(*sums[column]):9.3f}")
    say(f"(over the nets in both files; SPEF gives no layer, so a via is a resistor within "
        f"{arguments.via_tolerance:g} ohm of its cut's value, and a wire piece of that value counts too)")
    for spef in (flow, reference):
        matched = sum(1 for record in spef.nets.values()
                      if abs(record[TOTAL] - record[GROUND] - record[COUPLING]) <= 1e-3 + 1e-3 * record[TOTAL])
        say(f"total = ground + coupling within 0.1%: {matched} of {len(spef.nets)} nets in {spef.path.name}")
    say("")

    # ratio distribution
    groups = [("all", common), ("clock", [net for net in common if is_clock(net)]),
              ("other", [net for net in common if not is_clock(net)])]
    say(f"per-net ratio flow/reference (nets with a non-zero reference), clock nets: {arguments.clock}")
    say(f"{'quantity':11s} {'nets':6s} {'count':>6s} {'median':>8s} {'p5':>8s} {'p95':>8s}")
    for quantity in QUANTITIES:
        column = quantity_index(quantity)
        for group, members in groups:
            ratios = sorted(flow.nets[net][column] / reference.nets[net][column]
                            for net in members if reference.nets[net][column] > 0)
            say(f"{quantity:11s} {group:6s} {len(ratios):6d} {percentile(ratios, 0.5):8.3f} "
                f"{percentile(ratios, 0.05):8.3f} {percentile(ratios, 0.95):8.3f}")
    say("")

    # nets in one file
    for label, names, spef in (("only in the flow's file", only_flow, flow),
                               ("only in the reference", only_reference, reference)):
        for net in names[:arguments.listed]:
            record = spef.nets[net]
            reason = "no load" if no_load(record) else f"{int(record[LOADS])} loads"
            say(f"{label}: {net} ({reason}, {int(record[PINS])} pins, {record[TOTAL]:.3f} fF)")
        if len(names) > arguments.listed:
            say(f"{label}: {len(names) - arguments.listed} more nets")
    if only_flow or only_reference:
        say("")

    # largest differences
    say("largest total differences, fF (flow minus reference)")
    say(f"{'difference':>10s} {'flow':>9s} {'ref':>9s} {'ground':>17s} {'coupling':>17s} {'ohm':>17s}  net")
    largest = sorted(common, key=lambda net: -abs(flow.nets[net][TOTAL] - reference.nets[net][TOTAL]))[:10]
    for net in largest:
        mine, theirs = flow.nets[net], reference.nets[net]
        say(f"{mine[TOTAL] - theirs[TOTAL]:+10.3f} {mine[TOTAL]:9.3f} {theirs[TOTAL]:9.3f} "
            f"{mine[GROUND]:8.2f}/{theirs[GROUND]:8.2f} {mine[COUPLING]:8.2f}/{theirs[COUPLING]:8.2f} "
            f"{mine[RESISTANCE]:8.1f}/{theirs[RESISTANCE]:8.1f}  {net}")
    return lines, common, only_flow, only_reference, sums


def write_table(path, flow, reference, common, cuts, is_clock):
    columns = ["net", "clock", "pins_flow", "pins_ref"]
    for quantity in ["total_ff", "ground_ff", "coupling_ff", "resistance_ohm", "resistors"]:
        columns += [f"{quantity}_flow", f"{quantity}_ref"]
    for name, _ in cuts:
        columns += [f"vias_{name}_flow", f"vias_{name}_ref"]
    with open(path, "w") as table:
        table.write("\t".join(columns) + "\n")
        for net in common:
            mine, theirs = flow.nets[net], reference.nets[net]
            row = [net, "1" if is_clock(net) else "0", str(int(mine[PINS])), str(int(theirs[PINS]))]
            for column in (TOTAL, GROUND, COUPLING, RESISTANCE):
                row += [f"{mine[column]:.6g}", f"{theirs[column]:.6g}"]
            row += [str(int(mine[RESISTORS])), str(int(theirs[RESISTORS]))]
            for index in range(len(cuts)):
                row += [str(int(mine[VIAS + index])), str(int(theirs[VIAS + index]))]
            table.write("\t".join(row) + "\n")


def check(arguments, flow, reference, common, only_flow, only_reference, sums):
    failures = []
    if arguments.tolerance_total is not None:
        for label, column in (("total", TOTAL), ("ground", GROUND), ("coupling", COUPLING),
                              ("resistance", RESISTANCE)):
            difference = percent(*sums[column])
            if abs(difference) > arguments.tolerance_total:
                failures.append(f"FAIL {label} summed over the nets differs by {difference:+.2f}% "
                                f"(limit {arguments.tolerance_total:g}%)")
    if arguments.tolerance_net is not None:
        for quantity in arguments.net_quantities:
            column = quantity_index(quantity)
            over = []
            for net in common:
                mine, theirs = flow.nets[net][column], reference.nets[net][column]
                if max(mine, theirs) <= arguments.floor:
                    continue
                difference = percent(mine, theirs)
                if abs(difference) > arguments.tolerance_net:
                    over.append((abs(difference), difference, net, mine, theirs))
            if over:
                over.sort(reverse=True)
                failures.append(f"FAIL {len(over)} nets over {arguments.floor:g} fF differ in {quantity} "
                                f"capacitance by more than {arguments.tolerance_net:g}%")
                for _, difference, net, mine, theirs in over[:10]:
                    failures.append(f"  {net}: {mine:.3f} against {theirs:.3f} fF ({difference:+.1f}%)")
    for label, names, spef in (("only in the flow's file", only_flow, flow),
                               ("only in the reference", only_reference, reference)):
        if names:
            unloaded = sum(1 for net in names if no_load(spef.nets[net]))
            failures.append(f"FAIL {len(names)} nets {label} ({unloaded} of them without a load)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's SPEF")
    parser.add_argument("reference", help="the reference SPEF (sign-off's)")
    parser.add_argument("--cut", dest="cuts", action="append", metavar="LAYERS=OHMS",
                        help=f"via resistance of a group of cut layers (default {' '.join(DEFAULT_CUTS)})")
    parser.add_argument("--via-tolerance", type=float, default=0.0005, help="ohm")
    parser.add_argument("--clock", default=DEFAULT_CLOCK,
                        help="regular expression for the whole name of a clock net, or glob:PATTERN")
    parser.add_argument("--table", type=Path, help="write a per-net TSV")
    parser.add_argument("--listed", type=int, default=50, help="nets in one file only that are named")
    parser.add_argument("--tolerance-total", type=float, metavar="PCT")
    parser.add_argument("--tolerance-net", type=float, metavar="PCT")
    parser.add_argument("--floor", type=float, default=1.0, metavar="FF",
                        help="nets of less capacitance are left out of the per-net check")
    parser.add_argument("--net-quantities", default="total",
                        help="comma-separated quantities of the per-net check: total, ground, coupling")
    arguments = parser.parse_args()

    arguments.net_quantities = [name.strip() for name in arguments.net_quantities.split(",") if name.strip()]
    unknown = set(arguments.net_quantities) - {"total", "ground", "coupling"}
    if unknown:
        parser.error(f"--net-quantities: unknown {', '.join(sorted(unknown))}")

    try:
        arguments.cuts = parse_cuts(arguments.cuts or DEFAULT_CUTS)
        is_clock = clock_matcher(arguments.clock)
        flow = Spef(arguments.flow, arguments.cuts, arguments.via_tolerance)
        reference = Spef(arguments.reference, arguments.cuts, arguments.via_tolerance)
    except (SpefError, re.error) as error:
        print(f"FAIL {error}")
        return 1

    lines, common, only_flow, only_reference, sums = report(flow, reference, arguments, is_clock)
    print("\n".join(lines))
    if arguments.table:
        write_table(arguments.table, flow, reference, common, arguments.cuts, is_clock)

    failures = []
    for spef in (flow, reference):
        if spef.mirror_mismatches:
            net, own, other = spef.mirror_mismatches[0]
            failures.append(f"FAIL {spef.path}: {len(spef.mirror_mismatches)} nets list other coupling than "
                            f"their neighbours list against them (first {net}: {own:.4f} against {other:.4f} fF)")
        if spef.unresolved:
            failures.append(f"FAIL {spef.path}: {spef.unresolved} coupling nodes belong to no net")
    if not common:
        failures.append("FAIL the files share no net")
    checking = arguments.tolerance_total is not None or arguments.tolerance_net is not None
    if checking:
        failures += check(arguments, flow, reference, common, only_flow, only_reference, sums)

    print("")
    if failures:
        print("\n".join(failures))
        return 1
    if checking:
        limits = []
        if arguments.tolerance_total is not None:
            limits.append(f"totals within {arguments.tolerance_total:g}%")
        if arguments.tolerance_net is not None:
            limits.append(f"{len(common)} nets within {arguments.tolerance_net:g}% over {arguments.floor:g} fF")
        print(f"PASS {', '.join(limits)}, no net in one file only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
