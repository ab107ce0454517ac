#!/usr/bin/env python3
"""Cells that the layout adds after synthesis, by class, with their area and share of the power."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["base/1_synth", "base/2_floorplan", "base/3_3_place_gp", "base/3_4_place_resized", "base/3_place",
          "base/4_cts", "base/5_1_grt", "base/6_final", "eco/6_final"]
HEADER = ["instance", "master", "area_um2", "kind", "role"]
KINDS = {"cell", "tie", "tap", "fill", "block"}
ROLES = {"-", "clock", "scan_en"}

# classes in the order of the table: key, title, stage shown
CLASSES = [
    ("synthesized", "synthesized logic", "1_synth"),
    ("spares", "spare cells", "2_floorplan"),
    ("ports", "port buffers", "3_3_place_gp"),
    ("scan_ports", "scan port buffers", "3_3_place_gp"),
    ("placement_buffers", "timing-driven placement buffers", "3_3_place_gp"),
    ("placement_repair", "repair_design at placement", "3_4_place_resized"),
    ("clock_tree", "clock tree", "4_cts"),
    ("tree_setup", "setup repair after the tree", "4_cts"),
    ("tree_hold", "hold repair after the tree", "4_cts"),
    ("route_repair", "repair_design at global route", "5_1_grt"),
    ("route_setup", "setup repair at global route", "5_1_grt"),
    ("route_hold", "hold repair at global route", "5_1_grt"),
    ("eco", "ECO", "eco"),
    ("scan_en", "scan_en tree", ""),
]

# the repair steps' instance names
PORT = r"(input|output)\d+"
SCAN_PORT = r"scan_(in|out)_\d+_buffer"
DESIGN_REPAIR = r"(load_slew|max_cap|max_length|wire|fanout)\d+"
SETUP_REPAIR = r"(rebuffer|remap|split|clone|gate_clone)\d+"
HOLD_REPAIR = r"hold\d+"
CLOCK_TREE = r"clk(buf|load|inv)_.*"
SPARE = r"spare_\d+_(nand2|nor2|inv0|inv1|buf|xor2|aoi21|oai21|flop0|flop1)"

# names new at each stage, by class; the first that matches wins
NAME_RULES = {
    "base/2_floorplan": [("spares", SPARE)],
    "base/3_3_place_gp": [("ports", PORT), ("scan_ports", SCAN_PORT), ("placement_buffers", DESIGN_REPAIR),
                          ("placement_buffers", SETUP_REPAIR)],
    "base/3_4_place_resized": [("ports", PORT), ("scan_ports", SCAN_PORT), ("placement_repair", DESIGN_REPAIR)],
    "base/4_cts": [("clock_tree", CLOCK_TREE), ("tree_hold", HOLD_REPAIR), ("tree_setup", SETUP_REPAIR)],
    "base/5_1_grt": [("route_repair", DESIGN_REPAIR), ("route_hold", HOLD_REPAIR), ("route_setup", SETUP_REPAIR)],
}


class Failure(Exception):
    pass


def read_dump(path):
    """{instance: (master, area, kind, role)} of one stage's dump."""
    if not path.is_file():
        raise Failure(f"{path}: the stage's dump is missing")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
                continue
            try:
                name, master, area, kind, role = fields
                area = float(area)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            if kind not in KINDS or role not in ROLES or not name or not master:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} is listed twice")
            rows[name] = (master, area, kind, role)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def standard(row):
    return row[2] in ("cell", "tie", "tap")


def classify(name, stage, row, scan_en=True):
    """Class of a cell that is new at a stage, or None."""
    master, area, kind, role = row
    if scan_en and kind == "cell" and role == "scan_en":
        return "scan_en"
    if kind in ("tie", "tap"):
        return "taps_ties"
    if stage == "base/1_synth":
        return "synthesized"
    if stage == "eco/6_final":
        return "eco"
    if role == "clock":
        return "clock_tree"
    for key, pattern in NAME_RULES.get(stage, []):
        if re.fullmatch(pattern, name):
            return key
    return None


def read_power(path):
    """{instance: (cell, watts)} of sign-off's per-instance power table."""
    if not path.is_file():
        raise Failure(f"{path}: the power table is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Failure(f"{path}:1: header has no instance, cell and total_w")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[total]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
    return power


def stage_report_counts(path):
    """[(stage, standard cells)] of the stage report's summary lines in a log."""
    if not path.is_file():
        raise Failure(f"{path}: the stage report's log is missing")
    counts = re.findall(r"^summary (\S+): standard cells (\d+),", path.read_text(errors="replace"), flags=re.M)
    if not counts:
        raise Failure(f"{path}: no summary line with standard cells")
    return [(stage, int(cells)) for stage, cells in counts]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dumps", required=True, type=Path,
                        help="folder with one dump of cell_classes.tcl for each stage, base/1_synth.tsv to eco/6_final.tsv")
    parser.add_argument("--power", type=Path, help="sign-off's per-instance power table of the final layout")
    parser.add_argument("--signoff-report", type=Path, help="sign-off's report.json, whose standard-cell power must match")
    parser.add_argument("--stage-report", type=Path, action="append", default=[],
                        help="log of the stage report, whose cell counts must match the dumps")
    parser.add_argument("--synthesis", type=Path, help="synthesis' cell_stats.json, whose count must match")
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    options = parser.parse_args()
    try:
        report(options)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL cell classes of {options.level}: {error}")
        sys.exit(1)


def report(options):
    dumps = [read_dump(options.dumps / f"{stage}.tsv") for stage in STAGES]
    final = dumps[-1]
    checks = []

    # the stage at which each cell of the final database first appears; a name that goes and
    # comes back counts from its return, since the cell was made anew
    classes = {}
    first = {}
    unplaced = []
    for name, row in final.items():
        if not standard(row):
            continue
        start = len(STAGES) - 1
        while start > 0 and name in dumps[start - 1]:
            start -= 1
        first[name] = start
        key = classify(name, STAGES[start], row)
        if key is None:
            unplaced.append(f"{name} ({row[0]}, new at {STAGES[start]})")
        classes[name] = key
    if unplaced:
        raise Failure(f"{len(unplaced)} cells fit no class: {', '.join(sorted(unplaced)[:10])}")

    # cells new in each stage's own database, by stage and name alone, as the flow's logs count them
    added = Counter()
    for index, stage in enumerate(STAGES):
        for name, row in dumps[index].items():
            if standard(row) and (index == 0 or name not in dumps[index - 1]):
                added[classify(name, stage, row, scan_en=False) or "other"] += 1
    synthesized = sum(1 for row in dumps[0].values() if standard(row))

    # power of each instance at the typical corner, from the final layout's own table
    power = {}
    level_power = None
    if options.power:
        table = read_power(options.power)
        for name, row in final.items():
            plain = name.replace("\\", "")
            if plain not in table:
                raise Failure(f"{options.power}: no power for {name}")
            if table[plain][0] != row[0]:
                raise Failure(f"{options.power}: {name} is {table[plain][0]}, the layout has {row[0]}")
            power[name] = table[plain][1]
        plain_names = {name.replace("\\", "") for name in final}
        stray = [name for name in table if name not in plain_names]
        if stray:
            raise Failure(f"{options.power}: {len(stray)} instances that the layout lacks, first {stray[0]}")
        level_power = sum(watts for name, watts in power.items() if final[name][2] != "block")
        fill = sum(watts for name, watts in power.items() if final[name][2] == "fill")
        if fill:
            raise Failure(f"{options.power}: fill and decap cells draw {fill * 1e3:.3f} mW")
        if options.signoff_report:
            figures = json.loads(options.signoff_report.read_text())["figures"]
            signed = (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3
            if abs(signed - level_power) > 1e-3 * signed + 1e-9:
                raise Failure(f"standard cells {level_power * 1e3:.3f} mW in the table, sign-off's power less its "
                              f"macros {signed * 1e3:.3f} mW")
            checks.append(f"sign-off's power less its macros, {signed * 1e3:.3f} mW, equals the table's standard cells")

    # counts of the stage report and of synthesis
    counted = {stage: sum(1 for row in dump.values() if row[2] == "cell") for stage, dump in zip(STAGES, dumps)}
    for log in options.stage_report:
        for stage, cells in stage_report_counts(log):
            key = f"base/{stage}"
            if key not in counted:
                raise Failure(f"{log}: no dump of stage {stage}")
            if counted[key] != cells:
                raise Failure(f"{log}: the stage report counts {cells} standard cells at {stage}, the dump {counted[key]}")
            checks.append(f"the stage report's {cells:,} standard cells at {stage} equal the dump's")
    if options.synthesis:
        cells = json.loads(options.synthesis.read_text())["cells"]
        if cells != synthesized:
            raise Failure(f"{options.synthesis}: synthesis counts {cells} cells, the synthesized database {synthesized}")
        checks.append(f"synthesis' {cells:,} cells equal the synthesized database's, ties included")

    # table rows
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for name, key in classes.items():
        row = totals[key]
        row[0] += 1
        row[1] += final[name][1]
        row[2] += power.get(name, 0.0)
    rows = []

    # the scan_en tree and the taps and ties are made over several stages
    def span(key, stage):
        starts = sorted({first[name] for name, found in classes.items() if found == key})
        if not starts:
            return stage
        names = [STAGES[index].split("/")[-1] if index < len(STAGES) - 1 else "eco" for index in (starts[0], starts[-1])]
        return names[0] if names[0] == names[1] else f"{names[0]} to {names[1]}"

    def add(title, stage, new, values):
        cells, area, watts = values
        share = 100.0 * watts / level_power if level_power else None
        rows.append((title, stage, new, cells, area, watts * 1e3 if options.power else None, share))

    for key, title, stage in CLASSES:
        add(title, span(key, stage) if key == "scan_en" else stage, added[key] if key != "scan_en" else None, totals[key])
    counted_total = [sum(totals[key][i] for key, _, _ in CLASSES) for i in range(3)]
    if counted_total[0] != counted["eco/6_final"]:
        raise Failure(f"the classes hold {counted_total[0]} cells, the final database {counted['eco/6_final']}")
    add("total counted by the stage report", "", None, counted_total)
    add("taps and ties", span("taps_ties", "2_floorplan"), added["taps_ties"], totals["taps_ties"])
    add("all standard cells", "", None, [counted_total[i] + totals["taps_ties"][i] for i in range(3)])
    rows.append(("synthesized netlist", "1_synth", synthesized, None, None, None, None))
    if added["other"]:
        checks.append(f"{added['other']} cells new at some stage fit no class and are gone from the final database")

    write_csv(options.csv, rows)
    write_rst(options.rst, options.level, rows, checks)
    for row in rows:
        print("  ".join(format_row(row)))
    for check in checks:
        print(f"PASS {check}")


def format_row(row):
    title, stage, new, cells, area, power_mw, share = row
    return [title, stage, "" if new is None else f"{new:,}", "" if cells is None else f"{cells:,}",
            "" if area is None else f"{area:,.1f}", "" if power_mw is None else f"{power_mw:.3f}",
            "" if share is None else f"{share:.1f}"]


COLUMNS = ["Class", "Stage", "New at the stage", "Final cells", "Area (um2)", "Power at TT (mW)", "Share (%)"]


def write_csv(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "stage", "new_at_stage", "final_cells", "area_um2", "power_mw", "share_pct"])
        for title, stage, new, cells, area, power_mw, share in rows:
            writer.writerow([title, stage, "" if new is None else new, "" if cells is None else cells,
                             "" if area is None else f"{area:.3f}", "" if power_mw is None else f"{power_mw:.4f}",
                             "" if share is None else f"{share:.2f}"])


def write_rst(path, level, rows, checks):
    lines = [f".. list-table:: Cells of {level} by class, final layout",
             "   :header-rows: 1", ""]
    for cells in [COLUMNS] + [format_row(row) for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     - \\-" for cell in cells[1:])
    lines.append("")
    lines.extend(f"- {check[0].upper()}{check[1:]}." for check in checks)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
