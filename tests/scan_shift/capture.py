#!/usr/bin/env python3
# Scan registers and clock gates for the capture test

import argparse
import re
import sys
from pathlib import Path

from prepare import NetlistError, read_modules, read_outputs, write_bench


def is_gate(pins):
    return {"GATE", "SCE", "CLK", "GCLK"} <= set(pins)


def is_flop(pins):
    return "SCD" in pins and "SCE" in pins


# Word arrays of the kit's SRAM models, which the bench fills before the load
MEMORY = re.compile(r"RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_")
MEMORY_ARRAYS = {"1P": "i_SRAM_1P_behavioral_bm_bist.memory", "2P": "i_SRAM_2P_behavioral_bm_bist.mem_arr"}


class Design:
    """The top and the modules that it instantiates, walked by instance path."""

    def __init__(self, top, modules):
        self.top = top
        self.modules = modules
        self.drivers = {name: module.drivers(modules) for name, module in modules.items()}

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.cells[name]]
        return module

    def driver(self, path, net):
        """Driver of a net as (path, instance, pin), or (path, None, port bit)
        for an input port of the top, leaving each read module at its pins."""
        while True:
            module = self.module_at(path)
            if net.startswith("1'b"):
                return path, None, net
            found = self.drivers[module.name].get(net)
            if found is None:
                return path, None, None
            name, pin = found
            if name != "port":
                return path, name, pin
            if not path:
                return path, None, pin
            parent = self.module_at(path[:-1])
            net = parent.connection(path[-1], pin, self.modules)
            path = path[:-1]

    def inputs(self, path, name):
        module = self.module_at(path)
        cell = module.cells[name]
        return [pin for pin in module.pins[name] if pin not in module.outputs_of.get(cell, ())]

    def net(self, path, name, pin):
        module = self.module_at(path)
        return module.find(module.pins[name][pin][0])


def walk_chain(design, chain):
    """Flops of one chain from scan_out back to scan_in, each with the
    inversion between its output and scan_out, and the chain's inversion."""
    top = design.modules[design.top]
    path, net = [], top.find(f"scan_out[{chain}]")
    flops, inverted, seen = [], False, set()
    while True:
        path, name, pin = design.driver(path, net)
        if name is None:
            if pin == f"scan_in[{chain}]":
                return flops, inverted
            if pin and pin.startswith("1'b"):
                raise NetlistError(f"chain {chain} is tied off")
            where = f"the input {pin}" if pin else f"{net}, which nothing drives"
            raise NetlistError(f"chain {chain} stops at {where}")
        key = tuple(path + [name])
        if key in seen:
            raise NetlistError(f"chain {chain} loops at {shown(key)}")
        seen.add(key)
        module = design.module_at(path)
        cell = module.cells[name]
        pins = module.pins[name]

        # Step into a read module at the output pin
        if cell in design.modules:
            path = path + [name]
            net = design.module_at(path).find(pin)
            continue

        inputs = design.inputs(path, name)
        if is_flop(pins):
            inverted ^= pin.endswith("_N")
            flops.append((tuple(path + [name]), inverted))
            net = module.find(pins["SCD"][0])
        elif len(inputs) == 1 and pin in ("X", "Y"):
            inverted ^= pin == "Y"
            net = module.find(pins[inputs[0]][0])
        else:
            raise NetlistError(f"chain {chain} stops at {cell} {shown(path + [name])}")


def clock_source(design, flop):
    """Clock gates between a flop and a clock port, nearest first, and the port."""
    path, name = list(flop[:-1]), flop[-1]
    net = design.net(path, name, "CLK")
    gates, inverted, seen = [], False, set()
    while True:
        path, name, pin = design.driver(path, net)
        if name is None:
            if pin is None or pin.startswith("1'b"):
                raise NetlistError(f"the clock of {shown(flop)} is {pin or 'not driven'}")
            if inverted:
                raise NetlistError(f"the clock of {shown(flop)} is inverted from {pin}")
            return gates, pin
        key = tuple(path + [name])
        if key in seen:
            raise NetlistError(f"the clock of {shown(flop)} loops at {shown(key)}")
        seen.add(key)
        module = design.module_at(path)
        cell = module.cells[name]
        pins = module.pins[name]
        inputs = design.inputs(path, name)
        if is_gate(pins) and pin == "GCLK":
            gates.append(key)
            net = module.find(pins["CLK"][0])
        elif len(inputs) == 1 and pin in ("X", "Y"):
            inverted ^= pin == "Y"
            net = module.find(pins[inputs[0]][0])
        else:
            raise NetlistError(f"the clock of {shown(flop)} comes from {cell} {shown(key)}, "
                               "which is neither a buffer nor a clock gate")


def test_enable_source(design, gate):
    """Input port that a clock gate's test enable follows through buffers, or
    the cell where the trace stops."""
    path, name = list(gate[:-1]), gate[-1]
    net = design.net(path, name, "SCE")
    inverted = False
    while True:
        path, name, pin = design.driver(path, net)
        if name is None:
            return f"{'inverted ' if inverted else ''}{pin or 'nothing'}"
        module = design.module_at(path)
        inputs = design.inputs(path, name)
        if len(inputs) != 1 or pin not in ("X", "Y"):
            return f"{module.cells[name]} {shown(path + [name])}"
        inverted ^= pin == "Y"
        net = module.find(module.pins[name][inputs[0]][0])


def instances(design, path):
    """Every scan flop and clock gate below an instance path."""
    module = design.module_at(path)
    found = {"flops": [], "gates": [], "memories": []}
    for name, pins in module.pins.items():
        if module.cells[name] in design.modules:
            inner = instances(design, path + [name])
            for kind in found:
                found[kind] += inner[kind]
        elif MEMORY.match(module.cells[name]):
            found["memories"].append((tuple(path + [name]), module.cells[name]))
        elif is_flop(pins):
            found["flops"].append(tuple(path + [name]))
        elif is_gate(pins):
            found["gates"].append(tuple(path + [name]))
    return found


def shown(path):
    """Instance path for messages, without the escapes of the names."""
    return "/".join(name[1:] if name.startswith("\\") else name for name in path)


def reference(path):
    """Hierarchical name of an instance below the wrapper's netlist."""
    return ".".join(f"{name} " if name.startswith("\\") else name for name in ("dut", "u_dut") + path)


def write_probe(out, design, flops, gates, memories, gate_of, parents, in_parity, out_parity, chain_of, place_of):
    count = len(flops)
    names = ",\n    ".join(f'"{shown(flop)}"' for flop in flops)
    bits = lambda values: ", ".join(str(int(value)) for value in values)
    (out / "scan_capture_pkg.sv").write_text(
        f"// Registers and clock gates of {design.top} in the capture test\n\n"
        "package scan_capture_pkg;\n\n"
        f"  localparam int FLOPS = {count};\n"
        f"  localparam int GATES = {len(gates)};\n"
        f"  localparam int GATE_SLOTS = {max(len(gates), 1)};\n"
        f"  localparam int FLOP_CHAIN [FLOPS] = '{{{bits(chain_of)}}};\n"
        f"  localparam int FLOP_PLACE [FLOPS] = '{{{bits(place_of)}}};\n"
        f"  localparam bit FLOP_IN_INVERTED [FLOPS] = '{{{bits(in_parity)}}};\n"
        f"  localparam bit FLOP_OUT_INVERTED [FLOPS] = '{{{bits(out_parity)}}};\n"
        f"  localparam int FLOP_GATE [FLOPS] = '{{{bits(gate_of)}}};\n"
        f"  localparam int GATE_PARENT [GATE_SLOTS] = '{{{bits(parents or [-1])}}};\n"
        f"  localparam string FLOP_NAMES [FLOPS] = '{{\n    {names}\n  }};\n\n"
        "endpackage\n")

    # Read the pins through hierarchical names, at the times the bench asks
    lines = [f"// Pins of {design.top} that the capture test reads", "",
             "module scan_capture_probe;", "", "  import scan_capture_pkg::*;", "",
             "  logic flop_q [FLOPS];", "  logic flop_d [FLOPS];",
             "  logic gate_enable [GATE_SLOTS];", "  logic gate_test [GATE_SLOTS];", "",
             "  task automatic sample_loaded();"]
    lines += [f"    flop_q[{index}] = scan_capture_tb.{reference(flop)}.Q;" for index, flop in enumerate(flops)]
    lines += ["  endtask", "", "  task automatic sample_capture();"]
    lines += [f"    flop_d[{index}] = scan_capture_tb.{reference(flop)}.D;" for index, flop in enumerate(flops)]
    for index, gate in enumerate(gates):
        lines.append(f"    gate_enable[{index}] = scan_capture_tb.{reference(gate)}.GATE;")
        lines.append(f"    gate_test[{index}] = scan_capture_tb.{reference(gate)}.SCE;")
    lines += ["  endtask", "", "  task automatic fill_memories();"]
    for memory, cell in memories:
        kind, words, width = MEMORY.match(cell).groups()
        draws = ", ".join(["$urandom"] * -(-int(width) // 32))
        lines.append(f"    for (int word = 0; word < {words}; word++)")
        lines.append(f"      scan_capture_tb.{reference(memory)}.{MEMORY_ARRAYS[kind]}[word] = {width}'({{{draws}}});")
    lines += ["  endtask", "", "endmodule", ""]
    (out / "scan_capture_probe.sv").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan registers and their clock gates, and write the "
                                                 "capture test's files.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="a netlist of modules that the top instantiates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    top = arguments.top
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the top, then the modules that it instantiates
    try:
        outputs_of = read_outputs(arguments.cells)
        modules = read_modules(arguments.netlist, {top}, outputs_of)
        if top not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {top}")
        print(f"scan_capture {top}: {len(modules[top].cells)} cells read from {arguments.netlist}")
        unknown = set(modules[top].cells.values()) - set(outputs_of)
        for netlist in arguments.partition:
            found = read_modules(netlist, unknown, outputs_of)
            if not found:
                raise NetlistError(f"{netlist} defines no module that {top} instantiates")
            for name, partition in found.items():
                count = sum(cell == name for cell in modules[top].cells.values())
                print(f"scan_capture {top}: {len(partition.cells)} cells of {name} read from {netlist}, "
                      f"{count} instances")
                outputs_of[name] = {port for port in partition.ports if partition.directions[port] == "output"}
                modules[name] = partition
        for name, module in modules.items():
            for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
                if port not in module.directions:
                    raise NetlistError(f"{name} has no port {port}")
        design = Design(top, modules)

        # Trace every chain, then the clock of each flop on it
        flops, chain_of, place_of, in_parity, out_parity, lengths, totals = [], [], [], [], [], [], []
        for chain in range(arguments.chains):
            found, inverted = walk_chain(design, chain)
            found.reverse()
            lengths.append(len(found))
            totals.append(inverted)
            for place, (flop, parity) in enumerate(found):
                flops.append(flop)
                chain_of.append(chain)
                place_of.append(place)
                out_parity.append(parity)
                in_parity.append(parity ^ inverted)
        print(f"scan_capture {top}: {len(flops)} scan registers on {arguments.chains} chains "
              f"of {min(lengths)} to {max(lengths)}")
        if not flops:
            raise NetlistError("the chains hold no flop")
        gates, gate_index, gate_of, ports = [], {}, [], {}
        for flop in flops:
            found, port = clock_source(design, flop)
            ports[port] = ports.get(port, 0) + 1
            for gate in found:
                if gate not in gate_index:
                    gate_index[gate] = len(gates)
                    gates.append(gate)
            gate_of.append(gate_index[found[0]] if found else -1)
        parents = []
        for gate in gates:
            above, _ = clock_source(design, gate)
            parents.append(gate_index[above[0]] if above else -1)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_capture {top}: {error}")
        return 1

    # Count what the test will see
    cascaded = sum(parent >= 0 for parent in parents)
    gated = sum(gate >= 0 for gate in gate_of)
    print(f"scan_capture {top}: {gated} registers behind {len(gates)} clock gates"
          f"{f' ({cascaded} behind another gate)' if cascaded else ''}, {len(flops) - gated} ungated")
    for port, count in sorted(ports.items()):
        print(f"scan_capture {top}: {count} registers clocked from {port}")
    sources = {}
    with open(out / "gates.tsv", "w") as table:
        table.write("clock gate\ttest enable from\n")
        for gate in gates:
            source = test_enable_source(design, gate)
            sources[source] = sources.get(source, 0) + 1
            table.write(f"{shown(gate)}\t{source}\n")
    print(f"scan_capture {top}: test enables of the clock gates come from "
          + ", ".join(f"{source} ({count})" for source, count in sorted(sources.items())))
    placed = instances(design, [])
    on_chains = set(flops)
    flops_off = [flop for flop in placed["flops"] if flop not in on_chains]
    gates_off = [gate for gate in placed["gates"] if gate not in gate_index]
    print(f"scan_capture {top}: off the chains and not checked: {len(flops_off)} scan flops "
          f"({', '.join(shown(flop) for flop in flops_off[:3])}{', ...' if len(flops_off) > 3 else ''}), "
          f"and {len(gates_off)} clock gates that clock no chain register")
    with open(out / "registers.tsv", "w") as table:
        table.write("chain\tplace\tregister\tclock gate\n")
        for index, flop in enumerate(flops):
            gate = shown(gates[gate_of[index]]) if gate_of[index] >= 0 else "-"
            table.write(f"{chain_of[index]}\t{place_of[index]}\t{shown(flop)}\t{gate}\n")

    write_bench(out, modules[top], top, lengths, totals)
    print(f"scan_capture {top}: {len(placed['memories'])} SRAMs to fill with random words before the load")
    write_probe(out, design, flops, gates, placed["memories"], gate_of, parents, in_parity, out_parity, chain_of, place_of)
    print(f"scan_capture {top}: test files written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
