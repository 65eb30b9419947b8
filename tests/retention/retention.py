#!/usr/bin/env python3
# Scan chains and SRAMs for the retention test

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))

from capture import MEMORY, MEMORY_ARRAYS, Design, instances, shown, walk_chain  # noqa: E402
from prepare import NetlistError, read_modules, read_outputs  # noqa: E402

TOWER = re.compile(r"u_tower(\d+)$")
CHANNEL = re.compile(r"g_channel\[(\d+)\]")
HISTORY = re.compile(r"u_history_(low|high)")


def read_design(netlist, top, partitions, cells):
    """The top and the partition modules that it instantiates."""
    outputs_of = read_outputs(cells)
    modules = read_modules(netlist, {top}, outputs_of)
    if top not in modules:
        raise NetlistError(f"{netlist} holds no module {top}")
    print(f"retention {top}: {len(modules[top].cells)} cells read from {netlist}")
    unknown = set(modules[top].cells.values()) - set(outputs_of)
    for partition in partitions:
        found = read_modules(partition, unknown, outputs_of)
        if not found:
            raise NetlistError(f"{partition} defines no module that {top} instantiates")
        for name, module in found.items():
            count = sum(cell == name for cell in modules[top].cells.values())
            print(f"retention {top}: {len(module.cells)} cells of {name} read from {partition}, {count} instances")
            outputs_of[name] = {port for port in module.ports if module.directions[port] == "output"}
            modules[name] = module
    missing = sorted(set(modules[top].cells.values()) - set(outputs_of) - set(modules))
    missing = [cell for cell in missing if not MEMORY.match(cell)]
    if missing:
        raise NetlistError(f"no netlist defines {', '.join(missing[:3])}, which {top} instantiates")
    for name, module in modules.items():
        for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            if port not in module.directions:
                raise NetlistError(f"{name} has no port {port}")
    return Design(top, modules)


def memory_roles(memories):
    """Coefficient channel and history half of each SRAM, -1 where it has
    none, from its instance path. Channel d of tower t is t x DEPTHS + d,
    where DEPTHS counts the channel SRAMs of one tower."""
    channels, halves = [], []
    for path, cell in memories:
        names = [name.lstrip("\\") for name in path]
        if MEMORY.match(cell).group(1) == "1P":
            towers = [int(found.group(1)) for found in map(TOWER.search, names) if found]
            found = CHANNEL.search(names[-1])
            if not found:
                raise NetlistError(f"coefficient SRAM {shown(path)} names no channel")
            channels.append((towers[-1] if towers else 0, int(found.group(1))))
            halves.append(-1)
        else:
            found = HISTORY.search(names[-1])
            if not found:
                raise NetlistError(f"history SRAM {shown(path)} names no half")
            channels.append(None)
            halves.append(int(found.group(1) == "high"))
    depths = len({place[1] for place in channels if place})
    return [(place[0] * depths + place[1] if place else -1, half) for place, half in zip(channels, halves)]


def reference(bench, path):
    """Hierarchical name of an instance below the bench's netlist instance."""
    return ".".join(f"{name} " if name.startswith("\\") else name for name in (bench, "dut") + tuple(path))


def write_files(out, design, bench, lengths, inverted, memories, roles):
    top = design.top
    values = lambda items: ", ".join(str(int(item)) for item in items)
    names = ",\n    ".join(f'"{shown(path)}"' for path, _ in memories)
    words = [int(MEMORY.match(cell).group(2)) for _, cell in memories]
    (out / "retention_pkg.sv").write_text(
        f"// Chains and SRAMs of {top} in the retention test\n\n"
        "package retention_pkg;\n\n"
        f"  localparam string TOP = \"{top}\";\n"
        f"  localparam int CHAINS = {len(lengths)};\n"
        f"  localparam int LENGTHS [CHAINS] = '{{{values(lengths)}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{values(inverted)}}};\n"
        f"  localparam int LONGEST = {max(lengths)};\n"
        f"  localparam int MEMORIES = {len(memories)};\n"
        f"  localparam int MEMORY_WORDS [MEMORIES] = '{{{values(words)}}};\n"
        f"  localparam int MEMORY_CHANNEL [MEMORIES] = '{{{values(role[0] for role in roles)}}};\n"
        f"  localparam int MEMORY_HALF [MEMORIES] = '{{{values(role[1] for role in roles)}}};\n"
        f"  localparam string MEMORY_NAMES [MEMORIES] = '{{\n    {names}\n  }};\n\n"
        "endpackage\n")

    # Reach each SRAM model's word array through its hierarchical name
    lines = [f"// Word arrays of the SRAMs of {top}", "", "module retention_probe;", "",
             "  function automatic logic [63:0] read_word(int memory, int word);", "    case (memory)"]
    for index, (path, cell) in enumerate(memories):
        array = f"{reference(bench, path)}.{MEMORY_ARRAYS[MEMORY.match(cell).group(1)]}"
        lines.append(f"      {index}: return 64'({array}[word]);")
    lines += ["      default: return 'x;", "    endcase", "  endfunction", "", "endmodule", ""]
    (out / "retention_probe.sv").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and find the SRAMs of a netlist, and write "
                                                 "the retention test's files.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="a netlist of modules that the top instantiates")
    parser.add_argument("--bench", required=True, help="module name of the testbench")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    top = arguments.top
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        design = read_design(arguments.netlist, top, arguments.partition, arguments.cells)

        # Trace every chain from scan_out back to scan_in
        if arguments.chains < 1:
            raise NetlistError("no scan chain to run")
        lengths, inverted = [], []
        for chain in range(arguments.chains):
            flops, flip = walk_chain(design, chain)
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            lengths.append(len(flops))
            inverted.append(flip)
        print(f"retention {top}: {arguments.chains} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} in all")

        # List the SRAMs with the channel or history half of each
        memories = instances(design, [])["memories"]
        if not memories:
            raise NetlistError("the netlist places no SRAM")
        roles = memory_roles(memories)
        for (path, cell), (channel, half) in zip(memories, roles):
            role = f"channel {channel}" if channel >= 0 else f"history {'high' if half else 'low'} half"
            print(f"retention {top}: {cell} {shown(path)}, {role}")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"retention {top}: {error}")
        return 1

    write_files(out, design, arguments.bench, lengths, inverted, memories, roles)
    print(f"retention {top}: test files written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
