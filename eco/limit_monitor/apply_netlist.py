#!/usr/bin/env python3
"""Add the ECO's cells to the frozen synthesized netlist, as the ECO script adds them to the layout."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import parse, register_names, renamed  # noqa: E402

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
READ_REGISTER = "u_register_bridge.core_rdata"


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w$]", name) else name


def read_bit(base, index):
    return index if base.endswith("_low") else "[31]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", type=Path, help="the frozen top's synthesized netlist")
    parser.add_argument("glue", type=Path, help="the ECO's synthesized cells")
    parser.add_argument("--glue-top", required=True)
    parser.add_argument("--names", type=Path, required=True, help="the patched top's synthesized netlist")
    parser.add_argument("--registers", type=Path, required=True, help="the glue's inputs and their frozen registers")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.frozen.read_text()
    registers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).lstrip("\\")
        if "$" in name:
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
            registers[name.split("$")[0]] = (match, pins)
    outputs = dict(line.split() for line in args.registers.read_text().splitlines() if line.strip())

    def register(name):
        if name not in registers:
            sys.exit(f"apply_netlist: the frozen netlist has no register {name}")
        return registers[name]

    ports, cells, aliases = parse(args.glue.read_text(), args.glue_top)
    cells = renamed(cells, register_names(args.names))
    if aliases:
        sys.exit(f"apply_netlist: the glue joins ports without a cell: {aliases}")

    # frozen nets of the glue's ports, and the read data register's D pins that its outputs take
    port_nets = {}
    new_d = {}
    for bit, direction in sorted(ports, key=lambda port: port[1]):
        base, index = re.fullmatch(r"([^\[]+)(\[\d+\])?", bit).groups()
        index = index or ""
        if base == "clk_core":
            port_nets[bit] = "clk_core"
        elif base in outputs:
            port_nets[bit] = register(outputs[base] + index)[1]["QN"]
        elif base.startswith("released_rdata_"):
            port_nets[bit] = register(READ_REGISTER + read_bit(base, index))[1]["D"]
        elif base.startswith("read_data_"):
            net = "limit_monitor_" + bit.replace("[", "_").replace("]", "")
            port_nets[bit] = net
            new_d[READ_REGISTER + read_bit(base, index)] = net
        else:
            sys.exit(f"apply_netlist: no frozen net is known for the glue's port {bit}")

    # the read data register's D pins move to the glue's outputs
    edits = []
    for name, net in new_d.items():
        match, pins = register(name)
        body = re.sub(r"\.D\([^()]*\)", f".D({net})", match.group(0))
        edits.append((match.start(), match.end(), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    # new nets are declared after the frozen ones, ahead of every cell that uses them
    internal = sorted({net for _, _, pins in cells for _, net in pins if net not in port_nets})
    declarations = [f"  wire limit_monitor_eco{net};" for net in internal]
    declarations += [f"  wire {net};" for net in sorted(new_d.values())]
    last_wire = list(re.finditer(r"^  wire [^;]*;\n", text, flags=re.M))[-1]
    text = text[:last_wire.end()] + "\n".join(declarations) + "\n" + text[last_wire.end():]

    lines = []
    for cell, master, pins in cells:
        name = cell if "$" in cell else "limit_monitor_eco" + cell
        connections = []
        for pin, net in pins:
            net = port_nets.get(net, "limit_monitor_eco" + net)
            connections.append(f"    .{pin}({escaped(net)})")
        lines.append(f"  {master} {escaped(name)} (\n" + ",\n".join(connections) + "\n  );")
    end = text.rindex("endmodule")
    args.out.write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"apply_netlist: {len(cells)} cells added, {len(new_d)} read data bits joined")


if __name__ == "__main__":
    main()
