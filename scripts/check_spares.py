#!/usr/bin/env python3
# Spare cells of a layout

import argparse
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# Spare kinds with their signal inputs, and the cluster's ties
KINDS = {"inv_small": 1, "inv_large": 1, "buf_small": 1, "buf_large": 1, "nand2": 2, "nor2": 2, "aoi21": 3,
         "oai21": 3, "mux2": 3, "xnor2": 2, "delay": 1, "flop": 5}
TIE = "tie"
TIE_CELL = "sg13g2_tielo"
TIES_PER_CLUSTER = 4
TIE_FANOUT = 8

HEADER = ["instance", "kind", "cluster", "master", "x", "y", "orient", "inputs"]
RECORD_HEADER = ["instance", "kind", "master", "pins"]
GENERATOR = re.compile(r"#\s*Spare cells of (\S+),")
PLACE = re.compile(r"-?\d+\.\d\d")
FILL = re.compile(r"sg13g2_(fill|decap)_\w+")
STATUSES = {"FIRM", "FIXED"}

# Map the database's orientation names, which the listing may give, to DEF's
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEF_ORIENTS = set(ORIENTS.values())
ROTATED = {"W", "E", "FE", "FW"}

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)|\+\s*(UNPLACED)\b")
PROPERTY = re.compile(r"\s\+\s")
USE = re.compile(r"\+\s*USE\s+(\w+)")


class CannotRun(Exception):
    pass


def progress(text):
    print(f"spares: {text}", flush=True)


class Faults(list):
    def add(self, text):
        self.append(text)
        print(f"spares: FAIL {text}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{what} {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# Read the cell views

def read_lefs(paths, faults):
    macros = {}
    for path in paths:
        progress(f"reading {path}")
        macro = None
        pin = None
        definitions = False
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue

            # Skip property definitions, which name MACRO as an object type
            if definitions or words[0] == "PROPERTYDEFINITIONS":
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        faults.add(f"{path}:{number} does not parse: {line.strip()}")
                        continue
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                continue
            if pin is not None:
                if words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    pin[words[0]] = words[1]
                elif words == ["END", pin["name"]]:
                    pin = None
                continue
            if words[0] == "CLASS" and len(words) >= 2:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                try:
                    if words[2] != "BY":
                        raise ValueError
                    macro["size"] = (float(words[1]), float(words[3]))
                except (ValueError, IndexError):
                    faults.add(f"{path}:{number} does not parse: {line.strip()}")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "DIRECTION": None, "USE": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words == ["END", macro["name"]]:
                name = macro["name"]
                if macro["class"] is None or macro["size"] is None:
                    faults.add(f"{path}: MACRO {name} has no CLASS or no SIZE")
                elif name in macros and macros[name]["size"] != macro["size"]:
                    faults.add(f"{path}: MACRO {name} is defined again with another size")
                else:
                    macros.setdefault(name, macro)
                macro = None
        if macro is not None:
            faults.add(f"{path} ends inside MACRO {macro['name']}")
    if not any(macro["class"] == "CORE" for macro in macros.values()):
        raise CannotRun(f"no standard cell in {' '.join(paths)}")
    for macro in macros.values():
        signal = {name: pin for name, pin in macro["pins"].items() if pin["USE"] not in ("POWER", "GROUND")}
        macro["inputs"] = sorted(name for name, pin in signal.items() if pin["DIRECTION"] == "INPUT")
        macro["outputs"] = sorted(name for name, pin in signal.items() if pin["DIRECTION"] in ("OUTPUT", "INOUT"))
        macro["signals"] = set(signal)
    return macros


# Read the layout

def section(text, name, path, required=True):
    start = re.compile(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", re.M).search(text)
    if not start:
        if required:
            raise CannotRun(f"{path} has no {name} section")
        return None
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, start.end())
    if not end:
        raise CannotRun(f"{path}: the {name} section has no end")
    statements = text[start.end():end.start()].split(";")
    if statements[-1].strip():
        raise CannotRun(f"{path}: the {name} section ends inside a statement: {statements[-1].strip()[:80]}")
    statements = statements[:-1]
    if len(statements) != int(start.group(1)):
        raise CannotRun(f"{path}: the {name} section declares {start.group(1)} statements and holds "
                        f"{len(statements)}")
    return statements


def read_components(statements, path, faults):
    components = {}
    for statement in statements:
        words = statement.split(None, 3)
        match = PLACEMENT.search(statement)
        if len(words) < 3 or words[0] != "-" or not match:
            faults.add(f"{path}: a component does not parse: {' '.join(statement.split())[:120]}")
            continue
        name = plain(words[1])
        if name in components:
            faults.add(f"{path}: the component {name} is given twice")
        if match.group(5):
            components[name] = (words[2], "UNPLACED", None, None, None)
        else:
            components[name] = (words[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
    return components


def read_nets(statements, path, faults):
    """Pins of every net, the net on every pin, and the use of every net"""
    net_pins = {}
    pin_net = {}
    net_use = {}
    for statement in statements:
        head = statement
        rest = ""
        for match in PROPERTY.finditer(statement):
            prefix = statement[:match.start()]
            if prefix.count("(") == prefix.count(")"):
                head, rest = prefix, statement[match.start():]
                break
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            faults.add(f"{path}: a net does not parse: {' '.join(statement.split())[:120]}")
            continue
        name = plain(words[1])
        pins = []
        index = 2
        while index < len(words):
            try:
                close = words.index(")", index)
            except ValueError:
                close = -1
            group = words[index + 1:close]
            if group[:1] == ["MUSTJOIN"]:
                group = group[1:]
            if words[index] != "(" or close < 0 or len(group) not in (2, 4) or group[2:3] not in ([], ["+"]):
                faults.add(f"{path}: the pins of net {name} do not parse: {head.strip()[:120]}")
                break
            pin = (plain(group[0]), group[1])
            pins.append(pin)
            pin_net[pin] = name
            index = close + 1
        net_pins[name] = pins
        use = USE.search(rest)
        net_use[name] = use.group(1) if use else "SIGNAL"
    return net_pins, pin_net, net_use


def read_def(path, faults):
    progress(f"reading {path}")
    text = read_text(path, "layout")
    design = re.search(r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text, re.M)
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not design or not units:
        raise CannotRun(f"{path} has no DESIGN or no UNITS line")
    components = read_components(section(text, "COMPONENTS", path), path, faults)
    net_pins, pin_net, net_use = read_nets(section(text, "NETS", path), path, faults)
    chains = section(text, "SCANCHAINS", path, required=False)
    scan_names = {plain(word) for statement in chains or [] for word in statement.split()}
    progress(f"{design.group(1)}: {len(components)} components, {len(net_pins)} nets"
             f"{f', {len(chains)} scan chains' if chains is not None else ''}")
    return {"design": design.group(1), "units": int(units.group(1)), "components": components,
            "net_pins": net_pins, "pin_net": pin_net, "net_use": net_use, "scan_names": scan_names}


# Read the listing

def read_listing(path, faults):
    progress(f"reading {path}")
    lines = read_text(path, "listing").splitlines()
    match = GENERATOR.match(lines[0]) if lines else None
    if not match:
        faults.add(f"{path}:1 does not name the level and generator: {lines[0] if lines else 'empty file'}")
    level = match.group(1).rstrip(",") if match else None
    entries = {}
    header = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            header = header or line[1:].strip().split("\t") == HEADER
            continue
        fields = line.split("\t")
        if not header:
            faults.add(f"{where} comes before the header line '# {' '.join(HEADER)}'")
            header = True
        if len(fields) != len(HEADER):
            faults.add(f"{where} has {len(fields)} fields, not {len(HEADER)}: {line.strip()[:120]}")
            continue
        name, kind, cluster, master, x, y, orient, inputs = fields
        bad = []
        if kind not in KINDS and kind != TIE:
            bad.append(f"kind {kind!r}")
        if not cluster:
            bad.append("no cluster")
        if kind == TIE and not re.fullmatch(rf"spare_tie\d+_{re.escape(cluster)}", name):
            bad.append(f"name {name!r} for a tie of cluster {cluster}")
        if kind in KINDS and name != f"spare_{kind}_{cluster}":
            bad.append(f"name {name!r} for a {kind} of cluster {cluster}")
        if not PLACE.fullmatch(x) or not PLACE.fullmatch(y):
            bad.append(f"place {x} {y}")
        if orient not in ORIENTS and orient not in DEF_ORIENTS:
            bad.append(f"orientation {orient!r}")
        pins = {}
        if kind == TIE:
            if inputs != "-":
                bad.append(f"inputs {inputs!r} on a tie")
        else:
            for item in inputs.split(","):
                pin, equal, net = item.partition("=")
                if not pin or not equal or not net or pin in pins:
                    bad.append(f"input {item!r}")
                pins[pin] = net
        if name in entries:
            bad.append("listed twice")
        if bad:
            faults.add(f"{where} {name}: {', '.join(bad)}")
            continue
        entries[name] = {"kind": kind, "cluster": cluster, "master": master, "x": float(x), "y": float(y),
                         "orient": ORIENTS.get(orient, orient), "inputs": pins, "line": number}
    if not entries:
        faults.add(f"{path} lists no spare cell")
    return level, entries


def check_listing(entries, macros, path, faults):
    """Masters, inputs and the make-up of every cluster"""
    kind_master = {}
    clusters = defaultdict(lambda: defaultdict(list))
    for name, entry in entries.items():
        kind = entry["kind"]
        master = macros.get(entry["master"])
        clusters[entry["cluster"]][kind].append(name)
        if master is None or master["class"] != "CORE":
            faults.add(f"{path}:{entry['line']} {name}: {entry['master']} is not a standard cell of the LEFs")
            continue
        if kind == TIE:
            if entry["master"] != TIE_CELL:
                faults.add(f"{path}:{entry['line']} {name}: a tie on {entry['master']}, not {TIE_CELL}")
            continue
        kind_master.setdefault(kind, entry["master"])
        if entry["master"] != kind_master[kind]:
            faults.add(f"{path}:{entry['line']} {name}: {entry['master']}, where other {kind} spares take "
                       f"{kind_master[kind]}")
        if len(master["inputs"]) != KINDS[kind]:
            faults.add(f"{path}:{entry['line']} {name}: {entry['master']} has {len(master['inputs'])} inputs, "
                       f"a {kind} takes {KINDS[kind]}")
        if sorted(entry["inputs"]) != master["inputs"]:
            faults.add(f"{path}:{entry['line']} {name}: lists the inputs {','.join(sorted(entry['inputs']))}, "
                       f"{entry['master']} has {','.join(master['inputs'])}")
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in KINDS if not kinds.get(kind)]
        repeated = [kind for kind in KINDS if len(kinds.get(kind, [])) > 1]
        ties = len(kinds.get(TIE, []))
        if missing:
            faults.add(f"cluster {cluster} lacks {' '.join(missing)}")
        if repeated:
            faults.add(f"cluster {cluster} holds more than one {' '.join(repeated)}")
        if ties != TIES_PER_CLUSTER:
            faults.add(f"cluster {cluster} has {ties} ties, not {TIES_PER_CLUSTER}")
    return kind_master, clusters


# Read the ECO's record of used spares

def read_record(path, entries, faults):
    progress(f"reading {path}")
    record = {}
    header = False
    rows = 0
    for number, line in enumerate(read_text(path, "record").splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.lstrip("#").strip().split("\t")
        if not header:
            if fields == RECORD_HEADER:
                header = True
            elif line.strip() and not line.startswith("#"):
                faults.add(f"{where} comes before the header line '{' '.join(RECORD_HEADER)}'")
                return None, rows
            continue
        if line.startswith("#") or not line.strip():
            continue
        rows += 1
        fields = line.split("\t")
        if len(fields) != len(RECORD_HEADER):
            faults.add(f"{where} has {len(fields)} fields, not {len(RECORD_HEADER)}: {line.strip()[:120]}")
            continue
        name, kind, master, items = fields
        bad = []
        pins = {}
        for item in items.split(","):
            pin, equal, net = item.partition("=")
            if not pin or not equal or not net or pin in pins:
                bad.append(f"pin {item!r}")
            pins[pin] = plain(net)
        entry = entries.get(name)
        if name in record:
            bad.append("recorded twice")
        if kind not in KINDS:
            bad.append(f"kind {kind!r}, which is no spare kind")
        if entry is None:
            bad.append("not in the listing")
        elif (entry["kind"], entry["master"]) != (kind, master):
            bad.append(f"a {kind} on {master}, the listing gives a {entry['kind']} on {entry['master']}")
        if bad:
            faults.add(f"{where} {name}: {', '.join(bad)}")
            continue
        record[name] = {"kind": kind, "master": master, "pins": pins, "line": number}
    if not header:
        faults.add(f"{path} has no header line '{' '.join(RECORD_HEADER)}'")
        return None, rows
    return record, rows


def check_record(record, macros, layout, path, faults):
    """Every pin of each used spare on the recorded net, and each output with a load"""
    pin_net = layout["pin_net"]
    net_pins = layout["net_pins"]
    components = layout["components"]
    for name, used in sorted(record.items()):
        master = macros.get(used["master"])
        where = f"{path}:{used['line']} {name}"
        if master is None or name not in components:
            continue
        if set(used["pins"]) != master["signals"]:
            faults.add(f"{where}: records the pins {','.join(sorted(used['pins']))}, {used['master']} has "
                       f"{','.join(sorted(master['signals']))}")
        for pin, recorded in sorted(used["pins"].items()):
            net = pin_net.get((name, pin))
            if net != recorded:
                faults.add(f"{name}/{pin} is on {net or 'no net'}, the record gives {recorded}")
        for pin in master["outputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            loads = []
            drivers = []
            for other, other_pin in net_pins[net]:
                if (other, other_pin) == (name, pin):
                    continue
                other_master = macros.get(components[other][0]) if other in components else None
                if other_master is not None and other_pin in other_master["outputs"]:
                    drivers.append(f"{other}/{other_pin}")
                else:
                    loads.append(f"{other}/{other_pin}" if other != "PIN" else f"port {other_pin}")
            if not loads:
                faults.add(f"{name}/{pin} drives no load on {net}")
            if drivers:
                faults.add(f"{name}/{pin} shares {net} with the drivers {' '.join(drivers[:3])}")
            progress(f"{name} ({used['kind']}) drives {len(loads)} loads on {net}")


# Check the layout against the listing

def check_cells(entries, layout, path, faults):
    components = layout["components"]
    units = layout["units"]
    for name, entry in entries.items():
        if name not in components:
            faults.add(f"{name} is listed but not in {path}")
            continue
        master, status, x, y, orient = components[name]
        if master != entry["master"]:
            faults.add(f"{name} is a {master} in the layout, the listing gives {entry['master']}")
        if status not in STATUSES:
            faults.add(f"{name} is {status}, not FIRM or FIXED")
        if x is None:
            continue
        if abs(x - entry["x"] * units) > units / 200 or abs(y - entry["y"] * units) > units / 200:
            faults.add(f"{name} stands at ({x / units:.2f}, {y / units:.2f}), the listing gives "
                       f"({entry['x']:.2f}, {entry['y']:.2f})")
        if orient != entry["orient"]:
            faults.add(f"{name} has the orientation {orient}, the listing gives {entry['orient']}")
    for name in sorted(components):
        if name.startswith("spare_") and name not in entries:
            faults.add(f"{name} ({components[name][0]}) is in the layout but not in the listing")


def check_nets(entries, macros, layout, faults, used=frozenset()):
    components = layout["components"]
    net_pins = layout["net_pins"]
    pin_net = layout["pin_net"]
    spares = {name for name in components if name.startswith("spare_")} | set(entries)

    def master_of(name):
        return macros.get(components[name][0]) if name in components else None

    # Check that every input sits on a tie net of its cluster
    for name, entry in entries.items():
        if entry["kind"] == TIE or name not in components or name in used:
            continue
        for pin, listed in sorted(entry["inputs"].items()):
            net = pin_net.get((name, pin))
            if net is None:
                faults.add(f"{name}/{pin} is on no net, the listing gives {listed}")
                continue
            if net != listed:
                faults.add(f"{name}/{pin} is on {net}, the listing gives {listed}")
            drivers = []
            for other, other_pin in net_pins[net]:
                other_master = master_of(other)
                if other == "PIN" or other_master is None or other_pin in other_master["outputs"]:
                    drivers.append((other, other_pin))
            tie = drivers[0][0] if len(drivers) == 1 else None
            if tie not in entries or entries[tie]["kind"] != TIE or entries[tie]["cluster"] != entry["cluster"]:
                found = " ".join(f"{other}/{other_pin}" for other, other_pin in drivers) or "nothing"
                faults.add(f"{name}/{pin} is on {net}, driven by {found}, not by one tie of cluster "
                           f"{entry['cluster']}")

    # A tie may be left without load where the ECO took every spare on it
    listed_loads = defaultdict(set)
    for name, entry in entries.items():
        for net in entry["inputs"].values():
            listed_loads[net].add(name)

    # Check open outputs and the fanout of ties
    for name, entry in entries.items():
        master = master_of(name)
        if master is None or name in used:
            continue
        for pin in master["outputs"]:
            net = pin_net.get((name, pin))
            others = [f"{other}/{other_pin}" for other, other_pin in net_pins.get(net, []) if
                      (other, other_pin) != (name, pin)]
            if entry["kind"] == TIE:
                if not others and used and listed_loads.get(net) and listed_loads[net] <= used:
                    progress(f"{name}/{pin} holds no spare input, the ECO used {' '.join(sorted(listed_loads[net]))}")
                elif not others:
                    faults.add(f"{name}/{pin} holds no spare input")
                elif len(others) > TIE_FANOUT:
                    faults.add(f"{name}/{pin} holds {len(others)} pins on {net}, more than {TIE_FANOUT}")
            elif others:
                faults.add(f"{name}/{pin} is on {net} with {len(others)} other pins, such as {' '.join(others[:3])}")

    # Keep the nets of spares and ties among them, off clocks and scan chains
    nets = set()
    for name in spares - used:
        master = master_of(name)
        if master is None:
            continue
        nets.update(pin_net[(name, pin)] for pin in master["signals"] if (name, pin) in pin_net)
    for net in sorted(nets):
        if layout["net_use"][net] == "CLOCK":
            faults.add(f"net {net} of a spare is a clock net")
        reached = [f"{other}/{pin}" if other != "PIN" else f"port {pin}" for other, pin in layout["net_pins"][net]
                   if other not in spares]
        if reached:
            faults.add(f"net {net} of a spare reaches {len(reached)} other pins, such as {' '.join(reached[:3])}")
    for name in sorted(spares & layout["scan_names"]):
        faults.add(f"{name} is in a scan chain of the layout")
    return len(nets)


def farthest(points, sites):
    """Largest distance from any point to its nearest site, with that point,
    by a search of the rings of a grid round the point's bucket"""
    x0 = min(min(point[0] for point in points), min(site[0] for site in sites))
    y0 = min(min(point[1] for point in points), min(site[1] for site in sites))
    x1 = max(max(point[0] for point in points), max(site[0] for site in sites))
    y1 = max(max(point[1] for point in points), max(site[1] for site in sites))
    size = max(math.sqrt(max(x1 - x0, 1.0) * max(y1 - y0, 1.0) / len(sites)), 1.0)
    buckets = defaultdict(list)
    for x, y in sites:
        buckets[int((x - x0) // size), int((y - y0) // size)].append((x, y))
    reach = int(max(x1 - x0, y1 - y0) // size) + 1

    def ring(column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    # Stop a point's search once a site lies nearer than the worst so far,
    # or nearer than every bucket not yet searched
    worst = -1.0
    worst_point = None
    for point in points:
        x, y = point[0], point[1]
        column = int((x - x0) // size)
        row = int((y - y0) // size)
        best = math.inf
        for radius in range(reach + 1):
            for key in ring(column, row, radius):
                for site_x, site_y in buckets.get(key, ()):
                    distance = (site_x - x) ** 2 + (site_y - y) ** 2
                    if distance < best:
                        best = distance
            if best <= worst or best <= (radius * size) ** 2:
                break
        if best > worst:
            worst = best
            worst_point = point
    return math.sqrt(worst), worst_point


def measure(entries, macros, layout, faults):
    """Areas, and the centres of the logic cells and of the spares by kind"""
    units = layout["units"]
    spare_area = 0.0
    spare_cells = 0
    cell_area = 0.0
    cells = 0
    macro_count = 0
    unknown = defaultdict(int)
    unplaced = []
    logic = []
    sites = defaultdict(list)
    for name, (master_name, status, x, y, orient) in layout["components"].items():
        master = macros.get(master_name)
        if master is None:
            unknown[master_name] += 1
            continue
        if master["class"] != "CORE":
            macro_count += 1
            continue
        if FILL.fullmatch(master_name):
            continue
        width, height = master["size"]
        if name.startswith("spare_") or name in entries:
            spare_area += width * height
            spare_cells += 1
        else:
            cell_area += width * height
            cells += 1
        if x is None:
            unplaced.append(name)
            continue
        if orient in ROTATED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if name in entries:
            if entries[name]["kind"] != TIE:
                sites[entries[name]["kind"]].append(centre)
        elif not name.startswith("spare_"):
            logic.append((*centre, name))
    if unplaced:
        faults.add(f"{len(unplaced)} standard cells are not placed, such as {' '.join(sorted(unplaced)[:3])}")
    for master_name, count in sorted(unknown.items()):
        faults.add(f"{master_name} ({count} instances) is in none of the LEFs")
    return spare_area, spare_cells, cell_area, cells, macro_count, logic, sites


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


def run(options, faults, lines):
    started = time.time()
    macros = read_lefs(options.lef, faults)
    level, entries = read_listing(options.listing, faults)
    layout = read_def(options.layout, faults)
    design = layout["design"]
    lines[0] = f"{design}: {lines[0]}"
    if level is not None and level != design:
        faults.add(f"{options.listing} lists the spares of {level}, the layout holds {design}")
    kind_master, clusters = check_listing(entries, macros, options.listing, faults)
    check_cells(entries, layout, options.layout, faults)
    record = {}
    if options.eco_record:
        record, rows = read_record(options.eco_record, entries, faults)
        if record is None:
            record = {}
        elif rows:
            check_record(record, macros, layout, options.eco_record, faults)
            progress(f"{len(record)} spares used by the ECO in {options.eco_record}")
        else:
            progress(f"{options.eco_record} records no used spare, which is valid: the ECO used none at {design}")
            lines.append(f"The ECO used no spare cell ({options.eco_record} has no rows).")
    nets = check_nets(entries, macros, layout, faults, frozenset(record))
    progress(f"{len(entries)} listed cells in {len(clusters)} clusters, {nets} nets of spares")

    # Compare the spare area with the standard cells
    spare_area, spare_cells, cell_area, cells, macro_count, logic, sites = measure(entries, macros, layout, faults)
    share = spare_area / cell_area if cell_area else math.inf
    low, high = options.budget
    if not low <= share <= high:
        faults.add(f"the spares take {100 * share:.2f}% of the standard-cell area, outside "
                   f"{100 * low:.2f}% to {100 * high:.2f}%")

    # Find the logic cell farthest from each kind
    if not logic:
        faults.add(f"{options.layout} holds no logic cell")
    rows = []
    for kind in KINDS:
        count = len(sites.get(kind, []))
        if not count or not logic:
            if logic:
                faults.add(f"no {kind} spare is placed in the layout")
            rows.append([kind, kind_master.get(kind, "-"), count, "-", "-"])
            continue
        distance, (x, y, name) = farthest(logic, sites[kind])
        if distance > options.bound:
            faults.add(f"{name} at ({x:.2f}, {y:.2f}) is {distance:.1f} um from the nearest {kind}, beyond "
                       f"{options.bound:g} um")
        rows.append([kind, kind_master.get(kind, "-"), count, f"{distance:.1f}", f"{name} ({x:.1f}, {y:.1f})"])
    ties = sum(1 for entry in entries.values() if entry["kind"] == TIE)
    rows.append([TIE, TIE_CELL, ties, "-", "-"])
    header = ["Kind", "Master", "Cells", "Farthest (um)", "Logic cell farthest away"]

    # Count the spares left of each kind after the ECO
    if options.eco_record:
        header[3:3] = ["Used", "Left"]
        for row in rows:
            used = sum(1 for entry in record.values() if entry["kind"] == row[0])
            row[3:3] = [used, row[2] - used]
        progress("spares left: " + ", ".join(f"{row[0]} {row[4]}" for row in rows if row[0] != TIE))
    lines += ["", *format_table(rows, header)]

    figures = [
        ["Clusters", len(clusters)],
        ["Spares with ties", spare_cells],
        ["Spare area (um2)", f"{spare_area:.1f}"],
        ["Standard cells", cells],
        ["Standard-cell area (um2)", f"{cell_area:.1f}"],
        ["Share", f"{100 * share:.2f}%"],
        ["Share allowed", f"{100 * low:.2f}% to {100 * high:.2f}%"],
        ["Distance allowed (um)", f"{options.bound:g}"],
        ["Macros and partitions", macro_count],
    ]
    lines += ["", *format_table(figures, ["Figure", "Value"])]
    progress(f"checked in {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Check a layout's spare cells against the listing of its release")
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("listing", help="listing of the level's spare cells")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("--bound", type=float, required=True,
                        help="largest distance in um from a logic cell to the nearest spare of each kind")
    parser.add_argument("--budget", type=float, nargs=2, default=[0.01, 0.02], metavar=("LOW", "HIGH"),
                        help="share of the standard-cell area that the spares and ties must take")
    parser.add_argument("--out", required=True, help="file of the table")
    parser.add_argument("--eco-record", help="ECO's record of the spares it used, with every pin's net after the ECO")
    options = parser.parse_args()

    faults = Faults()
    lines = [f"spare cells of {options.layout} against {options.listing}"]
    try:
        run(options, faults, lines)
    except CannotRun as error:
        faults.add(str(error))
    result = "PASS" if not faults else f"FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}"
    lines += ["", f"Result: {result}"]
    if faults:
        lines += ["", *faults]
    print("\n".join(lines), flush=True)
    try:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text("\n".join(lines) + "\n")
        progress(f"wrote {options.out}")
    except OSError as error:
        progress(f"FAIL cannot write {options.out}: {error.strerror}")
        sys.exit(1)
    progress(result)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
