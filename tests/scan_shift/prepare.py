#!/usr/bin/env python3
# Scan chains of a netlist for the shift test

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
REPORT_LINE = re.compile(r"scan: chain (\d+) holds (\d+) (top )?flops")


class NetlistError(Exception):
    pass


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def name_of(token):
    if token.startswith("\\") and not SIMPLE_NAME.match(token[1:]):
        return token
    return token.lstrip("\\")


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        bits = "x" * int(width or 1)
    else:
        bits = format(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    """Bits, aliases, cells and ports of one flat module."""

    def __init__(self, name, statements, outputs_of):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.outputs_of = outputs_of
        for statement in statements:
            self.read(statement)

    # Union of bits joined by assignments
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Keep a constant as the name of its group
        if left.startswith("1'b"):
            self.parent[right] = left
        else:
            self.parent[left] = right

    def bits(self, name, select=None):
        if select is None:
            if name not in self.ranges:
                return [name]
            select = self.ranges[name]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read(self, statement):
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            self.declare(statement)
        elif keyword == "assign":
            equals = statement.index("=")
            left, _ = self.expression(statement, 1)
            right, _ = self.expression(statement, equals + 1)
            for one, other in zip(reversed(left), reversed(right)):
                self.join(one, other)
        elif keyword not in ("module", "endmodule", "supply0", "supply1", "parameter", "localparam"):
            self.instance(statement)

    def declare(self, statement):
        keyword = statement[0]
        position = 1
        while statement[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        select = None
        if statement[position] == "[":
            close = statement.index("]", position)
            msb, lsb = statement[position + 1], statement[position + 3]
            select = (int(msb), int(lsb))
            position = close + 1
        for token in statement[position:]:
            if token == ",":
                continue
            name = name_of(token)
            if select is not None:
                self.ranges[name] = select
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword
                if name not in self.ports:
                    self.ports.append(name)

    def expression(self, items, position):
        """Bits of the expression at position, most significant first."""
        token = items[position]
        if token == "{":
            bits = []
            position += 1
            while items[position] != "}":
                if items[position + 1] == "{" and items[position].isdigit():
                    count = int(items[position])
                    inner, position = self.expression(items, position + 1)
                    bits += inner * count
                    position += 1
                else:
                    inner, position = self.expression(items, position)
                    bits += inner
                if items[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            return constant_bits(token), position + 1
        if token in (")", ",", "}", ";"):
            return [], position
        name = name_of(token)
        position += 1
        if position < len(items) and items[position] == "[":
            if items[position + 2] == ":":
                select = (int(items[position + 1]), int(items[position + 3]))
                return self.bits(name, select), position + 5
            return [f"{name}[{items[position + 1]}]"], position + 3
        return self.bits(name), position

    def instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        name = name_of(statement[position])
        if statement[position + 1] != "(":
            raise NetlistError(f"cannot read the instance {name} of {cell}")
        position += 2
        pins = {}
        while statement[position] == ".":
            pin = statement[position + 1]
            bits, position = self.expression(statement, position + 3)
            pins[pin] = bits
            position += 1
            if statement[position] == ",":
                position += 1
        self.cells[name] = cell
        self.pins[name] = pins

    def drivers(self, modules):
        """Driver of each net, as the port bit or the instance and its pin bit."""
        driver = {}
        for port in self.ports:
            if self.directions[port] == "input":
                for bit in self.bits(port):
                    driver[self.find(bit)] = ("port", bit)
        for name, cell in self.cells.items():
            for pin in self.outputs_of.get(cell, ()):
                bits = self.pins[name].get(pin, [])
                labels = modules[cell].bits(pin) if cell in modules else [pin] * len(bits)
                for bit, label in zip(bits, labels):
                    driver[self.find(bit)] = (name, label)
        return driver

    def connection(self, name, label, modules):
        """Net on one pin bit of an instance of a read module."""
        pin = label.partition("[")[0]
        place = modules[self.cells[name]].bits(pin).index(label)
        return self.find(self.pins[name][pin][place])

    def loads_of_unknown(self, net):
        """Instances of cells with no known outputs that touch a net."""
        return [(name, self.cells[name]) for name, pins in self.pins.items()
                if self.cells[name] not in self.outputs_of
                and any(self.find(bit) == net for bits in pins.values() for bit in bits)]


def read_modules(path, wanted, outputs_of):
    """The modules of a netlist whose names are in wanted."""
    items = tokens(Path(path).read_text())
    modules = {}
    for start in (i for i in range(len(items) - 1) if items[i] == "module"):
        name = name_of(items[start + 1])
        if name in wanted:
            modules[name] = read_module(items, start, name, outputs_of)
    return modules


def read_module(items, start, top, outputs_of):
    end = items.index("endmodule", start)
    statements, current = [], []
    for token in items[start:end]:
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)

    # Take the header's port list, then its declarations
    header = statements[0]
    module = Module(top, statements[1:], outputs_of)
    if "input" in header or "output" in header:
        body = header[header.index("(") + 1:-1]
        group = []
        for token in body + [","]:
            if token in ("input", "output", "inout") and group:
                module.declare(group)
                group = []
            group.append(token)
        module.declare(group)
    else:
        named = [name_of(token) for token in header[header.index("(") + 1:] if token not in (",", ")")]
        module.ports = [name for name in named if name in module.directions]
    return module


def read_outputs(path):
    """Output pins of each cell in the kit's models."""
    outputs = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
        if found and cell:
            outputs[cell].update(name.strip() for name in found.group(1).split(","))
    return outputs


def trace(module, net, modules, drivers, done):
    """Walk back from a net to an input port through buffers, inverters, scan
    flops and read modules. Gives the flops from the output back, the
    inversion, the module pins passed, the port bit reached and why the walk
    stopped."""
    flops, route, seen, inverted = [], [], set(), False
    while True:
        if net.startswith("1'b"):
            return flops, inverted, route, None, "tied off"
        driver = drivers[module.name].get(net)
        if driver is None:
            unknown = module.loads_of_unknown(net)
            if unknown:
                name, cell = unknown[0]
                return flops, inverted, route, None, f"stops at {net} on {name}, whose module {cell} was not read"
            return flops, inverted, route, None, f"stops at {net}, which nothing drives"
        name, pin = driver
        if name == "port":
            return flops, inverted, route, pin, None
        if name in seen:
            return flops, inverted, route, None, f"loops at {name}"
        seen.add(name)
        cell = module.cells[name]
        pins = module.pins[name]

        # Go through an instance of a read module from its output back to its input
        if cell in modules:
            inner = modules[cell]
            if (cell, pin) not in done:
                done[cell, pin] = trace(inner, inner.find(pin), modules, drivers, done)
            inner_flops, inner_inverted, inner_route, port, stop = done[cell, pin]
            if stop:
                return flops, inverted, route, None, f"in {name}, {cell} {pin} {stop}"
            if not port.startswith("scan_in["):
                return flops, inverted, route, None, f"in {name}, {cell} {pin} reaches the input {port}"
            flops += [f"{name}/{flop}" for flop in inner_flops]
            inverted ^= inner_inverted
            route += [(name, pin)] + [(f"{name}/{place}", label) for place, label in inner_route]
            net = module.connection(name, port, modules)
            continue

        inputs = [other for other in pins if other not in module.outputs_of.get(cell, ())]
        if "SCD" in pins and "SCE" in pins:
            flops.append(name)
            inverted ^= pin.endswith("_N")
            net = module.find(pins["SCD"][0])
        elif "tie" in cell:
            return flops, inverted, route, None, "tied off"
        elif len(inputs) == 1 and pin in ("X", "Y"):
            inverted ^= pin == "Y"
            net = module.find(pins[inputs[0]][0])
        else:
            return flops, inverted, route, None, f"stops at {cell} {name}"


def read_report(path, chains):
    """Chain lengths of a stitch log, and whether they count the level's own flops only."""
    lengths, own = {}, set()
    for line in Path(path).read_text().splitlines():
        found = REPORT_LINE.search(line)
        if found:
            chain = int(found.group(1))
            if chain >= chains:
                raise NetlistError(f"{path} lists chain {chain}, beyond the {chains} chains")
            lengths[chain] = int(found.group(2))
            if found.group(3):
                own.add(chain)
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        raise NetlistError(f"{path} gives no length for chains {', '.join(map(str, missing))}")
    return lengths, own


def write_bench(out, module, top, lengths, inverted):
    chains = len(lengths)
    (out / "scan_shift_pkg.sv").write_text(
        f"// Scan chains of {top}\n\n"
        "package scan_shift_pkg;\n\n"
        f"  localparam string TOP = \"{top}\";\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(bit)) for bit in inverted)}}};\n"
        f"  localparam int SHORTEST = {min(lengths)};\n"
        f"  localparam int LONGEST = {max(lengths)};\n\n"
        "endpackage\n")

    # Clocks take the shift clock, resets stay high and other inputs low
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            signal = port
        elif direction != "input":
            signal = ""
        elif port.startswith("clk"):
            signal = "clock"
        elif port.startswith("rst"):
            signal = "reset_n"
        else:
            signal = "'0"
        connections.append(f"    .{port} ({signal})")
    (out / "scan_dut.sv").write_text(
        f"// {top} in the shift test\n\n"
        "module scan_dut\n"
        "  import scan_shift_pkg::*;\n"
        "(\n"
        "  input  logic              clock,\n"
        "  input  logic              reset_n,\n"
        "  input  logic              scan_en,\n"
        "  input  logic              scan_mode,\n"
        "  input  logic [CHAINS-1:0] scan_in,\n"
        "  output logic [CHAINS-1:0] scan_out\n"
        ");\n\n"
        f"  {top} u_dut (\n" + ",\n".join(connections) + "\n  );\n\n"
        "endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift test's files.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--report", help="the flow's stitch log, whose lengths the test expects")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("NETLIST", "LOG"),
                        help="a netlist of modules that the top instantiates, and its stitch log or ''")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    top = arguments.top
    chains = arguments.chains

    # Read the top, then the modules that it instantiates from the other netlists
    try:
        outputs_of = read_outputs(arguments.cells)
        modules = read_modules(arguments.netlist, {top}, outputs_of)
        if top not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {top}")
        module = modules.pop(top)
        print(f"scan_shift {top}: {len(module.cells)} cells read from {arguments.netlist}")
        unknown = set(module.cells.values()) - set(outputs_of)
        partition_lengths = {}
        for netlist, report in arguments.partition:
            found = read_modules(netlist, unknown, outputs_of)
            if not found:
                raise NetlistError(f"{netlist} defines no module that {top} instantiates")
            for name, partition in found.items():
                count = sum(cell == name for cell in module.cells.values())
                print(f"scan_shift {top}: {len(partition.cells)} cells of {name} read from {netlist}, "
                      f"{count} instances")
                outputs_of[name] = {port for port in partition.ports if partition.directions[port] == "output"}
                modules[name] = partition
                if report:
                    width = len(partition.bits("scan_out"))
                    partition_lengths[name], _ = read_report(report, width)
                    print(f"scan_shift {top}: lengths of {name} from {report}")
        reported, own = read_report(arguments.report, chains) if arguments.report else ({}, set())
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_shift {top}: {error}")
        return 1
    for name, checked in [(top, module)] + list(modules.items()):
        for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            if port not in checked.directions:
                print(f"scan_shift {top}: {name} has no port {port}")
                return 1
    drivers = {name: checked.drivers(modules) for name, checked in [(top, module)] + list(modules.items())}
    instances = sorted(name for name, cell in module.cells.items() if cell in modules)

    # Trace each chain back from its output, and list its flops
    done = {}
    traced, inverted, stops, orders, routes = [], [], [], [], []
    for chain in range(chains):
        flops, flip, route, port, stop = trace(module, module.find(f"scan_out[{chain}]"), modules, drivers, done)
        if not stop and port != f"scan_in[{chain}]":
            stop = f"reaches the input {port}"
        flops = None if stop else list(reversed(flops))
        traced.append(len(flops) if flops is not None else None)
        inverted.append(flip)
        stops.append(stop)
        routes.append(sorted((name, pin) for name, pin in route if "/" not in name))
        orders += [f"{chain} {place} {flop}" for place, flop in enumerate(flops or [])]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("".join(line + "\n" for line in orders))
    if all(stop == "tied off" for stop in stops):
        print(f"scan_shift {top}: scan_out[0] to scan_out[{chains - 1}] are tied off, so the netlist has no "
              "stitched chains to shift through")
        return 1

    # Expect the stitch log's lengths, to which a chain that runs through the
    # partitions adds their own chain's length
    if reported:
        print(f"scan_shift {top}: expected lengths from {arguments.report}")
    else:
        print(f"scan_shift {top}: no stitch log, so the traced lengths are expected")
    lengths, problems = [], []
    print(f"  {'chain':>5}  {'log':>5}  {'partitions':>10}  {'expected':>8}  {'traced':>6}  note")
    for chain in range(chains):
        planned = sorted((name, f"scan_out[{chain}]") for name in instances
                         if f"scan_out[{chain}]" in modules[module.cells[name]].bits("scan_out"))
        through = 0
        for name, pin in planned:
            cell = module.cells[name]
            inner = done.get((cell, pin))
            if cell in partition_lengths:
                through += partition_lengths[cell][chain]
            elif inner and not inner[4]:
                through += len(inner[0])
            else:
                through = None
                break
        length = traced[chain]
        if chain in own:
            length = reported[chain] + through if through is not None else None
        elif chain in reported:
            length = reported[chain]
        note = "inverts" if inverted[chain] else ""
        if stops[chain]:
            note = stops[chain]
            problems.append(chain)
        elif routes[chain] != planned:
            passed = ", ".join(f"{name} {pin}" for name, pin in routes[chain]) or "no partition"
            note = f"runs through {passed}, not through every partition's chain {chain}"
            problems.append(chain)
        elif length != traced[chain]:
            note = "traced length differs from the log"
        if length is None and chain not in problems:
            problems.append(chain)
        lengths.append(length)
        shown = [reported.get(chain, "-"), through if planned else "-", length, traced[chain]]
        shown = ["-" if value is None else value for value in shown]
        print(f"  {chain:>5}  {shown[0]:>5}  {shown[1]:>10}  {shown[2]:>8}  {shown[3]:>6}  {note}")
    if problems:
        listed = ", ".join(map(str, problems))
        print(f"scan_shift {top}: not shifted, because of the notes on chain{'s' if len(problems) > 1 else ''} {listed}")
        return 1

    write_bench(out, module, top, lengths, inverted)
    print(f"scan_shift {top}: test files written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
