import re

from check_session import CannotRun


# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            result.append((kind, match.group()))
    return result


def constant_bits(literal):
    """Bits of a sized literal, most significant first, as '0', '1', 'x' or 'z'."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", literal)
    if match is None:
        width, value = 32, int(literal)
        return [str((value >> i) & 1) for i in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = int(digits)
        bits = [str((value >> i) & 1) for i in reversed(range(width))]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    bits = bits[-width:]
    return ["0"] * (width - len(bits)) + bits


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}       # port name: input, output or inout
        self.ranges = {}           # declared name: (msb, lsb) or None
        self.instances = []        # (cell, name, {pin: [bits]})
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.port_order
                if direction is None or self.directions[port] == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, text=None):
        kind, value = self.peek()
        if kind == "end" or (text is not None and value != text):
            raise CannotRun(f"{self.path}: expected '{text}' and found '{value}'")
        self.index += 1
        return value

    def skip_to(self, text):
        while self.peek()[1] != text:
            self.take()
        self.take()

    def span(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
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
        if kind == "number":
            self.take()
            return ["'" + bit for bit in constant_bits(value)]
        if kind == "escaped":
            self.take()
            return [value]
        if kind != "name":
            raise CannotRun(f"{self.path}: unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        if self.peek(2)[1] == ":":
            msb, lsb = self.span()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        self.take("[")
        bit = self.take()
        self.take("]")
        return [f"{value}[{bit}]"]

    def declaration(self, module, kind):
        span = self.span() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if name in ("wire", "logic", "reg"):
                continue
            if self.peek()[1] == "[":
                span = self.span()
                continue
            module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    self.index -= 1
                    raise CannotRun(f"{self.path}: ports declared in the header of {module.name}")
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                missing = [p for p in module.port_order if p not in module.directions]
                if missing:
                    raise CannotRun(f"{self.path}: {module.name} has no direction for {missing[0]}")
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CannotRun(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module, self.take())
            else:
                raise CannotRun(f"{self.path}: unexpected '{value}' in {module.name}")


def read_netlist(path):
    """Modules of a structural Verilog netlist, by name."""
    try:
        text = open(path).read()
    except OSError as fault:
        raise CannotRun(f"cannot read {path}: {fault.strerror}")
    parser = Parser(tokens(text, path), path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            raise CannotRun(f"{path}: unexpected '{parser.peek()[1]}' outside a module")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def read_cell_pins(path):
    """Output pins of each cell model in a library file, by cell."""
    try:
        text = open(path).read()
    except OSError as fault:
        raise CannotRun(f"cannot read {path}: {fault.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        outputs = set()
        for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
            names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", "", declaration.group(1))
            outputs.update(n.strip() for n in names.split(",") if n.strip())
        cells[match.group(1)] = outputs
    return cells
