# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}"
                       for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r}")
        self.position += 1
        return text

    def skip_to(self, value):
        while self.take() != value:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            text = self.take()
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection or assignment side, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take())
                    inner = self.expression(module)
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            return constant_bits(self.take())
        if kind == "number":
            return constant_bits(f"32'd{self.take()}")
        if kind != "name":
            raise NetlistError(f"unexpected {text!r} in a connection")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, keyword):
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                self.skip_to(";")
                return
            if self.take() == ";":
                return

    def header(self, module):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] != "(":
            self.take(";")
            return
        self.take("(")
        direction = None
        span = None
        while self.peek()[1] != ")":
            text = self.peek()[1]
            if text in DIRECTIONS:
                direction = self.take()
                span = None
                if self.peek()[1] in ("wire", "reg", "logic"):
                    self.take()
                if self.peek()[1] == "[":
                    span = self.range()
                continue
            if text == ",":
                self.take()
                continue
            name = self.take()
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if span is not None:
                    module.ranges[name] = span
        self.take(")")
        self.take(";")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        module = Module(self.take())
        self.header(module)
        while True:
            text = self.peek()[1]
            if text == "endmodule":
                self.take()
                return module
            if text in DIRECTIONS or text in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, text)
            elif text == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif text in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                if text == "specify":
                    self.skip_to("endspecify")
                else:
                    self.skip_to(";")
            elif self.peek()[0] == "name":
                self.instance(module, self.take())
            else:
                raise NetlistError(f"unexpected {text!r} in module {module.name}")


def read_modules(path):
    """Modules of a structural netlist, by name."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"^\s*`.*$", "", text, flags=re.MULTILINE)
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


def read_port_directions(path):
    """Port directions and widths of every module in a model file, without its bodies."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = {}
    for body in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                                       r"\s*([\w\s,]+?)\s*[;)]", body.group(2)):
            width = abs(int(declaration[3]) - int(declaration[4])) + 1 if declaration[2] else 1
            for name in declaration[5].split(","):
                name = name.strip()
                if name:
                    pins[name] = (declaration[1], width)
        cells[body.group(1)] = pins
    return cells
