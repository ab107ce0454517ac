#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PHYSICAL_CELLS, SCAN_FLOP, Report, component_box, port_of, read_def, read_lef_sizes

# roles of a cluster: master, function, inputs tied low, inputs tied high
ROLES = {
    "nand2": ("NAND2x2_ASAP7_75t_L", "nand2", ("A", "B"), ()),
    "nor2": ("NOR2x2_ASAP7_75t_L", "nor2", (), ("A", "B")),
    "inv0": ("INVx2_ASAP7_75t_L", "inv", ("A",), ()),
    "inv1": ("INVx2_ASAP7_75t_L", "inv", (), ("A",)),
    "buf": ("BUFx4_ASAP7_75t_L", "buf", ("A",), ()),
    "xor2": ("XOR2x2_ASAP7_75t_L", "xor2", (), ("A", "B")),
    "aoi21": ("AOI21x1_ASAP7_75t_L", "aoi21", ("A1", "A2", "B"), ()),
    "oai21": ("OAI21x1_ASAP7_75t_L", "oai21", (), ("A1", "A2", "B")),
    "flop0": ("SDFHx1_ASAP7_75t_L", "flop", ("D",), ()),
    "flop1": ("SDFHx1_ASAP7_75t_L", "flop", ("D",), ()),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", "tie", (), ()),
    "tielo": ("TIELOx1_ASAP7_75t_L", "tie", (), ()),
}
FUNCTIONS = ["nand2", "nor2", "inv", "buf", "xor2", "aoi21", "oai21", "flop"]
GATES = [role for role, (_, function, _, _) in ROLES.items() if function not in ("flop", "tie")]
TIES = {"tiehi": ("H", "high"), "tielo": ("L", "low")}

SPARE = re.compile(r"^spare_(\d{2,})_(\w+)$")
REPEATER = re.compile(r"^(BUFx|HB\d|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[macro.group(1)] = pins
    return directions


def read_def_summary(path):
    counts = {}
    ports = {}
    ended = False
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
            match = re.match(r"^\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+)", line)
            if match:
                ports[match.group(1)] = match.group(2)
            ended = ended or line.startswith("END DESIGN")
    return counts, ports, ended


class Netlist:
    def __init__(self, design, directions, ports):
        self.design = design
        self.directions = directions
        self.ports = ports
        self.pin_net = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def master(self, instance):
        return self.design.components.get(instance, ("",))[0]

    def is_output(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.directions.get(self.master(instance), {}).get(pin, "").startswith("OUTPUT")

    def output_pin(self, instance):
        pins = [pin for pin, direction in self.directions.get(self.master(instance), {}).items()
                if direction.startswith("OUTPUT")]
        return pins[0] if len(pins) == 1 else None

    def others(self, net, instance, pin):
        return [connection for connection in self.design.nets.get(net, []) if connection != (instance, pin)]

    # nets that a port reaches through buffers and an even number of inverters
    def tree(self, port):
        start = self.pin_net.get(("PIN", port))
        if start is None:
            return set()
        reached = {(start, False)}
        frontier = [(start, False)]
        while frontier:
            net, inverted = frontier.pop()
            for instance, pin in self.design.nets.get(net, []):
                master = self.master(instance)
                if instance == "PIN" or not REPEATER.match(master) or self.is_output(instance, pin):
                    continue
                output = self.pin_net.get((instance, self.output_pin(instance)))
                state = (output, inverted ^ bool(INVERTER.match(master)))
                if output and state not in reached:
                    reached.add(state)
                    frontier.append(state)
        return {net for net, inverted in reached if not inverted}

    # scan inputs and scan-out ports behind a net through buffers, and the other loads apart
    def scan_loads(self, net):
        loads, others = [], []
        frontier, seen = [net], {net}
        while frontier:
            current = frontier.pop()
            for instance, pin in self.design.nets.get(current, []):
                if self.is_output(instance, pin):
                    continue
                master = self.master(instance)
                if instance == "PIN" and port_of(pin) == "scan_out":
                    loads.append((instance, pin))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    loads.append((instance, pin))
                elif port_of(pin) == "scan_in" and instance != "PIN":
                    loads.append((instance, pin))
                elif REPEATER.match(master):
                    output = self.pin_net.get((instance, self.output_pin(instance)))
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append(output)
                else:
                    others.append((instance, pin))
        return loads, others

    # the chain link ahead of a scan input, through buffers
    def scan_source(self, net):
        for _ in range(64):
            drivers = [connection for connection in self.design.nets.get(net, []) if self.is_output(*connection)]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            master = self.master(instance)
            if instance == "PIN":
                return drivers[0] if port_of(pin) == "scan_in" else None
            if (pin == "QN" and SCAN_FLOP.match(master)) or port_of(pin) == "scan_out":
                return drivers[0]
            if not REPEATER.match(master):
                return None
            net = self.pin_net.get((instance, "A"))
        return None


def center(design, sizes, name):
    box = component_box(design, sizes, name)
    return ((box[0] + box[2]) / 2 / design.units, (box[1] + box[3]) / 2 / design.units)


# Nearest point in Manhattan and in Euclidean distance. The points are sorted by x, so |dx| bounds both.
def nearest(points, xs, x, y):
    best_manhattan = best_euclidean = float("inf")
    start = bisect.bisect_left(xs, x)
    for indices in (range(start, len(points)), range(start - 1, -1, -1)):
        for index in indices:
            px, py = points[index]
            if abs(px - x) > best_manhattan:
                break
            best_manhattan = min(best_manhattan, abs(px - x) + abs(py - y))
            best_euclidean = min(best_euclidean, ((px - x) ** 2 + (py - y) ** 2) ** 0.5)
    return best_manhattan, best_euclidean


def cluster_center(design, sizes, roles):
    boxes = [component_box(design, sizes, name) for name in roles.values()]
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    return ((left + right) / 2 / design.units, (bottom + top) / 2 / design.units)


# pairs of clusters by Euclidean distance between centres, nearest first
def cluster_pairs(centers):
    numbers = sorted(centers, key=int)
    pairs = []
    for index, first in enumerate(numbers):
        for second in numbers[index + 1:]:
            (x1, y1), (x2, y2) = centers[first], centers[second]
            pairs.append((((x2 - x1) ** 2 + (y2 - y1) ** 2) ** 0.5, first, second))
    return sorted(pairs)


def read_clusters(design, report):
    clusters = defaultdict(dict)
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in ROLES:
            report.check(False, f"{name} is not named spare_NN_ROLE with a known role")
            continue
        clusters[match.group(1)][match.group(2)] = name
    return dict(sorted(clusters.items(), key=lambda item: int(item[0])))


def check_cluster(netlist, number, roles, clock_nets, enable_nets, report):
    design = netlist.design

    # roles, masters and placement status
    for role, (master, _, _, _) in ROLES.items():
        if role not in roles:
            report.check(False, f"cluster {number} has no {role}")
            continue
        name = roles[role]
        component = design.components[name]
        report.check(component[0] == master, f"{name} is {component[0]}, expected {master}")
        report.check(component[1] == "FIXED", f"{name} is {component[1]}, not FIXED")

    # tie nets: the tie output and this cluster's tied inputs, and nothing else
    for tie, (output, level) in TIES.items():
        net_name = f"spare_{number}_{level}"
        expected = {(roles[role], pin) for role, (_, _, low, high) in ROLES.items() if role in roles
                    for pin in (low if level == "low" else high)}
        if tie in roles:
            expected.add((roles[tie], output))
            actual = netlist.pin_net.get((roles[tie], output))
            report.check(actual == net_name, f"{roles[tie]} {output} drives {actual or 'no net'}, expected {net_name}")
        if net_name not in design.nets:
            report.check(False, f"no net {net_name}")
            continue
        connections = set(design.nets[net_name])
        for instance, pin in sorted(expected - connections):
            actual = netlist.pin_net.get((instance, pin))
            report.check(False, f"{instance} {pin} is on {actual or 'no net'}, expected {net_name}")
        for instance, pin in sorted(connections - expected):
            report.check(False, f"{net_name} also reaches {instance} {pin}")

    # gate outputs open
    for role in GATES:
        if role not in roles:
            continue
        name = roles[role]
        net = netlist.pin_net.get((name, "Y"))
        others = netlist.others(net, name, "Y") if net else []
        report.check(not others, f"{name} Y is not open: {net} reaches {' '.join(f'{i} {p}' for i, p in others[:3])}")

    # flops: clock, scan enable and chain links
    for role in ("flop0", "flop1"):
        if role not in roles:
            continue
        name = roles[role]
        clock = netlist.pin_net.get((name, "CLK"))
        report.check(clock in clock_nets, f"{name} CLK is on {clock or 'no net'}, not on a free-running clk_core net")
        enable = netlist.pin_net.get((name, "SE"))
        report.check(enable in enable_nets, f"{name} SE is on {enable or 'no net'}, not on the scan_en tree")
        output = netlist.pin_net.get((name, "QN"))
        loads, others = netlist.scan_loads(output) if output else ([], [])
        report.check(loads, f"{name} QN drives no scan input")
        report.check(not others, f"{name} QN also drives {' '.join(f'{i} {p}' for i, p in others[:3])}")
        scan_input = netlist.pin_net.get((name, "SI"))
        source = netlist.scan_source(scan_input) if scan_input else None
        report.check(source is not None and source[0] != name,
                     f"{name} SI is on {scan_input or 'no net'}, not behind a scan flop or scan-in port")


def standard_cells(design, sizes, level, report):
    cells = [name for name, component in design.components.items()
             if sizes.get(component[0], (0, 0, ""))[2] == "CORE" and not PHYSICAL_CELLS.match(component[0])]
    if level != "oic_top":
        return cells, cells

    # the top's cells between the two rows of lane tiles
    tiles = [component_box(design, sizes, name) for name, component in design.components.items()
             if re.fullmatch(r"u_lane\d+", name)]
    bottoms = sorted({box[1] for box in tiles})
    if len(bottoms) != 2:
        report.check(False, f"lane tiles in {len(bottoms)} rows, expected 2")
        return cells, []
    lower = max(box[3] for box in tiles if box[1] == bottoms[0])
    upper = min(box[1] for box in tiles if box[1] == bottoms[1])
    spine = []
    for name in cells:
        box = component_box(design, sizes, name)
        if lower < (box[1] + box[3]) / 2 < upper:
            spine.append(name)
    report.note(f"spine from y {lower / design.units:.2f} to {upper / design.units:.2f} um, "
                f"{len(spine)} of {len(cells)} standard cells in it")
    return cells, spine


def write_table(path, level, source, counts, places):
    lines = [f".. generated by scripts/check_spares.py from {source} of {level}; edits are lost", ""]
    lines += [f".. table:: Spare cells of {level} by function", ""]
    width = max(len(function) for function in counts)
    rule = f"   {'=' * max(width, 8)}  {'=' * 5}"
    lines += [rule, f"   {'Function':{max(width, 8)}}  Cells", rule]
    lines += [f"   {function:{max(width, 8)}}  {count:>5}" for function, count in counts.items()]
    lines += [rule, ""]
    lines += [f".. table:: Spare clusters of {level}, lower left corner", ""]
    rule = "   =======  ========  ========  ====="
    lines += [rule, "   Cluster  x (um)    y (um)    Cells", rule]
    lines += [f"   {number:7}  {x:8.3f}  {y:8.3f}  {cells:>5}" for number, x, y, cells in places]
    lines += [rule, ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a placed or routed level.")
    parser.add_argument("--level", choices=["oic_tile", "oic_top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with cell and macro views")
    parser.add_argument("--lef-dir", action="append", default=[], help="folders whose LEF files are read")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a standard cell to the nearest spare of each function")
    parser.add_argument("--min-separation", type=float,
                        help="smallest distance in um allowed between the centres of two clusters (Euclidean)")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table", help="reStructuredText table of the clusters")
    args = parser.parse_args()
    prefix = f"spares: {args.level}:"

    # inputs that cannot be read, or are cut short, fail the check
    lefs = list(args.lef)
    for folder in args.lef_dir:
        lefs += sorted(str(path) for path in Path(folder).glob("*.lef"))
    try:
        if not lefs:
            raise ValueError("no LEF files given")
        sizes = read_lef_sizes(lefs)
        directions = read_lef_pins(lefs)
        counts, ports, ended = read_def_summary(args.def_file)
        design = read_def(args.def_file)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"{prefix} FAIL cannot read the inputs: {error}")
        return 1
    problems = [] if ended else ["no END DESIGN"]
    for section, found in (("COMPONENTS", len(design.components)), ("NETS", len(design.nets))):
        if section not in counts:
            problems.append(f"no {section} section")
        elif counts[section] != found:
            problems.append(f"{found} of {counts[section]} {section} read")
    unknown = sorted({component[0] for component in design.components.values()
                      if component[0] not in sizes or component[0] not in directions})
    if unknown:
        problems.append(f"masters missing from the LEF files: {' '.join(unknown[:5])}")
    if problems:
        for problem in problems:
            print(f"{prefix} FAIL {args.def_file}: {problem}")
        return 1

    report = Report()
    netlist = Netlist(design, directions, ports)
    clusters = read_clusters(design, report)
    report.check(clusters, "no spare cells")
    clock_nets = netlist.tree(args.clock)
    enable_nets = netlist.tree(args.scan_enable)
    report.check(clock_nets, f"no net behind port {args.clock}")
    report.check(enable_nets, f"no net behind port {args.scan_enable}")

    # instances by cluster and role
    listing = []
    cluster_lines = []
    places = []
    functions = Counter()
    for number, roles in clusters.items():
        check_cluster(netlist, number, roles, clock_nets, enable_nets, report)
        for role in sorted(roles, key=list(ROLES).index):
            name = roles[role]
            master, status, x, y, _ = design.components[name]
            functions[ROLES[role][1]] += 1
            listing.append(f"{prefix} {name} {role} of cluster {number}, {master} {status} at "
                           f"{x / design.units:.3f} {y / design.units:.3f} um")
        x = min(design.components[name][2] for name in roles.values()) / design.units
        y = min(design.components[name][3] for name in roles.values()) / design.units
        places.append((number, x, y, len(roles)))
        ties = " ".join(roles.get(tie, "none") for tie in TIES)
        cluster_lines.append(f"{prefix} cluster {number} at {x:.3f} {y:.3f} um: {len(roles)} cells, ties {ties}")

    # distance between clusters, centre to centre
    centers = {number: cluster_center(design, sizes, roles) for number, roles in clusters.items()}
    pairs = cluster_pairs(centers)
    if pairs:
        distance, first, second = pairs[0]
        report.note(f"smallest distance between clusters {distance:.2f} um, centre to centre, "
                    f"clusters {first} and {second}")
    else:
        report.note(f"{len(clusters)} clusters, no distance between clusters")
    if args.min_separation is not None:
        for distance, first, second in pairs:
            if distance >= args.min_separation:
                break
            report.check(False, f"clusters {first} and {second} stand {distance:.2f} um apart centre to centre, "
                                f"under {args.min_separation:g} um")

    # counts at the level
    cells, measured = standard_cells(design, sizes, args.level, report)
    spare_count = sum(1 for name in cells if name.startswith("spare_"))
    share = 100.0 * spare_count / len(cells) if cells else 0.0
    report.note(f"{len(clusters)} clusters, {spare_count} spare cells of {len(cells)} standard cells ({share:.2f}%)")
    report.note("by function: " + ", ".join(f"{function} {functions[function]}" for function in FUNCTIONS + ["tie"]))

    # distance from every standard cell to the nearest spare of each function
    measured = [name for name in measured if not name.startswith("spare_")]
    report.check(measured, "no standard cells to measure from")
    centers = [(name, center(design, sizes, name)) for name in measured]
    for function in FUNCTIONS:
        points = sorted(center(design, sizes, name) for roles in clusters.values()
                        for role, name in roles.items() if ROLES[role][1] == function)
        if not points:
            report.check(False, f"no spare {function}")
            continue
        xs = [point[0] for point in points]
        worst = (0.0, None, None)
        worst_euclidean = 0.0
        beyond = 0
        for name, (x, y) in centers:
            manhattan, euclidean = nearest(points, xs, x, y)
            worst_euclidean = max(worst_euclidean, euclidean)
            beyond += manhattan > args.max_distance
            if manhattan > worst[0]:
                worst = (manhattan, name, (x, y))
        where = f" at {worst[2][0]:.2f} {worst[2][1]:.2f} um ({worst[1]})" if worst[1] else ""
        report.note(f"distance to {function:5} {worst[0]:6.2f} um Manhattan, {worst_euclidean:6.2f} um Euclidean, "
                    f"farthest cell{where}")
        report.check(worst[0] <= args.max_distance,
                     f"a standard cell is {worst[0]:.2f} um from the nearest spare {function}, "
                     f"above {args.max_distance:g} um{where}, {beyond} of {len(centers)} cells beyond it")

    for line in listing + cluster_lines:
        print(line)
    for note in report.notes:
        print(f"{prefix} {note}")
    for failure in report.failures:
        print(f"{prefix} FAIL {failure}")
    print(f"{prefix} {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failed)")

    if args.table:
        write_table(args.table, args.level, Path(args.def_file).name,
                    {function: functions[function] for function in FUNCTIONS + ["tie"]}, places)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
