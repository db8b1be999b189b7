# Structural netlist reader

import re

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name -> (direction, msb, lsb or None)
        self.wires = {}       # name -> (msb, lsb or None)
        self.instances = {}   # name -> (cell, {pin: [bits, msb first]})
        self.assigns = []     # (lhs bits, rhs bits)

    def range_of(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        return self.wires.get(name, (None, None))

    def bits_of(self, name):
        msb, lsb = self.range_of(name)
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN_RE.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("1'b1" if (value >> bit) & 1 else "1'b0", None) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit if digit != "?" else "z"] * per_digit
            else:
                bits += list(format(int(digit, base), f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return [(f"1'b{bit}", None) for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def parse_range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.parse_expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [(value, index) for index in range(high, low + step, step)]
                self.take("]")
                return [(value, high)]
            return module.bits_of(value)
        raise NetlistError(f"unexpected {value!r} in an expression")

    def parse_module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if value in ("input", "output", "inout", "wire"):
                continue
            if value == "[":
                self.position -= 1
                self.parse_range()
                continue
            if kind == "name":
                module.port_order.append(value)
        self.take(")")
        self.take(";")

        pending = []
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                if self.peek()[1] in ("wire", "reg", "logic"):
                    self.take()
                msb, lsb = self.parse_range()
                while True:
                    name = self.take()[1]
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, msb, lsb)
                    else:
                        module.wires.setdefault(name, (msb, lsb))
                    separator = self.take()[1]
                    if separator == ";":
                        break
                continue
            if value == "assign":
                self.take()
                while True:
                    lhs = self.parse_expression(module)
                    self.take("=")
                    rhs = self.parse_expression(module)
                    pending.append((lhs, rhs))
                    if self.take()[1] == ";":
                        break
                continue
            if kind == "name":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise NetlistError(f"instance of {cell} has parameters")
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
                continue
            raise NetlistError(f"module {module.name}: unexpected {value!r}")
        module.assigns = pending
        return module


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            tokens = tokenize(stream.read())
        parser = Parser(tokens)
        while parser.peek()[0] is not None:
            if parser.peek()[1] == "module":
                module = parser.parse_module()
                modules[module.name] = module
            elif parser.peek()[1] == "`timescale":
                parser.take()
            else:
                raise NetlistError(f"{path}: unexpected {parser.peek()[1]!r} outside a module")
    return modules


class Drivers:
    """Driver of every bit of one module, through assigns"""

    def __init__(self, modules, module, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.conflicts = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits_of(name):
                    self.drive(bit, ("port", name, bit))
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise NetlistError(f"{module.name}: assign of {len(rhs)} bits to {len(lhs)}")
            for target, source in zip(lhs, rhs):
                self.drive(target, ("assign", source))
        for name, (cell, pins) in module.instances.items():
            outputs = self.output_pins(cell)
            for pin, bits in pins.items():
                if not bits:
                    continue
                ports = self.pin_bits(cell, pin, bits)
                for bit, port in zip(bits, ports):
                    if pin in outputs:
                        self.drive(bit, ("cell", name, port))
                    else:
                        self.loads.setdefault(bit, []).append((name, port))

    def drive(self, bit, entry):
        if bit in self.driver:
            self.conflicts.setdefault(bit, [self.driver[bit]]).append(entry)
        self.driver[bit] = entry

    def output_pins(self, cell):
        if cell in self.cells:
            return set(self.cells[cell]["outputs"])
        if cell in self.modules:
            return {p for p, (d, _, _) in self.modules[cell].ports.items() if d == "output"}
        return set()

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules and pin in self.modules[cell].ports:
            ports = self.modules[cell].bits_of(pin)
            if len(ports) != len(bits):
                raise NetlistError(f"{self.module.name}: {len(bits)} bits on {cell}.{pin} of {len(ports)}")
            return ports
        return [(pin, None)] if len(bits) == 1 else [(pin, index) for index in range(len(bits) - 1, -1, -1)]

    def source(self, bit):
        # Follow assigns to the bit that a cell, a port or a constant drives
        seen = 0
        while True:
            if bit[0].startswith("1'b"):
                return ("constant", bit[0]), bit
            entry = self.driver.get(bit)
            if entry is None or entry[0] != "assign" or bit in self.conflicts:
                return entry, bit
            bit = entry[1]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.module.name}: assign loop at {bit}")

    def trace(self, bit, limit=200):
        """Walk back through buffers, inverters and latches to a flop, a port or a block pin"""
        inversions = 0
        latches = []
        for _ in range(limit):
            entry, bit = self.source(bit)
            if bit in self.conflicts:
                return {"kind": "multiply driven", "net": bit, "drivers": self.conflicts[bit],
                        "inversions": inversions, "latches": latches}
            if entry is None:
                return {"kind": "undriven", "net": bit, "inversions": inversions, "latches": latches}
            if entry[0] == "constant":
                return {"kind": "constant", "value": entry[1], "inversions": inversions, "latches": latches}
            if entry[0] == "port":
                return {"kind": "port", "port": entry[2], "inversions": inversions, "latches": latches}
            name, port = entry[1], entry[2]
            cell, pins = self.module.instances[name]
            model = self.cells.get(cell)
            if model is None:
                return {"kind": "block", "instance": name, "cell": cell, "pin": port,
                        "inversions": inversions, "latches": latches}
            if model["kind"] == "flop":
                return {"kind": "flop", "instance": name, "cell": cell, "pin": port[0],
                        "inversions": inversions, "latches": latches}
            if model["kind"] == "latch":
                latches.append(name)
                bit = pins[model["data_in"]][0]
                continue
            inputs = [p for p in model["inputs"] if pins.get(p)]
            function = model["outputs"].get(port[0], "")
            if len(model["inputs"]) == 1 and function.replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                if function.replace(" ", "") != inputs[0]:
                    inversions += 1
                bit = pins[inputs[0]][0]
                continue
            return {"kind": "logic", "instance": name, "cell": cell, "pin": port[0],
                    "inversions": inversions, "latches": latches}
        return {"kind": "too deep", "inversions": inversions, "latches": latches}


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"
