# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}:;,.=#~&|^?+\-*/!<>@'"`])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "attribute"):
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: text ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: text ends early")
        kind, value = self.tokens[self.index]
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name, found '{value}'")
        self.index += 1
        return value


def parse_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def expand(module, name):
    # A whole bus is listed from its first declared bit to its last
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]
    return [(name, None)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [("'" + bit, None) for bit in bits]


def parse_expression(reader, module):
    """Read a net expression and return its bits, most significant first."""
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits += parse_expression(reader, module)
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    kind, value = reader.tokens[reader.index]
    if kind == "constant":
        reader.take()
        return constant_bits(value)
    name = reader.take_name()
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        reader.take("]")
        return [(name, high)]
    return expand(module, name)


def parse_module(reader):
    reader.take("module")
    module = Module(reader.take_name())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            value = reader.take()
            if value != ",":
                module.port_order.append(value)
        reader.take(")")
    reader.take(";")

    while reader.peek() != "endmodule":
        word = reader.peek()
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            reader.take()
            bus = parse_range(reader) if reader.peek() == "[" else None
            while True:
                name = reader.take_name()
                if bus is not None:
                    module.ranges[name] = bus
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                break
            reader.take(";")
        elif word == "assign":
            reader.take()
            while True:
                target = parse_expression(reader, module)
                reader.take("=")
                source = parse_expression(reader, module)
                if len(target) != len(source):
                    raise NetlistError(f"{reader.source}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                break
            reader.take(";")
        elif word in ("always", "initial", "specify", "function", "task", "generate", "parameter"):
            raise NetlistError(f"{reader.source}: module {module.name} is not structural ('{word}')")
        else:
            cell = reader.take_name()
            if reader.peek() == "#":
                raise NetlistError(f"{reader.source}: parameters on {cell} are not read")
            name = reader.take_name()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take_name()
                reader.take("(")
                pins[pin] = parse_expression(reader, module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(cell, name, pins))
    reader.take("endmodule")
    missing = [port for port in module.port_order if port not in module.directions]
    if missing:
        raise NetlistError(f"{reader.source}: module {module.name} gives no direction for {missing[0]}")
    return module


def read_netlists(paths):
    """Return every module of the given files by name."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        reader = Reader(tokenize(text, path), path)
        while reader.peek() is not None:
            if reader.peek() == "`":
                raise NetlistError(f"{path}: compiler directives are not read")
            if reader.peek() != "module":
                raise NetlistError(f"{path}: expected a module, found '{reader.peek()}'")
            module = parse_module(reader)
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"
