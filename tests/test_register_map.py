import functools
import itertools
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DOCUMENT = ROOT / "doc" / "interface.rst"
CASES = ROOT / "tests" / "cases" / "register_map"

RTL = ROOT / "rtl"
BENCH = ROOT / "tb" / "oic_tb.sv"

# Rows whose contents open with this sentence belong to the limit monitor. Release 1.1's RTL
# lacks it and must leave their addresses unmapped; an RTL with the monitor must decode them there.
NEW_ROW = "New in release 1.2."
MONITOR = "oic_limit_monitor"

# names of the same register in the RTL's decode and in the document
TARGETS = {
    "TARGET_ID": "ID",
    "TARGET_STATUS": "STATUS",
    "TARGET_EVENTS": "EVENTS",
    "TARGET_ARM": "CAPTURE_ARM",
    "TARGET_START": "UPDATE_START",
    "TARGET_COMMIT": "POLE_COMMIT",
    "TARGET_STEP": "LMS_STEP",
    "TARGET_ALIGN": "OBS_ALIGN",
    "TARGET_SHADOW": "POLE_SHADOW",
    "TARGET_ACTIVE": "POLE_ACTIVE",
    "TARGET_COEF_LOW": "COEF_LO",
    "TARGET_COEF_HIGH": "COEF_HI",
    "TARGET_CAPTURE_CODE": "CAPTURE_CODE",
    "TARGET_CAPTURE_OBS": "CAPTURE_OBS",
}

# the bench's constants, where their names differ from the document's
BENCH_ADDRESSES = {"COEF": "COEF_LO"}
BENCH_BITS = {
    "STATUS_ARMED": "capture_armed",
    "STATUS_FILLING": "capture_filling",
    "STATUS_COMPLETE": "capture_complete",
    "STATUS_UPDATING": "update_running",
    "STATUS_SWITCHING": "switch_in_flight",
    "EVENT_DONE": "update_done",
    "EVENT_REFUSED": "start_refused",
    "EVENT_INVALIDATED": "capture_invalidated",
}


class Unreadable(Exception):
    pass


# expressions of the decode and the reset logic, evaluated in Python

LITERAL = re.compile(r"(\d+)?'([bhd])([0-9a-fA-F_xz]+)")
FILL = re.compile(r"'([01])\b")
CAST = re.compile(r"\b\w+'\(")
SLICE = re.compile(r"\b(\w+)\[([^\[\]:]+):([^\[\]:]+)\]")
BIT = re.compile(r"\b(\w+)\[([^\[\]:]+)\]")
IDENTIFIER = re.compile(r"\b[a-z_]\w*\b")
COMPARISON = re.compile(r"[=!<>]=|(?<![<>])[<>](?![<>=])")
BITWISE = re.compile(r"(?<![&|])[&|^](?![&|])")


def literal_value(match):
    base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
    digits = match.group(3).replace("_", "")
    if re.search("[xz]", digits):
        raise Unreadable(f"unknown bits in {match.group(0)}")
    return str(int(digits, base))


def split_ternary(text):
    # the outermost ? and its own :, so that bit ranges and nested choices stay whole
    depth = 0
    question = None
    pending = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and character == "?":
            if question is None:
                question = index
            else:
                pending += 1
        elif depth == 0 and character == ":" and question is not None:
            if pending:
                pending -= 1
            else:
                return text[:question], text[question + 1:index], text[index + 1:]
    return None


def check_precedence(text, original):
    # SystemVerilog binds == tighter than &, | and ^, and Python the other way round
    while True:
        innermost = re.search(r"\(([^()]*)\)", text)
        level = innermost.group(1) if innermost else text
        if COMPARISON.search(level) and BITWISE.search(level):
            raise Unreadable(f"comparison and bitwise operators need parentheses here: {original}")
        if not innermost:
            return
        text = text[:innermost.start()] + " x " + text[innermost.end():]


def outer_parentheses(text):
    if not (text.startswith("(") and text.endswith(")")):
        return False
    depth = 0
    for index, character in enumerate(text):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0:
            return index == len(text) - 1
    return False


def python_expression(text):
    text = text.strip()
    while outer_parentheses(text):
        text = text[1:-1].strip()
    ternary = split_ternary(text)
    if ternary:
        condition, chosen, other = (python_expression(part) for part in ternary)
        return f"(({chosen}) if ({condition}) else ({other}))"
    if re.search(r"[{}$]|<=|\+:|\binside\b", text):
        raise Unreadable(f"expression not understood: {text}")
    original = text
    text = LITERAL.sub(literal_value, text)
    text = FILL.sub(lambda match: "0" if match.group(1) == "0" else "-1", text)
    text = CAST.sub("(", text)
    text = SLICE.sub(lambda match: f"field({match.group(1)}, {match.group(2)}, {match.group(3)})", text)
    text = BIT.sub(lambda match: f"field({match.group(1)}, {match.group(2)}, {match.group(2)})", text)
    check_precedence(text, original)
    return text.replace("/", "//")


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def concatenate(*parts):
    value = 0
    for width, part in parts:
        value = (value << width) | (part & ((1 << width) - 1))
    return value


def replicate(count, width, part):
    return concatenate(*[(width, part)] * count)


FUNCTIONS = {"__builtins__": {}, "field": field, "concatenate": concatenate, "replicate": replicate}


def evaluate(text, names):
    code = python_expression(text)
    try:
        return eval(code, FUNCTIONS, names)
    except Exception as error:
        raise Unreadable(f"cannot evaluate '{text}': {error}") from error


def sized_zero(text):
    match = re.fullmatch(r"(\d+)'[bhd]0+", text.strip())
    return int(match.group(1)) if match else None


def concatenation(text):
    match = re.fullmatch(r"\{(.*)\}", text.strip(), re.S)
    return [part.strip() for part in match.group(1).split(",")] if match else None


# RTL

def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


class Module:
    def __init__(self, rtl, name, constants):
        self.name = name
        self.text = strip_comments((rtl / f"{name}.sv").read_text())
        self.constants = dict(constants)
        # constants that this test cannot evaluate stay unknown, and fail where they are used
        for constant, value in re.findall(r"localparam\s+(?:int|logic\s*\[[^\]]+\])\s+(\w+)\s*=\s*([^;]+);", self.text):
            try:
                self.constants[constant] = evaluate(value, self.constants)
            except Unreadable:
                pass
        self.enums = set()
        for body in re.findall(r"typedef\s+enum[^{]*\{([^}]*)\}", self.text):
            self.enums.update(re.findall(r"\w+", body))
        self.widths = {}
        for high, low, signal in re.findall(r"\blogic\s*\[([^\]:]+):([^\]]+)\]\s*(\w+)\s*[;,\n]", self.text):
            try:
                self.widths[signal] = evaluate(high, self.constants) - evaluate(low, self.constants) + 1
            except Unreadable:
                pass
        for signal in re.findall(r"\blogic\s+(\w+)\s*[;,\n]", self.text):
            self.widths[signal] = 1
        self.inputs = set(re.findall(r"\binput\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", self.text))

    def names(self):
        names = dict(self.constants)
        names.update({enum: enum for enum in self.enums})
        return names

    def assignment(self, signal):
        found = re.findall(rf"\bassign\s+{signal}\s*=\s*([^;]+);", self.text)
        return found[0] if len(found) == 1 else None


def block_after(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + match.end()]
    raise Unreadable("a begin has no end")


class Design:
    def __init__(self, rtl):
        self.rtl = rtl
        package = strip_comments((rtl / "oic_pkg.sv").read_text())
        self.constants = {}
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package):
            self.constants[name] = evaluate(value, self.constants)
        if "BRANCHES" not in self.constants or "POWERS" not in self.constants:
            raise Unreadable("oic_pkg.sv gives no BRANCHES or POWERS")
        self.modules = {}
        self.top = self.module("oic_top")
        self.instances = {}
        for module, instance, body in re.findall(r"^\s*(oic_\w+)\s+(u_\w+)\s*\((.*?)\);", self.top.text, re.S | re.M):
            self.instances[instance] = (module, dict(re.findall(r"\.(\w+)\s*\(\s*([\w']+)\s*\)", body)))

    def module(self, name):
        if name not in self.modules:
            self.modules[name] = Module(self.rtl, name, self.constants)
        return self.modules[name]

    # the value of a signal in the first cycle after a core reset
    def reset_value(self, module, signal, seen=()):
        if (module.name, signal) in seen:
            raise Unreadable(f"{module.name}.{signal} depends on itself")
        seen = seen + ((module.name, signal),)
        names = module.names()
        if signal in names:
            return names[signal]

        # a reset term
        for _, body in re.findall(r"if\s*\((\w*reset\w*)\)\s*begin(.*?)end\s+else", module.text, re.S):
            assigned = re.findall(rf"(?<![\w.]){signal}\s*<=\s*([^;]+);", body)
            if assigned:
                return evaluate(assigned[0], names)

        # a combinational signal
        expression = module.assignment(signal)
        if expression is not None:
            return self.evaluate_reset(module, expression, seen)

        # A register without a reset term that loads one source (the active pole set, a read
        # register) holds that source's value once the reset has been held for its minimum length.
        loads = set(re.findall(rf"(?<![\w.]){signal}\s*<=\s*([^;]+);", module.text))
        if len(loads) == 1:
            return self.evaluate_reset(module, loads.pop(), seen)

        # selections and part assignments: every choice must agree
        choices = re.findall(rf"(?<![\w.]){signal}(?:\[[^\];]*\])?\s*=(?!=)\s*([^;]+);", module.text)
        if choices:
            values = {self.evaluate_reset(module, re.sub(r"\[[^\]]*\]", "", choice), seen) for choice in choices}
            if len(values) == 1:
                return values.pop()
            raise Unreadable(f"{module.name}.{signal} has no single reset value")

        # an input driven by another unit of the top
        if signal in module.inputs and module is not self.top:
            return self.driven_reset(self.connection(module.name, signal), seen)
        raise Unreadable(f"no reset value found for {module.name}.{signal}")

    def evaluate_reset(self, module, expression, seen=()):
        parts = concatenation(expression)
        if parts is not None:
            value = 0
            position = 0
            for part in reversed(parts):
                width = sized_zero(part)
                if width is None:
                    if part not in module.widths:
                        raise Unreadable(f"width of {module.name}.{part} not found")
                    width = module.widths[part]
                    value |= (int(self.reset_value(module, part, seen)) & ((1 << width) - 1)) << position
                position += width
            return value
        names = module.names()
        for signal in set(IDENTIFIER.findall(python_expression(expression))):
            if signal not in ("field", "if", "else") and signal not in names:
                names[signal] = self.reset_value(module, signal, seen)
        return evaluate(expression, names)

    def connection(self, module_name, port):
        found = [ports[port] for module, ports in self.instances.values() if module == module_name and port in ports]
        if len(found) != 1:
            raise Unreadable(f"{module_name}.{port} is connected {len(found)} times in oic_top")
        return found[0]

    def driven_reset(self, net, seen):
        for module_name, ports in self.instances.values():
            module = self.module(module_name)
            for port, connected in ports.items():
                if connected == net and port not in module.inputs:
                    return self.reset_value(module, port, seen)
        raise Unreadable(f"nothing in oic_top drives {net}")


def rtl_decode(design):
    block = design.module("oic_register_block")
    start = re.search(r"always_comb\s+begin\s*\n\s*decoded_target\s*=\s*TARGET_NONE;", block.text)
    if not start:
        raise Unreadable("no address decode in oic_register_block.sv")
    body = block_after(block.text, start.start() + len("always_comb"))
    branches = []
    pending = None
    for line in body.splitlines()[1:-1]:
        line = line.strip()
        if not line or line == "decoded_target = TARGET_NONE;":
            continue
        condition = re.fullmatch(r"(?:end\s+else\s+)?if\s*\((.*)\)\s*begin", line)
        value = re.fullmatch(r"decoded_target\s*=\s*([^;]+);", line)
        if condition and pending is None:
            pending = condition.group(1)
        elif value and pending is not None:
            branches.append((pending, value.group(1)))
            pending = None
        elif line != "end" or pending is not None:
            raise Unreadable(f"decode line not understood: {line}")
    if not branches:
        raise Unreadable("the address decode has no branch")

    # intermediate signals of the decode, such as pole_index_valid
    intermediates = {}
    for condition, _ in branches:
        for name in IDENTIFIER.findall(condition):
            expression = block.assignment(name)
            if name != "access_addr" and expression is not None:
                intermediates[name] = compile(python_expression(expression), name, "eval")
    compiled = [(compile(python_expression(condition), "decode", "eval"), compile(python_expression(value), "decode", "eval"))
                for condition, value in branches]

    names = block.names()
    names.update({member: member for member in re.findall(r"\bTARGET_\w+", block.text)})
    environment = {"__builtins__": {}, "field": field}
    decode = {}
    try:
        for address in range(1 << 16):
            names["access_addr"] = address
            for name, code in intermediates.items():
                names[name] = eval(code, environment, names)
            target = "TARGET_NONE"
            for condition, value in compiled:
                if eval(condition, environment, names):
                    target = eval(value, environment, names)
                    break
            decode[address] = target
    except Exception as error:
        raise Unreadable(f"cannot evaluate the address decode: {error}") from error
    return decode


def case_items(text, selector, assigned):
    items = {}
    for match in re.finditer(rf"case\s*\({selector}\)(.*?)endcase", text, re.S):
        body = match.group(1)
        if f"{assigned} =" not in body:
            continue
        for labels, expression in re.findall(rf"(\w+(?:\s*,\s*\w+)*)\s*:\s*begin\s*{assigned}\s*=\s*([^;]+);\s*end", body):
            for label in re.findall(r"\w+", labels):
                items[label] = expression.strip()
    if not items:
        raise Unreadable(f"no case on {selector} assigns {assigned}")
    return items


def sticky_names(block, register, width):
    # a sticky register takes its bits' names from the concatenation that sets them
    for source in re.findall(rf"(?<![\w.]){register}\s*<=\s*\(?{register}\b[^;]*\|\s*(\w+)\s*;", block.text):
        parts = concatenation(block.assignment(source) or "")
        if parts:
            if len(parts) != width:
                raise Unreadable(f"{source} does not name every bit of {register}")
            return parts[::-1]
    return None


def read_fields(block, expression):
    # {name: (high, low)} of the bits that a read returns; None for a data word
    if expression in block.constants:
        return {expression: (31, 0)}
    fields = {}
    position = 0
    for part in reversed(concatenation(expression) or [expression]):
        width = sized_zero(part)
        if width is not None:
            position += width
            continue
        if not re.fullmatch(r"\w+", part):
            raise Unreadable(f"read data not understood: {part}")
        signal = part
        cast = re.fullmatch(r"\d+'\((\w+)\)", (block.assignment(signal) or "").strip())
        if cast:
            signal = cast.group(1)
        if signal not in block.widths:
            raise Unreadable(f"width of {signal} not found")
        width = block.widths[signal]
        names = sticky_names(block, signal, width)
        if names:
            for bit, name in enumerate(names):
                fields[name] = (position + bit, position + bit)
        else:
            fields[signal] = (position + width - 1, position)
        position += width
    if len(fields) == 1 and list(fields.values()) == [(31, 0)]:
        return None
    return fields


def rtl_registers(design):
    block = design.module("oic_register_block")
    enum = re.search(r"typedef\s+enum[^{]*\{([^}]*)\}\s*target_t", block.text)
    if not enum:
        raise Unreadable("no target_t in oic_register_block.sv")
    unknown = set(re.findall(r"\bTARGET_\w+", enum.group(1))) - set(TARGETS) - {"TARGET_NONE"}
    if unknown:
        raise Unreadable(f"decode targets that this test cannot name: {sorted(unknown)}")
    reads = case_items(block.text, "target", "register_rdata")
    memory = re.search(r"assign\s+memory_read\s*=\s*([^;]+);", block.text)
    if not memory:
        raise Unreadable("no memory_read in oic_register_block.sv")
    memory_targets = set(re.findall(r"TARGET_\w+", memory.group(1)))

    registers = {}
    for target, name in TARGETS.items():
        writable = any("perform" in line and re.search(rf"target\s*==\s*{target}\b", line) for line in block.text.splitlines())
        cleared = False
        for match in re.finditer(rf"if\s*\(perform\s*&\s*\(target\s*==\s*{target}\)\)\s*begin", block.text):
            cleared = cleared or "~access_wdata" in block_after(block.text, match.end() - len("begin"))
        readable = target in reads or target in memory_targets
        fields, reset = None, None
        if target in reads and target not in memory_targets:
            fields = read_fields(block, reads[target])
            reset = design.evaluate_reset(block, reads[target])
        if readable and writable:
            access = "RW1C" if cleared else "RW"
        elif readable:
            access = "RO"
        elif writable:
            access = "WO"
        else:
            raise Unreadable(f"{target} is neither read nor written")
        registers[name] = {"access": access, "fields": fields, "reset": reset}

    # registers written straight from the write data keep their bits in place
    written = {}
    for register, high, low in re.findall(r"(\w+)\s*<=\s*[^;]*?access_wdata\[(\d+):(\d+)\]", block.text):
        written[register] = (int(high) - int(low), int(low))
    for name, register in registers.items():
        for signal, (high, low) in (register["fields"] or {}).items():
            if register["access"] == "RW" and signal in written and written[signal] != (high - low, low):
                raise Unreadable(f"{signal} of {name} is written from other bits than it is read from")
    return registers


@functools.lru_cache(maxsize=None)
def rtl_side(rtl):
    if not (rtl / "oic_pkg.sv").is_file():
        raise Unreadable(f"{rtl} holds no oic_pkg.sv")
    design = Design(rtl)
    return design.constants["BRANCHES"], rtl_registers(design), rtl_decode(design)


# limit monitor, whose read word is ORed after the register block's own

WRITE_DATA = r"\w*(?:wdata|write_data)\w*"


def python_with_concatenations(text, module):
    # {a, b} and {n{a}} become calls with the widths that the declarations give
    names = module.names()
    parts = {}

    def width(part):
        part = part.strip().lstrip("~").strip()
        while outer_parentheses(part):
            part = part[1:-1].strip().lstrip("~").strip()
        if COMPARISON.search(re.sub(r"\([^()]*\)|\[[^\[\]]*\]", "", part)):
            return 1
        sized = re.fullmatch(r"(\d+)'[bhd][0-9a-fA-F_]+", part)
        if sized:
            return int(sized.group(1))
        if part in parts:
            return parts[part][1]
        if part in module.widths:
            return module.widths[part]
        selected = re.fullmatch(r"\w+\[([^\[\]:]+):([^\[\]:]+)\]", part)
        if selected:
            return evaluate(selected.group(1), names) - evaluate(selected.group(2), names) + 1
        if re.fullmatch(r"\w+\[[^\[\]:]+\]", part):
            return 1
        raise Unreadable(f"width of {part} in {module.name}.sv not found")

    while "{" in text:
        match = re.search(r"\{([^{}]*)\}", text)
        if not match:
            raise Unreadable(f"braces not understood: {text}")
        placeholder = f"concatenation{len(parts)}"
        repeated = re.fullmatch(r"\s*(\w+)\s*(concatenation\d+)\s*", match.group(1))
        if repeated:
            count = evaluate(repeated.group(1), names)
            code, size = parts[repeated.group(2)]
            parts[placeholder] = (f"replicate({count}, {size}, {code})", count * size)
        else:
            pieces = [piece.strip() for piece in match.group(1).split(",")]
            sizes = [width(piece) for piece in pieces]
            code = ", ".join(f"({size}, {python_expression(piece)})" for size, piece in zip(sizes, pieces))
            parts[placeholder] = (f"concatenate({code})", sum(sizes))
        text = text[:match.start()] + f" {placeholder} " + text[match.end():]

    code = python_expression(text)
    for placeholder in sorted(parts, key=lambda name: -int(name[len("concatenation"):])):
        code = re.sub(rf"\b{placeholder}\b", parts[placeholder][0], code)
    while re.search(r"\bconcatenation\d+\b", code):
        for placeholder, (inner, _) in parts.items():
            code = re.sub(rf"\b{placeholder}\b", inner, code)
    return code


def inline(module, text, keep, seen=()):
    # replace combinational signals by their expressions, down to registers, inputs and constants
    names = module.names()
    for signal in sorted(set(IDENTIFIER.findall(text))):
        if signal in keep or signal in names or re.search(rf"\b{signal}\s*\[", text):
            continue
        expression = module.assignment(signal)
        if expression is None:
            continue
        if signal in seen:
            raise Unreadable(f"{module.name}.{signal} depends on itself")
        text = re.sub(rf"\b{signal}\b", lambda _: f"({inline(module, expression, keep, seen + (signal,))})", text)
    return text


def choice_expression(block, signal):
    # a case or an if chain that assigns the read word, as one nested choice
    selector = None
    label = None
    condition = None
    default = None
    choices = []

    def choose(value):
        nonlocal label, condition, default
        if label is not None:
            if label == "default":
                default = value
            else:
                choices.append((" | ".join(f"({selector} == {item.strip()})" for item in label.split(",")), value))
        elif condition == "else":
            default = value
        elif condition is not None:
            choices.append((condition, value))
        else:
            default = value

    lines = [line.strip() for line in block.splitlines() if line.strip()]
    for line in lines[1:-1]:
        case = re.fullmatch(r"(?:unique\s+|priority\s+)?case\s*\((.+)\)", line)
        branch = re.fullmatch(r"(?:end\s+else\s+)?if\s*\((.+)\)\s*begin", line)
        item = re.fullmatch(rf"([\w', ]+?)\s*:\s*(begin|{signal}\s*=\s*([^;]+);)", line)
        value = re.fullmatch(rf"{signal}\s*=\s*([^;]+);", line)
        if case:
            selector = case.group(1)
        elif branch:
            condition = branch.group(1)
        elif re.fullmatch(r"end\s+else\s+begin", line):
            condition = "else"
        elif item and selector is not None:
            label = item.group(1)
            if item.group(3):
                choose(item.group(3))
                label = None
        elif value:
            choose(value.group(1))
        elif line == "end":
            label = None
            if selector is None:
                condition = None
        elif line != "endcase":
            raise Unreadable(f"read word line not understood: {line}")
    if default is None:
        raise Unreadable(f"the choice of {signal} has no default")
    expression = default
    for chosen, value in reversed(choices):
        expression = f"({chosen}) ? ({value}) : {expression}"
    return expression


def read_expression(module):
    # (the read word as one expression, the text that holds it)
    signal = "read_data"
    for match in re.finditer(r"\balways_comb\s+begin\b", module.text):
        block = block_after(module.text, match.end() - len("begin"))
        if re.search(rf"(?<![\w.]){signal}\s*=(?!=)", block):
            return choice_expression(block, signal), block
    assigned = re.findall(rf"\bassign\s+{signal}\s*=\s*([^;]+);", module.text)
    loaded = [value for value in re.findall(rf"(?<![\w.]){signal}\s*<=\s*([^;]+);", module.text)
              if not re.fullmatch(r"(\d+)?'[bhd]?0+", value.strip())]
    found = assigned + loaded
    if len(found) != 1:
        raise Unreadable(f"{module.name}.sv gives {len(found)} expressions for {signal}; this test reads one, "
                         f"assigned, loaded into a register or chosen by a case or an if chain in always_comb")
    return found[0].strip(), found[0]


def enabled_loads(module, tied):
    # right-hand sides of the loads that a condition on one of the tied signals enables
    def mentions(text):
        return any(re.search(rf"\b{name}\b", text) for name in tied)

    loads = []
    for match in re.finditer(r"\bif\s*\((.*?)\)\s*begin\b", module.text):
        if mentions(match.group(1)):
            block = block_after(module.text, match.end() - len("begin"))
            loads += re.findall(r"(\w+)\s*<=\s*([^;]+);", block)
    for condition, register, value in re.findall(r"\bif\s*\((.*?)\)\s*(\w+)\s*<=\s*([^;]+);", module.text):
        if mentions(condition):
            loads.append((register, value))
    for register, value in re.findall(r"(?<![\w.])(\w+)\s*<=\s*([^;]+);", module.text):
        if mentions(value):
            loads.append((register, value))
    return [value for register, value in loads if register != "read_data"]


@functools.lru_cache(maxsize=None)
def monitor_side(rtl):
    # {address: access, reset and readable bits} of the monitor, or None where the RTL has no monitor
    if not (rtl / f"{MONITOR}.sv").is_file():
        return None
    design = Design(rtl)
    if not any(re.search(rf"^\s*{MONITOR}\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\(", strip_comments(source.read_text()), re.M | re.S)
               for source in rtl.glob("*.sv")):
        raise Unreadable(f"{MONITOR} is not instantiated in {rtl}")
    module = design.module(MONITOR)
    expression, source = read_expression(module)
    addresses = [signal for signal in set(IDENTIFIER.findall(expression))
                 if "addr" in signal and module.widths.get(signal) == 16]
    if len(addresses) != 1:
        raise Unreadable(f"the read_data expression of {MONITOR}.sv compares no single 16-bit address: {expression}")
    address_signal = addresses[0]
    inlined = inline(module, expression, {address_signal})
    code = compile(python_with_concatenations(inlined, module), MONITOR, "eval")
    names = module.names()
    leaves = sorted(signal for signal in code.co_names if signal not in names and signal not in FUNCTIONS
                    and signal != address_signal)
    ones, resets = dict(names), dict(names)
    for signal in leaves:
        if signal not in module.widths:
            raise Unreadable(f"width of {MONITOR}.{signal} not found")
        ones[signal] = (1 << module.widths[signal]) - 1
        resets[signal] = design.reset_value(module, signal)

    def read(address, values):
        try:
            return eval(code, FUNCTIONS, dict(values, **{address_signal: address})) & 0xFFFF_FFFF
        except Exception as error:
            raise Unreadable(f"cannot evaluate the read_data expression of {MONITOR}.sv: {error}") from error

    registers = {}
    for address in range(1 << 16):
        bits = read(address, ones)
        if bits:
            registers[address] = {"access": "RO", "reset": read(address, resets), "bits": bits}

    # write decode: comparisons of the address outside the read expression, and the loads they enable
    body = module.text.replace(source, " ")
    compared = {}
    for match in re.finditer(rf"\b{address_signal}\s*==\s*([\w']+)|([\w']+)\s*==\s*{address_signal}\b", body):
        address = evaluate(match.group(1) or match.group(2), names)
        statement = body[body.rfind(";", 0, match.start()) + 1:body.find(";", match.end()) + 1]
        compared.setdefault(address, []).append((statement, match.group(0)))
    for address, sites in compared.items():
        tied = set()
        for statement, comparison in sites:
            tied.add(re.escape(comparison))
            lhs = re.search(r"\bassign\s+(\w+)\s*=", statement)
            if lhs:
                tied.add(lhs.group(1))
        # signals formed from a tied one, such as a performed write to the address
        grown = True
        while grown:
            grown = False
            for signal, value in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", module.text):
                if signal not in tied and signal != "read_data" and any(re.search(rf"\b{name}\b", value) for name in tied):
                    tied.add(signal)
                    grown = True
        loads = [value for value in enabled_loads(module, tied) if re.search(rf"\b{WRITE_DATA}\b", value)]
        if not loads:
            continue
        register = registers.setdefault(address, {"access": "WO", "reset": None, "bits": None})
        if register["access"] == "RO":
            cleared = any(re.search(rf"~\s*\(*\s*{WRITE_DATA}", value) for value in loads)
            register["access"] = "RW1C" if cleared else "RW"
    return registers


# document

def register_map_table(path):
    lines = path.read_text().splitlines()
    title = [i for i, line in enumerate(lines[:-1])
             if line.strip() == "Register map" and re.fullmatch(r"=+", lines[i + 1].strip())]
    if not title:
        raise Unreadable(f"{path.name} has no Register map section")
    start = title[0] + 2
    end = next((i for i in range(start, len(lines) - 1)
                if lines[i].strip() and re.fullmatch(r"=+", lines[i + 1].strip())), len(lines))
    section = lines[start:end]
    table = [i for i, line in enumerate(section) if line.strip() == ".. list-table::"]
    if not table:
        raise Unreadable("the Register map section has no table")

    rows = []
    for line in section[table[0] + 1:]:
        if not line.strip() or (not rows and re.match(r"^   :[\w-]+:", line)):
            continue
        if not line.startswith("   "):
            break
        row = re.match(r"^   \* -(?: (.*))?$", line)
        cell = re.match(r"^     -(?: (.*))?$", line)
        if row:
            rows.append([(row.group(1) or "").strip()])
        elif cell and rows:
            rows[-1].append((cell.group(1) or "").strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        else:
            raise Unreadable(f"table line not understood: {line}")
    if not rows or rows[0] != ["Address", "Name", "Access", "Reset", "Contents"]:
        raise Unreadable(f"register table columns are {rows[0] if rows else 'missing'}")
    for row in rows[1:]:
        if len(row) != 5:
            raise Unreadable(f"register table row has {len(row)} cells: {row}")
    return rows[1:]


RANGE = re.compile(r"\b([a-z]) = (\d+) to (\d+)")
SINGLE = re.compile(r"\b([a-z]) = (\d+)\b(?! to)")
BELOW = re.compile(r"\b([a-z]) < B\b")
BRACKETED = re.compile(r"\b([a-z]) \((\d+) to (\d+)\)")
FIELD = re.compile(r"(?:^|(?<=[.,] ))\[(\d+)(?::(\d+))?\]\s*([^\[]*)")


def variable_ranges(contents, branches):
    ranges = {}
    for variable, low, high in RANGE.findall(contents) + BRACKETED.findall(contents):
        ranges.setdefault(variable, set()).update(range(int(low), int(high) + 1))
    for variable, value in SINGLE.findall(contents):
        ranges.setdefault(variable, set()).add(int(value))
    for variable in BELOW.findall(contents):
        ranges.setdefault(variable, set()).update(range(branches))
    return ranges


def document_registers(path, branches):
    rows = register_map_table(path)
    table_ranges = {}
    for row in rows:
        for variable, values in variable_ranges(row[4], branches).items():
            table_ranges.setdefault(variable, set()).update(values)

    registers = {}
    for address, name, access, reset, contents in rows:
        named = re.fullmatch(r"``(\w+)``", name)
        if not named:
            raise Unreadable(f"register name not understood: {name}")
        name = named.group(1)
        if name in registers:
            raise Unreadable(f"{name} is listed twice")

        # address with its index variables, whose ranges the row or another row gives
        terms = re.fullmatch(r"(0x[0-9A-Fa-f]{4})((?:\s*\+\s*\d*[a-z])*)", address)
        if not terms:
            raise Unreadable(f"address of {name} not understood: {address}")
        steps = [(int(step or 1), variable) for step, variable in re.findall(r"(\d*)([a-z])", terms.group(2))]
        ranges = variable_ranges(contents, branches)
        values = []
        for _, variable in steps:
            known = ranges.get(variable) or table_ranges.get(variable)
            if not known:
                raise Unreadable(f"the table gives no range for {variable} in the address of {name}")
            values.append(sorted(known))
        base = int(terms.group(1), 16)
        addresses = {base + sum(step * value for (step, _), value in zip(steps, choice))
                     for choice in itertools.product(*values)}

        if access not in ("RO", "WO", "RW", "RW1C"):
            raise Unreadable(f"access of {name} not understood: {access}")
        reset_value = None
        if reset:
            parsed = re.fullmatch(r"(0x[0-9A-Fa-f]+|\d+)(\s*\+\s*B)?", reset)
            if not parsed:
                raise Unreadable(f"reset of {name} not understood: {reset}")
            reset_value = int(parsed.group(1), 0) + (branches if parsed.group(2) else 0)

        fields = {}
        for high, low, text in FIELD.findall(contents):
            label = re.match(r"``(\w+)``", text.strip())
            fields[label.group(1) if label else f"[{high}:{low or high}]"] = (int(high), int(low or high))
        registers[name] = {"addresses": addresses, "access": access, "reset": reset_value, "fields": fields,
                           "new": contents.startswith(NEW_ROW)}
    return registers


# bench

def bench_expectations(bench, branches):
    if not bench.is_file():
        raise Unreadable(f"{bench} does not exist")
    text = bench.read_text()
    addresses = {name: int(value, 16) for name, value in
                 re.findall(r"localparam\s+int\s+ADDRESS_(\w+)\s*=\s*'h([0-9a-fA-F]+);", text)}
    bits = {name: int(value.replace("_", ""), 16) for name, value in
            re.findall(r"localparam\s+bit\s*\[31:0\]\s*((?:STATUS|EVENT)_\w+)\s*=\s*32'h([0-9a-fA-F_]+);", text)}
    run = re.search(r"task automatic run_registers\(\);(.*?)endtask", text, re.S)
    if not addresses or not bits or not run:
        raise Unreadable("the bench's register constants or its register run were not found")
    run = run.group(1)
    unmapped = re.search(r"unmapped\s*=\s*'\{([^}]*)\};", run)
    if not unmapped or "// reset values" not in run:
        raise Unreadable("the register run lists no unmapped addresses or reset values")
    unmapped = [int(value, 16) for value in re.findall(r"'h([0-9a-fA-F]+)", unmapped.group(1))]

    names = {f"ADDRESS_{name}": value for name, value in addresses.items()}
    names.update(branches=branches, b=0, j=0)
    resets = {}
    section = run.split("// reset values", 1)[1].split("\n\n", 1)[0]
    for address, value in re.findall(r'expect_read\(([^,]+),\s*([^,]+),\s*"[^"]*"\)', section):
        resets[evaluate(address, names)] = evaluate(value, names)
    if not resets:
        raise Unreadable("the register run reads no reset values")
    masks = {}
    for name, value in re.findall(r"reg_write\(ADDRESS_(\w+),\s*32'hffff_ffff\);\s*expect_read\(ADDRESS_\1,\s*32'h([0-9a-fA-F_]+)", run):
        masks[name] = int(value.replace("_", ""), 16)
    return {"addresses": addresses, "bits": bits, "unmapped": unmapped, "resets": resets, "masks": masks}


# comparison

def bit_set(fields):
    return {bit for high, low in fields.values() for bit in range(low, high + 1)}


def show(value):
    return "none" if value is None else f"0x{value:X}"


@functools.lru_cache(maxsize=None)
def findings(document_path=DOCUMENT, rtl=RTL, bench=BENCH):
    # (disagreements of the rows of release 1.1, disagreements of the rows new in release 1.2)
    branches, rtl_map, decode = rtl_side(rtl)
    document = document_registers(document_path, branches)
    monitor = monitor_side(rtl)
    new = {name: register for name, register in document.items() if register["new"]}
    if monitor is None:
        document = {name: register for name, register in document.items() if not register["new"]}
    bench = bench_expectations(bench, branches)
    found = []

    # address decode over the whole address space
    listed = {}
    for name, register in document.items():
        for address in register["addresses"]:
            if address in listed:
                found.append(f"0x{address:04X} is listed as both {listed[address]} and {name}")
            listed[address] = name
    wrong = {}
    for address, target in decode.items():
        if monitor is not None and (address in monitor or listed.get(address) in new):
            continue
        decoded = TARGETS.get(target)
        if listed.get(address) != decoded:
            wrong.setdefault((listed.get(address), decoded), []).append(address)
    for (written, decoded), addresses in sorted(wrong.items(), key=lambda item: item[1][0]):
        sample = ", ".join(f"0x{address:04X}" for address in addresses[:4])
        found.append(f"{len(addresses)} addresses ({sample}) are {written or 'unmapped'} in the document "
                     f"and {decoded or 'unmapped'} in the RTL")

    # access, reset and fields
    for name in sorted(set(document) | set(rtl_map)):
        if name in new:
            continue
        if name not in document or name not in rtl_map:
            found.append(f"{name} is missing from the {'document' if name not in document else 'RTL'}")
            continue
        written, built = document[name], rtl_map[name]
        if written["access"] != built["access"]:
            found.append(f"{name} access is {written['access']} in the document and {built['access']} in the RTL")
        if written["reset"] != built["reset"]:
            found.append(f"{name} reset is {show(written['reset'])} in the document and {show(built['reset'])} in the RTL")
        if built["fields"] is None:
            continue
        if bit_set(written["fields"]) != bit_set(built["fields"]):
            found.append(f"{name} fields cover bits {sorted(bit_set(written['fields']))} in the document "
                         f"and {sorted(bit_set(built['fields']))} in the RTL")
        for label, bits in written["fields"].items():
            if not label.startswith("[") and built["fields"].get(label) != bits:
                found.append(f"{name} field {label} is at {bits} in the document and at {built['fields'].get(label)} in the RTL")

    # the bench's register run
    for constant, address in bench["addresses"].items():
        name = BENCH_ADDRESSES.get(constant, constant)
        if name not in document:
            found.append(f"the bench's ADDRESS_{constant} names no register of the document")
        elif address != min(document[name]["addresses"]):
            found.append(f"the bench puts {name} at 0x{address:04X}, the document at 0x{min(document[name]['addresses']):04X}")
    for address in bench["unmapped"]:
        if address in listed:
            found.append(f"the bench takes 0x{address:04X} as unmapped, the document as {listed[address]}")
    for constant, mask in bench["bits"].items():
        if constant not in BENCH_BITS:
            found.append(f"the bench's {constant} names no field of this test")
            continue
        bits = document["STATUS" if constant.startswith("STATUS") else "EVENTS"]["fields"].get(BENCH_BITS[constant])
        if bits is None or bits[0] != bits[1] or mask != 1 << bits[0]:
            found.append(f"the bench's {constant} is 0x{mask:X}, the document puts {BENCH_BITS[constant]} at {bits}")
    for address, value in bench["resets"].items():
        name = listed.get(address)
        if name is None:
            found.append(f"the bench reads 0x{value:X} at 0x{address:04X} after reset, where the document maps no register")
        elif document[name]["reset"] != value:
            found.append(f"the bench reads 0x{value:X} at 0x{address:04X} after reset, the document gives {name} "
                         f"{show(document[name]['reset'])}")
    for constant, mask in bench["masks"].items():
        name = BENCH_ADDRESSES.get(constant, constant)
        if name in document and document[name]["access"] != "RW":
            continue
        bits = bit_set(document[name]["fields"]) if name in document else set()
        if mask != sum(1 << bit for bit in bits):
            found.append(f"the bench reads 0x{mask:X} from {name} after writing ones, the document lists bits {sorted(bits)}")

    return tuple(found), tuple(new_row_findings(new, listed, decode, monitor, bench))


def new_row_findings(new, listed, decode, monitor, bench):
    found = []
    if monitor is None:
        for name, register in sorted(new.items()):
            for address in sorted(register["addresses"]):
                if decode[address] != "TARGET_NONE":
                    found.append(f"{name} at 0x{address:04X} is new in release 1.2, but the RTL without the limit "
                                 f"monitor decodes it as {TARGETS.get(decode[address], decode[address])}")
        return found

    for address, built in sorted(monitor.items()):
        name = listed.get(address)
        if decode[address] != "TARGET_NONE":
            found.append(f"0x{address:04X} is decoded both by the register block as "
                         f"{TARGETS.get(decode[address], decode[address])} and by the limit monitor")
        if name is None:
            found.append(f"0x{address:04X} is decoded by the limit monitor and unmapped in the document")
            continue
        if name not in new:
            found.append(f"{name} at 0x{address:04X} is decoded by the limit monitor, but the document does not "
                         f"mark it new in release 1.2")
            continue
        written = new[name]
        if written["access"] != built["access"]:
            found.append(f"{name} access is {written['access']} in the document and {built['access']} in the limit monitor")
        if written["reset"] != built["reset"]:
            found.append(f"{name} reset is {show(written['reset'])} in the document and {show(built['reset'])} "
                         f"in the limit monitor")
        if built["bits"] is not None:
            readable = sorted(bit for bit in range(32) if built["bits"] >> bit & 1)
            if sorted(bit_set(written["fields"])) != readable:
                found.append(f"{name} fields cover bits {sorted(bit_set(written['fields']))} in the document "
                             f"and the limit monitor reads bits {readable}")
    for name, register in sorted(new.items()):
        for address in sorted(register["addresses"] - set(monitor)):
            found.append(f"{name} at 0x{address:04X} is new in release 1.2, but the limit monitor does not decode it")
        constants = [constant for constant in bench["addresses"] if BENCH_ADDRESSES.get(constant, constant) == name]
        if not constants:
            found.append(f"the bench has no ADDRESS_ constant for {name}")
    return found


def disagreements(document_path=DOCUMENT, rtl=RTL, bench=BENCH):
    released, new = findings(document_path, rtl, bench)
    return released + new


def test_document_agrees_with_rtl_and_bench():
    found, _ = findings()
    assert not found, "\n".join(found)


def test_new_rows_agree_with_rtl():
    _, found = findings()
    assert not found, "\n".join(found)


BAD_TABLE = {
    "address": "are unmapped in the document and POLE_ACTIVE in the RTL",
    "access": "COEF_HI access is WO in the document and RW in the RTL",
    "reset": "LMS_STEP reset is 0x5 in the document and 0x0 in the RTL",
    "field": "STATUS field update_running is at (4, 4) in the document and at (3, 3) in the RTL",
    "bench": "the bench's STATUS_UPDATING is 0x8, the document puts update_running at (4, 4)",
}


@pytest.mark.parametrize("kind", sorted(BAD_TABLE))
def test_bad_table_is_caught(kind):
    found = disagreements(CASES / "bad_table.rst")
    assert any(BAD_TABLE[kind] in line for line in found), "\n".join(found)


# LIMIT_EVENTS has lost its mark and LIMIT_COUNT stands at LMS_STEP's address
NEW_ROWS = {
    "without the monitor": (
        "1 addresses (0x0003) are LIMIT_EVENTS in the document and unmapped in the RTL",
        "LIMIT_COUNT at 0x0008 is new in release 1.2, but the RTL without the limit monitor decodes it as LMS_STEP",
    ),
    "with the monitor": (
        "LIMIT_EVENTS at 0x0003 is decoded by the limit monitor, but the document does not mark it new in release 1.2",
        "LIMIT_COUNT at 0x0008 is new in release 1.2, but the limit monitor does not decode it",
    ),
}


def test_bad_new_rows_are_caught():
    found = disagreements(CASES / "new_rows.rst")
    expected = NEW_ROWS["with the monitor" if monitor_side(RTL) is not None else "without the monitor"]
    for line in expected:
        assert any(line in item for item in found), "\n".join(found)


def test_missing_table_cannot_pass():
    with pytest.raises(Unreadable, match="has no table"):
        disagreements(CASES / "no_table.rst")


def test_unknown_decode_line_cannot_pass(tmp_path):
    for source in RTL.glob("*.sv"):
        (tmp_path / source.name).write_text(source.read_text())
    block = tmp_path / "oic_register_block.sv"
    text = block.read_text()
    old = "end else if (access_addr == 16'h0001) begin"
    assert old in text
    block.write_text(text.replace(old, "end else if (access_addr inside {16'h0001, 16'h0003}) begin"))
    with pytest.raises(Unreadable, match="not understood"):
        disagreements(DOCUMENT, tmp_path)
