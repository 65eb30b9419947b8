#!/usr/bin/env python3
# Port map check

import argparse
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

SYNC_STAGES = ("u_first", "u_second")


class Unreadable(Exception):
    pass


# Kit cells

def sky130_memory_size(cell):
    match = re.fullmatch(r"sky130_sram_\w+?_(\d+)x(\d+)(?:_\d+)?", cell)
    return (int(match.group(2)), int(match.group(1))) if match else None


def ihp_memory_size(cell):
    match = re.fullmatch(r"RM_IHPSG13_[12]P_(\d+)x(\d+)_\w+", cell)
    return (int(match.group(1)), int(match.group(2))) if match else None


KITS = {
    "sky130": {
        "standard": re.compile(r"sky130_fd_sc_\w+__\w+"),
        "gate": re.compile(r"sky130_fd_sc_\w+__s?dlclkp_\d+"),
        "memory": sky130_memory_size,
    },
    "IHP": {
        "standard": re.compile(r"sg13g2_\w+"),
        "gate": re.compile(r"sg13g2_s?lgcp_\d+"),
        "memory": ihp_memory_size,
    },
}


def cell_kind(kit, cell):
    if KITS[kit]["memory"](cell):
        return "memory"
    if KITS[kit]["gate"].fullmatch(cell):
        return "gate"
    return "sync"


# Netlist reader

IGNORED = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
ENDMODULE = re.compile(r"\s*endmodule\b")
HEAD = re.compile(rf"\s*({NAME})")
MODULE = re.compile(rf"\s*module\s+({NAME})")
INSTANCE = re.compile(
    rf"\s*({NAME})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\(")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam", "specparam"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = IGNORED.sub(" ", text)

    # Splitting on semicolons is only safe while no escaped name holds one
    if re.search(r"\\[^\s;]*;", text):
        raise Unreadable(f"{path}: an escaped name contains a semicolon")

    modules = {}
    current = None
    for statement in text.split(";"):
        while True:
            end = ENDMODULE.match(statement)
            if not end:
                break
            if current is None:
                raise Unreadable(f"{path}: endmodule outside a module")
            current = None
            statement = statement[end.end():]
        if not statement.strip():
            continue

        module = MODULE.match(statement)
        if module:
            if current is not None:
                raise Unreadable(f"{path}: module {plain(module.group(1))} inside {current}")
            current = plain(module.group(1))
            if current in modules:
                raise Unreadable(f"{path}: module {current} is defined twice")
            modules[current] = []
            continue

        head = HEAD.match(statement)
        if head and head.group(1) in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if current is None or not instance:
            raise Unreadable(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        modules[current].append((plain(instance.group(1)), plain(instance.group(2))))

    if current is not None:
        raise Unreadable(f"{path}: ends inside module {current}")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def flatten(modules, top):
    cells = []

    def walk(module, prefix):
        for cell, name in modules[module]:
            if cell in modules:
                walk(cell, prefix + name + ".")
            else:
                cells.append((prefix + name, cell))

    walk(top, "")
    return cells


def single_module(path, modules):
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules ({', '.join(modules)}), expected one")
    return next(iter(modules))


# Configuration

PACKAGE = "tpg_pkg.sv"
IGNORED_SV = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DEFINE = re.compile(r"^\s*`define\s+(\w+)\s+(\S+)", re.M)
LOCALPARAM = re.compile(r"\blocalparam\s+int\s+(\w+)\s*=\s*([^;]+);")


def package_values(design_path):
    """Integer parameters of the package, with the design file's defines applied."""
    try:
        design = json.loads(Path(design_path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{design_path}: {error}")
    packages = [name for name in design.get("files", []) if Path(name).name == PACKAGE]
    if len(packages) != 1:
        raise Unreadable(f"{design_path}: lists {len(packages)} files named {PACKAGE}")
    try:
        text = IGNORED_SV.sub(" ", Path(packages[0]).read_text())
    except OSError as error:
        raise Unreadable(f"{packages[0]}: {error.strerror}")

    # Defaults of the package, overridden by the design file's defines
    macros = dict(DEFINE.findall(text))
    macros.update({name: str(value) for name, value in design.get("defines", {}).items()})

    values = {}
    for name, expression in LOCALPARAM.findall(text):
        expression = re.sub(r"`(\w+)", lambda match: macros.get(match.group(1), match.group(0)), expression)
        expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(values.get(match.group(0), match.group(0))),
                            expression)
        if re.fullmatch(r"[\d\s*+()-]+", expression):
            values[name] = eval(expression)
    for name in ("TOWERS", "DEPTHS"):
        if name not in values:
            raise Unreadable(f"{packages[0]}: no integer {name} with the defines of {design_path}")
    return design.get("top", "?"), values


# Map reader

UNITS = ("channel", "tower", "block")
COLUMNS = {"function": "function", "instance path": "pattern", "per": "per", "instances": "instances",
           "sky130 cell": "sky130 cell", "ihp cell": "IHP cell", "words": "words",
           "bits": "bits", "total bits": "total"}
NUMBERS = ("instances", "sky130 count", "IHP count", "words", "bits", "total")
BORDER = re.compile(r"=+(?: +=+)+\s*")


def table_cells(line, spans):
    cells = []
    for index, (start, end) in enumerate(spans):
        last = index == len(spans) - 1
        cells.append(line[start:] if last else line[start:end])
    return [cell.strip().replace("``", "") for cell in cells]


def read_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if not BORDER.fullmatch(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        borders = [index]
        index += 1
        while index < len(lines) and lines[index].strip() and len(borders) < 3:
            if BORDER.fullmatch(lines[index]):
                borders.append(index)
            index += 1
        if len(borders) == 3:
            header = [table_cells(line, spans) for line in lines[borders[0] + 1:borders[1]]]
            body = [table_cells(line, spans) for line in lines[borders[1] + 1:borders[2]]]
            tables.append((borders[0] + 1, header, body))
        index += 1
    return tables


def parse_row(number, keys, cells):
    row = dict(zip(keys, cells))
    row["line"] = number
    for key in NUMBERS:
        if key not in row:
            continue
        if row[key] == "":
            row[key] = None
            continue
        try:
            row[key] = int(row[key].replace(",", ""))
        except ValueError:
            raise Unreadable(f"map line {number}: {key} '{row[key]}' is not a number")

    for kit in KITS:
        if not row.get(f"{kit} cell") or row.get(f"{kit} count") is None:
            raise Unreadable(f"map line {number}: no {kit} cell or count")
    kinds = {cell_kind(kit, row[f"{kit} cell"]) for kit in KITS}
    if len(kinds) != 1:
        raise Unreadable(f"map line {number}: the sky130 and IHP cells are of different kinds")
    row["kind"] = kinds.pop()
    if row["instances"] is None or row["instances"] <= 0:
        raise Unreadable(f"map line {number}: no instance count")
    if row.get("per") not in UNITS:
        raise Unreadable(f"map line {number}: per '{row.get('per')}' is none of {', '.join(UNITS)}")

    if row["kind"] == "memory":
        if None in (row.get("words"), row.get("bits"), row.get("total")):
            raise Unreadable(f"map line {number}: a memory needs words, bits and total bits")
        if row["words"] * row["bits"] != row["total"]:
            raise Unreadable(f"map line {number}: {row['words']} x {row['bits']} is not {row['total']}")

    pattern = ".*".join(re.escape(part) for part in row["pattern"].split("*"))
    row["regex"] = re.compile(pattern)
    return row


def read_map(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    rows = []
    for first, header, body in read_tables(lines):
        if not header or header[0][0] != "Function":
            continue
        keys = []
        for name in header[0]:
            if name.lower() == "count" and keys and keys[-1].endswith(" cell"):
                keys.append(keys[-1].replace(" cell", " count"))
            elif name.lower() in COLUMNS:
                keys.append(COLUMNS[name.lower()])
            else:
                raise Unreadable(f"{path} line {first}: unknown column '{name}'")
        if "pattern" not in keys:
            raise Unreadable(f"{path} line {first}: no instance path column")

        # Join continuation lines, which leave the first column blank
        merged = []
        for offset, cells in enumerate(body):
            number = first + len(header) + 2 + offset
            if cells[0]:
                merged.append((number, cells))
            elif merged:
                previous = merged[-1][1]
                merged[-1] = (merged[-1][0], [" ".join(filter(None, pair)) for pair in zip(previous, cells)])
        rows.extend(parse_row(number, keys, cells) for number, cells in merged)

    if not rows:
        raise Unreadable(f"{path}: no map table (a simple table whose first column is Function)")
    return rows


def scale(rows, units):
    """Turn each row's counts per channel, tower or block into the configuration's totals."""
    for row in rows:
        factor = units[row["per"]]
        row["each"] = row["instances"]
        row["instances"] *= factor
        for kit in KITS:
            row[f"{kit} count"] *= factor


# Netlist contents

def survey(kit, cells, faults):
    found = defaultdict(list)
    unknown = []
    for path, cell in cells:
        if kit == "IHP" and cell.startswith("sky130_"):
            continue
        size = KITS[kit]["memory"](cell)
        leaf = path.rsplit(".", 1)[-1]
        if size:
            kind = "memory"
        elif KITS[kit]["gate"].fullmatch(cell):
            kind = "gate"
        elif leaf in SYNC_STAGES:
            kind = "sync"
        elif KITS[kit]["standard"].fullmatch(cell):
            continue
        else:
            unknown.append((path, cell))
            continue
        wrapper = path.rsplit(".", 1)[0] if "." in path else ""
        found[(kind, wrapper)].append((path, cell, size))

    for path, cell in unknown[:10]:
        faults.append(f"{kit}: {path} is {cell}, neither a {kit} standard cell nor a known memory")
    if len(unknown) > 10:
        faults.append(f"{kit}: {len(unknown) - 10} more cells of unknown kind")
    return found


def describe(kit, found):
    counts = defaultdict(int)
    for (kind, _), members in found.items():
        counts[kind] += len(members)
    print(f"port map: {kit}: {counts['memory']} memory macros, {counts['gate']} clock gates, "
          f"{counts['sync']} synchronizer flops", flush=True)


def assign(kit, found, rows, faults):
    assigned = defaultdict(dict)
    for (kind, wrapper), members in sorted(found.items()):
        matches = [row for row in rows if row["kind"] == kind and row["regex"].fullmatch(wrapper)]
        if not matches:
            for path, cell, _ in members:
                faults.append(f"{kit}: {path} ({cell}) is not in the map")
            continue
        if len(matches) > 1:
            functions = ", ".join(row["function"] for row in matches)
            faults.append(f"{kit}: {wrapper} matches more than one row ({functions})")
            continue
        row = matches[0]
        for path, cell, _ in members:
            if cell != row[f"{kit} cell"]:
                faults.append(f"{kit}: {path} is {cell}, the map has {row[f'{kit} cell']}")
        assigned[row["line"]][wrapper] = members
    return assigned


def logical_size(members):
    sizes = [size for _, _, size in members]
    if len({words for words, _ in sizes}) == 1:
        return sizes[0][0], sum(width for _, width in sizes)
    if len({width for _, width in sizes}) == 1:
        return sum(words for words, _ in sizes), sizes[0][1]
    return None


# Row checks

def check_row(row, wrappers, faults):
    name = row["function"]
    before = len(faults)

    # Compare the wrapper instances of both kits
    reference, ported = wrappers["sky130"], wrappers["IHP"]
    for wrapper in sorted(set(reference) - set(ported)):
        faults.append(f"{name}: {wrapper} is in the sky130 reference but not in the IHP netlists")
    for wrapper in sorted(set(ported) - set(reference)):
        faults.append(f"{name}: {wrapper} is in the IHP netlists but not in the sky130 reference")

    # Compare counts with the map
    for kit in KITS:
        instances = len(wrappers[kit])
        count = sum(len(members) for members in wrappers[kit].values())
        if instances != row["instances"]:
            faults.append(f"{name}: {instances} {kit} instances, the map has {row['instances']}")
        if count != row[f"{kit} count"]:
            faults.append(f"{name}: {count} {kit} cells, the map has {row[f'{kit} count']}")
        each = row[f"{kit} count"] / row["instances"]
        for wrapper, members in sorted(wrappers[kit].items()):
            if len(members) != each:
                faults.append(f"{name}: {wrapper} has {len(members)} {kit} cells, expected {each:g}")

    # Compare each logical memory's words and bits
    if row["kind"] == "memory":
        for wrapper in sorted(set(reference) & set(ported)):
            sizes = {kit: logical_size(wrappers[kit][wrapper]) for kit in KITS}
            for kit, size in sizes.items():
                if size is None:
                    faults.append(f"{name}: {wrapper} mixes {kit} macro words and widths")
            if None in sizes.values():
                continue
            (old_words, old_bits), (new_words, new_bits) = sizes["sky130"], sizes["IHP"]
            if old_words != new_words:
                faults.append(f"{name}: {wrapper} has {old_words} words on sky130, {new_words} on IHP")
            if old_words * old_bits != new_words * new_bits:
                faults.append(f"{name}: {wrapper} has {old_words * old_bits:,} bits on sky130, "
                              f"{new_words * new_bits:,} on IHP")
            if (new_words, new_bits) != (row["words"], row["bits"]):
                faults.append(f"{name}: {wrapper} is {new_words} x {new_bits} on IHP, "
                              f"the map has {row['words']} x {row['bits']}")

    if len(faults) == before:
        size = f", {row['words']} x {row['bits']}" if row["kind"] == "memory" else ""
        instances = f"{row['instances']} instance{'s' if row['instances'] != 1 else ''}"
        if row["per"] != "block":
            instances += f" ({row['each']} per {row['per']})"
        print(f"pass {name}: {instances}, {row['sky130 count']} {row['sky130 cell']} "
              f"to {row['IHP count']} {row['IHP cell']}{size}", flush=True)
    else:
        for fault in faults[before:]:
            print(f"FAIL {fault}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the memories and clock cells of the sky130 "
                                                 "reference and the IHP netlists with the port map.")
    parser.add_argument("--map", required=True, help="document that holds the map tables")
    parser.add_argument("--design", required=True, help="design file of the top, whose defines set the size")
    parser.add_argument("--reference", required=True, help="flat sky130 reference netlist")
    parser.add_argument("--top", required=True, help="IHP top netlist")
    parser.add_argument("--partition", required=True, help="IHP partition netlist")
    arguments = parser.parse_args()
    start = time.monotonic()
    faults = []

    try:
        # Read the map
        rows = read_map(arguments.map)
        print(f"port map: {len(rows)} rows in {arguments.map}", flush=True)

        # Size the map for the configuration
        design_top, values = package_values(arguments.design)
        towers, depths = values["TOWERS"], values["DEPTHS"]
        scale(rows, {"channel": towers * depths, "tower": towers, "block": 1})
        memories = [row for row in rows if row["kind"] == "memory"]
        print(f"port map: {design_top} has {towers} partitions of {depths} channels, so "
              f"{sum(row['instances'] for row in memories)} memories holding "
              f"{sum(row['instances'] * row['total'] for row in memories):,} bits "
              f"({', '.join(f'''{row['instances']} as {row['function'].lower()}''' for row in memories)})",
              flush=True)

        # Read the sky130 reference
        print(f"port map: reading the sky130 reference {arguments.reference}", flush=True)
        reference = read_netlist(arguments.reference)
        reference_top = single_module(arguments.reference, reference)
        reference_cells = flatten(reference, reference_top)
        print(f"port map: sky130: {reference_top}, {len(reference_cells):,} cells", flush=True)

        # Read the IHP top and partition, and expand the partition's instances
        print(f"port map: reading the IHP top {arguments.top}", flush=True)
        top = read_netlist(arguments.top)
        top_name = single_module(arguments.top, top)
        print(f"port map: reading the IHP partition {arguments.partition}", flush=True)
        partition = read_netlist(arguments.partition)
        partition_name = single_module(arguments.partition, partition)
        if partition_name == top_name:
            raise Unreadable(f"{arguments.top} and {arguments.partition} are both {top_name}")
        partitions = [name for cell, name in top[top_name] if cell == partition_name]
        if not partitions:
            raise Unreadable(f"{arguments.top}: {top_name} has no {partition_name} instance")
        print(f"port map: IHP: {top_name} holds {len(partitions)} {partition_name} "
              f"({', '.join(partitions)})", flush=True)
        modules = {**top, **partition}
        ihp_cells = flatten(modules, top_name)
        print(f"port map: IHP: {len(ihp_cells):,} cells", flush=True)
    except Unreadable as error:
        print(f"FAIL {error}", flush=True)
        print("port map: FAILED, the check could not run", flush=True)
        return 2

    # Hold the netlists to the design file's top and the package
    for kit, name in (("sky130", reference_top), ("IHP", top_name)):
        if name != design_top:
            faults.append(f"{kit}: the top is {name}, the design file {arguments.design} gives {design_top}")
            print(f"FAIL {faults[-1]}", flush=True)
    if len(partitions) != towers:
        faults.append(f"IHP: {top_name} holds {len(partitions)} partitions, the package gives {towers}")
        print(f"FAIL {faults[-1]}", flush=True)

    # Look for sky130 cells in the IHP netlists
    leaks = [(path, cell) for path, cell in ihp_cells if cell.startswith("sky130_")]
    for path, cell in leaks[:10]:
        faults.append(f"IHP: sky130 cell {cell} at {path}")
    if len(leaks) > 10:
        faults.append(f"IHP: {len(leaks) - 10} more sky130 cells")
    if leaks:
        for fault in faults:
            print(f"FAIL {fault}", flush=True)
    else:
        print("pass no sky130 cell in the IHP netlists", flush=True)

    # Find and assign the memories and clock cells
    wrappers = defaultdict(dict)
    for kit, cells in (("sky130", reference_cells), ("IHP", ihp_cells)):
        before = len(faults)
        found = survey(kit, cells, faults)
        describe(kit, found)
        for line, members in assign(kit, found, rows, faults).items():
            wrappers[line][kit] = members
        for fault in faults[before:]:
            print(f"FAIL {fault}", flush=True)

    # Check each row
    for row in rows:
        check_row(row, {kit: wrappers[row["line"]].get(kit, {}) for kit in KITS}, faults)

    seconds = time.monotonic() - start
    if faults:
        print(f"port map: FAILED, {len(faults)} faults ({seconds:.1f} s)", flush=True)
        return 1
    print(f"port map: passed, {len(rows)} rows ({seconds:.1f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
