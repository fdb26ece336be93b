#!/usr/bin/env python3
"""SRAM address reset check of a gate-level netlist."""

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


def liberty_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def parse_liberty(path):
    words = liberty_tokens(path)
    position = 0

    def fail(message):
        line = words[:position].count("\n") + 1
        raise CheckError(f"{path}: {message} near line {line}")

    def skip_lines():
        nonlocal position
        while position < len(words) and words[position] in ("\n", ";"):
            position += 1

    def body(group):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(words):
                fail(f"group {group.kind} has no closing brace")
            if words[position] == "}":
                position += 1
                return
            statement(group)

    def statement(group):
        nonlocal position
        name = words[position]
        position += 1
        while position < len(words) and words[position] == "\n":
            position += 1
        if position >= len(words):
            fail(f"statement {name} is cut short")
        if words[position] == ":":
            position += 1
            value = []
            while position < len(words) and words[position] not in (";", "\n", "}"):
                value.append(words[position])
                position += 1
            if not value:
                fail(f"attribute {name} has no value")
            group.attrs[name] = unquote(" ".join(value))
        elif words[position] == "(":
            position += 1
            args, current = [], []
            while position < len(words) and words[position] != ")":
                word = words[position]
                if word == ",":
                    args.append("".join(current))
                    current = []
                elif word != "\n":
                    current.append(unquote(word))
                position += 1
            if position >= len(words):
                fail(f"statement {name} has no closing parenthesis")
            if current:
                args.append("".join(current))
            position += 1
            while position < len(words) and words[position] == "\n":
                position += 1
            if position < len(words) and words[position] == "{":
                position += 1
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                group.attrs.setdefault(name, args)
        else:
            fail(f"cannot read statement {name}")

    skip_lines()
    if position >= len(words) or words[position] != "library":
        raise CheckError(f"{path}: no library group")
    root = Group("file", [])
    statement(root)
    libraries = root.children("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


# Boolean functions of Liberty pins, as nested tuples

def parse_function(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^]", text)
    if "".join(words) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read the function {text}")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [negation()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def negation():
        if peek() == "!":
            take()
            return ("not", [negation()])
        term = primary()
        while peek() == "'":
            take()
            term = ("not", [term])
        return term

    def primary():
        word = peek()
        if word is None:
            raise CheckError(f"the function {text} ends early")
        take()
        if word == "(":
            term = either()
            if peek() != ")":
                raise CheckError(f"the function {text} has no closing parenthesis")
            take()
            return term
        if word in ("0", "1"):
            return ("const", int(word))
        if re.match(r"[A-Za-z_]", word):
            return ("pin", word)
        raise CheckError(f"cannot read the function {text}")

    tree = either()
    if position != len(words):
        raise CheckError(f"cannot read the function {text}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(term) for term in tree[1]))


def evaluate(tree, values):
    """Three-valued: 0, 1, or None where an input is not constant."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    terms = [evaluate(term, values) for term in tree[1]]
    if kind == "not":
        return None if terms[0] is None else 1 - terms[0]
    if kind == "and":
        return 0 if 0 in terms else (None if None in terms else 1)
    if kind == "or":
        return 1 if 1 in terms else (None if None in terms else 0)
    if None in terms:
        return None
    return sum(terms) % 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.sequential = False
        self.asynchronous = {}


def bus_bits(type_group):
    try:
        start = int(type_group.attrs["bit_from"])
        end = int(type_group.attrs["bit_to"])
    except (KeyError, ValueError):
        raise CheckError(f"bus type {type_group.args[0]} has no bit_from and bit_to")
    step = -1 if start >= end else 1
    return list(range(start, end + step, step))


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        types = {group.args[0]: group for group in library.children("type")}
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            cell_types = dict(types)
            cell_types.update({child.args[0]: child for child in group.children("type")})
            for pin in group.children("pin"):
                cell.pins[pin.args[0]] = pin.attrs
            for bus in group.children("bus"):
                kind = bus.attrs.get("bus_type")
                if kind not in cell_types:
                    raise CheckError(f"{path}: bus {bus.args[0]} of {cell.name} has no known bus_type")
                bits = bus_bits(cell_types[kind])
                cell.buses[bus.args[0]] = bits
                direction = bus.attrs.get("direction")
                for bit in bits:
                    cell.pins[f"{bus.args[0]}[{bit}]"] = {"direction": direction}
            for kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"):
                if group.children(kind):
                    cell.sequential = True
            for state in group.children("ff") + group.children("latch"):
                for role in ("clear", "preset"):
                    if role not in state.attrs:
                        continue
                    tree = parse_function(state.attrs[role])
                    if tree[0] == "pin":
                        cell.asynchronous[tree[1]] = (role, 0)
                    elif tree[0] == "not" and tree[1][0][0] == "pin":
                        cell.asynchronous[tree[1][0][1]] = (role, 1)
                    else:
                        raise CheckError(f"{path}: {cell.name} has a {role} of more than one pin, "
                                         f"{state.attrs[role]}")
            for name, attrs in cell.pins.items():
                for key in ("function", "three_state"):
                    if key in attrs:
                        attrs[key + "_tree"] = parse_function(attrs[key])
            cells[cell.name] = cell
    return cells


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        word = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: cannot read {word!r}")
        if kind == "escaped":
            name = word[1:]
            tokens.append(("name", name if SIMPLE_NAME.match(name) else word, line))
        elif kind != "skip":
            tokens.append((kind, word, line))
        line += word.count("\n")
    return tokens


def constant_bits(word, path, line):
    if "'" not in word:
        raise CheckError(f"{path}:{line}: unsized number {word} in a connection")
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").strip().lower()
    if not size:
        raise CheckError(f"{path}:{line}: unsized constant {word}")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" * 4 if digit == "x" else "z" * 4 if digit == "z" else f"{int(digit, 16):04b}"
                       for digit in digits)
    elif base == "o":
        bits = "".join("x" * 3 if digit == "x" else "z" * 3 if digit == "z" else f"{int(digit, 8):03b}"
                       for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.connections = {}


def parse_verilog(path):
    tokens = verilog_tokens(path)
    modules = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "", 0)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end":
            raise CheckError(f"{path}: the file ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def number():
        token = take()
        if token[0] != "number" or not token[1].isdigit():
            raise CheckError(f"{path}:{token[2]}: expected a number, found {token[1]!r}")
        return int(token[1])

    def declared_range():
        if peek()[1] != "[":
            return None
        take("[")
        first = number()
        take(":")
        second = number()
        take("]")
        return first, second

    def names_to_semicolon():
        names = [take()[1]]
        while peek()[1] == ",":
            take(",")
            names.append(take()[1])
        take(";")
        return names

    def expression(module):
        token = take()
        if token[1] == "{":
            if peek()[0] == "number" and peek(1)[1] == "{":
                count = number()
                take("{")
                inner = expression(module)
                take("}")
                take("}")
                return inner * count
            bits = expression(module)
            while peek()[1] == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if token[0] == "number":
            return constant_bits(token[1], path, token[2])
        if token[0] != "name":
            raise CheckError(f"{path}:{token[2]}: cannot read the connection at {token[1]!r}")
        name = token[1]
        if peek()[1] == "[":
            take("[")
            first = number()
            if peek()[1] == ":":
                take(":")
                second = number()
                take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        if name in module.ranges and module.ranges[name] is not None:
            first, second = module.ranges[name]
            step = -1 if first >= second else 1
            return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
        return [name]

    while peek()[0] != "end":
        token = take()
        if token[1] != "module":
            raise CheckError(f"{path}:{token[2]}: expected module, found {token[1]!r}")
        module = Module(take()[1])
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                word = take()
                if word[1] in ("input", "output", "inout"):
                    raise CheckError(f"{path}:{word[2]}: port declarations in the module header are not read")
                if word[1] != ",":
                    module.ports.append(word[1])
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            token = take()
            word = token[1]
            if word in ("input", "output", "inout"):
                if peek()[1] == "wire":
                    take()
                span = declared_range()
                for name in names_to_semicolon():
                    module.directions[name] = word
                    module.ranges[name] = span
            elif word in ("wire", "tri", "supply0", "supply1"):
                span = declared_range()
                for name in names_to_semicolon():
                    if module.ranges.get(name) is None:
                        module.ranges[name] = span
                    if word == "supply0":
                        module.assigns.append(([name], ["1'b0"]))
                    elif word == "supply1":
                        module.assigns.append(([name], ["1'b1"]))
            elif word == "assign":
                while True:
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    if len(left) != len(right):
                        raise CheckError(f"{path}:{token[2]}: assign of {len(right)} bits to {len(left)}")
                    module.assigns.append((left, right))
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif token[0] == "name":
                if peek()[1] == "#":
                    raise CheckError(f"{path}:{token[2]}: parameters on instance of {word} are not read")
                instance = Instance(word, take()[1], token[2])
                take("(")
                while peek()[1] != ")":
                    if peek()[1] == ",":
                        take(",")
                        continue
                    if peek()[1] != ".":
                        raise CheckError(f"{path}:{peek()[2]}: {instance.name} connects by position")
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek()[1] == ")" else expression(module)
                    take(")")
                    instance.connections[pin] = bits
                take(")")
                take(";")
                module.instances.append(instance)
            else:
                raise CheckError(f"{path}:{token[2]}: cannot read the statement at {word!r}")
        take("endmodule")
        modules[module.name] = module
    return modules


# Connectivity

class Design:
    def __init__(self, module, cells, path):
        self.module = module
        self.cells = cells
        self.path = path
        self.parent = {}
        self.drivers = defaultdict(list)
        self.unknown = defaultdict(list)
        self.pins = {}
        self.instances = {instance.name: instance for instance in module.instances}

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)

        for name, direction in module.directions.items():
            if direction in ("input", "inout"):
                for bit in self.port_bits(name):
                    self.drivers[self.find(bit)].append(("port", bit))

        for instance in module.instances:
            cell = cells.get(instance.master)
            pins = {}
            for pin, bits in instance.connections.items():
                if cell is None:
                    for bit in bits:
                        self.unknown[self.find(bit)].append(instance.name)
                    continue
                if pin in cell.buses:
                    names = [f"{pin}[{bit}]" for bit in cell.buses[pin]]
                elif pin in cell.pins:
                    names = [pin]
                else:
                    raise CheckError(f"{path}:{instance.line}: {instance.master} has no pin {pin}")
                if bits and len(bits) != len(names):
                    raise CheckError(f"{path}:{instance.line}: pin {pin} of {instance.name} takes "
                                     f"{len(names)} bits, not {len(bits)}")
                for name, bit in zip(names, bits):
                    pins[name] = bit
                    if cell.pins[name].get("direction") in ("output", "inout"):
                        self.drivers[self.find(bit)].append((instance, name))
            self.pins[instance.name] = pins

    def port_bits(self, name):
        span = self.module.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep a constant as the root of its group
        if second.startswith("1'b"):
            first, second = second, first
        if first.startswith("1'b") and second.startswith("1'b"):
            raise CheckError(f"{self.path}: constants {first} and {second} are joined")
        self.parent[second] = first

    def net(self, instance, pin):
        bit = self.pins[instance.name].get(pin)
        if bit is None:
            raise CheckError(f"pin {pin} of {display(instance.name)} is not connected")
        return self.find(bit)

    def driver(self, net):
        """The one driver of a net: a constant, a port or an instance pin."""
        root = self.find(net)
        if root.startswith("1'b"):
            return ("constant", root[3:])
        if self.unknown.get(root):
            names = ", ".join(sorted({display(name) for name in self.unknown[root]})[:3])
            raise CheckError(f"net {display(root)} reaches {names}, a cell that no Liberty file describes")
        drivers = self.drivers.get(root, [])
        if not drivers:
            raise CheckError(f"net {display(root)} has no driver")
        if len(drivers) > 1:
            raise CheckError(f"net {display(root)} has {len(drivers)} drivers")
        return drivers[0]

    def inputs(self, instance, pin):
        """Input pins of a combinational cell that its output pin depends on."""
        attrs = self.cells[instance.master].pins[pin]
        if "function_tree" not in attrs:
            raise CheckError(f"{display(instance.name)} ({instance.master}) pin {pin} has no function, "
                             f"so the trace cannot pass it")
        names = function_pins(attrs["function_tree"])
        if "three_state_tree" in attrs:
            names |= function_pins(attrs["three_state_tree"])
        return sorted(names)

    def trace(self, net):
        """Launching points of a net: constants, ports and sequential outputs, with the cells passed."""
        roots, passed = set(), set()
        queue, seen = [self.find(net)], set()
        while queue:
            root = queue.pop()
            if root in seen:
                continue
            seen.add(root)
            source = self.driver(root)
            if source[0] in ("constant", "port"):
                roots.add(source)
                continue
            instance, pin = source
            cell = self.cells[instance.master]
            if cell.sequential:
                roots.add(("launch", instance.name, pin))
                continue
            passed.add(instance.name)
            names = self.inputs(instance, pin)
            if not names:
                value = evaluate(cell.pins[pin]["function_tree"], {})
                roots.add(("constant", str(value)))
            for name in names:
                queue.append(self.net(instance, name))
        return roots, passed

    def constant(self, net, stack=()):
        """Constant value of a net, or None."""
        source = self.driver(net)
        if source[0] == "constant":
            return int(source[1]) if source[1] in "01" else None
        if source[0] == "port":
            return None
        instance, pin = source
        if self.cells[instance.master].sequential:
            return None
        if instance.name in stack:
            raise CheckError(f"combinational loop through {display(instance.name)}")
        values = {name: self.constant(self.net(instance, name), stack + (instance.name,))
                  for name in self.inputs(instance, pin)}
        return evaluate(self.cells[instance.master].pins[pin]["function_tree"], values)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def display(name):
    return name[1:] if name.startswith("\\") else name


def describe(roots):
    words = []
    for root in sorted(roots, key=lambda item: (item[0], str(item[1:]))):
        if root[0] == "constant":
            words.append(f"constant {root[1]}")
        elif root[0] == "port":
            words.append(f"port {root[1]}")
        else:
            words.append(f"{display(root[1])} {root[2]}")
    if len(words) > 4:
        words = words[:4] + [f"{len(words) - 4} more"]
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell traced")
    parser.add_argument("--macro", required=True, help="SRAM master")
    parser.add_argument("--scope", required=True, help="instance name prefix of the SRAMs to check")
    parser.add_argument("--count", type=int, required=True, help="number of SRAMs expected in the scope")
    parser.add_argument("--address", default="A_ADDR", help="address bus, which must launch without reset")
    parser.add_argument("--data", nargs="*", default=["A_DIN", "A_BM"], help="data pins, reported")
    parser.add_argument("--control", nargs="*", default=["A_MEN", "A_WEN", "A_REN"],
                        help="control pins, which may launch from reset flops, reported")
    options = parser.parse_args()

    try:
        print(f"address reset: reading {len(options.liberty)} Liberty files")
        cells = read_cells(options.liberty)
        async_cells = sorted(name for name, cell in cells.items() if cell.asynchronous)
        print(f"address reset: {len(cells)} cells, {sum(cell.sequential for cell in cells.values())} sequential, "
              f"{len(async_cells)} with an asynchronous clear or preset")
        if options.macro not in cells:
            raise CheckError(f"no Liberty file describes {options.macro}")
        macro = cells[options.macro]
        if options.address not in macro.buses:
            raise CheckError(f"{options.macro} has no bus {options.address}")

        print(f"address reset: reading {options.netlist}")
        modules = parse_verilog(options.netlist)
        if options.top not in modules:
            raise CheckError(f"{options.netlist} has no module {options.top}")
        module = modules[options.top]
        nested = sorted({instance.master for instance in module.instances if instance.master in modules})
        if nested:
            raise CheckError(f"{options.top} instantiates {', '.join(nested)} of the same file; "
                             f"the check reads flat netlists only")
        design = Design(module, cells, options.netlist)
        print(f"address reset: {options.top} has {len(module.instances)} instances and "
              f"{len(module.directions)} ports")

        # Ports that reach an asynchronous pin through logic
        resets = set()
        memo = {}
        for instance in module.instances:
            cell = cells.get(instance.master)
            if cell is None or not cell.asynchronous:
                continue
            for pin in cell.asynchronous:
                net = design.net(instance, pin)
                if net not in memo:
                    memo[net] = design.trace(net)[0] if design.constant(net) is None else set()
                resets |= {root[1] for root in memo[net] if root[0] == "port"}
        print(f"address reset: ports that reach an asynchronous pin: {', '.join(sorted(resets)) or 'none'}")

        srams = sorted((instance for instance in module.instances
                        if instance.master == options.macro and display(instance.name).startswith(options.scope)),
                       key=lambda instance: instance.name)
        print(f"address reset: {len(srams)} {options.macro} under {options.scope}")
        if len(srams) != options.count:
            raise CheckError(f"expected {options.count} {options.macro} under {options.scope}, "
                             f"found {len(srams)}")

        # Reset connection of a launching register
        def reset_of(root):
            if root[0] != "launch":
                return None, ""
            instance = design.instances[root[1]]
            cell = cells[instance.master]
            if not cell.asynchronous:
                return None, "no reset pin"
            faults, words = [], []
            for pin, (role, inactive) in sorted(cell.asynchronous.items()):
                net = design.net(instance, pin)
                value = design.constant(net)
                if value == inactive:
                    words.append(f"{pin} tied to {value}")
                elif value is not None:
                    words.append(f"{pin} held at its active {value}")
                    faults.append(pin)
                else:
                    words.append(f"{pin} on {display(net)} from {describe(design.trace(net)[0])}")
                    faults.append(pin)
            return faults, "; ".join(words)

        failed_bits = 0
        total_bits = 0
        launch_flops = set()
        for sram in srams:
            print(f"address reset: {display(sram.name)} ({options.macro})")
            bits = [f"{options.address}[{bit}]" for bit in macro.buses[options.address]]
            print(f"address reset:   {options.address}, {len(bits)} bits")
            for bit in bits:
                total_bits += 1
                roots, passed = design.trace(design.net(sram, bit))
                between = f"through {count(len(passed), 'cell')}" if passed else "direct"
                missed = False
                for root in sorted(roots, key=str):
                    fault = False
                    if root[0] == "launch":
                        launch_flops.add(root[1])
                        reset, words = reset_of(root)
                        fault = bool(reset)
                        master = design.instances[root[1]].master
                        line = f"{bit} from {display(root[1])} ({master} {root[2]}) {between}, {words}"
                    elif root[0] == "port" and root[1] in resets:
                        fault = True
                        line = f"{bit} from reset port {root[1]} {between}"
                    else:
                        line = f"{bit} from {root[0]} {root[1]} {between}"
                    print(f"address reset:     {'MISS, ' if fault else ''}{line}")
                    missed |= fault
                failed_bits += missed

            # Report the other pins, which do not fail the check
            for group, label in ((options.data, "data"), (options.control, "control, reset allowed")):
                for name in group:
                    if name in macro.buses:
                        bits = [f"{name}[{bit}]" for bit in macro.buses[name]]
                    elif name in macro.pins:
                        bits = [name]
                    else:
                        raise CheckError(f"{options.macro} has no pin {name}")
                    flops, constants, ports, with_reset = set(), set(), set(), set()
                    for bit in bits:
                        for root in design.trace(design.net(sram, bit))[0]:
                            if root[0] == "constant":
                                constants.add(root[1])
                            elif root[0] == "port":
                                ports.add(root[1])
                            else:
                                flops.add(root[1])
                                if reset_of(root)[0]:
                                    with_reset.add(root[1])
                    words = []
                    if flops:
                        words.append(f"{count(len(flops), 'launching register')}, "
                                     f"{len(with_reset)} with an asynchronous reset")
                    if constants:
                        words.append(f"constant {', '.join(sorted(constants))}")
                    if ports:
                        words.append(f"ports {', '.join(sorted(ports))}")
                    print(f"address reset:   {name} ({label}), {count(len(bits), 'bit')}: {'; '.join(words)}")
                    for flop in sorted(with_reset)[:2]:
                        print(f"address reset:     {name} from {display(flop)}, {reset_of(('launch', flop))[1]}")
    except (CheckError, RecursionError) as error:
        message = "combinational path too deep to trace" if isinstance(error, RecursionError) else error
        print(f"address reset: FAIL, cannot run: {message}")
        return 1

    if failed_bits:
        print(f"address reset: FAIL, {failed_bits} of {total_bits} {options.address} bits of {len(srams)} SRAMs "
              f"can be reached by an asynchronous reset")
        return 1
    print(f"address reset: PASS, {total_bits} {options.address} bits of {len(srams)} SRAMs launch from "
          f"{len(launch_flops)} registers without an asynchronous reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
