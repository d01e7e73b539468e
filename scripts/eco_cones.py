#!/usr/bin/env python3
"""Patch of a functional ECO, from the frozen and the new synthesized netlist of one design.

usage: eco_cones.py --old OLD.v --new NEW.v --top TOP --lef LEF... --liberty LIB... --points OUT.txt --patch OUT.tcl

Each end point (register data and clock pin, clock gate enable, macro input, output port) is compared by
simulating both cones on the same random words at their leaves: register outputs, ports, clock gate outputs and
macro pins, matched by instance name, which synthesis keeps. Equal logic always gives equal words; a rare miss of
logic that differs would show in the equivalence check of the patched layout.

OUT.txt lists the end points that differ. OUT.tcl copies their cones from the new netlist, as calls to
eco_register (a register that the frozen netlist lacks), eco_cell (a gate and its pins) and eco_endpoint (an end
point and its new driver). A connection is {net NAME} inside the copy, or a leaf: {pin INSTANCE PIN},
{port NAME} or {const 0|1}.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01])|(\d+)|(\S)")
CELL = re.compile(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant[-1])
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, top, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}
        self.directions = directions
        self.read(path, top)
        self.connect()

    def fail(self, message):
        sys.exit(f"eco_cones: {self.path}: {message}")

    def read(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        inside = False
        while position < len(stream):
            kind, value = stream[position]
            if not inside:
                if value == "module" and stream[position + 1][1] == top:
                    inside = True
                    while stream[position][1] != ";":
                        position += 1
                position += 1
                continue
            if value == "endmodule":
                return
            end = position
            while stream[end][1] != ";":
                end += 1
            statement = stream[position:end]
            position = end + 1
            if value in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif value == "assign":
                self.fail("assign statements are not expected in a mapped netlist")
            else:
                self.instance(statement)
        if not inside:
            self.fail(f"no module {top}")

    def declaration(self, statement):
        kind = statement[0][1]
        rest = statement[1:]
        width = None
        if rest and rest[0][1] == "[":
            msb, lsb = rest[1][1], rest[3][1]
            width = (msb, lsb)
            rest = rest[5:]
        for token_kind, name in rest:
            if token_kind != "name":
                continue
            if width:
                self.widths[name] = width
            bits = [name] if not width else [f"{name}[{index}]" for index in bit_range(*width)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        if statement[2][1] != "(":
            self.fail(f"cannot read the instance {name} of {master}")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                self.fail(f"cannot read a pin of {name}")
            pin = statement[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                mark = statement[end][1]
                if mark == "(":
                    depth += 1
                elif mark == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(statement[start + 1:end], name)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = end + 1
        self.cells[name] = (master, pins)

    def expression(self, items, name):
        if not items:
            return []
        if items[0][1] == "{":
            bits = []
            for part in split_commas(items[1:-1]):
                bits.extend(self.expression(part, name))
            return bits
        kind, value = items[0]
        if kind == "const":
            return [f"const{value}"]
        if kind != "name":
            self.fail(f"cannot read a connection of {name}")
        if len(items) == 4 and items[1][1] == "[":
            return [f"{value}[{items[2][1]}]"]
        if len(items) == 1:
            if value in self.widths:
                return [f"{value}[{index}]" for index in bit_range(*self.widths[value])]
            return [value]
        self.fail(f"cannot read a connection of {name}")

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port, None)
        for name, (master, pins) in self.cells.items():
            directions = self.directions.get(master)
            if directions is None:
                self.fail(f"no LEF gives the pins of {master}")
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    self.fail(f"{master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        match = CELL.match(master)
        if not match:
            return "macro"
        base = match.group(1)
        if base.startswith(SEQUENTIAL):
            return "register"
        if base == "ICG":
            return "gate"
        if base in ("TIELO", "TIEHI"):
            return "tie"
        if base == "BUF" or re.match(r"HB\d", base):
            return "buffer"
        return "logic"

    def base(self, name):
        return CELL.match(self.cells[name][0]).group(1)

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT")


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def split_commas(items):
    parts = [[]]
    depth = 0
    for item in items:
        if item[1] == "{":
            depth += 1
        elif item[1] == "}":
            depth -= 1
        if item[1] == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(item)
    return [part for part in parts if part]


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return directions


class Cones:
    """Leaves and simulated values of nets; a leaf gets the same random word in either netlist."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, net):
        """The leaf that drives a net through buffers, or None where a gate drives it."""
        netlist = self.netlist
        while True:
            if net in ("const0", "const1"):
                return ("const", net[-1])
            driver = netlist.driver.get(net)
            if driver is None:
                netlist.fail(f"net {net} has no driver")
            kind, name, pin = driver
            if kind == "port":
                return ("port", name)
            cell_kind = netlist.kind(name)
            if cell_kind == "tie":
                return ("const", "1" if netlist.base(name) == "TIEHI" else "0")
            if cell_kind in ("register", "gate", "macro"):
                return ("pin", name, pin)
            if cell_kind == "buffer":
                net = netlist.inputs_of(name)[0][1]
                continue
            return None

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.width)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(name)
            pending = [input_net for _, input_net in inputs if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[name][0]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                self.netlist.fail(f"no Liberty function for {master}/{pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs}
            self.memo[current] = function(values) & self.mask
            stack.pop()
        return self.memo[net]


class Function:
    """A Liberty function: ! and ' invert, ^ is exclusive or, * & or a space is and, + | is or."""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()]", text)
        self.position = 0
        self.code = self.disjunction()
        if self.position != len(self.items):
            raise ValueError(f"cannot read the function {text!r}")
        self.evaluate = eval(f"lambda v: {self.code}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return "(" + " | ".join(terms) + ")"

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.exclusive())
        return "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.unary() + ")"
        code = self.primary()
        while self.peek() == "'":
            self.take()
            code = "(~" + code + ")"
        return code

    def primary(self):
        item = self.take()
        if item == "(":
            code = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return code
        if item == "0":
            return "0"
        if item == "1":
            return "(-1)"
        return f"v[{item!r}]"

    def __call__(self, values):
        return self.evaluate(values)


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body[pin.end():stop])
                if found:
                    functions[cell.group(1)][pin.group(1)] = Function(found.group(1))
    return functions


def end_points(netlist):
    """(kind, instance, pin) -> net, for every point where a cone of logic ends."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind in ("register", "gate", "macro"):
            for pin, net in pins.items():
                if netlist.directions[master][pin] != "OUTPUT":
                    points[(kind, name, pin)] = net
    for port in netlist.outputs:
        points[("output", port, None)] = port
    return points


def changed_points(old, new, functions, width):
    old_cones = Cones(old, functions, width)
    new_cones = Cones(new, functions, width)
    old_points = end_points(old)
    new_points = end_points(new)
    changed = []
    for point, net in sorted(new_points.items(), key=lambda item: (item[0][0], item[0][1], item[0][2] or "")):
        if point[0] == "register" and point[1] not in old.cells:
            changed.append((point, "new register"))
        elif point not in old_points:
            changed.append((point, "new end point"))
        elif old_cones.value(old_points[point]) != new_cones.value(net):
            changed.append((point, "cone differs"))
    removed = sorted(point for point in old_points if point not in new_points)
    return changed, removed


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"eco_cones: the name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_source(source):
    for part in source:
        tcl_word(str(part))
    return "{" + " ".join(str(part) for part in source) + "}"


def write_patch(new, changed, path):
    cones = Cones(new, {}, 1)
    copied = {}
    net_names = {}
    order = []

    def source(net):
        leaf = cones.leaf(net)
        if leaf is not None:
            return leaf
        if net not in net_names:
            name = new.driver[net][1]
            stack = [name]
            while stack:
                current = stack[-1]
                if current in copied:
                    stack.pop()
                    continue
                pending = []
                for _, input_net in new.inputs_of(current):
                    if cones.leaf(input_net) is None:
                        driver = new.driver[input_net][1]
                        if driver not in copied:
                            pending.append(driver)
                if pending:
                    stack.extend(pending)
                    continue
                copied[current] = f"eco_{len(copied) + 1}"
                for pin, output_net in new.cells[current][1].items():
                    if new.directions[new.cells[current][0]][pin] == "OUTPUT":
                        net_names[output_net] = f"eco_net_{len(net_names) + 1}"
                order.append(current)
                stack.pop()
        return ("net", net_names[net])

    lines = []
    endpoints = []
    registers = []
    for (kind, name, pin), reason in changed:
        if kind == "register" and reason == "new register" and pin == "D":
            master, pins = new.cells[name]
            clock = cones.leaf(pins["CLK"])
            registers.append(f"eco_register {tcl_word(name)} {tcl_word(master)} {tcl_source(clock)}")
        net = name if kind == "output" else new.cells[name][1][pin]
        point = ("output", name) if kind == "output" else ("pin", name, pin)
        if kind == "register" and pin == "CLK" and reason != "new register":
            sys.exit(f"eco_cones: the clock of {name} changed, which the patch does not copy")
        if kind == "register" and pin == "CLK":
            continue
        endpoints.append((point, source(net)))

    lines.extend(registers)
    for name in order:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.directions[master][pin] == "OUTPUT":
                connections.append(f"{pin} {tcl_source(('net', net_names[net]))}")
            else:
                connections.append(f"{pin} {tcl_source(source(net))}")
        lines.append(f"eco_cell {copied[name]} {master} {{{' '.join(connections)}}}")
    for point, driver in endpoints:
        lines.append(f"eco_endpoint {tcl_source(point)} {tcl_source(driver)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(order), len(registers), len(endpoints)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--vectors", type=int, default=1 << 18)
    parser.add_argument("--points", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, arguments.top, directions)
    new = Netlist(arguments.new, arguments.top, directions)
    functions = read_functions(arguments.liberty)
    changed, removed = changed_points(old, new, functions, arguments.vectors)
    if removed:
        sys.exit("eco_cones: end points of the frozen netlist are gone: "
                 + ", ".join(f"{name}/{pin}" if pin else name for _, name, pin in removed[:20]))
    if not changed:
        sys.exit("eco_cones: the netlists have no changed end point")
    with open(arguments.points, "w") as handle:
        for (kind, name, pin), reason in changed:
            handle.write(f"{kind} {name}{'/' + pin if pin else ''} {reason}\n")
    gates, registers, endpoints = write_patch(new, changed, arguments.patch)
    print(f"eco_cones: {len(changed)} changed end points, {registers} new registers, {gates} gates copied, "
          f"{endpoints} end points rewired")


if __name__ == "__main__":
    main()
