# =============================================================================
# netlist.py : structural Verilog reader for scan tracing
# =============================================================================

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)

PLAIN = re.compile(r"[A-Za-z_][\w$]*\Z")

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unexpected text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "escaped":
            value = match.group("escaped")
            tokens.append(("name", value if PLAIN.match(value) else "\\" + value))
        else:
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        raise NetlistError(f"unexpected text near {text[position:position + 40]!r}")
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [f"'{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = [str(b) for b in bin(int(digits))[2:]]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"'{bit}" for bit in bits]


# -----------------------------------------------------------------------------
# Modules
# -----------------------------------------------------------------------------

class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token[1]}' (token {self.index})")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"{self.source}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return module
            if kind == "name" and value in DECLARATIONS:
                self.declaration(module)
            elif kind == "name" and value == "assign":
                self.assignment(module)
            elif kind == "name":
                module.instances.append(self.instance(module))
            else:
                raise NetlistError(f"{self.source}: unexpected '{value}' in module {module.name}")

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        keyword = self.take()[1]
        while self.peek()[1] in DECLARATIONS:
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if span:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assignment(self, module):
        self.take("assign")
        while True:
            target = self.expression(module)
            self.take("=")
            value = self.expression(module)
            if len(target) != len(value):
                value = (["'0"] * len(target) + value)[-len(target):]
            module.assigns.append((target, value))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}: instance {instance.name} connects pins by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                if value in module.ranges:
                    return module.port_bits(value)
                return [value]
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        raise NetlistError(f"{self.source}: unexpected '{value}' in an expression of {module.name}")


def read_netlist(path):
    text = open(path).read()
    return Parser(tokenize(text), str(path)).modules()


# -----------------------------------------------------------------------------
# Pin directions of cell models
# -----------------------------------------------------------------------------

# One declaration a line, in either header style (input A, B; or input logic [7:0] addr,)
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;)]*)")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)")


def model_pins(path):
    """Pins of every module in a model file: {cell: {pin: (direction, range)}}"""
    cells = {}
    current = None
    for line in open(path):
        line = line.split("//")[0]
        started = MODULE_LINE.match(line)
        if started:
            current = cells.setdefault(started.group(1), {})
            continue
        if line.strip().startswith("endmodule"):
            current = None
            continue
        declared = PORT_LINE.match(line) if current is not None else None
        if declared:
            direction, msb, lsb, names = declared.groups()
            span = (int(msb), int(lsb)) if msb is not None else None
            for name in names.split(","):
                if name.strip():
                    current[name.strip()] = (direction, span)
    return cells


def module_pins(module):
    return {port: (module.directions.get(port, "inout"), module.ranges.get(port)) for port in module.ports}
