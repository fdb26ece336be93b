#!/usr/bin/env python3
"""Netlist figures of the routed levels"""

import argparse
import re
import sys
from collections import defaultdict


class Refusal(Exception):
    """An input that the figure cannot be measured on."""


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Refusal(f"{path}: unparsed text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*"):
            continue
        tokens.append(token)
    if position != len(text):
        raise Refusal(f"{path}: unparsed text at offset {position}")
    return tokens


def liberty_group(tokens, index, path):
    """Parse the statements of one group body, from index to its closing brace."""
    attributes = {}
    groups = []
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return attributes, groups, index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            attributes[name] = value.strip('"')
        elif following == "(":
            arguments = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] in "{};":
                    raise Refusal(f"{path}: unparsed arguments of {name}")
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                inner_attributes, inner_groups, index = liberty_group(tokens, index + 1, path)
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise Refusal(f"{path}: unparsed statement at {name!r} {following!r}")
    raise Refusal(f"{path}: a group has no closing brace")


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = 0.0
        self.pins = {}        # bit name -> direction
        self.buses = {}       # bus name -> list of bit names, in declaration order
        self.clocks = set()
        self.data_pins = None  # inputs that a stored state follows, None if combinational
        self.clock_gate = False
        self.standard = True

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def expression_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text))


def read_liberty(path, standard, cells):
    tokens = liberty_tokens(path)
    if len(tokens) < 4 or tokens[0] != "library":
        raise Refusal(f"{path}: no library group")
    close = tokens.index(")")
    attributes, groups, _ = liberty_group(tokens, close + 2, path)
    types = {}
    for kind, arguments, values, _ in groups:
        if kind == "type":
            low, high = int(values["bit_to"]), int(values["bit_from"])
            types[arguments[0]] = (high, low)
    for kind, arguments, values, inner in groups:
        if kind != "cell":
            continue
        cell = Cell(arguments[0], path)
        cell.standard = standard
        cell.area = float(values.get("area", 0.0))
        cell.clock_gate = "clock_gating_integrated_cell" in values
        scan_pins = set()
        stored = None
        for group_kind, group_arguments, group_values, group_inner in inner:
            if group_kind == "pin":
                cell.pins[group_arguments[0]] = group_values.get("direction", "")
                if group_values.get("clock") == "true":
                    cell.clocks.add(group_arguments[0])
            elif group_kind == "bus":
                bus_type = group_values.get("bus_type")
                if bus_type not in types:
                    raise Refusal(f"{path}: bus {group_arguments[0]} of {cell.name} has no known type")
                high, low = types[bus_type]
                step = -1 if high >= low else 1
                bits = [f"{group_arguments[0]}[{bit}]" for bit in range(high, low + step, step)]
                cell.buses[group_arguments[0]] = bits
                for bit in bits:
                    cell.pins[bit] = group_values.get("direction", "")
                if group_values.get("clock") == "true":
                    cell.clocks.update(bits)
            elif group_kind == "ff":
                stored = expression_names(group_values.get("next_state", ""))
                cell.clocks |= expression_names(group_values.get("clocked_on", ""))
            elif group_kind == "latch":
                stored = expression_names(group_values.get("data_in", ""))
                cell.clocks |= expression_names(group_values.get("enable", ""))
            elif group_kind in ("memory", "statetable"):
                stored = {"*"}
            elif group_kind == "test_cell":
                for test_kind, test_arguments, test_values, _ in group_inner:
                    if test_kind == "pin" and test_values.get("signal_type", "") in (
                            "test_scan_in", "test_scan_enable", "test_scan_enable_inverted"):
                        scan_pins.add(test_arguments[0])
        if stored is not None:
            if "*" in stored:
                cell.data_pins = [pin for pin in cell.inputs if pin not in cell.clocks]
            else:
                cell.data_pins = [pin for pin in cell.inputs if pin in stored and pin not in scan_pins
                                  and pin not in cell.clocks]
        if cell.name in cells and cells[cell.name].library != path:
            raise Refusal(f"{path}: cell {cell.name} is also in {cells[cell.name].library}")
        cells[cell.name] = cell


# Verilog

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|"
    r"(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)|"
    r"(?P<word>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{}:;,.#=])", re.S)


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Refusal(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "word", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []                 # port names in order
        self.directions = {}            # bit name -> direction
        self.vectors = {}               # vector name -> list of bit names, msb first
        self.instances = []             # (cell name, instance name, {pin bit: net bit or constant})
        self.assigns = []               # (target bit, source bit or constant)

    def bits(self, name):
        return self.vectors.get(name, [name])


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else ""

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise Refusal(f"{self.path}: the file ends inside a statement")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise Refusal(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Return the bits of an expression, msb first."""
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
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            if digits[0] not in "bB":
                raise Refusal(f"{self.path}:{line}: constant {value} is not binary")
            digits = digits[1:].replace("_", "")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        if kind != "word":
            raise Refusal(f"{self.path}:{line}: unparsed expression at {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take(), self.path)
        self.take("(")
        while self.peek() != ")":
            name = self.take()
            if name != ",":
                module.ports.append(name)
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            line = self.line()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range()
                while True:
                    name = self.take()
                    if bounds:
                        high, low = bounds
                        step = -1 if high >= low else 1
                        module.vectors[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    if keyword != "wire":
                        for bit in module.bits(name):
                            module.directions[bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise Refusal(f"{self.path}:{line}: assign of {len(sources)} bits to {len(targets)}")
                module.assigns += list(zip(targets, sources))
            elif self.tokens[self.index][0] == "word":
                cell = self.take()
                if self.peek() == "#":
                    raise Refusal(f"{self.path}:{line}: parameters on instance of {cell}")
                instance = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        raise Refusal(f"{self.path}:{line}: {instance} is connected by position")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, connections, line))
            else:
                raise Refusal(f"{self.path}:{line}: unparsed statement at {keyword!r}")


def read_verilog(path, modules):
    try:
        parser = Parser(path)
    except OSError as error:
        raise Refusal(f"cannot read {path} ({error.strerror})")
    while parser.index < len(parser.tokens):
        module = parser.module()
        if module.name in modules:
            raise Refusal(f"{path}: module {module.name} is also in {modules[module.name].path}")
        modules[module.name] = module


def matches(name, pattern):
    """Match a name against a pattern in which only * and ? are wildcards, so that brackets stay literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


# Flat connectivity

class Design:
    """A flattened netlist: leaf instances, net drivers and loads, and port aliases."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise Refusal(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.instances = {}                  # name -> (cell, {pin: net})
        self.drivers = defaultdict(list)     # net -> [(instance, pin)] or [(None, port)]
        self.loads = defaultdict(list)       # net -> [(instance, pin)]
        self.forward = defaultdict(list)     # net -> nets joined by a port or an assign
        self.backward = defaultdict(list)
        self.owner = {}                      # instance -> hierarchical instance that holds it
        self.top = modules[top]
        for bit, direction in self.top.directions.items():
            if direction == "input":
                self.drivers[bit].append((None, bit))
            else:
                self.loads[bit].append((None, bit))
        self.flatten(self.top, "", "")

    def join(self, source, target):
        if source.startswith("'"):
            return
        self.forward[source].append(target)
        self.backward[target].append(source)

    def flatten(self, module, prefix, owner):
        for target, source in module.assigns:
            self.join(prefix + source if not source.startswith("'") else source, prefix + target)
        for cell_name, instance, connections, line in module.instances:
            name = prefix + instance
            if cell_name in self.modules:
                child = self.modules[cell_name]
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise Refusal(f"{module.path}:{line}: {len(bits)} bits on {name}/{pin} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        inner = f"{name}/{port_bit}"
                        outer = bit if bit.startswith("'") else prefix + bit
                        if child.directions.get(port_bit) == "input":
                            self.join(outer, inner)
                        else:
                            self.join(inner, outer)
                self.flatten(child, name + "/", name)
                continue
            if cell_name not in self.cells:
                raise Refusal(f"{module.path}:{line}: cell {cell_name} of {name} is in no Liberty file or netlist")
            cell = self.cells[cell_name]
            pins = {}
            for pin, bits in connections.items():
                pin_bits = cell.buses.get(pin, [pin])
                if pin_bits[0] not in cell.pins:
                    raise Refusal(f"{module.path}:{line}: {cell_name} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    raise Refusal(f"{module.path}:{line}: {len(bits)} bits on {name}/{pin} of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit.startswith("'"):
                        continue
                    net = prefix + bit
                    pins[pin_bit] = net
                    if cell.pins[pin_bit] == "input":
                        self.loads[net].append((name, pin_bit))
                    else:
                        self.drivers[net].append((name, pin_bit))
            self.instances[name] = (cell, pins)
            self.owner[name] = owner

    def predecessors(self, net):
        """Nets one step before a net: (net, register or None), the register when a stage is crossed."""
        found = [(source, None) for source in self.backward.get(net, [])]
        for instance, pin in self.drivers.get(net, []):
            if instance is None:
                continue
            cell, pins = self.instances[instance]
            if cell.clock_gate:
                continue
            inputs = cell.inputs if cell.data_pins is None else cell.data_pins
            stage = None if cell.data_pins is None else instance
            found += [(pins[input_pin], stage) for input_pin in inputs if input_pin in pins]
        return found

    def clock_root(self, instance):
        """Follow a register's clock back through buffers, inverters and clock gates to a port."""
        cell, pins = self.instances[instance]
        clock_pins = [pin for pin in cell.clocks if pin in pins]
        if len(clock_pins) != 1:
            return f"({len(clock_pins)} clock pins)"
        net = pins[clock_pins[0]]
        for _ in range(1000):
            if self.backward.get(net):
                net = self.backward[net][0]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"({len(drivers)} drivers on {net})"
            driver, pin = drivers[0]
            if driver is None:
                return pin
            cell, pins = self.instances[driver]
            inputs = [pin for pin in cell.inputs if pin in pins]
            if cell.clock_gate:
                inputs = [pin for pin in inputs if pin in cell.clocks]
            if len(inputs) != 1 or (cell.data_pins is not None and not cell.clock_gate):
                return f"({cell.name} {driver})"
            net = pins[inputs[0]]
        return "(a loop)"


def register_stages(design, sources, targets):
    """Count register stages from source nets to target nets.

    Returns the depth of each target as (fewest, most) and of each register on the paths.
    A register that feeds its own input holds its value and is counted once.
    """
    reaches = set()
    pending = list(targets)
    while pending:
        net = pending.pop()
        if net in reaches:
            continue
        reaches.add(net)
        pending += [source for source, _ in design.predecessors(net)]
    relevant = set()
    pending = [net for net in sources if net in reaches]
    successors = defaultdict(set)
    for net in reaches:
        for source, _ in design.predecessors(net):
            successors[source].add(net)
    while pending:
        net = pending.pop()
        if net in relevant:
            continue
        relevant.add(net)
        pending += [following for following in successors[net] if following in reaches]

    # Find the launching registers and ports behind every relevant net
    source_set = set(sources)
    launchers = {}

    def launch(net, path):
        if net in launchers:
            return launchers[net]
        if net in path:
            raise Refusal(f"a combinational loop passes {net}")
        path.add(net)
        found = set()
        if net in source_set:
            found.add(("port", net))
        for source, stage in design.predecessors(net):
            if source not in relevant:
                continue
            if stage is None:
                found |= launch(source, path)
            else:
                found.add(("register", stage))
        path.discard(net)
        launchers[net] = found
        return found

    sys.setrecursionlimit(max(10000, 4 * len(relevant)))
    feeders = defaultdict(set)
    registers = set()
    for net in relevant:
        for source, stage in design.predecessors(net):
            if stage is not None and source in relevant:
                registers.add(stage)
    for register in registers:
        cell, pins = design.instances[register]
        for pin in cell.data_pins:
            if pins.get(pin) in relevant:
                feeders[register] |= {launcher for launcher in launch(pins[pin], set())
                                      if launcher != ("register", register)}

    # Depths in order, refusing any loop that runs through two registers
    depth = {}
    state = {}

    def visit(register):
        if state.get(register) == "done":
            return depth[register]
        if state.get(register) == "open":
            raise Refusal(f"registers feed each other on the path through {register}, so the stages are not countable")
        state[register] = "open"
        fewest, most = None, None
        for kind, name in feeders[register]:
            low, high = (0, 0) if kind == "port" else visit(name)
            if low is None:
                continue
            fewest = low + 1 if fewest is None else min(fewest, low + 1)
            most = high + 1 if most is None else max(most, high + 1)
        depth[register] = (fewest, most)
        state[register] = "done"
        return depth[register]

    for register in sorted(registers):
        visit(register)
    result = {}
    for net in targets:
        fewest, most = None, None
        for kind, name in (launch(net, set()) if net in relevant else set()):
            low, high = (0, 0) if kind == "port" else depth[name]
            if low is None:
                continue
            fewest = low if fewest is None else min(fewest, low)
            most = high if most is None else max(most, high)
        result[net] = (fewest, most)
    return result, {register: value for register, value in depth.items() if value[0] is not None}


# Figures

failures = 0


def result(passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def load(arguments):
    cells = {}
    for path in arguments.cells:
        print(f"netlist figures: reading {path}")
        read_liberty(path, True, cells)
    for path in arguments.macros:
        print(f"netlist figures: reading {path}")
        read_liberty(path, False, cells)
    modules = {}
    for path in arguments.netlist:
        print(f"netlist figures: reading {path}")
        read_verilog(path, modules)
    return cells, modules


def port_bits(module, pattern):
    bits = [bit for bit in module.directions if matches(bit, pattern)]
    if not bits:
        raise Refusal(f"no port of {module.name} matches {pattern}")
    return bits


def hold_share(arguments):
    cells, modules = load(arguments)
    if arguments.top not in modules:
        raise Refusal(f"no module {arguments.top} in the netlists")
    module = modules[arguments.top]
    total = 0.0
    hold_area = 0.0
    hold_count = 0
    delay_others = 0
    delay_area = 0.0
    for cell_name, instance, connections, line in module.instances:
        if cell_name in modules:
            continue
        if cell_name not in cells:
            raise Refusal(f"{module.path}:{line}: cell {cell_name} is in no Liberty file")
        cell = cells[cell_name]
        if not cell.standard or not cell.pins:
            continue
        total += cell.area
        if matches(instance, arguments.hold_pattern):
            hold_area += cell.area
            hold_count += 1
        elif matches(cell_name, arguments.delay_cells):
            delay_others += 1
            delay_area += cell.area
    if total == 0.0:
        raise Refusal(f"{arguments.top} holds no standard cell")
    share = 100.0 * hold_area / total
    print(f"netlist figures: {delay_others} delay cells ({arguments.delay_cells}) in {arguments.top} are not named "
          f"as hold cells, {delay_area:.0f} um2 or {100.0 * delay_area / total:.2f}% of the area")
    result(share < arguments.limit,
           f"hold cells {arguments.top}: {hold_count} cells, {hold_area:.0f} um2 of {total:.0f} um2 "
           f"standard-cell area ({share:.2f}%), limit under {arguments.limit:g}%")


def pixel_stations(arguments):
    cells, modules = load(arguments)
    design = Design(modules, cells, arguments.top)
    sources = port_bits(design.top, arguments.inputs)
    targets = port_bits(design.top, arguments.outputs)
    print(f"netlist figures: {len(design.instances)} instances, {len(sources)} inputs, {len(targets)} outputs")
    depths, registers = register_stages(design, sources, targets)

    unreached = [net for net, (fewest, most) in depths.items() if fewest is None]
    if unreached:
        raise Refusal(f"{len(unreached)} outputs are reached from no input, first {unreached[0]}")
    fewest = min(low for low, high in depths.values())
    most = max(high for low, high in depths.values())
    result(fewest == most == arguments.stations,
           f"pixel stages {arguments.top}: {fewest} to {most} register stages from {arguments.inputs} to "
           f"{arguments.outputs}, exactly {arguments.stations} required")

    stations = defaultdict(list)
    for register, (low, high) in registers.items():
        stations[high if low == high else None].append(register)
    if None in stations:
        raise Refusal(f"{len(stations[None])} registers lie at more than one depth, first {stations[None][0]}")
    clocks = defaultdict(int)
    for register in registers:
        clocks[design.clock_root(register)] += 1
    sizes = [len(stations[depth]) for depth in sorted(stations)]
    result(len(stations) == arguments.stations and all(size == arguments.bits for size in sizes),
           f"pixel stations {arguments.top}: {len(stations)} stations of {', '.join(map(str, sizes))} bits, "
           f"exactly {arguments.stations} of {arguments.bits} required")
    result(list(clocks) == [arguments.clock],
           f"pixel clock {arguments.top}: station registers clocked from "
           f"{', '.join(f'{name} ({count})' for name, count in sorted(clocks.items()))}, only {arguments.clock} allowed")

    others = [name for name, (cell, pins) in design.instances.items()
              if cell.data_pins is not None and not cell.clock_gate and name not in registers
              and design.clock_root(name) == arguments.clock]
    print(f"netlist figures: {len(others)} other registers on {arguments.clock}: {', '.join(sorted(others)[:6])}")


def footprint_stages(arguments):
    cells, modules = load(arguments)
    design = Design(modules, cells, arguments.top)
    sources = port_bits(design.top, arguments.inputs)
    blocks = sorted(instance for cell, instance, connections, line in design.top.instances
                    if cell == arguments.block and cell in modules)
    if not blocks:
        raise Refusal(f"no instance of {arguments.block} in {arguments.top}, or no netlist of it")
    targets = {}
    for name, (cell, pins) in design.instances.items():
        if cell.name == arguments.bank and design.owner[name] in blocks:
            for pin, net in pins.items():
                if matches(pin, arguments.target_pins):
                    targets.setdefault(net, []).append((name, pin))
    banks = {name for entries in targets.values() for name, pin in entries}
    if not targets:
        raise Refusal(f"no {arguments.target_pins} pin of {arguments.bank} inside {arguments.block}")
    print(f"netlist figures: {len(design.instances)} instances, {len(blocks)} {arguments.block} instances, "
          f"{len(banks)} banks, {sum(len(entries) for entries in targets.values())} {arguments.target_pins} pins")
    depths, registers = register_stages(design, sources, list(targets))

    unreached = [pin for net, (fewest, most) in depths.items() if fewest is None for pin in targets[net]]
    if unreached:
        raise Refusal(f"{len(unreached)} bank pins are reached from no input, first {'/'.join(unreached[0])}")
    fewest = min(low for low, high in depths.values())
    most = max(high for low, high in depths.values())
    levels = defaultdict(set)
    for register, (low, high) in registers.items():
        levels["top" if not design.owner[register] else arguments.block].update({low, high})
    for level, values in sorted(levels.items()):
        print(f"netlist figures: {level} registers at stage {', '.join(map(str, sorted(values)))}")
    # The bank writes a word at the clock edge after its last register, so it is written one cycle later than
    # the number of stages, as the specification counts it
    cycles = most + 1
    result(cycles <= arguments.limit,
           f"footprint stages {arguments.top}: {fewest} to {most} register stages from {arguments.inputs} to the "
           f"{arguments.target_pins} pins of {len(banks)} banks, written {cycles} cycles after acceptance, "
           f"limit {arguments.limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="figure", required=True)
    hold = commands.add_parser("hold", help="area share of the hold cells of one level")
    hold.add_argument("--hold-pattern", default="hold*")
    hold.add_argument("--delay-cells", default="sg13g2_dlygate*")
    hold.add_argument("--limit", type=float, required=True, help="percent of the standard-cell area")
    pixel = commands.add_parser("pixel", help="register stations between the pixel ports")
    pixel.add_argument("--inputs", default="pix_data_in[*]")
    pixel.add_argument("--outputs", default="pix_data_out[*]")
    pixel.add_argument("--clock", default="pix_clk")
    pixel.add_argument("--stations", type=int, required=True)
    pixel.add_argument("--bits", type=int, required=True, help="register bits in each station")
    footprint = commands.add_parser("footprint", help="register stages from the stream to the projection banks")
    footprint.add_argument("--inputs", default="s_axis_tdata[*]")
    footprint.add_argument("--block", required=True, help="partition cell")
    footprint.add_argument("--bank", required=True, help="projection bank cell inside the partition")
    footprint.add_argument("--target-pins", default="A_DIN[*]")
    footprint.add_argument("--limit", type=int, required=True, help="cycles from acceptance to the write")
    for command in (hold, pixel, footprint):
        command.add_argument("--cells", action="append", default=[], help="standard-cell Liberty")
        command.add_argument("--macros", action="append", default=[], help="macro Liberty")
        command.add_argument("--netlist", action="append", default=[], required=True)
        command.add_argument("--top", required=True)
    arguments = parser.parse_args()

    name = f"{arguments.figure} {arguments.top}"
    try:
        if not arguments.cells:
            raise Refusal("no standard-cell Liberty given")
        {"hold": hold_share, "pixel": pixel_stations, "footprint": footprint_stages}[arguments.figure](arguments)
    except Refusal as refusal:
        result(False, f"{name}: {refusal}")
    except OSError as error:
        result(False, f"{name}: cannot read {error.filename} ({error.strerror})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
