#!/usr/bin/env python3
import argparse
import itertools
import re
import sys


class Unjudged(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;?
    | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*?)[ \t]*(?:;|\n)
    | (?P<close>\})\s*;?
    )""", re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("file", path)
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unjudged(f"{path}:{line}: cannot read the Liberty here")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise Unjudged(f"{path}: unbalanced braces in the Liberty")
            stack.pop()
    if len(stack) != 1:
        raise Unjudged(f"{path}: the Liberty ends inside a group")
    return root


# boolean functions of liberty

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'&*|+^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Unjudged(f"cannot read the function {text!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, both())
        return node

    def starts_operand():
        kind, value = peek()
        return kind in ("name", "const") or (kind == "op" and value in "!(")

    def both():
        node = exclusive()
        while True:
            if peek() in (("op", "&"), ("op", "*")):
                take()
            elif not starts_operand():
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        node = primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        kind, value = take() if index < len(tokens) else ("end", None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise Unjudged(f"unbalanced parentheses in {text!r}")
            return node
        raise Unjudged(f"cannot read the function {text!r}")

    tree = either()
    if index != len(tokens):
        raise Unjudged(f"cannot read the function {text!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for part in tree[1:]:
        if isinstance(part, tuple):
            variables(part, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def reduce_function(tree, inputs, known):
    """The constant value, or None, and the inputs that still matter, with known inputs fixed."""
    free = [name for name in inputs if name not in known]
    table = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        table[bits] = evaluate(tree, dict(known, **dict(zip(free, bits))))
    outcomes = set(table.values())
    if len(outcomes) == 1:
        return outcomes.pop(), []
    support = []
    for position, name in enumerate(free):
        if any(table[bits] != table[bits[:position] + (1,) + bits[position + 1:]]
               for bits in table if bits[position] == 0):
            support.append(name)
    return None, support


class Cell:
    def __init__(self, group):
        self.name = group.name
        self.inputs = set()
        self.outputs = {}
        self.state_outputs = set()
        self.flop = None
        self.scan_enable = set()
        self.sequential = bool(group.all("latch") or group.all("statetable") or group.all("ff"))
        for pin in group.all("pin") + group.all("bus"):
            direction = pin.get("direction", "").strip('"')
            if direction == "input":
                self.inputs.add(pin.name)
            elif direction in ("output", "inout"):
                function = pin.get("function")
                self.outputs[pin.name] = parse_function(function) if function else None
        for test in group.all("test_cell"):
            for pin in test.all("pin"):
                if pin.get("signal_type") == "test_scan_enable":
                    self.scan_enable.add(pin.name)
        for name, tree in self.outputs.items():
            if tree is None or not variables(tree) <= self.inputs:
                self.state_outputs.add(name)
        flops = group.all("ff")
        if len(flops) > 1:
            raise Unjudged(f"{self.name} has {len(flops)} ff groups")
        if flops:
            state = [part.strip() for part in flops[0].name.split(",")]
            next_state = flops[0].get("next_state")
            if not next_state:
                raise Unjudged(f"{self.name} has an ff group without next_state")
            tree = parse_function(next_state)
            unknown = variables(tree) - self.inputs - set(state)
            if unknown:
                raise Unjudged(f"{self.name}: next_state names {sorted(unknown)}")
            self.flop = (tree, state)


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = root.all("library")
        if not libraries:
            raise Unjudged(f"{path}: no library group")
        for group in libraries[0].all("cell"):
            cells.setdefault(group.name, Cell(group))
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<sized>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<punct>[()\[\]{}:;,.=#])
    """, re.X | re.S)


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unjudged(f"{path}:{line}: cannot read the netlist here")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        value = int(digits)
        bits = [(value >> shift) & 1 for shift in range(width)][::-1]
        return [("const", bit) for bit in bits]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([None] * base)
        else:
            bits.extend(int(bit) for bit in format(int(digit, 16), f"0{base}b"))
    bits = ([0] * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", None)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise Unjudged(f"{self.path}: expected {value or 'more'} near token {self.index}, got {token[1]!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            depth = 0
            while True:
                kind, value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width:
                        module.ranges[name] = width
                    if value in ("input", "output", "inout"):
                        module.ports[name] = value
                    if value in ("supply0", "supply1"):
                        module.assigns.append(([name], [("const", int(value == "supply1"))]))
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise Unjudged(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif kind == "name":
                self.instance(module, value)
            else:
                raise Unjudged(f"{self.path}: unexpected {value!r} in module {module.name}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "sized":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"'d{value}")
        if kind != "name":
            raise Unjudged(f"{self.path}: unexpected {value!r} in a connection of {module.name}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [("net", f"{value}[{bit}]") for bit in range(high, low + step, step)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [("net", f"{value}[{bit}]") for bit in range(high, low + step, step)]
        return [("net", value)]


# cone analysis

class Cone:
    __slots__ = ("constant", "cfg", "other", "flops")

    def __init__(self, constant=None, cfg=False, other=False, flops=frozenset()):
        self.constant = constant
        self.cfg = cfg
        self.other = other
        self.flops = flops


def merge(cones):
    cfg = any(cone.cfg for cone in cones)
    other = any(cone.other for cone in cones)
    flops = set()
    for cone in cones:
        flops |= cone.flops
        if len(flops) > 1:
            break
    return Cone(None, cfg, other, frozenset(itertools.islice(flops, 2)))


class Design:
    def __init__(self, module, cells, prefix, held):
        self.module = module
        self.cells = cells
        self.prefix = prefix
        self.drivers = {}
        self.instances = []
        self.cache = {}
        self.cones = {}
        self.latches = 0
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    if port in held:
                        self.drive(bit, ("const", held[port]))
                    else:
                        self.drive(bit, ("port", port))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target[0] != "net":
                    raise Unjudged(f"assign to a constant in {module.name}")
                self.drive(target[1], source if source[0] == "const" else ("alias", source[1]))
        for cell_name, name, connections in module.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise Unjudged(f"instance {name} is of {cell_name}, which no Liberty file defines")
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise Unjudged(f"instance {name} connects {pin}, which {cell_name} lacks")
                pins[pin] = bits
                if pin in cell.outputs:
                    for position, bit in enumerate(bits):
                        if bit[0] == "net":
                            self.drive(bit[1], ("cell", len(self.instances), pin))
            if cell.sequential and not cell.flop:
                self.latches += 1
            self.instances.append((name, cell, pins))

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise Unjudged(f"net {net} has more than one driver")
        self.drivers[net] = driver

    def pin_net(self, index, pin):
        name, cell, pins = self.instances[index]
        bits = pins.get(pin)
        if bits is None or len(bits) == 0:
            raise Unjudged(f"pin {pin} of {name} ({cell.name}) is not connected")
        if len(bits) != 1:
            raise Unjudged(f"pin {pin} of {name} ({cell.name}) has {len(bits)} bits")
        return bits[0]

    def dependencies(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            raise Unjudged(f"net {net} has no driver")
        if driver[0] == "alias":
            return [driver[1]]
        if driver[0] == "cell":
            index, pin = driver[1], driver[2]
            cell = self.instances[index][1]
            if pin in cell.state_outputs:
                return []
            return [bit[1] for bit in (self.pin_net(index, name) for name in sorted(variables(cell.outputs[pin])))
                    if bit[0] == "net"]
        return []

    def reduce(self, cell, key, tree, inputs):
        known = {}
        for name, bit in inputs.items():
            value = bit[1] if bit[0] == "const" else self.cones[bit[1]].constant
            if value is not None:
                known[name] = value
        cache_key = (cell.name, key, tuple(sorted(known.items())))
        if cache_key not in self.cache:
            self.cache[cache_key] = reduce_function(tree, sorted(inputs), known)
        return self.cache[cache_key]

    def compute(self, net):
        driver = self.drivers[net]
        kind = driver[0]
        if kind == "const":
            if driver[1] is None:
                raise Unjudged(f"net {net} is tied to x or z")
            return Cone(constant=driver[1])
        if kind == "port":
            if driver[1].startswith(self.prefix):
                return Cone(cfg=True)
            return Cone(other=True)
        if kind == "alias":
            return self.cones[driver[1]]
        index, pin = driver[1], driver[2]
        name, cell, pins = self.instances[index]
        if pin in cell.state_outputs:
            if cell.flop:
                return Cone(flops=frozenset([index]))
            return Cone(other=True)
        tree = cell.outputs[pin]
        inputs = {variable: self.pin_net(index, variable) for variable in variables(tree)}
        constant, support = self.reduce(cell, pin, tree, inputs)
        if constant is not None:
            return Cone(constant=constant)
        return merge([self.cones[inputs[variable][1]] for variable in support])

    def evaluate(self, nets):
        stack = [(net, False) for net in nets]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.cones:
                continue
            if expanded:
                self.cones[net] = self.compute(net)
                open_nets.discard(net)
                continue
            if net in open_nets:
                raise Unjudged(f"combinational loop through net {net}")
            open_nets.add(net)
            stack.append((net, True))
            for source in self.dependencies(net):
                if source not in self.cones:
                    stack.append((source, False))

    def flop_cone(self, index):
        name, cell, pins = self.instances[index]
        tree, state = cell.flop
        inputs = {}
        for variable in variables(tree):
            if variable in state:
                continue
            inputs[variable] = ("const", 0) if variable in cell.scan_enable else self.pin_net(index, variable)
        self.evaluate([bit[1] for bit in inputs.values() if bit[0] == "net"])
        known = {}
        for variable, bit in inputs.items():
            value = bit[1] if bit[0] == "const" else self.cones[bit[1]].constant
            if value is not None:
                known[variable] = value
        constant, support = reduce_function(tree, sorted(inputs) + state, known)
        cones = [self.cones[inputs[variable][1]] for variable in support if variable not in state]
        if any(variable in state for variable in support):
            cones.append(Cone(flops=frozenset([index])))
        return constant, merge(cones), support, inputs

    def cfg_sources(self, nets):
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or self.cones[net].constant is not None:
                continue
            seen.add(net)
            driver = self.drivers[net]
            if driver[0] == "port" and driver[1].startswith(self.prefix):
                found.add(net)
            elif driver[0] in ("alias", "cell"):
                stack.extend(self.dependencies(net))
        return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="cfg_")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()

    try:
        held = {}
        for entry in arguments.hold:
            port, _, value = entry.partition("=")
            if value not in ("0", "1"):
                raise Unjudged(f"--hold {entry}: the value must be 0 or 1")
            held[port] = int(value)
        cells = read_cells(arguments.liberty)
        modules = NetlistParser(arguments.netlist).modules()
        if arguments.top not in modules:
            raise Unjudged(f"{arguments.netlist}: no module {arguments.top}")
        module = modules[arguments.top]
        for cell_name, name, _ in module.instances:
            if cell_name in modules:
                raise Unjudged(f"{arguments.netlist}: {name} is a {cell_name} of the same file; the check needs a flat netlist")
        for port in held:
            if module.ports.get(port) != "input":
                raise Unjudged(f"--hold names {port}, which is no input of {arguments.top}")
        cfg_ports = [port for port, direction in module.ports.items()
                     if direction == "input" and port.startswith(arguments.prefix)]
        if not cfg_ports:
            raise Unjudged(f"{arguments.top} has no input named {arguments.prefix}*")
        design = Design(module, cells, arguments.prefix, held)
        flops = [index for index, (_, cell, _) in enumerate(design.instances) if cell.flop]
        if not flops:
            raise Unjudged(f"{arguments.top} has no flip-flop")

        stored = []
        constant_flops = 0
        mixed = 0
        scan_flops = 0
        for index in flops:
            name, cell, pins = design.instances[index]
            if cell.scan_enable:
                scan_flops += 1
            constant, cone, support, inputs = design.flop_cone(index)
            if constant is not None:
                constant_flops += 1
                continue
            if not cone.cfg:
                continue
            if cone.other or cone.flops - {index}:
                mixed += 1
                continue
            data = [inputs[variable][1] for variable in support if variable in inputs]
            stored.append((name, cell.name, design.cfg_sources(data)))
    except Unjudged as error:
        print(f"FAIL: {error}")
        return 1
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    held_words = ", ".join(f"{port}={value}" for port, value in held.items()) or "none"
    print(f"{arguments.netlist}: {arguments.top}, {len(flops)} flip-flops ({scan_flops} scan), "
          f"{len(cfg_ports)} {arguments.prefix}* inputs, held ports: {held_words}")
    print(f"{mixed} flip-flops load from {arguments.prefix}* together with other logic, "
          f"{constant_flops} have a constant next state, {design.latches} latches and clock gates are not judged")
    for name, cell_name, sources in stored[:arguments.show]:
        shown = ", ".join(sources[:4]) + (f" and {len(sources) - 4} more" if len(sources) > 4 else "")
        print(f"FAIL: {name} ({cell_name}) loads from {shown} alone")
    if len(stored) > arguments.show:
        print(f"FAIL: and {len(stored) - arguments.show} more")
    if stored:
        print(f"FAIL: {len(stored)} of {len(flops)} flip-flops load from {arguments.prefix}* alone")
        return 1
    print(f"PASS: no flip-flop of {arguments.top} loads from {arguments.prefix}* alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
