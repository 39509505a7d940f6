# Gate-level netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, match.start()))
        if position != len(text):
            raise NetlistError(f"{self.where(position)}: cannot read {text[position:position + 20]!r}")
        self.index = 0

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        kind, value, position = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where(position)}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, position = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, len(self.text))
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.where(position)}: expected a name, found {value!r}")
        self.index += 1
        return value

    def fail(self, text):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"{self.where(position)}: {text}")

    def take_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # module items

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take_name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            bits = self.take_range()
        while True:
            name = self.take_name()
            if bits:
                module.ranges[name] = bits
            if kind != "wire":
                module.ports[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on {master} are not read")
        name = self.take_name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: connections by position are not read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    # Give the bits of an expression, most significant first, with None for
    # a constant bit.
    def expression(self, module):
        kind, value, position = self.tokens[self.index]
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek() == "{":
                    self.fail("replication is not read")
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width = value.split("'")[0]
            return [None] * int(width or 32)
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    parser = Parser(path, text)
    modules = []
    while parser.peek() is not None:
        modules.append(parser.module())
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    return modules[0]


def port_bits(module, direction):
    bits = []
    for name, kind in module.ports.items():
        if kind != direction:
            continue
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits
