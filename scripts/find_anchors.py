#!/usr/bin/env python3
"""Find the nets of a flat netlist that carry the signals an ECO names as expressions of registers
and ports, by random simulation of the netlist's combinational logic."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


class Failure(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text, pins):
    """Python source of a Liberty function over the mask M, for the pin names given."""
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text):
        if name:
            if name not in pins:
                raise Unparsed(f"function {text!r} names {name}, not an input")
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "op" and value == "!":
            result = f"(M ^ {primary()})"
        elif kind == "op" and value == "(":
            result = expression()
            if take() != ("op", ")"):
                raise Unparsed(f"function {text!r}: unbalanced parentheses")
        elif kind == "name":
            result = f"p_{value}"
        elif kind == "const":
            result = "M" if value == "1" else "0"
        else:
            raise Unparsed(f"function {text!r}: unexpected {value!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(M ^ {result})"
        return result

    # Liberty binds ^ tighter than AND, and AND tighter than OR
    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                result = f"({result} & {exclusive()})"
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                result = f"({result} & {exclusive()})"
            else:
                return result

    def expression():
        result = product()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result} | {product()})"
        return result

    source = expression()
    if position != len(tokens):
        raise Unparsed(f"function {text!r}: trailing {tokens[position][1]!r}")
    return source


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.outputs = []
        self.sequential = False
        self.evaluators = {}

    def evaluator(self, pin):
        if pin not in self.evaluators:
            arguments = ", ".join(["M"] + [f"p_{name}" for name in self.inputs])
            self.evaluators[pin] = eval(f"lambda {arguments}: {compile_function(self.functions[pin], self.inputs)}")
        return self.evaluators[pin]


LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([^\")]*)\"?")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            cell_depth = pin_depth = None
            pin = None
            for line in stream:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        # a cell that an earlier file defined keeps that definition
                        cell = Cell(name)
                        cells.setdefault(name, cell)
                        cell_depth = depth
                    elif kind == "pin" and cell is not None and depth == cell_depth + 1:
                        pin = name.strip()
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    elif kind in ("bus", "bundle") and cell is not None:
                        raise Unparsed(f"{path}: cell {cell.name} has a {kind}, which is not read")
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and pin is not None and depth == pin_depth + 1:
                    key, value = attribute.groups()
                    if key == "direction" and value.strip() == "input":
                        cell.inputs.append(pin)
                    elif key == "direction" and value.strip() == "output":
                        cell.outputs.append(pin)
                    elif key == "function":
                        cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, line))
        elif name is not None:
            tokens.append(("name", name, line))
        elif constant is not None:
            tokens.append(("const", constant, line))
        elif number is not None:
            tokens.append(("number", number, line))
        else:
            tokens.append(("op", other, line))
    return tokens


class Netlist:
    def __init__(self):
        self.vectors = {}
        self.ports = set()
        self.instances = []
        self.aliases = []
        self.nets = set()


def read_netlist(path):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2]
        raise Unparsed(f"{path}:{line}: {message}")

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", None, 0)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}, found {token[1]!r}")
        position += 1
        return token

    def net_reference():
        """Bits of one connection, most significant first."""
        if peek()[1] == "{":
            take()
            bits = []
            while True:
                bits.extend(net_reference())
                if peek()[1] == ",":
                    take()
                    continue
                take("op", "}")
                return bits
        if peek()[0] == "const":
            constant = take()[1]
            width, digits = constant.split("'")
            value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = take("name")[1]
        if peek()[1] == "[":
            take()
            high = int(take("number")[1])
            low = high
            if peek()[1] == ":":
                take()
                low = int(take("number")[1])
            take("op", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        kind, word, _ = peek()
        if word == "module":
            take()
            take("name")
            if peek()[1] == "(":
                while take()[1] != ")":
                    pass
            take("op", ";")
        elif word == "endmodule":
            take()
        elif word in ("input", "output", "inout", "wire"):
            take()
            span = None
            if peek()[1] == "[":
                take()
                high = int(take("number")[1])
                take("op", ":")
                low = int(take("number")[1])
                take("op", "]")
                span = (high, low)
            while True:
                name = take("name")[1]
                if span:
                    netlist.vectors[name] = span
                    step = -1 if span[0] >= span[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                else:
                    bits = [name]
                netlist.nets.update(bits)
                if word != "wire":
                    netlist.ports.update(bits)
                if peek()[1] == ",":
                    take()
                    continue
                take("op", ";")
                break
        elif word == "assign":
            take()
            left = net_reference()
            take("op", "=")
            right = net_reference()
            take("op", ";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            netlist.aliases.extend(zip(left, right))
        elif kind == "name" and peek(1)[0] == "name" and peek(2)[1] == "(":
            master = take()[1]
            name = take()[1]
            take("op", "(")
            pins = {}
            while peek()[1] == ".":
                take()
                pin = take("name")[1]
                take("op", "(")
                pins[pin] = net_reference() if peek()[1] != ")" else []
                take("op", ")")
                if peek()[1] == ",":
                    take()
            take("op", ")")
            take("op", ";")
            netlist.instances.append((master, name, pins))
        else:
            fail(f"unparsed statement at {word!r}")
    return netlist


# specification

SPEC_TOKEN = re.compile(r"\s*(?:(\d+'[bhd][0-9a-fA-F_]+)|(\d+)|([A-Za-z_][A-Za-z0-9_.$]*)|(==|!=|.))")


class Spec:
    def __init__(self):
        self.targets = []
        self.biases = []
        self.black_boxes = set()


def read_spec(path):
    spec = Spec()
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.split()
        if words[0] == "bias":
            if len(words) < 3:
                raise Unparsed(f"{where}: bias takes a signal, a probability and perhaps values")
            try:
                probability = float(words[2])
                values = [parse_value(word) for word in words[3:]]
            except ValueError:
                raise Unparsed(f"{where}: unparsed bias")
            if not 0.0 <= probability <= 1.0:
                raise Unparsed(f"{where}: probability {words[2]} is outside 0 to 1")
            spec.biases.append((words[1], probability, values, where))
        elif words[0] == "black_box":
            spec.black_boxes.update(words[1:])
        elif re.match(r"^[a-z][a-z0-9_]*\s*=[^=]", line):
            key, text = line.split("=", 1)
            options = {}
            while True:
                option = re.search(r"\s+(expect|near)\s+(\S+)\s*$", text)
                if not option:
                    break
                options[option.group(1)] = option.group(2)
                text = text[:option.start()]
            if options.get("expect", "true") not in ("true", "inverted"):
                raise Unparsed(f"{where}: expect is true or inverted")
            spec.targets.append((key.strip(), text.strip(), options, where))
        else:
            raise Unparsed(f"{where}: unparsed line")
    if not spec.targets:
        raise Unparsed(f"{path}: no target")
    return spec


def parse_value(text):
    match = re.match(r"^(\d+)'([bhd])([0-9a-fA-F_]+)$", text)
    if not match:
        raise ValueError(text)
    return int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])


class Expression:
    """Vectors of bit words, least significant bit first, over the netlist's simulated values."""

    def __init__(self, text, signal, mask, where):
        self.tokens = [token for token in SPEC_TOKEN.findall(text) if any(token)]
        self.position = 0
        self.signal = signal
        self.mask = mask
        self.where = where
        self.text = text

    def fail(self, message):
        raise Unparsed(f"{self.where}: {message} in {self.text!r}")

    def peek(self):
        if self.position < len(self.tokens):
            constant, number, name, op = self.tokens[self.position]
            return constant or number or name or op
        return None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected and token != expected):
            self.fail(f"expected {expected or 'more'}, found {token!r}")
        self.position += 1
        return token

    def evaluate(self):
        result = self.disjunction()
        if self.position != len(self.tokens):
            self.fail(f"trailing {self.peek()!r}")
        if len(result) != 1:
            self.fail(f"a target of {len(result)} bits, not one")
        return result[0]

    def disjunction(self):
        result = self.exclusive()
        while self.peek() == "|":
            self.take()
            result = self.pairwise(result, self.exclusive(), lambda a, b: a | b)
        return result

    def exclusive(self):
        result = self.conjunction()
        while self.peek() == "^":
            self.take()
            result = self.pairwise(result, self.conjunction(), lambda a, b: a ^ b)
        return result

    def conjunction(self):
        result = self.comparison()
        while self.peek() == "&":
            self.take()
            result = self.pairwise(result, self.comparison(), lambda a, b: a & b)
        return result

    def comparison(self):
        left = self.unary()
        if self.peek() in ("==", "!="):
            operator = self.take()
            right = self.unary(width=len(left))
            if len(right) != len(left):
                self.fail("comparison of unequal widths")
            equal = self.mask
            for a, b in zip(left, right):
                equal &= ~(a ^ b) & self.mask
            return [equal if operator == "==" else equal ^ self.mask]
        return left

    def pairwise(self, left, right, operation):
        if len(left) != len(right):
            self.fail(f"operands of {len(left)} and {len(right)} bits")
        return [operation(a, b) for a, b in zip(left, right)]

    def unary(self, width=None):
        token = self.peek()
        if token == "~":
            self.take()
            return [bit ^ self.mask for bit in self.unary(width)]
        if token in ("&", "|", "^"):
            self.take()
            bits = self.unary()
            result = bits[0]
            for bit in bits[1:]:
                result = result & bit if token == "&" else result | bit if token == "|" else result ^ bit
            return [result]
        return self.primary(width)

    def primary(self, width):
        token = self.take()
        if token == "(":
            result = self.disjunction()
            self.take(")")
            return result
        if "'" in token:
            size, digits = token.split("'")
            value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0]])
            return self.constant(value, int(size))
        if token.isdigit():
            if width is None:
                self.fail(f"unsized constant {token}")
            return self.constant(int(token), width)
        if not re.match(r"^[A-Za-z_]", token):
            self.fail(f"unexpected {token!r}")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            bits = range(low, high + 1) if high >= low else range(low, high - 1, -1)
            return [self.signal(f"{token}[{bit}]", self.where) for bit in bits]
        return [self.signal(token, self.where)]

    def constant(self, value, width):
        if value >> width:
            self.fail(f"{value} does not fit {width} bits")
        return [self.mask if (value >> bit) & 1 else 0 for bit in range(width)]


def expand(signal):
    """Bit names of a signal that may carry a range, such as count[15:0]."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", signal)
    if not match:
        return [signal]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# simulation

class Design:
    def __init__(self, netlist, cells, black_boxes):
        self.netlist = netlist
        self.drivers = {}
        self.sinks = {}
        self.registers = {}
        unknown = set()
        alias = dict(netlist.aliases)
        self.alias = alias
        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None and not any(pins.values()):
                # fill, tap and decap cells connect nothing
                continue
            if cell is None:
                if master not in black_boxes:
                    unknown.add(master)
                for bits in pins.values():
                    netlist.nets.update(bits)
                continue
            for pin, bits in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise Failure(f"instance {name} connects {pin}, which {master} does not have")
                if len(bits) > 1:
                    raise Failure(f"instance {name} pin {pin} has {len(bits)} bits")
            for pin, bits in pins.items():
                if not bits:
                    continue
                net = bits[0]
                netlist.nets.add(net)
                if pin in cell.outputs:
                    if cell.sequential:
                        polarity = {"IQ": True, "IQN": False}.get(cell.functions.get(pin))
                        if polarity is not None:
                            self.registers.setdefault(register_name(name), []).append((net, polarity, name))
                    else:
                        if pin not in cell.functions:
                            raise Failure(f"{master} pin {pin} has no function")
                        if net in self.drivers:
                            raise Failure(f"net {net} has two drivers")
                        self.drivers[net] = (cell, pin, pins, name)
                else:
                    self.sinks.setdefault(net, []).append((name, pin, cell))
        if unknown:
            raise Failure(f"cells with no Liberty function and not named black boxes: {' '.join(sorted(unknown))}")
        self.outputs = {}
        for net, (_, _, _, name) in self.drivers.items():
            self.outputs.setdefault(name, []).append(net)
        self.order = self.levelize()

    def levelize(self):
        order = []
        state = {}
        for start in self.drivers:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise Failure(f"combinational loop through net {net}")
                state[net] = 1
                stack.append((net, True))
                cell, _, pins, _ = self.drivers[net]
                for pin in cell.inputs:
                    bits = pins.get(pin)
                    if bits:
                        source = self.resolve(bits[0])
                        if source in self.drivers and state.get(source) != 2:
                            if state.get(source) == 1:
                                raise Failure(f"combinational loop through net {source}")
                            stack.append((source, False))
        return order

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise Failure(f"assign loop at {net}")
        return net

    def simulate(self, width, rng, forced):
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for net in sorted(self.netlist.nets):
            if net not in self.drivers and net not in self.alias and net not in values:
                values[net] = forced.get(net, rng.getrandbits(width))
        for net in self.order:
            cell, pin, pins, _ = self.drivers[net]
            arguments = []
            for name in cell.inputs:
                bits = pins.get(name)
                if not bits:
                    raise Failure(f"net {net}: input {name} of its driver is open")
                arguments.append(values[self.resolve(bits[0])])
            values[net] = cell.evaluator(pin)(mask, *arguments) & mask
        for net in self.alias:
            values[net] = values[self.resolve(net)]
        return values, mask


def register_name(instance):
    """The RTL register of a flop instance, without the suffix that synthesis gives it."""
    return instance.split("$", 1)[0]


def biased_word(rng, width, probability):
    """A word whose bits are one with the probability given, to 1/256."""
    level = round(probability * 256)
    if level >= 256:
        return (1 << width) - 1
    word = 0
    for bit in range(8):
        fresh = rng.getrandbits(width)
        word = word | fresh if (level >> bit) & 1 else word & fresh
    return word


def partition(rng, width, columns, parts):
    """The columns given, split at random into parts."""
    result = []
    remaining = columns
    for index in range(parts):
        pick = remaining & biased_word(rng, width, 1.0 / (parts - index))
        result.append(pick)
        remaining &= ~pick
    return result


# structure of candidates

def structure(design, net, memo, shapes):
    """A number that two nets share when they are the same logic through buffers and inverters, and
    the net's polarity against it. Shapes are numbered so that a deep cone hashes in constant time."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        resolved = design.resolve(current)
        if resolved != current:
            if resolved not in memo:
                stack.append(resolved)
                continue
            memo[current] = memo[resolved]
        elif current not in design.drivers:
            memo[current] = (shapes.setdefault(("free", current), len(shapes)), True)
        else:
            cell, pin, pins, _ = design.drivers[current]
            inputs = [design.resolve(pins[name][0]) for name in cell.inputs]
            missing = [source for source in inputs if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = cell.functions[pin].replace(" ", "").strip("()")
            if len(inputs) == 1 and function in (cell.inputs[0], f"!{cell.inputs[0]}"):
                shape, polarity = memo[inputs[0]]
                memo[current] = (shape, polarity != function.startswith("!"))
            else:
                key = (function, tuple(memo[source] for source in inputs))
                memo[current] = (shapes.setdefault(key, len(shapes)), True)
        stack.pop()
    return memo[net]


def nearness(design, net, pattern, depth=3):
    """Logic levels from a net to a flop whose instance matches the pattern, or None."""
    frontier = [net]
    seen = {net}
    for level in range(depth + 1):
        following = []
        for current in frontier:
            for name, _, cell in design.sinks.get(current, []):
                if cell.sequential:
                    if fnmatch.fnmatchcase(name, pattern):
                        return level
                    continue
                for output in design.outputs.get(name, []):
                    if output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spec")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=64, help="64-bit words of stimulus per pass")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        spec = read_spec(args.spec)
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        design = Design(netlist, cells, spec.black_boxes)
        lines = find(design, spec, args)
    except Unparsed as error:
        print(f"find_anchors: unparsed: {error}")
        return 2
    except Failure as error:
        print(f"find_anchors: FAIL {error}")
        return 1
    Path(args.out).write_text("".join(lines))
    return 0


def find(design, spec, args):
    def register_bits(signal, where):
        """(net, polarity) of a register or port bit."""
        if signal in design.registers:
            flops = design.registers[signal]
            if len(flops) > 1:
                raise Failure(f"{where}: register {signal} is held by {len(flops)} flops: "
                              + " ".join(name for _, _, name in flops))
            net, polarity, _ = flops[0]
            return net, polarity
        if signal in design.netlist.ports or signal in design.netlist.nets:
            return signal, True
        raise Failure(f"{where}: {signal} is neither a register nor a net of the netlist")

    # Biases name registers or ports, and a flop's output is biased to its stored value. A bias with
    # values gives the whole signal one of them, or one of their neighbours at one bit's distance, in
    # that share of the samples; the neighbours tell a whole decode from one that misses a literal.
    width = 64 * args.words
    mask = (1 << width) - 1
    biased = set()
    for signal, probability, values, where in spec.biases:
        bits = expand(signal)[::-1]
        for bit in bits:
            net, _ = register_bits(bit, where)
            if net in design.drivers:
                raise Failure(f"{where}: {bit} is driven by logic and cannot be biased")
            if net in biased:
                raise Failure(f"{where}: {bit} is biased twice")
            biased.add(net)
        if any(value >> len(bits) for value in values):
            raise Failure(f"{where}: a value wider than {signal}")

    def stimulus(rng):
        forced = {}
        for signal, probability, values, where in spec.biases:
            bits = expand(signal)[::-1]
            if values:
                chosen = biased_word(rng, width, probability)
                selections = partition(rng, width, chosen, len(values))
                neighbours = partition(rng, width, chosen & biased_word(rng, width, 0.5), len(bits))
            for position, bit in enumerate(bits):
                net, polarity = register_bits(bit, where)
                if values:
                    word = rng.getrandbits(width) & ~chosen
                    for value, pick in zip(values, selections):
                        if (value >> position) & 1:
                            word |= pick
                    word ^= neighbours[position]
                else:
                    word = biased_word(rng, width, probability)
                forced[net] = word if polarity else word ^ mask
        return forced

    passes = []
    for turn in range(2):
        rng = random.Random(args.seed * 1000 + turn)
        values, _ = design.simulate(width, rng, stimulus(rng))
        passes.append((values, mask))

    memo = {}
    shapes = {}
    lines = []
    failures = []
    for key, text, options, where in spec.targets:
        candidates = None
        for values, mask in passes:
            def signal(name, place, values=values, mask=mask):
                net, polarity = register_bits(name, place)
                return values[net] if polarity else values[net] ^ mask
            target = Expression(text, signal, mask, where).evaluate()
            ones = bin(target).count("1")
            if min(ones, width - ones) < width // 256:
                raise Failure(f"{where}: {key} is one in {ones} of {width} samples; bias its inputs")
            matched = set()
            for net in design.netlist.nets:
                value = values.get(net)
                if value == target:
                    matched.add((net, True))
                elif value == target ^ mask:
                    matched.add((net, False))
            candidates = matched if candidates is None else candidates & matched
        wanted = {"true": True, "inverted": False}.get(options.get("expect"))
        if not candidates:
            failures.append(f"{key}: no net carries {text}")
            continue
        classes = {}
        for net, polarity in candidates:
            classes.setdefault(structure(design, net, memo, shapes)[0], []).append(net)
        if len(classes) > 1:
            names = "; ".join(" ".join(sorted(members)[:4]) for members in classes.values())
            failures.append(f"{key}: {len(classes)} different structures carry {text}: {names}")
            continue
        members = [(net, polarity) for net, polarity in candidates if wanted in (None, polarity)]
        if not members:
            failures.append(f"{key}: only the complement of {text} is carried "
                            f"({' '.join(sorted(net for net, _ in candidates)[:4])}), and expect is "
                            f"{options['expect']}")
            continue

        # the net nearest in logic to the flops named by near, then the true polarity, then no port
        ranked = []
        for net, polarity in members:
            levels = nearness(design, net, options["near"]) if "near" in options else 0
            ranked.append((levels is None, levels or 0, not polarity, net in design.netlist.ports, net, polarity))
        missed, levels, _, _, chosen, polarity = min(ranked)
        if missed:
            failures.append(f"{key}: no candidate lies within three levels of {options['near']}")
            continue
        sense = "true" if polarity else "inverted"
        place = f", {levels} levels from {options['near']}" if "near" in options else ""
        inverted = sum(1 for _, member_polarity in candidates if not member_polarity)
        print(f"{key} {chosen} {sense} ({len(candidates)} equivalent nets, {inverted} of them inverted{place})")
        lines.append(f"{key} {chosen} {sense}\n")
    if failures:
        raise Failure("\n  ".join([""] + failures))
    return lines


if __name__ == "__main__":
    sys.exit(main())
