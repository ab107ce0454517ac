#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write the table that the shift testbench checks against."""

import argparse
import json
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign", "endmodule"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)


def constant_bits(token):
    size, value = re.match(r"(\d+)\s*'\s*[sS]?([bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)", token).groups()
    base, digits = value[0].lower(), value[1:].replace("_", "").strip().lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit in "z?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit == "x" else "zzz" if digit in "z?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [("'", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' and found '{token}' near token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(strip_comments(Path(path).read_text(errors="replace")))
        parser = Parser(tokens)
        while parser.peek() is not None:
            if parser.take() != "module":
                continue
            module = read_module(parser)
            modules[module.name] = module
    if not modules:
        raise NetlistError("no module in " + ", ".join(map(str, paths)))
    return modules


def read_module(parser):
    module = Module(parser.name())
    if parser.peek() == "#":
        raise NetlistError(f"module {module.name} has parameters; a gate netlist has none")
    parser.take("(")
    while parser.peek() != ")":
        token = parser.peek()
        if token in ("input", "output", "inout"):
            raise NetlistError(f"module {module.name}: ANSI port lists are not read")
        module.port_order.append(parser.name())
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")

    # declarations come first, so that a whole bus can be expanded when it is connected
    statements = []
    while parser.peek() != "endmodule":
        start = parser.position
        parser.skip_to(";")
        statements.append((start, parser.position))
    parser.take("endmodule")
    end = parser.position

    for start, stop in statements:
        parser.position = start
        keyword = parser.peek()
        if keyword in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            declare(parser, module, stop)
    for start, stop in statements:
        parser.position = start
        keyword = parser.peek()
        if keyword == "assign":
            parser.take("assign")
            while parser.position < stop - 1:
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                if len(left) != len(right):
                    raise NetlistError(f"module {module.name}: assignment of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                if parser.peek() == ",":
                    parser.take(",")
        elif keyword not in KEYWORDS:
            instantiate(parser, module)
    parser.position = end
    return module


def declare(parser, module, stop):
    keyword = parser.take()
    while parser.peek() in ("wire", "reg", "logic", "signed"):
        parser.take()
    span = parser.range() if parser.peek() == "[" else None
    while parser.position < stop - 1:
        name = parser.name()
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if span is not None or name not in module.ranges:
            module.ranges[name] = span
        if parser.peek() == ",":
            parser.take(",")
        elif parser.peek() == "=":
            raise NetlistError(f"module {module.name}: declaration with assignment of {name}")


def instantiate(parser, module):
    kind = parser.name()
    if parser.peek() == "#":
        parser.take("#")
        depth = 0
        while True:
            token = parser.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                break
    name = parser.name()
    parser.take("(")
    pins = {}
    while parser.peek() != ")":
        if parser.peek() != ".":
            raise NetlistError(f"instance {name} of {kind}: only named connections are read")
        parser.take(".")
        pin = parser.name()
        parser.take("(")
        pins[pin] = parser.expression(module) if parser.peek() != ")" else []
        parser.take(")")
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    module.instances.append((kind, name, pins))
    module.by_name[name] = (kind, pins)


def cell_outputs(model_paths):
    """{cell without its flavour suffix: output pins}, from the kit's cell models."""
    outputs = {}
    for path in model_paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
            base = FLAVOUR.sub("", match.group(1))
            declared = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?([\w\s,]+);", match.group(3))
            outputs[base] = {pin.strip() for group in declared for pin in group.split(",") if pin.strip()}
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


class Design:
    def __init__(self, modules, top, outputs):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = top
        self.outputs = outputs
        self.canonical = {}
        self.drivers = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            first, second = find(left), find(right)
            if first != second:
                # a port name or a constant stands for the joined net
                if second[0] == "'" or second[0] in module.directions:
                    first, second = second, first
                parent[second] = first
        self.canonical[module.name] = find

        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers.setdefault(find(bit), []).append(("port", bit))
        for kind, name, pins in module.instances:
            if kind in self.modules:
                child = self.modules[kind]
                for pin, bits in pins.items():
                    if child.directions.get(pin) == "output":
                        for bit, inner in zip(bits, child.bits(pin)):
                            drivers.setdefault(find(bit), []).append(("instance", name, kind, inner))
            else:
                for pin, bits in pins.items():
                    if pin in self.outputs.get(FLAVOUR.sub("", kind), ()):
                        for bit in bits:
                            drivers.setdefault(find(bit), []).append(("cell", name, kind, pin))
        self.drivers[module.name] = drivers

    def connection(self, module, instance_name, port_bit):
        """The parent's bit on a port bit of one of its instances."""
        kind, pins = module.by_name[instance_name]
        bits = pins.get(port_bit[0], [])
        child_bits = self.modules[kind].bits(port_bit[0])
        if port_bit in child_bits and len(bits) == len(child_bits):
            return bits[child_bits.index(port_bit)]
        return None

    def trace_back(self, port_bit, limit=1000000):
        """Follow a top output bit back through buffers, inverters and scan flops to a top input bit.

        Returns (start bit or None, flops from the scan input side, inversions, reason when broken)."""
        stack = []
        module = self.modules[self.top]
        bit = port_bit
        flops = []
        inversions = 0
        for _ in range(limit):
            if bit[0] == "'":
                return None, flops[::-1], inversions, f"tied to constant {bit[1]}"
            canonical = self.canonical[module.name](bit)
            if canonical[0] == "'":
                return None, flops[::-1], inversions, f"tied to constant {canonical[1]}"
            found = self.drivers[module.name].get(canonical, [])
            if len(found) != 1:
                where = "/".join(name for _, name in stack + [(None, module.name)])
                return None, flops[::-1], inversions, f"net {format_bit(canonical)} in {where} has {len(found)} drivers"
            driver = found[0]
            if driver[0] == "port":
                if not stack:
                    return driver[1], flops[::-1], inversions, None
                parent, instance_name = stack.pop()
                outer = self.connection(parent, instance_name, driver[1])
                if outer is None:
                    return None, flops[::-1], inversions, f"port {format_bit(driver[1])} of {instance_name} is open"
                module, bit = parent, outer
                continue
            if driver[0] == "instance":
                _, instance_name, kind, inner = driver
                stack.append((module, instance_name))
                module, bit = self.modules[kind], inner
                continue
            _, instance_name, kind, pin = driver
            base = FLAVOUR.sub("", kind)
            pins = module.by_name[instance_name][1]
            if SCAN_FLOP.match(base) and pin == "QN":
                flops.append("/".join([name for _, name in stack] + [instance_name]))
                inversions += 1
                source = pins.get("SI", [])
            elif BUFFER.match(base) or INVERTER.match(base):
                inversions += bool(INVERTER.match(base))
                source = pins.get("A", [])
            else:
                return None, flops[::-1], inversions, f"reaches {kind} {instance_name}, which is neither a scan flop, buffer nor inverter"
            if len(source) != 1:
                return None, flops[::-1], inversions, f"{kind} {instance_name} has its input open"
            bit = source[0]
        raise NetlistError(f"chain behind {format_bit(port_bit)} does not end")

    def pin_bit(self, path, pin):
        """The net on a pin of a cell given by its path, as (module, canonical bit), or None when open."""
        module = self.modules[self.top]
        *parents, name = path.split("/")
        for parent in parents:
            module = self.modules[module.by_name[parent][0]]
        bits = module.by_name[name][1].get(pin, [])
        if len(bits) != 1:
            return None
        return module.name, self.canonical[module.name](bits[0])

    def scan_flops(self):
        """Every scan flop of the flattened design, by path."""
        found = []

        def walk(module, prefix):
            for kind, name, pins in module.instances:
                if kind in self.modules:
                    walk(self.modules[kind], prefix + [name])
                elif SCAN_FLOP.match(FLAVOUR.sub("", kind)):
                    found.append("/".join(prefix + [name]))

        walk(self.modules[self.top], [])
        return found


def format_bit(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def check_new_flops(design, chains, pattern):
    """Faults of the flops that an ECO stitched into the chains. Each new flop must sit before a
    flop of the frozen design, with only other new flops between them, and share its clock net."""
    faults = []
    found = [flop for flop in design.scan_flops() if fnmatchcase(flop, pattern)]
    if not found:
        return [f"no scan flop matches {pattern}"]
    for chain in chains:
        flops = chain["flops"]
        new = [fnmatchcase(flop, pattern) for flop in flops]
        chain["new"] = sum(new)
        for index, flop in enumerate(flops):
            if not new[index]:
                continue
            host = next((later for later, is_new in zip(flops[index + 1:], new[index + 1:]) if not is_new), None)
            if host is None:
                faults.append(f"new flop {flop} is followed by no frozen flop on the chain to "
                              f"scan_out[{chain['scan_out']}]")
                continue
            clock, host_clock = design.pin_bit(flop, "CLK"), design.pin_bit(host, "CLK")
            if clock is None or clock != host_clock:
                faults.append(f"new flop {flop} is clocked from {format_clock(clock)}, the frozen flop {host} "
                              f"after it from {format_clock(host_clock)}")
    return faults


def format_clock(clock):
    return "no net" if clock is None else f"{format_bit(clock[1])} in {clock[0]}"


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_includes(folder, design, chains, scan_in, scan_out):
    """The chain table and the design's instance, included by the shift testbench."""
    top = design.modules[design.top]
    table = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SCAN_WIDTH = {len(top.bits(scan_in))};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int CHAIN_IN [CHAINS] = {sv_list(chain['scan_out'] if chain['scan_in'] is None else chain['scan_in'] for chain in chains)};",
        f"localparam int CHAIN_OUT [CHAINS] = {sv_list(chain['scan_out'] for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = {sv_list(chain['length'] for chain in chains)};",
        f"localparam bit INVERTS [CHAINS] = {sv_list(int(chain['inverts']) for chain in chains)};",
    ]
    Path(folder, "chains.svh").write_text("\n".join(table) + "\n")

    # Every clock input runs on the shift clock, an active-low input (a reset) is held high, and
    # every other input low; outputs other than the chains are left open.
    connections = []
    for port in top.port_order:
        direction = top.directions.get(port)
        if port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif port == "scan_en":
            value = "scan_en"
        elif direction != "input":
            value = ""
        elif port.startswith("clk"):
            value = "clock"
        elif port.endswith("_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"  .{port}({value})")
    instance = [f"{design.top} dut (", ",\n".join(connections), ");"]
    Path(folder, "design.svh").write_text("\n".join(instance) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists; the first module named --top is the design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models, for pin directions")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--new-flops", metavar="PATTERN",
                        help="names of the flops that an ECO stitched into the chains, as a glob on their paths")
    parser.add_argument("--report", help="chain table as JSON")
    parser.add_argument("--include-dir", help="where to write chains.svh and design.svh for the shift testbench")
    options = parser.parse_args()

    try:
        design = Design(read_netlists(options.netlists), options.top, cell_outputs(options.cells))
        top = design.modules[options.top]
        for port in (options.scan_in, options.scan_out):
            if port not in top.directions:
                raise NetlistError(f"{options.top} has no port {port}")
        chains = []
        faults = []
        for out_bit in top.bits(options.scan_out)[::-1]:
            start, flops, inversions, reason = design.trace_back(out_bit)
            chain = {"scan_out": out_bit[1], "scan_in": None if start is None else start[1],
                     "length": len(flops), "inverts": bool(inversions % 2), "flops": flops}
            if reason:
                faults.append(f"chain at {format_bit(out_bit)} is broken after {len(flops)} flops: {reason}")
            elif start[0] != options.scan_in:
                faults.append(f"chain at {format_bit(out_bit)} starts at input {format_bit(start)}, not at {options.scan_in}")
            elif start[1] != out_bit[1]:
                faults.append(f"chain at {format_bit(out_bit)} starts at {format_bit(start)}; each chain keeps one index")
            elif not flops:
                faults.append(f"chain at {format_bit(out_bit)} holds no flop")
            chains.append(chain)
        on_chains = [flop for chain in chains for flop in chain["flops"]]
        doubled = len(on_chains) - len(set(on_chains))
        if doubled:
            faults.append(f"{doubled} flops lie on two chains")
        left_out = sorted(set(design.scan_flops()) - set(on_chains))
        if left_out:
            faults.append(f"{len(left_out)} scan flops lie on no chain, such as {', '.join(left_out[:3])}")
        if options.new_flops:
            faults += check_new_flops(design, chains, options.new_flops)
    except (OSError, NetlistError) as error:
        sys.exit(f"trace_chains: {error}")

    for chain in chains:
        source = "?" if chain["scan_in"] is None else chain["scan_in"]
        new = f", {chain['new']} new" if chain.get("new") else ""
        print(f"chain {options.scan_in}[{source}] -> {options.scan_out}[{chain['scan_out']}]: "
              f"{chain['length']} flops, {'inverting' if chain['inverts'] else 'not inverting'}{new}")
    print(f"{len(on_chains)} flops on {len(chains)} chains")
    if options.new_flops:
        holding = [chain for chain in chains if chain.get("new")]
        print(f"{sum(chain['new'] for chain in holding)} new flops ({options.new_flops}) on {len(holding)} chains")
    if options.report:
        Path(options.report).write_text(json.dumps({"top": options.top, "chains": chains, "faults": faults}, indent=1) + "\n")

    # The table is written even for a broken chain, with what was traced of it, so that the shift
    # simulation shows what a tester would see.
    if options.include_dir:
        write_includes(options.include_dir, design, chains, options.scan_in, options.scan_out)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
