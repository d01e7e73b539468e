import os
import re

token_pattern = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

cell_pattern = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def tokens(text):
    for match in token_pattern.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r} at offset {match.start()}")
        yield kind, match.group()


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz":
                bits += [digit] * bits_per_digit
            else:
                bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                if self.peek()[1] == "#":
                    raise ValueError(f"parameters on instance of {word} are not read")
                instance = self.take()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((word, instance, connections))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def cell_outputs(folders):
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for folder in folders:
        for entry in sorted(os.listdir(folder)):
            if not entry.endswith(".v"):
                continue
            with open(os.path.join(folder, entry)) as handle:
                text = re.sub(r"//[^\n]*", "", handle.read())
            for block in re.split(r"\bendmodule\b", text):
                match = header.search(block)
                if not match:
                    continue
                names = set()
                for declaration in re.findall(r"\boutput\b([^;]*);", block):
                    declaration = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b|\blogic\b", "", declaration)
                    names.update(name.strip() for name in declaration.split(",") if name.strip())
                outputs[cell_pattern.sub("", match.group(1))] = names
    return outputs


# bit-level connectivity of one module, each assign merging two nets
class Nets:
    def __init__(self, module, outputs, submodules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = {}
        self.pins = {}
        for bit in module.port_bits("input"):
            self.drivers.setdefault(self.root(bit), []).append(("port", bit, None))
        for cell, name, connections in module.instances:
            if cell in submodules:
                sub = submodules[cell]
                output_pins = {port for port in sub.ports if sub.direction[port] == "output"}
                widths = {port: sub.bits(port) for port in sub.ports}
            else:
                output_pins = outputs.get(cell_pattern.sub("", cell))
                if output_pins is None:
                    continue
                widths = {}
            self.pins[name] = (cell, connections, widths)
            for pin, bits in connections.items():
                if pin not in output_pins:
                    continue
                names = widths.get(pin, [pin])
                for pin_bit, net in zip(names, bits):
                    self.drivers.setdefault(self.root(net), []).append((name, pin, pin_bit))

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def driver(self, bit):
        found = self.drivers.get(self.root(bit), [])
        return found[0] if len(found) == 1 else None

    def net(self, instance, pin, pin_bit=None):
        cell, connections, widths = self.pins[instance]
        bits = connections.get(pin, [])
        if pin_bit is None:
            return bits[0] if bits else None
        names = widths.get(pin, [pin])
        return bits[names.index(pin_bit)] if pin_bit in names else None
