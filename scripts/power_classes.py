#!/usr/bin/env python3
# Power by cell class

import argparse
import json
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COLUMNS = ["internal", "switching", "leakage", "total"]
FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw"}

# Sign-off's power groups and the classes that make up each. The spare
# class falls into two groups, since sign-off counts a flop with its clock
# tied low as sequential.
GROUPS = {
    "sequential_power_mw": ["registers", "spare flops"],
    "clock_power_mw": ["clock tree and gates"],
    "macro_power_mw": ["SRAMs", "partitions"],
    "combinational_power_mw": ["logic", "port buffers and repair", "tie, fill and antenna", "other spares"],
    "pad_power_mw": [],
}
PART_GROUP = {part: group for group, parts in GROUPS.items() for part in parts}

CLASS_ORDER = ["registers", "clock tree and gates", "SRAMs", "partitions", "logic",
               "port buffers and repair", "tie, fill and antenna", "spare"]

REGISTER = r"sg13g2_(s?dfrbpq?|sdfbbp|dlhr?q?|dllrq?)_\d+"

# Rules as (class, field, pattern), first match wins. Name rules follow the
# flow's names for the cells that it adds, and spares and their ties go
# before the rules by cell.
RULES = [
    ("spare", "name", r"spare_\S+"),
    ("SRAMs", "cell", r"RM_IHPSG13_\w+"),
    ("registers", "cell", REGISTER),
    ("clock tree and gates", "cell", r"sg13g2_s?lgcp_\d+"),
    ("clock tree and gates", "name", r"clkbuf_\S+|clkload\d+|clkinv\S*|clk_ro_delay\S*"),
    ("port buffers and repair", "name", r"(input|output|fanout|max_length|load_slew|max_cap|wire|split"
                                        r"|rebuffer|remap|clone|hold)\d+|rst_\w+_buffer\d+"),
    ("port buffers and repair", "cell", r"sg13g2_dlygate\w+"),
    ("tie, fill and antenna", "cell", r"sg13g2_(tiehi|tielo|antennanp|fill_\d+|decap_\d+)"),
    ("tie, fill and antenna", "name", r"ANTENNA\S*"),
    ("logic", "cell", r"sg13g2_(a\d+oi?|o\d+ai|and\d|or\d|nand\d+b?|nor\d+b?|xor\d|xnor\d|mux\d"
                      r"|buf|inv|ebufn|einvn)_\d+"),
]
RULES = [(label, field, re.compile(pattern)) for label, field, pattern in RULES]
REGISTER = re.compile(REGISTER)


def progress(text):
    print(f"power_classes: {text}", flush=True)


def fail(text):
    print(f"power_classes: FAIL {text}", flush=True)
    sys.exit(1)


def classify(name, cell, partition):
    if cell == partition:
        return "partitions"
    for label, field, pattern in RULES:
        if pattern.fullmatch(name if field == "name" else cell):
            return label
    return None


def group_of(label, cell):
    if label == "spare":
        return PART_GROUP["spare flops" if REGISTER.fullmatch(cell) else "other spares"]
    return PART_GROUP[label]


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        values = {key: float(figures[key]) for key in ["power_mw", *FIGURES.values(), *GROUPS]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} gives no power figure: {error!r}")
    check = report.get("checks", {}).get("power", {})
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    level = report.get("top") or os.path.basename(os.path.normpath(folder))
    return level, values, total[0] if total else "", check.get("notes", [])


def read_table(path, partition):
    """Sum one power table by class and by sign-off's group, in mW"""
    progress(f"reading {path}")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    sums = {}
    groups = dict.fromkeys(GROUPS, 0.0)
    unclassed = []
    partitions = []
    names = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} has the header {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number} has {len(fields)} columns, not {len(HEADER)}: {line.strip()[:120]}")
            name, cell = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} holds a value that is not a number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number} holds a value that is not finite: {line.strip()[:120]}")
            if name in names:
                fail(f"{path}:{number} repeats the instance {name}")
            names.add(name)

            # Check each line's total against its parts, so that a changed
            # column is seen. Sign-off's totals stray from the sum by up to
            # 1.2e-7 of it, a single-precision rounding, so the bound is 1e-6.
            internal, switching, leakage, total = values
            parts = internal + switching + leakage
            if abs(total - parts) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)) + 1e-18:
                fail(f"{path}:{number} has total_w {total!r}, not the sum {parts!r} of its parts")

            label = classify(name, cell, partition)
            if label is None:
                unclassed.append(f"{name} ({cell})")
                continue
            if label == "partitions":
                partitions.append((name, values))
            entry = sums.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1e3
            groups[group_of(label, cell)] += total * 1e3
    if not names:
        fail(f"{path} holds no instance")
    if unclassed:
        for item in unclassed[:10]:
            progress(f"no class for {item}")
        fail(f"{len(unclassed)} {'instance' if len(unclassed) == 1 else 'instances'} of {path} fall into no class")
    progress(f"{len(names)} instances in {len(sums)} classes")
    return sums, groups, partitions


def column_sums(sums):
    return [sum(entry[index] for entry in sums.values()) for index in range(1, 5)]


def format_table(rows, header):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = []
    for row in [header, None, *rows]:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def mw(value):
    return f"{0.0 if round(value, 4) == 0 else value:.4f}"


def compare(label, value, reference, tolerance, faults, floor=0.0):
    """Check one sum against sign-off's figure within a relative tolerance"""
    limit = max(abs(reference) * tolerance / 100, floor)
    difference = round(value - reference, 6) or 0.0
    verdict = "PASS" if abs(difference) <= limit else "FAIL"
    line = (f"{verdict} {label}: {value:.6f} mW against {reference:.6f} mW, "
            f"difference {difference:+.6f} mW (limit {limit:.6f} mW)")
    if verdict == "FAIL":
        faults.append(line)
    return line


def group_checks(level, groups, figures, tolerance, faults):
    """Check the classes against sign-off's power groups, within the
    tolerance of the level's whole power"""
    checks = []
    floor = figures["power_mw"] * tolerance / 100
    for group, labels in GROUPS.items():
        name = " + ".join(labels) if labels else "no pad cells"
        checks.append(compare(f"{level} {name} against {group}", groups[group], figures[group], tolerance, faults,
                              floor))
    return checks


def level_table(level, sums, figures, total_text, notes, own=None):
    rows = []
    total = column_sums(sums)[3]
    for label in CLASS_ORDER:
        if label not in sums and label != "spare":
            continue
        count, internal, switching, leakage, power = sums.get(label, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(power),
                     f"{100 * power / total:.1f}%" if total else "-"])
    count = sum(entry[0] for entry in sums.values())
    rows.append(["sum", count, *[mw(value) for value in column_sums(sums)], "100.0%"])
    if own is not None:
        own_count = sum(entry[0] for entry in own.values())
        rows.append(["own cells", own_count, *[mw(value) for value in column_sums(own)], ""])
    rows.append(["sign-off figures", "", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["leakage_power_mw"]), mw(figures["power_mw"]), ""])
    lines = [f"{level}: power by class in mW, each total being internal, switching and leakage power",
             f"Sign-off: {total_text}" if total_text else "Sign-off: no total given", ""]
    lines += format_table(rows, ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"])
    lines += [""] + [f"Note of sign-off: {note}" for note in notes]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power tables of both levels by cell class")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--out", required=True, help="folder of the tables")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances at the top")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from sign-off in percent")
    options = parser.parse_args()
    faults = []
    os.makedirs(options.out, exist_ok=True)

    # Partition level
    partition, partition_figures, partition_text, partition_notes = read_report(options.partition)
    progress(f"partition {partition}: sign-off power {partition_figures['power_mw']:.4f} mW")
    partition_sums, partition_groups, _ = read_table(os.path.join(options.partition, "power", "instances.tsv"),
                                                     None)
    partition_columns = column_sums(partition_sums)
    partition_checks = [compare(f"{partition} classes against power_mw", partition_columns[3],
                                partition_figures["power_mw"], options.tolerance, faults)]
    for index, column in enumerate(COLUMNS[:3]):
        partition_checks.append(compare(f"{partition} {column} against {FIGURES[column]}", partition_columns[index],
                                        partition_figures[FIGURES[column]], options.tolerance, faults))
    partition_checks += group_checks(partition, partition_groups, partition_figures, options.tolerance, faults)

    # Top level, whose table holds its own cells only
    top, top_figures, top_text, top_notes = read_report(options.top)
    progress(f"top {top}: sign-off power {top_figures['power_mw']:.4f} mW")
    top_sums, top_groups, partitions = read_table(os.path.join(options.top, "power", "instances.tsv"), partition)
    own = {label: entry for label, entry in top_sums.items() if label != "partitions"}
    own_columns = column_sums(own)
    top_checks = []
    for index, column in enumerate(COLUMNS[:3]):
        top_checks.append(compare(f"{top} own cells' {column} against {FIGURES[column]}", own_columns[index],
                                  top_figures[FIGURES[column]], options.tolerance, faults))
    count = len(partitions)
    if count != options.partitions:
        faults.append(f"FAIL {top} holds {count} instances of {partition}, not {options.partitions}")
        top_checks.append(faults[-1])

    # Count each partition with the power of its own run. A partition row
    # that held power of its own would then count twice, so it fails.
    for name, values in partitions:
        if any(values):
            faults.append(f"FAIL {top} table gives {name} a power of {values[3]:.6g} W, where 0 was expected")
            top_checks.append(faults[-1])
    top_sums["partitions"] = [count, *[count * value for value in partition_columns]]
    top_groups[PART_GROUP["partitions"]] += count * partition_columns[3]
    top_checks.append(compare(f"{top} classes with {count} x {partition} against power_mw",
                              column_sums(top_sums)[3], top_figures["power_mw"], options.tolerance, faults))
    top_checks += group_checks(top, top_groups, top_figures, options.tolerance, faults)

    # Block: the top's own classes and every partition's classes
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    rows = []
    block_total = 0.0
    block_leakage = 0.0
    for label in CLASS_ORDER:
        if label == "partitions":
            continue
        top_power = own.get(label, empty)
        tower_power = partition_sums.get(label, empty)
        total = top_power[4] + count * tower_power[4]
        leakage = top_power[3] + count * tower_power[3]
        rows.append([label, mw(top_power[4]), mw(count * tower_power[4]), mw(total), mw(leakage), total])
        block_total += total
        block_leakage += leakage
    for row in rows:
        row[-1] = f"{100 * row[-1] / block_total:.1f}%" if block_total else "-"
    rows.append(["sum", mw(own_columns[3]), mw(count * partition_columns[3]), mw(block_total), mw(block_leakage),
                 "100.0%"])
    rows.append([f"sign-off {top}", "", "", mw(top_figures["power_mw"]), "", ""])
    block_checks = [compare(f"block classes against {top} power_mw", block_total, top_figures["power_mw"],
                            options.tolerance, faults)]

    # Write and print the tables
    outputs = {
        partition: (level_table(partition, partition_sums, partition_figures, partition_text, partition_notes),
                    partition_checks),
        top: (level_table(top, top_sums, top_figures, top_text, top_notes, own), top_checks),
        "block": ([f"Block power by class in mW: {top}'s own cells and {count} x {partition}, "
                   f"each class's total including its leakage", ""]
                  + format_table(rows, ["Class", f"{top}", f"{count} x {partition}", "Block", "Leakage", "Share"]),
                  block_checks),
    }
    for name, (lines, checks) in outputs.items():
        path = os.path.join(options.out, f"{name}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(lines + ["", f"Checks at a tolerance of {options.tolerance}%:"] + checks) + "\n")
        print("\n".join(lines))
        progress(f"wrote {path}")
    checks = partition_checks + top_checks + block_checks
    for line in checks:
        print(f"power_classes: {line}")
    if faults:
        fail(f"{len(faults)} of {len(checks)} checks failed")
    progress(f"PASS, {len(checks)} checks")


if __name__ == "__main__":
    main()
