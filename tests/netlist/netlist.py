import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

# Output pins of the kit's cells; every other pin of a kit cell is an input.
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name: (direction, bits MSB first)
        self.ranges = {}      # declared bus: (msb, lsb)
        self.instances = []   # (cell, name, {pin: bits MSB first})
        self.assigns = []     # (lhs bit, rhs bit)

    def port_bits(self, name):
        return self.ports[name][1]


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE.match(body) else token + " "
    return token


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit:
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else max(len(bits), 32)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit.replace('?', 'z')}" for bit in bits]


def tokenize(text):
    text = COMMENT.sub(" ", text)
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected {value!r}")
        tokens.append((kind, value, line))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"line {self.line()}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"line {self.line()}: expected a module, found {word!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(instance_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(net_name(self.take()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"module {module.name}: port {name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = net_name(self.take())
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, self.expand_name(module, name))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expand_name(self, module, name):
        span = module.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, line = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a net, found {value!r}")
        name = net_name(value)
        if self.peek() != "[":
            return self.expand_name(module, name)
        self.take("[")
        first = self.number()
        if self.peek() == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"line {self.line()}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = instance_name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read(path):
    with open(path) as handle:
        return Parser(tokenize(handle.read())).modules()


# Behavioural models with ANSI headers, such as the register files'
def macro_ports(paths):
    ports = {}
    header = re.compile(r"module\s+(\w+)\s*\((.*?)\);", re.S)
    port = re.compile(r"(input|output|inout)\s+(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in header.finditer(text):
            found = {}
            for direction, msb, lsb, name in port.findall(match.group(2)):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                found[name] = (direction, width)
            ports[match.group(1)] = found
    return ports


# The driver of every net bit in every module
class Design:
    def __init__(self, modules, macros):
        self.modules = modules
        self.macros = macros
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.driver_map(module)

    def is_output(self, cell, pin):
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin)
            return port is not None and port[0] == "output"
        if cell in self.macros:
            port = self.macros[cell].get(pin)
            return port is not None and port[0] == "output"
        return pin in CELL_OUTPUTS

    def driver_map(self, module):
        drivers = {}

        def claim(bit, driver):
            if bit.startswith("1'b"):
                raise NetlistError(f"module {module.name}: {driver} drives a constant")
            if bit in drivers:
                raise NetlistError(f"module {module.name}: net {bit} has two drivers, {drivers[bit]} and {driver}")
            drivers[bit] = driver

        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    claim(bit, ("port", bit))
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if not self.is_output(cell, pin):
                    continue
                for offset, bit in enumerate(bits):
                    claim(bit, ("pin", index, pin, offset))
        for left, right in module.assigns:
            claim(left, ("assign", right))
        return drivers


# NETLIST EDITS
# Broken copies for the checks' self-tests are made by rewriting one pin of one instance in the text.
def edit_pin(text, instance, pin, expression):
    header = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
    match = header.search(text)
    if not match:
        raise NetlistError(f"instance {instance} not found")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
    if not connection.search(statement):
        raise NetlistError(f"instance {instance} has no pin {pin}")
    statement = connection.sub(lambda found: f".{pin}({expression})", statement, count=1)
    return text[:match.start()] + statement + text[end:]


# The first cell behind a net that is neither a buffer nor an inverter
def driving_cell(design, module_name, bit):
    module = design.modules[module_name]
    while True:
        driver = design.drivers[module_name].get(bit)
        if driver is None:
            raise NetlistError(f"{bit} has no driver")
        if driver[0] == "assign":
            bit = driver[1]
            continue
        if driver[0] == "port":
            raise NetlistError(f"{bit} comes from input port {driver[1]}")
        _, position, pin, offset = driver
        cell, name, pins = module.instances[position]
        if re.match(r"(BUF|HB\d|INV|CKINV)", cell):
            bit = pins["A"][0]
            continue
        return cell, name, pin, pins
