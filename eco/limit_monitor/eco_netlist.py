#!/usr/bin/env python3
"""Turn the synthesized netlist of an ECO's cells into Tcl lists for the ECO script."""
import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"


def name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text)


def statements(text, top):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        sys.exit(f"eco_netlist: no module {top}")
    body = match.group(1)
    header, _, body = body.partition(";")
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def parse(text, top):
    ports = []
    cells = []
    aliases = []
    for statement in statements(text, top):
        declaration = re.fullmatch(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, flags=re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for signal in names.split(","):
                signal = name(signal)
                if high is None:
                    ports.append((signal, kind))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports.append((f"{signal}[{bit}]", kind))
            continue
        assignment = re.fullmatch(rf"assign\s+({NET})\s*=\s*({NET})", statement, flags=re.S)
        if assignment:
            aliases.append((name(assignment.group(1)), name(assignment.group(2))))
            continue
        instance = re.fullmatch(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", statement, flags=re.S)
        if not instance:
            sys.exit(f"eco_netlist: cannot read '{statement[:80]}'")
        master, cell, connections = instance.groups()
        pins = []
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = pin.group(2)
            if not net:
                continue
            if not re.fullmatch(NET, net):
                sys.exit(f"eco_netlist: pin {pin.group(1)} of {name(cell)} joins '{net}', not a net")
            pins.append((pin.group(1), name(net)))
        cells.append((name(cell), master, pins))
    if not cells:
        sys.exit("eco_netlist: the netlist has no cells")
    return ports, cells, aliases


# Registers take the names that the whole design's synthesis gives them, so that the layout's
# registers match the netlist that it is proved against.
def register_names(netlist):
    names = {}
    for match in re.finditer(r"^\s*\w+\s+\\(\S+\$\S*)\s", netlist.read_text(), flags=re.M):
        full = match.group(1)
        names[full.split("$")[0]] = full
    return names


def renamed(cells, names):
    result = []
    for cell, master, pins in cells:
        if "$" in cell:
            base = cell.split("$")[0]
            if base not in names:
                sys.exit(f"eco_netlist: register {base} is not in the design's netlist")
            cell = names[base]
        result.append((cell, master, pins))
    return result


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", type=Path, required=True, help="the whole design's synthesized netlist")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    ports, cells, aliases = parse(args.netlist.read_text(), args.top)
    cells = renamed(cells, register_names(args.names))
    lines = [f"# cells of {args.top}, written by eco_netlist.py from {args.netlist.name}"]
    lines.append("set eco_ports [list " + " ".join("{" + tcl_list(port) + "}" for port in ports) + "]")
    lines.append("set eco_cells [list \\")
    for cell, master, pins in cells:
        flat = [item for pin in pins for item in pin]
        lines.append(f"  {{{{{cell}}} {master} {{{tcl_list(flat)}}}}} \\")
    lines.append("]")
    lines.append("set eco_aliases [list " + " ".join("{" + tcl_list(alias) + "}" for alias in aliases) + "]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco_netlist: {len(cells)} cells, {len(ports)} port bits, {len(aliases)} aliases")


if __name__ == "__main__":
    main()
