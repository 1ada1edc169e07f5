import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    aliases: dict = field(default_factory=dict)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def constant_bits(literal):
    if "'" not in literal:
        return [str(bit) for bit in format(int(literal), "032b")]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), f"0{width}b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, base), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return list(bits)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        # bits most significant first, constants as 0, 1, x or z
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            if self.items[self.position][0] == "number" and self.items[self.position + 1][1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                while self.peek() == ",":
                    self.take(",")
                    inner += self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits += self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take("(")
            direction = None
            declared_range = None
            while self.peek() != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    declared_range = None
                elif value == "[":
                    self.position -= 1
                    declared_range = self.range_()
                elif value not in (",", "wire", "logic", "reg", "signed"):
                    module.ports.append(value)
                    if direction is not None:
                        module.directions[value] = direction
                        if declared_range is not None:
                            module.ranges[value] = declared_range
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                signed_range = None
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    signed_range = self.range_()
                while True:
                    name = self.take()
                    if signed_range is not None:
                        module.ranges[name] = signed_range
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.peek() == "=":
                        self.take("=")
                        right = self.expression(module)
                        for left_bit, right_bit in zip(module.bits(name), right):
                            module.aliases[left_bit] = right_bit
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    for left_bit, right_bit in zip(reversed(left), reversed(right)):
                        module.aliases[left_bit] = right_bit
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word in ("parameter", "localparam", "specify", "initial", "always", "defparam"):
                raise ValueError(f"netlist: {module.name} is not structural ('{word}')")
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.take()
        instance = Instance(name, master)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[name] = instance


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            parser = Parser(text.read())
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules
