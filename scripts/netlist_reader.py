"""Structural Verilog netlists as written by the layout flow: modules, ports, instances and their nets by bit."""

import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|([()\[\]{}.,;:=#])", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: direction
        self.ranges = {}      # name: (msb, lsb) for vectors
        self.order = []       # port names in declaration order
        self.instances = {}   # name: (master, {pin: [bits]})
        self.assigns = []     # (left bits, right bits)

    def bits(self, name):
        """Bits of a whole signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def identifier(escaped, plain):
    if escaped is not None:
        return escaped if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", escaped) else "\\" + escaped
    return plain


def tokens_of(text, path):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        position = match.end()
        escaped, plain, sized, number, mark = match.groups()
        if escaped is not None or plain is not None:
            result.append(("id", identifier(escaped, plain)))
        elif sized is not None:
            result.append(("const", sized))
        elif number is not None:
            result.append(("num", number))
        elif mark is not None:
            result.append(("mark", mark))
    return result


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '1'b0' and '1'b1'."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"constant {text} has unknown bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(width) if width else max(1, value.bit_length())
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected '{value}' and found '{token[1]}' (token {self.index})")
        self.index += 1
        return token[1]

    def number(self):
        kind, value = self.peek()
        if kind != "num":
            raise NetlistError(f"{self.path}: expected a number and found '{value}'")
        self.index += 1
        return int(value)

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression in a port connection or an assignment, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.index += 1
            return constant_bits(value)
        if kind == "id":
            self.index += 1
            if self.peek() == ("mark", "["):
                self.take("[")
                high = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"{self.path}: unreadable expression at '{value}'")

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.order.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range()
                while True:
                    name = self.take()
                    if value != "wire":
                        module.ports[name] = value
                    if span is not None:
                        module.ranges[name] = span
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: module {module.name}: assignment of unequal widths")
                module.assigns.append((left, right))
            elif kind == "id":
                master = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameters on instances of {master} are not read")
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (master, pins)
            else:
                raise NetlistError(f"{self.path}: module {module.name}: unreadable statement at '{value}'")


def parse(text, path, modules):
    parser = Parser(tokens_of(text, path), path)
    while parser.peek()[0] != "end":
        module = parser.module()
        if module.name in modules:
            raise NetlistError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    return modules


def read_netlist(paths):
    """Modules by name from one or more netlist files."""
    modules = {}
    for path in paths:
        with open(path) as file:
            parse(file.read(), path, modules)
    return modules
