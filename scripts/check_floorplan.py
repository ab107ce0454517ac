#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# targets from the block implementation specification (Physical) and the
# architecture plan (Floorplan); the utilization tolerances are stated here
TARGETS = {
    "oic_tile": {
        "utilization_pct": 60.0,
        "utilization_setting": "TILE_UTILIZATION",
        "utilization_low": 0.0,
        "utilization_high": 12.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "bit_slice_um": 2.0,
    },
    "oic_top": {
        "utilization_pct": 52.0,
        "utilization_setting": "TOP_UTILIZATION",
        "utilization_low": 5.0,
        "utilization_high": 5.0,
        "top_layer": "M7",
        "supply_layer": "M9",
        "aspect_ratio": 2.2,
        "aspect_tolerance": 0.15,
        "channel_max_um": 10.0,
        "margin_um": 8.0,
        "margin_tolerance_um": 1.0,
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientation names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")

# ports of the top by edge, as the interface places them
TOP_EDGES = {
    "south": ["smp_valid", "smp_code", "thru_in_valid", "thru_in_data", "clk_core", "rst_core_n"],
    "north": ["dac_valid", "dac_code", "dac_corr", "thru_out_valid", "thru_out_data"],
    "west": ["obs_valid", "obs_data", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack",
             "reg_rdata", "clk_reg", "rst_reg_n"],
    "east": ["scan_en", "scan_in", "scan_out"],
}


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}


def read_def(path):
    design = Design()
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    design.die = tuple(int(value) for value in match.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((site, int(x), int(y), int(count_x), int(step_x)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                design.components[name] = (master, status, int(x), int(y), orient)
            else:
                design.components[name] = (master, "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in re.split(r"\n\s*-\s+", section.group(1)):
            name = entry.split()[0] if entry.split() else None
            if not name:
                continue
            use = re.search(r"\+ USE (\S+)", entry)
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            design.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
            }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design.blockages.append(tuple(int(value) for value in match.groups()))

    # A routed DEF follows each net's connections with its wires, whose points are left out.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.split(r"\n\s*-\s+", section.group(1)):
            words = entry.split()
            if not words:
                continue
            connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)[0]
            design.nets[words[0]] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), "SITE")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_config(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def component_box(design, sizes, name):
    master, _, x, y, orient = design.components[name]
    width, height, _ = sizes[master]
    if ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + round(width * design.units), y + round(height * design.units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_of(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else 0


def pin_edge(design, pin):
    x, y = design.pins[pin]["location"]
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def core_box(design, sizes):
    boxes = [(x, y, x + count_x * step_x, y + round(sizes[site][1] * design.units))
             for site, x, y, count_x, step_x in design.rows]
    boxes += [component_box(design, sizes, name) for name, component in design.components.items()
              if sizes.get(component[0], (0, 0, ""))[2] == "BLOCK"]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_common(design, sizes, settings, targets, report):
    units = design.units

    # every instance placed, every master known
    unknown = sorted({component[0] for component in design.components.values() if component[0] not in sizes})
    report.check(not unknown, f"masters without a LEF size: {' '.join(unknown[:5])}")
    unplaced = [name for name, component in design.components.items() if component[1] == "UNPLACED"]
    report.check(not unplaced, f"{len(unplaced)} instances unplaced, such as {' '.join(unplaced[:3])}")

    # utilization of the core by cells, taps and macros
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in design.components.values()
               if component[0] in sizes and not re.match(r"^(FILLER|DECAP)", component[0]))
    utilization = 100.0 * used / core_area
    target = targets["utilization_pct"]
    setting_name = targets["utilization_setting"]
    report.check(float(settings.get(setting_name, "nan")) == target,
                 f"{setting_name} is {settings.get(setting_name)}, the specification's is {target}%")
    report.check(target - targets["utilization_low"] <= utilization <= target + targets["utilization_high"],
                 f"utilization {utilization:.1f}% outside {target - targets['utilization_low']:.0f} to "
                 f"{target + targets['utilization_high']:.0f}%")
    report.note(f"utilization {utilization:.1f}% of a {(core[2] - core[0]) / units:.2f} x "
                f"{(core[3] - core[1]) / units:.2f} um core")

    # rows too short for a tap are cut, so no cell can stand beyond a tap's reach
    row_widths = [(count_x * step_x) / units for _, _, _, count_x, step_x in design.rows]
    short = [width for width in row_widths if width < 14.0]
    report.check(not short, f"{len(short)} rows shorter than 14 um, which get no taps")

    # routing layers of the flow and of the pins
    top_layer = targets["top_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the specification's is {top_layer}")
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(pin["layers"] and set(pin["layers"]) == {targets["supply_layer"]},
                         f"supply pin {name} on {' '.join(sorted(set(pin['layers'])))}, expected {targets['supply_layer']}")
        else:
            bad = [layer for layer in pin["layers"] if LAYERS.index(layer) > LAYERS.index(top_layer)]
            report.check(not bad, f"pin {name} on {' '.join(bad)}, above {top_layer}")
            report.check(pin["location"] is not None, f"pin {name} is not placed")

    # scan: every register is a scan flop; chains once the flow stitches them
    plain = [name for name, component in design.components.items() if PLAIN_FLOP.match(component[0])]
    report.check(not plain, f"{len(plain)} registers are not scan flops, such as {' '.join(plain[:3])}")
    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component[0])}
    if "scan_stitch" in settings.get("POST_GLOBAL_PLACE_TCL", ""):
        check_chains(design, scan_flops, report)
    else:
        report.note(f"{len(scan_flops)} scan flops; chains are not stitched in this flow")


def check_chains(design, scan_flops, report):
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net

    # the next scan input or scan output port behind a net, through buffers and inverters
    def follow(net):
        frontier = [net]
        for _ in range(64):
            found = []
            nets = []
            for current in frontier:
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN" and port_of(pin) == "scan_out":
                        found.append(("PIN", pin))
                    elif pin == "SI" and instance in scan_flops:
                        found.append((instance, pin))
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", design.components.get(instance, ("",))[0]):
                        output = pin_net.get((instance, "Y"))
                        if output:
                            nets.append(output)
            if found:
                return found
            frontier = nets
        return []

    on_chain = set()
    lengths = []
    for port in sorted((pin for pin in design.pins if port_of(pin) == "scan_in"), key=bit_of):
        net = pin_net.get(("PIN", port))
        steps = follow(net) if net else []
        if not steps:
            continue
        length = 0
        while steps:
            report.check(len(steps) == 1, f"chain from {port} forks at {steps[0][0]}")
            instance, pin = steps[0]
            if instance == "PIN":
                report.check(bit_of(pin) == bit_of(port), f"chain from {port} ends at {pin}")
                break
            report.check(instance not in on_chain, f"{instance} is on two chains")
            on_chain.add(instance)
            length += 1
            output = pin_net.get((instance, "QN"))
            steps = follow(output) if output else []
            report.check(steps, f"chain from {port} stops at {instance}")
        lengths.append(length)
        report.check(length <= 600, f"chain from {port} has {length} flops, more than 600")
    missing = scan_flops - on_chain
    report.check(not missing, f"{len(missing)} scan flops on no chain, such as {' '.join(sorted(missing)[:3])}")
    report.note(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def check_tile(design, sizes, settings, bit_slices, report):
    targets = TARGETS["oic_tile"]
    units = design.units
    x0, y0, x1, y1 = design.die

    # chain ports in the north half of the west and east edges, in bit order, facing each other
    for port, edge in (("chain_in_ps", "west"), ("chain_out_ps", "east")):
        pins = sorted((pin for pin in design.pins if port_of(pin) == port), key=bit_of)
        report.check(pins, f"no {port} pins")
        for pin in pins:
            report.check(pin_edge(design, pin) == edge, f"{pin} not on the {edge} edge")
            report.check(design.pins[pin]["location"][1] >= (y0 + y1) / 2, f"{pin} not in the north half")
        heights = [design.pins[pin]["location"][1] for pin in pins]
        report.check(heights == sorted(heights, reverse=True), f"{port} pins not in bit order")
    for pin in design.pins:
        if port_of(pin).startswith("chain_in_ps"):
            partner = pin.replace("chain_in_ps", "chain_out_ps")
            if partner in design.pins:
                report.check(design.pins[pin]["location"][1] == design.pins[partner]["location"][1],
                             f"{pin} and {partner} at different heights")

    # every other signal port faces the spine
    for pin, value in design.pins.items():
        if value["use"] in ("POWER", "GROUND") or port_of(pin) in ("chain_in_ps", "chain_out_ps"):
            continue
        report.check(pin_edge(design, pin) == "north", f"{pin} not on the north edge")

    # bit-slice registers within reach of their scripted sites
    worst = 0.0
    for line in Path(bit_slices).read_text().splitlines():
        name, x, y = line.split()
        if name not in design.components:
            report.check(False, f"bit-slice register {name} is missing")
            continue
        _, _, px, py, _ = design.components[name]
        distance = ((px / units - float(x)) ** 2 + (py / units - float(y)) ** 2) ** 0.5
        worst = max(worst, distance)
        report.check(distance <= targets["bit_slice_um"],
                     f"bit-slice register {name} is {distance:.2f} um from its site")
    report.note(f"bit-slice registers at most {worst:.2f} um from their sites")


def check_top(design, sizes, settings, report):
    targets = TARGETS["oic_top"]
    units = design.units
    x0, y0, x1, y1 = design.die

    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - targets["aspect_ratio"]) <= targets["aspect_tolerance"],
                 f"outline {aspect:.2f}:1, expected about {targets['aspect_ratio']}:1")
    report.note(f"die {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, {aspect:.2f}:1")

    # tiles: lanes 0 to 3 in R0 west to east in the lower row, lanes 4 to 7 above them in MX
    tiles = {}
    for name, component in design.components.items():
        match = re.fullmatch(r"u_lane(\d)", name)
        if match and component[0] == "oic_tile":
            tiles[int(match.group(1))] = component_box(design, sizes, name)
            orient = ORIENT.get(component[4], component[4])
            expected = "R0" if int(match.group(1)) < 4 else "MX"
            report.check(orient == expected, f"{name} in {orient}, expected {expected}")
    report.check(sorted(tiles) == list(range(8)), f"lane tiles found: {sorted(tiles)}")
    if sorted(tiles) != list(range(8)):
        return
    for column in range(4):
        lower, upper = tiles[column], tiles[column + 4]
        report.check(lower[0] == upper[0], f"u_lane{column} and u_lane{column + 4} not in one column")
        report.check(upper[1] > lower[3], f"u_lane{column + 4} not above u_lane{column}")
    channels = []
    for lane in (0, 1, 2, 4, 5, 6):
        left, right = tiles[lane], tiles[lane + 1]
        report.check(left[1] == right[1], f"u_lane{lane} and u_lane{lane + 1} not in one row")
        channel = (right[0] - left[2]) / units
        channels.append(channel)
        report.check(0 < channel <= targets["channel_max_um"],
                     f"channel between u_lane{lane} and u_lane{lane + 1} is {channel:.2f} um")
    for lane, margin in ((0, (tiles[0][0] - x0) / units), (3, (x1 - tiles[3][2]) / units)):
        report.check(abs(margin - targets["margin_um"]) <= targets["margin_tolerance_um"],
                     f"margin beside u_lane{lane} is {margin:.2f} um, expected about {targets['margin_um']}")
    report.note(f"channels {min(channels):.2f} to {max(channels):.2f} um")

    # memories: lane copies in their tiles' columns, nearer their own row; capture buffers and
    # master copy at the west end
    spine = (tiles[0][3], tiles[4][1])
    spine_middle = (spine[0] + spine[1]) / 2
    for lane in range(8):
        name = next((n for n in design.components if re.fullmatch(rf"u_coef_lane{lane}[./]u_macro", n)), None)
        report.check(name is not None, f"lane copy of lane {lane} not found")
        if name is None:
            continue
        box = component_box(design, sizes, name)
        column = tiles[lane % 4]
        report.check(column[0] <= box[0] and box[2] <= column[2], f"{name} outside column {lane % 4}")
        report.check(spine[0] <= box[1] and box[3] <= spine[1], f"{name} outside the spine")
        near_lower = (box[1] + box[3]) / 2 < spine_middle
        report.check(near_lower == (lane < 4), f"{name} not next to its own tile row")
    column_start = tiles[0][0]
    lane_copies = [component_box(design, sizes, n) for n in design.components if re.fullmatch(r"u_coef_lane\d[./]u_macro", n)]
    for prefix in ("u_capture_code", "u_capture_obs", "u_coef_master"):
        name = next((n for n in design.components if re.fullmatch(rf"{prefix}[./]u_macro", n)), None)
        report.check(name is not None, f"{prefix}/u_macro not found")
        if name is None:
            continue
        box = component_box(design, sizes, name)
        report.check(spine[0] <= box[1] and box[3] <= spine[1], f"{name} outside the spine")
        report.check(all(box[2] <= copy[0] for copy in lane_copies), f"{name} not at the west end of the spine")

    # keep-outs: no cell in a channel or margin beside the tiles, and blockages over them
    rows = [(tiles[0][1], tiles[0][3]), (tiles[4][1], tiles[4][3])]
    gaps = [(x0, tiles[0][0])] + [(tiles[lane][2], tiles[lane + 1][0]) for lane in range(3)] + [(tiles[3][2], x1)]
    keep_outs = [(gap[0], row[0], gap[1], row[1]) for gap in gaps for row in rows]
    intruders = []
    for name, component in design.components.items():
        if sizes.get(component[0], (0, 0, "BLOCK"))[2] == "BLOCK":
            continue
        box = component_box(design, sizes, name)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    report.check(not intruders, f"{len(intruders)} cells in channels or margins, such as {' '.join(intruders[:3])}")
    for keep_out in keep_outs:
        if keep_out[2] - keep_out[0] > 0 and keep_out[1] < keep_out[3]:
            inner = (max(keep_out[0], x0 + 1), keep_out[1] + 1, keep_out[2] - 1, keep_out[3] - 1)
            report.check(any(overlaps(inner, blockage) for blockage in design.blockages),
                         f"no placement blockage over the gap at x {keep_out[0] / units:.2f} um")

    # ports by edge; DAC pins follow their lanes' columns
    for edge, ports in TOP_EDGES.items():
        for pin in design.pins:
            if port_of(pin) in ports:
                report.check(pin_edge(design, pin) == edge, f"{pin} not on the {edge} edge")
    centre = (x0 + x1) / 2
    for port in ("clk_core", "rst_core_n"):
        if port in design.pins:
            report.check(abs(design.pins[port]["location"][0] - centre) <= 10 * units, f"{port} not at the south centre")
    for port, width in (("dac_code", 16), ("dac_corr", 8)):
        for pin in design.pins:
            if port_of(pin) == port:
                column = tiles[(bit_of(pin) // width) % 4]
                x = design.pins[pin]["location"][0]
                report.check(column[0] <= x <= column[2], f"{pin} not over its lane's column")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True, help="flow config.mk, and files it includes")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with cell and macro sizes")
    parser.add_argument("--lef-dir", action="append", default=[], help="folders whose LEF files are read")
    parser.add_argument("--bit-slices", help="the tile's scripted bit-slice sites")
    args = parser.parse_args()

    lefs = list(args.lef)
    for folder in args.lef_dir:
        lefs += sorted(str(path) for path in Path(folder).glob("*.lef"))
    sizes = read_lef_sizes(lefs)
    configs = list(args.config)
    for config in args.config:
        for include in re.findall(r"^include \$\(PROJECT_DIR\)/(\S+)", Path(config).read_text(), re.M):
            configs.append(str(Path(config).resolve().parents[2] / include))
    settings = read_config(configs)
    design = read_def(args.def_file)

    report = Report()
    check_common(design, sizes, settings, TARGETS[args.level], report)
    if args.level == "oic_tile":
        if not args.bit_slices:
            parser.error("the tile needs --bit-slices")
        check_tile(design, sizes, settings, args.bit_slices, report)
    else:
        check_top(design, sizes, settings, report)

    for note in report.notes:
        print(f"{args.level}: {note}")
    for failure in report.failures:
        print(f"{args.level}: FAIL {failure}")
    print(f"{args.level}: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
