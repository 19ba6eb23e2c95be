import gzip
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)

CONSTANT_BITS = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "z", "Z": "z", "?": "z"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]

    def port_bit_index(self, bit):
        for port in self.ports:
            bits = self.bits(port)
            if bit in bits:
                return port, bits.index(bit)
        raise NetlistError(f"{self.name}: {bit} is not a port bit")

    def resolve(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def constant_bits(text):
    size, _, digits = text.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = [CONSTANT_BITS[digit] for digit in digits]
    elif base == "h" and all(digit in "0123456789abcdefABCDEF" for digit in digits):
        bits = list(format(int(digits, 16), f"0{4 * len(digits)}b"))
    elif base == "d":
        bits = list(format(int(digits), "b"))
    elif base == "o":
        bits = list(format(int(digits, 8), f"0{3 * len(digits)}b"))
    else:
        raise NetlistError(f"constant {text} is not read")
    width = int(size) if size else len(bits)
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Parser:
    def __init__(self, text, source):
        text = COMMENT.sub(" ", text)
        self.tokens = [match.group(0) for match in TOKEN.finditer(text)]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek() == ",":
            self.take(",")
            bits = bits + self.expression(module)
        return bits

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if token in ("supply0", "supply1"):
                        module.aliases[name] = token[-1]
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["0"] * len(left) + right)[-len(left):]
                    for target, source in zip(left, right):
                        if target != source:
                            module.aliases[target] = source
                    if self.take() == ";":
                        break
            elif token in ("reg", "parameter", "localparam", "specify", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        symbol = self.take()
                        depth += {"(": 1, ")": -1}.get(symbol, 0)
                        if depth == 0:
                            break
                instance = Instance(self.take(), token)
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression_list(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        modules.update(Parser(text, path).modules())
    return modules


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}
        self.clock_pins = []


LIBERTY_LINE = re.compile(
    r"^[ \t]*(cell|pin|ff|latch|direction|function|clock|clock_gating_integrated_cell)\b([^\n]*)",
    re.MULTILINE)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror or error}")
        cell = None
        pin = None
        for match in LIBERTY_LINE.finditer(text):
            keyword, rest = match.groups()
            value = rest.split(":", 1)[-1].strip(' ;"{').replace(" ", "")
            if keyword == "cell":
                cell = Cell(rest.strip(" ({").split(")")[0].strip('"'))
                cells[cell.name] = cell
                pin = None
            elif cell is None:
                continue
            elif keyword == "pin":
                pin = rest.strip(" ({").split(")")[0].strip('"')
            elif keyword == "ff":
                cell.kind = "flop"
            elif keyword == "latch" and cell.kind != "gate":
                cell.kind = "latch"
            elif keyword == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif pin is None:
                continue
            elif keyword == "direction" and value == "input":
                cell.inputs.append(pin)
            elif keyword == "direction" and value == "output":
                cell.outputs.setdefault(pin, None)
            elif keyword == "function" and pin in cell.outputs:
                cell.outputs[pin] = value
            elif keyword == "clock" and value == "true":
                cell.clock_pins.append(pin)
    for cell in cells.values():
        if cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            source = cell.inputs[0]
            function = next(iter(cell.outputs.values()))
            if function in (source, f"({source})"):
                cell.kind = "buffer"
            elif function in (f"!{source}", f"(!{source})", f"{source}'"):
                cell.kind = "inverter"
    return cells


# the instance, output pin and bit that drive each net bit of a module
def drivers(module, cells, modules):
    found = {}
    for instance in module.instances:
        if instance.cell in cells:
            outputs = cells[instance.cell].outputs
        elif instance.cell in modules:
            outputs = [port for port in modules[instance.cell].ports
                       if modules[instance.cell].directions.get(port) == "output"]
        else:
            continue
        for pin in outputs:
            for offset, bit in enumerate(instance.pins.get(pin, [])):
                found[module.resolve(bit)] = (instance, pin, offset)
    return found
