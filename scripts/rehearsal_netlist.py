#!/usr/bin/env python3
"""Make a rehearsal's change again on a synthesized netlist: add the used spare cells and move the
pins that the layout moved, with every net found by its origin rather than by the layout's name."""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^(\s*)\.([A-Za-z0-9_]+)\((.*)\)(,?)\s*$")


class Refused(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Netlist:
    def __init__(self, text, top):
        self.lines = text.splitlines()
        start = next((index for index, line in enumerate(self.lines) if re.match(rf"^module\s+{re.escape(top)}\b", line)), None)
        if start is None:
            raise Refused(f"no module {top}")
        self.end = next(index for index in range(start, len(self.lines)) if self.lines[index].strip() == "endmodule")
        self.instances = {}
        for index in range(start, self.end):
            header = HEADER.match(self.lines[index])
            if header and header[1] not in ("module", "input", "output", "wire"):
                self.instances[plain(header[2])] = index
        declared = re.findall(r"^\s*(?:wire|input|output)\s+(\[[^]]*\]\s*)?(\S+)\s*;", text, re.M)
        self.nets = {plain(name) for _, name in declared}
        self.vectors = {plain(name) for width, name in declared if width}

    def reference(self, net):
        """A net as a connection: a bit of a vector, or a scalar whose name may need escaping."""
        bit = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if bit and bit[1] in self.vectors:
            return f"{escaped(bit[1])}[{bit[2]}]"
        if net not in self.nets:
            raise Refused(f"the netlist has no net {net}")
        return escaped(net)

    def connection(self, instance, pin):
        """Line index and net of one pin of an instance."""
        if instance not in self.instances:
            raise Refused(f"the netlist has no instance {instance}")
        index = self.instances[instance] + 1
        while index < self.end and self.lines[index].strip() != ");":
            match = CONNECTION.match(self.lines[index])
            if not match:
                raise Refused(f"line {index + 1} of {instance} not read: {self.lines[index].strip()}")
            if match[2] == pin:
                return index, match[3].strip()
            index += 1
        raise Refused(f"{instance} has no pin {pin} in the netlist")

    def move(self, instance, pin, net):
        index, _ = self.connection(instance, pin)
        match = CONNECTION.match(self.lines[index])
        self.lines[index] = f"{match[1]}.{pin}({net}){match[4]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of the release")
    parser.add_argument("changes", help="the rehearsal's change by origin, as the layout step wrote it")
    parser.add_argument("--anchors", help="the anchor finder's nets of this netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    anchors = {}
    if args.anchors:
        for line in Path(args.anchors).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, net, *_ = line.split()
                anchors[key] = net

    try:
        netlist = Netlist(Path(args.netlist).read_text(), args.top)
        cells, pins, moves = {}, [], []
        for number, line in enumerate(Path(args.changes).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "cell" and len(words) == 3:
                cells[words[1]] = words[2]
            elif words[0] == "pin" and len(words) >= 5:
                pins.append(words[1:])
            elif words[0] == "move" and len(words) >= 5:
                moves.append(words[1:])
            else:
                raise Refused(f"{args.changes}:{number} not read: {line}")
        for name in cells:
            if plain(name) in netlist.instances:
                raise Refused(f"the netlist has an instance {name} already")

        new_nets = {entry[3] for entry in pins + moves if entry[2] == "new"}

        def source(origin):
            kind, *rest = origin
            if kind == "new" and len(rest) == 1:
                return escaped(rest[0])
            if kind == "tie" and rest in (["low"], ["high"]):
                return "1'b0" if rest[0] == "low" else "1'b1"
            if kind == "port" and len(rest) == 1:
                if rest[0] not in netlist.nets:
                    raise Refused(f"the netlist has no port {rest[0]}")
                return rest[0]
            if kind == "anchor" and len(rest) == 1:
                if rest[0] not in anchors:
                    raise Refused(f"no anchor {rest[0]} was found in this netlist")
                return netlist.reference(anchors[rest[0]])
            if kind == "pin" and len(rest) == 2:
                instance, pin = plain(rest[0]), rest[1]
                if instance in cells or rest[0] in cells:
                    spare = [entry for entry in pins if plain(entry[0]) == instance and entry[1] == pin]
                    if not spare or spare[0][2] != "new":
                        raise Refused(f"{rest[0]}/{pin} is a spare pin without a net of its own")
                    return escaped(spare[0][3])
                return netlist.connection(instance, pin)[1]
            raise Refused(f"no net of origin {' '.join(origin)} in this netlist")

        added = [f"  wire {escaped(net)};" for net in sorted(new_nets) if net not in netlist.nets]
        for name, master in cells.items():
            connections = [f"    .{pin}({source(origin)})" for spare, pin, *origin in pins if spare == name]
            added += [f"  {master} {escaped(plain(name))} (", ",\n".join(connections), "  );"]
        for instance, pin, *origin in moves:
            netlist.move(plain(instance), pin, source(origin))
    except Refused as error:
        sys.exit(f"rehearsal_netlist: {error}")

    lines = netlist.lines[:netlist.end] + added + netlist.lines[netlist.end:]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"rehearsal_netlist: {len(cells)} spare cells added, {len(moves)} pins moved, {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
