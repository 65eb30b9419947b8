#!/usr/bin/env python3
# Resets of the SRAM write starters at scan exit

import argparse
import re
import sys
from itertools import product
from pathlib import Path

# Registers that can start an SRAM write without reaching a macro pin through
# logic alone, by level. A pattern is matched against the register's name as
# synthesis wrote it, without the cell-type suffix ($_DFF_PN0_ and the like).
# Only '*' is special and stands for any text, so brackets and dots match
# themselves.
NAMED = {
    "partition": [
        ("u_config.request", "configuration request"),
        ("u_config.u_request.value[*]", "held request"),
        ("g_channel[*].u_channel.u_schedule.pending", "pending coefficient access"),
    ],
    "top": [
        ("u_ahb_slave.state[*]", "handshake state"),
        ("u_ahb_slave.request", "handshake request"),
        ("u_config_core.u_request.u_*", "request synchronizer"),
        ("u_config_core.state[*]", "configuration state"),
        ("u_config_core.cfg_req[*]", "partition request"),
        ("u_config_core.acknowledge", "handshake acknowledge"),
        ("u_ahb_slave.u_acknowledge.u_*", "acknowledge synchronizer"),
        ("u_history.frame_pipe[*]", "history write pipeline"),
    ],
}

# Registers of the handshake that have no reset by design, with the reason
# why none can start a write. They are listed in the table and counted
# apart, and any other register without a reset still fails.
ALLOWED = {
    "top": [
        ("u_ahb_slave.u_acknowledge.u_*",
         "kept out of reset so that the slave sees an acknowledge that the core still holds; it only holds the "
         "slave in START, and the slave leaves READY, which rst_ahb_n sets with request low, only for a new bus "
         "transfer"),
    ],
}

MACRO_PINS = ["A_WEN", "A_MEN"]
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_$")
RESET_SUFFIX = re.compile(r"\$_DFFE?_[PN]([PN])([01])[PN]?_$")
PLAIN_SUFFIX = re.compile(r"\$_DFFE?_[PN][PN]?_$")


class CheckError(Exception):
    pass


def progress(text):
    print(f"scan-exit-resets: {text}", flush=True)


# Liberty: pin directions, output functions and the async pins of each cell

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.states = []
        self.clear = None
        self.preset = None

    def direction(self, pin):
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(path, cells):
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read Liberty at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    if position != len(text):
        raise CheckError(f"{path}: cannot read Liberty at offset {position}")

    # Walk the groups, keeping what a cell's pins, buses and state say
    stack = []
    index = 0
    count = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        # A simple attribute's value is one token. Some macro views leave
        # out the semicolon, so take it only where it stands.
        if following == ":":
            if index + 2 >= len(tokens) or tokens[index + 2] in (";", "{", "}", "(", ")"):
                raise CheckError(f"{path}: attribute {token} has no value")
            set_attribute(stack, token, tokens[index + 2].strip('"'))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise CheckError(f"{path}: unclosed group {token}")
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = open_group(stack, token, args, cells)
                if group[0] == "cell":
                    count += 1
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        if token == ";":
            index += 1
            continue
        raise CheckError(f"{path}: cannot read Liberty near '{token}'")
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if count == 0:
        raise CheckError(f"{path}: no cell")
    return count


def enclosing(stack, kind):
    for group in reversed(stack):
        if group[0] == "test_cell":
            return None
        if group[0] == kind:
            return group
    return None


def open_group(stack, kind, args, cells):
    if kind == "cell" and args:
        cell = Cell(args[0])
        cells[cell.name] = cell
        return ("cell", cell)
    if kind == "test_cell":
        return ("test_cell",)
    cell_group = enclosing(stack, "cell")
    if not cell_group:
        return ("other",)
    cell = cell_group[1]
    if kind in ("pin", "bus", "bundle"):
        if stack[-1][0] in ("bus", "bundle"):
            return ("other",)
        return (kind, cell, [re.sub(r"\[.*\]$", "", arg) for arg in args])
    if kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
        cell.sequential = True
        cell.states.extend(args[:2] if kind != "statetable" else [])
        return ("state", cell)
    return ("other",)


def set_attribute(stack, name, value):
    if not stack:
        return
    group = stack[-1]
    if group[0] == "cell" and name == "clock_gating_integrated_cell":
        group[1].sequential = True
    elif group[0] in ("pin", "bus", "bundle"):
        cell, pins = group[1], group[2]
        for pin in pins:
            if name == "direction":
                cell.directions[pin] = value
            elif name == "function":
                cell.functions[pin] = value
    elif group[0] == "state" and name in ("clear", "preset"):
        setattr(group[1], name, value)


# Boolean functions of the Liberty cells

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            right = both()
            left = (lambda a, b: lambda env: a(env) | b(env))(left, right)
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            left = (lambda a, b: lambda env: a(env) & b(env))(left, right)
        return left

    def exclusive():
        left = negation()
        while peek() == "^":
            take()
            right = negation()
            left = (lambda a, b: lambda env: a(env) ^ b(env))(left, right)
        return left

    def negation():
        if peek() == "!":
            take()
            inner = negation()
            return lambda env: 1 - inner(env)
        result = primary()
        while peek() == "'":
            take()
            result = (lambda a: lambda env: 1 - a(env))(result)
        return result

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in '{text}'")
            return inner
        if token in ("0", "1"):
            value = int(token)
            return lambda env: value
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read the function '{text}'")
        return lambda env: env[token]

    function = either()
    if peek() is not None:
        raise CheckError(f"cannot read the function '{text}'")
    names = sorted({token for token in tokens if token and re.match(r"[A-Za-z_]", token)})
    return function, names


# Structural Verilog netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


def tokenize(path):
    text = Path(path).read_text()
    tokens = []
    lines = []
    position = 0
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
        lines.append(line)
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return tokens, lines


def read_netlist(path, top=None, header_only=False):
    tokens, lines = tokenize(path)
    index = 0

    def fail(text):
        line = lines[min(index, len(lines) - 1)] if lines else 0
        raise CheckError(f"{path}:{line}: {text}")

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            fail(f"expected '{expected}', found '{token[1]}'")
        index += 1
        return token

    def number():
        kind, value = take()
        if kind != "number" or "'" in value:
            fail(f"expected a number, found '{value}'")
        return int(value)

    def constant_bits(value):
        size, _, digits = value.partition("'")
        digits = digits.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
        digits = digits[1:].replace("_", "")
        width = int(size) if size else 32
        if re.search(r"[xXzZ?]", digits):
            return [None] * width
        bits = format(int(digits, base), "b").zfill(width)[-width:]
        return [f"1'b{bit}" for bit in bits]

    def expression(netlist):
        kind, value = peek()
        if value == "{":
            take("{")
            if peek()[0] == "number" and peek(1)[1] == "{":
                count = number()
                take("{")
                inner = expression(netlist)
                take("}")
                take("}")
                return inner * count
            bits = expression(netlist)
            while peek()[1] == ",":
                take(",")
                bits += expression(netlist)
            take("}")
            return bits
        if kind == "number":
            take()
            if "'" in value:
                return constant_bits(value)
            return [f"1'b{bit}" for bit in format(int(value), "b").zfill(32)]
        if kind in ("name", "escaped"):
            take()
            if peek()[1] == "[":
                take("[")
                high = number()
                if peek()[1] == ":":
                    take(":")
                    low = number()
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{value}[{high}]"]
            if value in netlist.vectors:
                high, low = netlist.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]
        fail(f"cannot read the connection '{value}'")

    netlists = {}
    while index < len(tokens):
        kind, value = take()
        if value != "module":
            fail(f"expected 'module', found '{value}'")
        netlist = Netlist(take()[1])
        if peek()[1] == "#":
            fail("parameterized modules are not read")
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                take()
            take(")")
        take(";")
        while True:
            kind, value = peek()
            if value is None:
                fail(f"module {netlist.module} has no endmodule")
            if value == "endmodule":
                take()
                break
            if value in DECLARATIONS:
                take()
                direction = value
                if peek()[1] in ("wire", "reg", "logic"):
                    take()
                bounds = None
                if peek()[1] == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    bounds = (high, low)
                while True:
                    name = take()[1]
                    if bounds:
                        netlist.vectors[name] = bounds
                    if direction in ("input", "output", "inout"):
                        if bounds:
                            step = -1 if bounds[0] >= bounds[1] else 1
                            for bit in range(bounds[0], bounds[1] + step, step):
                                netlist.ports[f"{name}[{bit}]"] = direction
                        else:
                            netlist.ports[name] = direction
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                continue
            if header_only:
                break
            if value == "assign":
                take()
                target = expression(netlist)
                take("=")
                source = expression(netlist)
                take(";")
                if len(target) != len(source):
                    fail("an assign with unequal widths")
                netlist.aliases.extend(zip(target, source))
                continue
            if kind not in ("name", "escaped"):
                fail(f"cannot read the statement at '{value}'")
            cell = take()[1]
            if peek()[1] == "#":
                fail(f"parameterized instance of {cell}")
            instance = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                if peek()[1] != ".":
                    fail(f"instance {instance} connects by position")
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = [] if peek()[1] == ")" else expression(netlist)
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((instance, cell, pins))
        netlists[netlist.module] = netlist
        if header_only and (top is None or netlist.module == top):
            return netlist
    if top:
        if top not in netlists:
            raise CheckError(f"{path}: no module {top}")
        return netlists[top]
    if len(netlists) != 1:
        raise CheckError(f"{path}: {len(netlists)} modules; give the top's name")
    return next(iter(netlists.values()))


# Connectivity and constants

class Design:
    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        self.constant = {"1'b0": 0, "1'b1": 1}
        self.functions = {}

        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drive(port, ("port", port))
            else:
                self.loads.setdefault(port, []).append(("port", port))
        unknown = set()
        for number, (instance, cell_name, pins) in enumerate(netlist.instances):
            if not pins:
                continue
            directions = self.pin_directions(cell_name)
            if directions is None:
                unknown.add(cell_name)
                continue
            for pin, bits in pins.items():
                direction = directions(pin)
                if direction is None:
                    raise CheckError(f"{instance}: {cell_name} has no pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    if direction == "output":
                        self.drive(bit, ("cell", number, pin))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", number, pin))
        if unknown:
            raise CheckError(f"cells with no Liberty or netlist view: {', '.join(sorted(unknown))}")
        for target, source in netlist.aliases:
            self.drive(target, ("alias", source))
            self.loads.setdefault(source, []).append(("alias", target))

    def drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = source

    def pin_directions(self, cell_name):
        if cell_name in self.cells:
            return self.cells[cell_name].direction
        if cell_name in self.blocks:
            ports = self.blocks[cell_name]
            return lambda pin: ports.get(pin) or next(
                (direction for port, direction in ports.items() if port.startswith(f"{pin}[")), None)
        return None

    def instance(self, number):
        return self.netlist.instances[number]

    def cell(self, number):
        return self.cells.get(self.netlist.instances[number][1])

    def is_logic(self, number):
        cell = self.cell(number)
        return cell is not None and not cell.sequential and bool(cell.functions)

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            if pin not in cell.functions:
                raise CheckError(f"{cell.name} pin {pin} has no function")
            self.functions[key] = parse_function(cell.functions[pin])
        return self.functions[key]

    def inputs(self, number, names):
        pins = self.instance(number)[2]
        nets = {}
        for name in names:
            bits = pins.get(name)
            if not bits or len(bits) != 1:
                raise CheckError(f"{self.instance(number)[0]}: pin {name} is not connected to one net")
            nets[name] = bits[0]
        return nets

    def hold(self, held):
        pending = []
        for port, value in held.items():
            if self.netlist.ports.get(port) != "input":
                raise CheckError(f"no input port {port} to hold")
            self.constant[port] = value
            pending.append(port)
        for number, (instance, cell_name, pins) in enumerate(self.netlist.instances):
            cell = self.cells.get(cell_name)
            if cell and not cell.sequential and cell.functions and all(
                    self.cells[cell_name].direction(pin) == "output" for pin in pins):
                pending.extend(self.evaluate(number))
        pending.extend(["1'b0", "1'b1"])
        seen = set()
        while pending:
            net = pending.pop()
            for load in self.loads.get(net, []):
                if load[0] == "alias":
                    if load[1] not in self.constant:
                        self.constant[load[1]] = self.constant[net]
                        pending.append(load[1])
                    continue
                if load[0] != "cell" or not self.is_logic(load[1]):
                    continue
                key = (load[1], net)
                if key in seen:
                    continue
                seen.add(key)
                pending.extend(self.evaluate(load[1]))

    def evaluate(self, number):
        cell = self.cell(number)
        pins = self.instance(number)[2]
        found = []
        for pin, bits in pins.items():
            if cell.direction(pin) != "output" or not bits or bits[0] in self.constant:
                continue
            function, names = self.function(cell, pin)
            nets = self.inputs(number, names)
            free = [name for name in names if nets[name] not in self.constant]
            env = {name: self.constant[nets[name]] for name in names if name not in free}
            values = set()
            for combination in product((0, 1), repeat=len(free)):
                env.update(zip(free, combination))
                values.add(function(env))
            if len(values) == 1:
                self.constant[bits[0]] = values.pop()
                found.append(bits[0])
        return found

    # The one free input that an output follows, and whether inverted
    def follow(self, number, pin):
        cell = self.cell(number)
        function, names = self.function(cell, pin)
        nets = self.inputs(number, names)
        free = [name for name in names if nets[name] not in self.constant]
        env = {name: self.constant[nets[name]] for name in names if name not in free}
        table = []
        for combination in product((0, 1), repeat=len(free)):
            env.update(zip(free, combination))
            table.append((combination, function(env)))
        for position, name in enumerate(free):
            if all(value == combination[position] for combination, value in table):
                return nets[name], False
            if all(value != combination[position] for combination, value in table):
                return nets[name], True
        return None, None


# Reset trace: back from a pin through buffers, inverters and muxes whose
# select is held, to a port

def trace(design, net):
    inverted = False
    visited = set()
    while True:
        if net in design.constant:
            return {"end": "constant", "value": design.constant[net] ^ inverted}
        if net in visited:
            return {"end": "loop", "net": net}
        visited.add(net)
        source = design.driver.get(net)
        if source is None:
            return {"end": "undriven", "net": net}
        if source[0] == "port":
            return {"end": "port", "port": source[1], "inverted": inverted}
        if source[0] == "alias":
            net = source[1]
            continue
        number, pin = source[1], source[2]
        instance, cell_name, _ = design.instance(number)
        if cell_name in design.blocks:
            return {"end": "partition pin", "net": f"{instance}/{pin}"}
        if not design.is_logic(number):
            return {"end": "register", "net": f"{instance} ({cell_name})"}
        previous, flip = design.follow(number, pin)
        if previous is None:
            return {"end": "logic", "net": f"{instance} ({cell_name})"}
        net = previous
        inverted ^= flip


def active_level(expression, where):
    function, names = parse_function(expression)
    if len(names) != 1:
        raise CheckError(f"{where}: async pin expression '{expression}' names {len(names)} pins")
    levels = [level for level in (0, 1) if function({names[0]: level})]
    if len(levels) != 1:
        raise CheckError(f"{where}: cannot tell the level of '{expression}'")
    return names[0], levels[0]


# Port, polarity and problem of a reset pin that is active at `level`
def judge_pin(design, net, level, reset_ports):
    result = trace(design, net)
    if result["end"] == "constant":
        if result["value"] == level:
            return "-", "-", "held in reset"
        return "-", "-", "no reset"
    if result["end"] != "port":
        return "-", "-", f"reset by {result['end']} {result['net']}"
    port = result["port"]
    port_level = reset_ports.get(port)
    if port_level is None:
        return port, "-", f"reset by port {port}"
    if level ^ result["inverted"] != port_level:
        return port, "inverted", f"active while {port} is released"
    return port, "low" if level == 0 else "high", None


def judge_register(design, number, reset_ports):
    instance, cell_name, pins = design.instance(number)
    cell = design.cell(number)
    asynchronous = []
    for attribute, value in (("clear", 0), ("preset", 1)):
        expression = getattr(cell, attribute)
        if expression:
            pin, level = active_level(expression, cell_name)
            bits = pins.get(pin)
            if not bits or len(bits) != 1 or bits[0] is None:
                return "-", "-", "-", f"{pin} is not connected"
            asynchronous.append((pin, level, value, bits[0]))
    if not asynchronous:
        return "-", "-", "-", f"no reset ({cell_name} has no reset pin)"

    # Keep the pins that a reset port drives; a pin tied inactive is no reset
    used = []
    problems = []
    for pin, level, value, net in asynchronous:
        port, polarity, problem = judge_pin(design, net, level, reset_ports)
        if problem == "no reset":
            continue
        if problem:
            problems.append(f"{pin}: {problem}")
        used.append((pin, port, polarity, value))
    if problems:
        ports = ", ".join(port for _, port, _, _ in used)
        return ports or "-", "-", "-", "; ".join(problems)
    if not used:
        return "-", "-", "-", "no reset"
    if len(used) > 1:
        return ", ".join(port for _, port, _, _ in used), "-", "-", "both set and cleared"
    pin, port, polarity, value = used[0]

    # The register's value in reset: the name's reset value where synthesis
    # wrote one, else the cell's at Q
    suffix = REGISTER_SUFFIX.search(instance)
    if suffix:
        match = RESET_SUFFIX.search(instance)
        if match:
            value = int(match.group(2))
        elif not PLAIN_SUFFIX.search(instance):
            raise CheckError(f"{instance}: cannot read the register type {suffix.group()}")
    elif cell.functions.get("Q") == (cell.states[1] if len(cell.states) > 1 else None):
        value = 1 - value
    return port, polarity, value, None if value == 0 else "set, not cleared"


# Registers to check

def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# Registers whose outputs reach the macros' pins through logic alone
def macro_cone(design, macros):
    found = {}
    instances = 0
    for number, (instance, cell_name, pins) in enumerate(design.netlist.instances):
        if cell_name not in macros:
            continue
        instances += 1
        for pin in MACRO_PINS:
            bits = pins.get(pin)
            if not bits or len(bits) != 1:
                raise CheckError(f"{instance}: pin {pin} is not connected to one net")
            pending = [bits[0]]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen or net is None:
                    continue
                seen.add(net)
                source = design.driver.get(net)
                if source is None or source[0] == "port":
                    continue
                if source[0] == "alias":
                    pending.append(source[1])
                    continue
                driver = source[1]
                name, driver_cell, driver_pins = design.instance(driver)
                if driver_cell in design.blocks:
                    raise CheckError(f"{instance}/{pin} reaches partition pin {name}/{source[2]}")
                if design.is_logic(driver):
                    cell = design.cell(driver)
                    pending.extend(bit for other, bits in driver_pins.items()
                                   if cell.direction(other) != "output" for bit in bits)
                    continue
                found.setdefault(driver, set()).add(pin)
    return instances, found


def check(args):
    cells = {}
    for path in args.liberty:
        if not Path(path).is_file():
            raise CheckError(f"Liberty file {path} is missing")
        count = read_liberty(path, cells)
        progress(f"read {count} cells from {path}")

    blocks = {}
    for path in args.block:
        if not Path(path).is_file():
            raise CheckError(f"partition netlist {path} is missing")
        header = read_netlist(path, header_only=True)
        blocks[header.module] = header.ports
        progress(f"partition {header.module}: {len(header.ports)} pin bits from {path}")

    if not Path(args.netlist).is_file():
        raise CheckError(f"netlist {args.netlist} is missing")
    netlist = read_netlist(args.netlist, top=args.top)
    progress(f"read {netlist.module} from {args.netlist}: {len(netlist.instances)} instances")
    design = Design(netlist, cells, blocks)

    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"cannot read --hold {item}")
        held[port] = int(value)
    design.hold(held)
    progress(f"held {', '.join(f'{port} = {value}' for port, value in held.items())}: "
             f"{len(design.constant) - 2} nets constant")

    reset_ports = {}
    for item in args.reset_port:
        port, _, level = item.partition(":")
        if level not in ("low", "high") or netlist.ports.get(port) != "input":
            raise CheckError(f"cannot use reset port {item}")
        reset_ports[port] = 0 if level == "low" else 1

    # Registers at the macros' pins, then the named ones
    macros, cone = macro_cone(design, set(args.macro))
    progress(f"{macros} macros, {len(cone)} registers reach their {' or '.join(MACRO_PINS)}")
    rows = {}
    for number, pins in cone.items():
        rows[number] = ["drives " + " and ".join(pin for pin in MACRO_PINS if pin in pins)]
    registers = {}
    for number, (instance, cell_name, _) in enumerate(netlist.instances):
        cell = cells.get(cell_name)
        if cell and cell.sequential:
            registers.setdefault(register_name(instance), []).append(number)
    zero = []
    for pattern, kind in NAMED[args.level]:
        expression = glob(pattern)
        matched = [number for name, numbers in registers.items() if expression.match(name) for number in numbers]
        progress(f"{pattern}: {len(matched)} matched")
        if not matched:
            zero.append(pattern)
        for number in matched:
            rows.setdefault(number, []).append(kind)

    # Judge every register, then the partitions' reset pins
    table = []
    for number in sorted(rows, key=lambda number: natural(register_name(netlist.instances[number][0]))):
        port, polarity, value, problem = judge_register(design, number, reset_ports)
        clears = {0: "clears", 1: "sets"}.get(value, "-")
        table.append((register_name(netlist.instances[number][0]), ", ".join(rows[number]), port,
                      f"{polarity}, {clears}" if polarity != "-" else "-", problem))
    partitions = 0
    for instance, cell_name, pins in netlist.instances:
        if cell_name not in blocks:
            continue
        partitions += 1
        bits = pins.get(args.block_reset)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance}: pin {args.block_reset} is not connected to one net")
        port, polarity, problem = judge_pin(design, bits[0], 0, reset_ports)
        table.append((f"{instance}/{args.block_reset}", "partition reset", port, polarity, problem))

    # Print the table and the verdict
    header = ("register", "kind", "reset port", "polarity", "result")
    lines = [(name, kind, port, polarity, problem or "ok") for name, kind, port, polarity, problem in table]
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(4)]
    output = [f"scan-exit-resets: {netlist.module} from {args.netlist}, with {', '.join(f'{p} = {v}' for p, v in held.items())}"]
    output.append("  ".join(text.ljust(width) for text, width in zip(header, widths + [0])).rstrip())
    output.append("  ".join("-" * width for width in widths + [6]))
    for row in lines:
        output.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths + [0])).rstrip())

    allowed = []
    for pattern, reason in ALLOWED.get(args.level, []):
        expression = glob(pattern)
        for index, row in enumerate(table):
            if expression.match(row[0]) and row[4].startswith("no reset"):
                table[index] = row[:4] + ("",)
                lines[index] = row[:4] + (f"{row[4]}, allowed",)
                allowed.append((row[0], reason))
    for index, row in enumerate(lines):
        output[3 + index] = "  ".join(str(text).ljust(width) for text, width in zip(row, widths + [0])).rstrip()
    failed = [row for row in table if row[4]]
    counted = len(table) - partitions
    problems = []
    if macros == 0:
        problems.append("no macro of " + ", ".join(args.macro))
    if not cone:
        problems.append("no register reaches a macro pin")
    for pattern in zero:
        problems.append(f"no register matches {pattern}")
    if blocks and partitions == 0:
        problems.append("no partition instance")
    if not reset_ports:
        problems.append("no reset port")
    pins = f" and {partitions} partition reset pins" if blocks else ""
    ports = ", ".join(sorted({row[2] for row in table if not row[4] and row[2] != "-"})) or "no port"
    summary = (f"{netlist.module}: {counted} registers ({len(cone)} at the macros' pins){pins}, "
               f"{len(table) - len(failed) - len(allowed)} reset from {ports}, {len(failed)} failed")
    output.append("")
    for name, reason in allowed:
        output.append(f"scan-exit-resets: {name} has no reset and is allowed: {reason}")
    if allowed:
        summary += f", {len(allowed)} allowed without a reset"
    output.append(f"scan-exit-resets: {summary}")
    for problem in problems:
        output.append(f"scan-exit-resets: {problem}")
    verdict = "FAIL" if failed or problems else "PASS"
    output.append(f"scan-exit-resets: {netlist.module} {verdict}")
    text = "\n".join(output) + "\n"
    print(text, end="", flush=True)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Check that the resets at scan exit clear every register "
                                                 "that can start an SRAM write.")
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("--level", choices=sorted(NAMED), required=True, help="level, which selects the named registers")
    parser.add_argument("--top", help="module to check, where the netlist has several")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of cells and macros")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened partition, for its pins")
    parser.add_argument("--block-reset", default="rst_n", help="reset pin of a partition")
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro whose write pins start the trace")
    parser.add_argument("--hold", action="append", default=[], help="input held while tracing, as NAME=0|1")
    parser.add_argument("--reset-port", action="append", default=[], help="reset port, as NAME:low|high")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()
    if args.report:
        Path(args.report).unlink(missing_ok=True)
    try:
        passed = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        text = f"scan-exit-resets: {error}\nscan-exit-resets: FAIL\n"
        print(text, end="", flush=True)
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text(text)
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
