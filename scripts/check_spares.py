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
RECORD2_HEADER = ["instance", "kind", "cluster", "master", "distance_um", "drives", "pins"]
GENERATOR = re.compile(r"#\s*Spare cells of (\S+),")
USED_ROW = re.compile(r"#\s*used by (\S+)\t(.*)")
PLACE = re.compile(r"-?\d+\.\d\d")
FILL = re.compile(r"sg13g2_(fill|decap)_\w+")
TIE_MASTER = re.compile(r"sg13g2_tie\w*")
STATUSES = {"FIRM", "FIXED"}

# Largest difference in um between a recorded distance and the one measured
# here, from the centres of the pins' shapes as the database averages them
DISTANCE_TOLERANCE = 0.5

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

def rect_of(words):
    """Corners of a RECT statement, without its mask"""
    values = [word for word in words[1:] if word != ";"]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        x1, y1, x2, y2 = (float(value) for value in values[-4:])
    except ValueError:
        return None
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


TECH_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}


def read_tech(words, block, tech):
    """Routing widths and via shapes of a technology LEF, a statement at a
    time. The kit's LEF spells the VIA keyword 'Via', which readers take."""
    if block is None:
        kind = words[0].upper()
        if kind in TECH_BLOCKS and len(words) >= 2:
            block = {"kind": kind, "name": words[1], "layer": None}
            if kind == "VIA":
                tech["vias"][words[1]] = defaultdict(list)
        return block
    if words == ["END", block["name"]]:
        return None
    if block["kind"] == "LAYER" and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
        try:
            tech["widths"].setdefault(block["name"], float(words[1]))
        except ValueError:
            pass
    elif block["kind"] == "VIA" and words[0] == "LAYER" and len(words) >= 2:
        block["layer"] = words[1]
    elif block["kind"] == "VIA" and words[0] == "RECT" and block["layer"]:
        box = rect_of(words)
        if box:
            tech["vias"][block["name"]][block["layer"]].append(box)
    return block


def read_lefs(paths, faults, tech=None):
    macros = {}
    tech = {"widths": {}, "vias": {}} if tech is None else tech
    for path in paths:
        progress(f"reading {path}")
        macro = None
        pin = None
        block = None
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
                if words[0] == "MACRO" and block is None:
                    if len(words) != 2:
                        faults.add(f"{path}:{number} does not parse: {line.strip()}")
                        continue
                    macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
                else:
                    block = read_tech(words, block, tech)
                continue
            if pin is not None:
                if words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    pin[words[0]] = words[1]
                elif words[0] == "LAYER" and len(words) >= 2:
                    pin["layer"] = words[1]
                elif words[0] == "RECT":
                    box = rect_of(words)
                    if box is None:
                        faults.add(f"{path}:{number} does not parse: {line.strip()}")
                    else:
                        pin["shapes"].append((pin["layer"], *box))
                elif words == ["END", pin["name"]]:
                    pin = None
                continue
            if words[0] == "CLASS" and len(words) >= 2:
                macro["class"] = words[1]
            elif words[0] == "ORIGIN" and len(words) >= 3:
                try:
                    macro["origin"] = (float(words[1]), float(words[2]))
                except ValueError:
                    faults.add(f"{path}:{number} does not parse: {line.strip()}")
            elif words[0] == "SIZE":
                try:
                    if words[2] != "BY":
                        raise ValueError
                    macro["size"] = (float(words[1]), float(words[3]))
                except (ValueError, IndexError):
                    faults.add(f"{path}:{number} does not parse: {line.strip()}")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "DIRECTION": None, "USE": "SIGNAL", "layer": None, "shapes": []}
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
    """Pins of every net, the net on every pin, the use of every net, and the
    rest of each net's statement, which holds its wiring"""
    net_pins = {}
    pin_net = {}
    net_use = {}
    net_rest = {}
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
        net_rest[name] = rest
        use = USE.search(rest)
        net_use[name] = use.group(1) if use else "SIGNAL"
    return net_pins, pin_net, net_use, net_rest


def read_vias(statements, path, faults):
    """Metal rectangles of the DEF's own vias by layer, in DEF units"""
    vias = {}
    for statement in statements or []:
        parts = [part.replace("(", " ( ").replace(")", " ) ").split() for part in statement.split("+")]
        if len(parts[0]) != 2 or parts[0][0] != "-":
            faults.add(f"{path}: a via does not parse: {' '.join(statement.split())[:120]}")
            continue
        name = parts[0][1]
        fields = {part[0]: part[1:] for part in parts[1:] if part}
        shapes = defaultdict(list)
        try:
            for part in parts[1:]:
                if part[:1] == ["RECT"]:
                    values = [word for word in part[1:] if word not in ("(", ")")]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    x1, y1, x2, y2 = (int(value) for value in values[1:5])
                    shapes[values[0]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if "VIARULE" in fields:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                bottom, _, top = fields["LAYERS"]
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                enclosure = [int(value) for value in fields["ENCLOSURE"]]
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
                offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                                   (top, enclosure[2:4], offset[2:4])):
                    x = origin[0] + shift_x
                    y = origin[1] + shift_y
                    shapes[layer].append((x - width // 2 - grow_x, y - height // 2 - grow_y,
                                          x + width - width // 2 + grow_x, y + height - height // 2 + grow_y))
        except (KeyError, ValueError, IndexError):
            faults.add(f"{path}: the via {name} does not parse: {' '.join(statement.split())[:120]}")
            continue
        vias[name] = shapes
    return vias


def read_def(path, faults):
    progress(f"reading {path}")
    text = read_text(path, "layout")
    design = re.search(r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text, re.M)
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not design or not units:
        raise CannotRun(f"{path} has no DESIGN or no UNITS line")
    components = read_components(section(text, "COMPONENTS", path), path, faults)
    net_pins, pin_net, net_use, net_rest = read_nets(section(text, "NETS", path), path, faults)
    vias = read_vias(section(text, "VIAS", path, required=False), path, faults)
    chains = section(text, "SCANCHAINS", path, required=False)
    scan_names = {plain(word) for statement in chains or [] for word in statement.split()}
    progress(f"{design.group(1)}: {len(components)} components, {len(net_pins)} nets"
             f"{f', {len(chains)} scan chains' if chains is not None else ''}")
    return {"design": design.group(1), "units": int(units.group(1)), "components": components,
            "net_pins": net_pins, "pin_net": pin_net, "net_use": net_use, "scan_names": scan_names,
            "net_rest": net_rest, "vias": vias}


# Read the listing

def read_row(fields, where, entries, faults):
    """One row of a listing, or None where it does not parse"""
    text = "\t".join(fields)
    if len(fields) != len(HEADER):
        faults.add(f"{where} has {len(fields)} fields, not {len(HEADER)}: {text.strip()[:120]}")
        return None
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
        return None
    return {"kind": kind, "cluster": cluster, "master": master, "x": float(x), "y": float(y),
            "orient": ORIENTS.get(orient, orient), "inputs": pins, "text": text}


def read_listing(path, faults):
    """Level, spares and ties of a listing, and the spares that an ECO used,
    which a listing written after the ECO keeps as '# used by STAGE' rows"""
    progress(f"reading {path}")
    lines = read_text(path, "listing").splitlines()
    match = GENERATOR.match(lines[0]) if lines else None
    if not match:
        faults.add(f"{path}:1 does not name the level and generator: {lines[0] if lines else 'empty file'}")
    level = match.group(1).rstrip(",") if match else None
    entries = {}
    retired = {}
    header = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        used = USED_ROW.match(line)
        if used:
            entry = read_row(used.group(2).split("\t"), where, {**entries, **retired}, faults)
            if entry is not None:
                retired[entry["text"].split("\t")[0]] = {**entry, "line": number, "stage": used.group(1)}
            continue
        if line.startswith("#"):
            header = header or line[1:].strip().split("\t") == HEADER
            continue
        if not header:
            faults.add(f"{where} comes before the header line '# {' '.join(HEADER)}'")
            header = True
        entry = read_row(line.split("\t"), where, {**entries, **retired}, faults)
        if entry is not None:
            entries[entry["text"].split("\t")[0]] = {**entry, "line": number}
    if not entries:
        faults.add(f"{path} lists no spare cell")
    if retired:
        progress(f"{path} keeps {len(retired)} spares that an ECO used")
    return level, entries, retired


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
    """Used spares of an ECO's record, in either ECO's form: release 1.4's
    gives each spare's pins, release 1.5's also its cluster, the pins that it
    drives and the distance to the farthest of them"""
    progress(f"reading {path}")
    record = {}
    columns = None
    rows = 0
    for number, line in enumerate(read_text(path, "record").splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.lstrip("#").strip().split("\t")
        if columns is None:
            if fields in (RECORD_HEADER, RECORD2_HEADER):
                columns = fields
            elif line.strip() and not line.startswith("#"):
                faults.add(f"{where} comes before the header line '{' '.join(RECORD2_HEADER)}' or "
                           f"'{' '.join(RECORD_HEADER)}'")
                return None, rows
            continue
        if line.startswith("#") or not line.strip():
            continue
        rows += 1
        fields = line.split("\t")
        if len(fields) != len(columns):
            faults.add(f"{where} has {len(fields)} fields, not {len(columns)}: {line.strip()[:120]}")
            continue
        row = dict(zip(columns, fields))
        name, kind, master = row["instance"], row["kind"], row["master"]
        bad = []
        pins = {}
        for item in row["pins"].split(","):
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
        used = {"kind": kind, "master": master, "pins": pins, "line": number}
        if columns == RECORD2_HEADER:
            if entry is not None and row["cluster"] != entry["cluster"]:
                bad.append(f"cluster {row['cluster']}, the listing gives {entry['cluster']}")
            try:
                used["distance"] = float(row["distance_um"])
                if not used["distance"] >= 0:
                    raise ValueError
            except ValueError:
                bad.append(f"distance {row['distance_um']!r}")
            used["drives"] = []
            for item in row["drives"].split(","):
                instance, slash, pin = item.rpartition("/")
                if not instance or not slash or not pin:
                    bad.append(f"drives {item!r}, not INSTANCE/PIN")
                used["drives"].append((plain(instance), pin))
        if bad:
            faults.add(f"{where} {name}: {', '.join(bad)}")
            continue
        record[name] = used
    if columns is None:
        faults.add(f"{path} has no header line '{' '.join(RECORD2_HEADER)}' or '{' '.join(RECORD_HEADER)}'")
        return None, rows
    return record, rows


# Place the shapes of a master's pin as an instance has it

def orient_point(orient, x, y, width, height):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def pin_boxes(name, pin, macros, layout):
    """Shapes of one pin of an instance as (layer, box) in DEF units"""
    units = layout["units"]
    master_name, _, x, y, orient = layout["components"][name]
    master = macros[master_name]
    width, height = (size * units for size in master["size"])
    origin_x, origin_y = master["origin"]
    boxes = []
    for layer, *corners in master["pins"][pin]["shapes"]:
        x1, y1, x2, y2 = ((value + origin) * units for value, origin in
                          zip(corners, (origin_x, origin_y, origin_x, origin_y)))
        first = orient_point(orient, x1, y1, width, height)
        second = orient_point(orient, x2, y2, width, height)
        boxes.append((layer, (x + min(first[0], second[0]), y + min(first[1], second[1]),
                              x + max(first[0], second[0]), y + max(first[1], second[1]))))
    return boxes


def pin_centre(name, pin, macros, layout):
    """Mean of the centres of a pin's shapes in um, as the database takes a
    pin's place"""
    boxes = pin_boxes(name, pin, macros, layout)
    if not boxes:
        return None
    units = layout["units"]
    x = sum(box[0] + box[2] for _, box in boxes) / (2 * len(boxes))
    y = sum(box[1] + box[3] for _, box in boxes) / (2 * len(boxes))
    return x / units, y / units


# Wiring of a net, as the DEF routes it

ROUTE_STATEMENTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def wiring(net, layers, tech, layout, faults):
    """Rectangles of a net's wires and vias on the given layers, in DEF units"""
    units = layout["units"]
    words = layout["net_rest"].get(net, "").replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    layer = None
    last = None
    extension = None
    routing = False
    index = 0

    def point_at(start):
        close = words.index(")", start)
        values = words[start + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y), (int(values[2]) if len(values) > 2 else None), close + 1

    try:
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = index + 1 < len(words) and words[index + 1] in ROUTE_STATEMENTS
                if routing:
                    layer, last = words[index + 2], None
                    index += 3
                else:
                    index += 1
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer, last = words[index + 1], None
                index += 2
            elif word == "(":
                point, point_extension, index = point_at(index)
                if last is not None and layer in layers and point != last:
                    if layer not in tech["widths"]:
                        raise CannotRun(f"the LEFs give no width of {layer}, which net {net} is routed on")
                    half = round(tech["widths"][layer] * units / 2)
                    start = half if extension is None else extension
                    end = half if point_extension is None else point_extension
                    if point[1] == last[1]:
                        low, high = sorted([(last[0], start), (point[0], end)])
                        shapes.append((layer, (low[0] - low[1], point[1] - half, high[0] + high[1], point[1] + half)))
                    else:
                        low, high = sorted([(last[1], start), (point[1], end)])
                        shapes.append((layer, (point[0] - half, low[0] - low[1], point[0] + half, high[0] + high[1])))
                last, extension = point, point_extension
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                if layer in layers:
                    shapes.append((layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                           last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))))
                index = close + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "VIRTUAL":
                last, extension, index = point_at(index + 1)
            else:
                if word in layout["vias"]:
                    via = layout["vias"][word]
                elif word in tech["vias"]:
                    via = {name: [tuple(round(value * units) for value in box) for box in boxes]
                           for name, boxes in tech["vias"][word].items()}
                else:
                    faults.add(f"net {net} places the via {word}, which neither the DEF nor the LEFs define")
                    index += 1
                    continue
                for via_layer, boxes in via.items():
                    if via_layer in layers:
                        shapes += [(via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2],
                                                last[1] + box[3])) for box in boxes]
                index += 1
    except (ValueError, IndexError, KeyError, TypeError) as error:
        faults.add(f"the wiring of net {net} does not parse near word {index} ({error!r})")
    return shapes


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def check_record(record, entries, macros, tech, layout, path, faults):
    """Every pin of each used spare on the recorded net, each output with a
    load, and every input off its tie where the record cuts it"""
    pin_net = layout["pin_net"]
    net_pins = layout["net_pins"]
    components = layout["components"]
    units = layout["units"]

    def tie_of(net):
        return [other for other, other_pin in net_pins.get(net, []) if other in components and
                TIE_MASTER.fullmatch(components[other][0]) and
                other_pin in macros.get(components[other][0], {}).get("outputs", [])]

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
            if recorded == "-" and net is None:
                if pin in master["inputs"]:
                    faults.add(f"{name}/{pin} is left open")
                continue
            if net != recorded:
                faults.add(f"{name}/{pin} is on {net or 'no net'}, the record gives {recorded}")
        output_nets = {}
        for pin in master["outputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            output_nets[net] = pin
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
        if not output_nets:
            faults.add(f"{name}/{','.join(master['outputs'])} is on no net, so it drives nothing")

        # Check the pins that the record says the spare drives, and how far
        # the farthest lies
        distances = []
        for load, load_pin in used.get("drives", []):
            load_net = pin_net.get((load, load_pin))
            if load_net is None or load_net not in output_nets:
                faults.add(f"{where}: drives {load}/{load_pin}, which is on {load_net or 'no net'}, not on the "
                           f"output net {' '.join(output_nets) or '(none)'}")
                continue
            if load not in components or load_pin not in macros.get(components[load][0], {}).get("pins", {}):
                faults.add(f"{where}: drives {load}/{load_pin}, whose master is in none of the LEFs")
                continue
            output = output_nets[load_net]
            start = pin_centre(name, output, macros, layout)
            end = pin_centre(load, load_pin, macros, layout)
            if start is None or end is None:
                faults.add(f"{where}: the LEFs give no shape of {name}/{output} or {load}/{load_pin}, so the "
                           f"distance can't be measured")
                continue
            distances.append((abs(start[0] - end[0]) + abs(start[1] - end[1]), f"{load}/{load_pin}"))
        if len(distances) == len(used.get("drives", [])) and distances:
            distance, farthest = max(distances)
            if abs(distance - used["distance"]) > DISTANCE_TOLERANCE:
                faults.add(f"{where}: records {used['distance']:.2f} um to the farthest pin it drives, "
                           f"{farthest} lies {distance:.2f} um away")
            reach = f"{farthest}" if len(distances) == 1 else f"{len(distances)} pins, the farthest {farthest},"
            progress(f"{name} drives {reach} at {distance:.2f} um (recorded {used['distance']:.2f} um)")

        # Check that each input the record cuts has left its tie, in the
        # netlist and in the wiring
        entry = entries[name]
        for pin in master["inputs"]:
            listed = entry["inputs"].get(pin)
            net = pin_net.get((name, pin))
            if used["pins"].get(pin) == listed:
                progress(f"{name}/{pin} stays on its tie net {listed}, as the record gives")
                continue
            progress(f"{name}/{pin} leaves its tie net {listed} for {net or 'no net'}")
            ties = tie_of(net)
            if ties:
                faults.add(f"{name}/{pin} is on {net}, which the tie {ties[0]} drives, but the record takes it "
                           f"off its tie")
            if net != listed and (name, pin) in net_pins.get(listed, []):
                faults.add(f"{name}/{pin} is still a pin of its tie net {listed}")
            boxes = pin_boxes(name, pin, macros, layout)
            layers = {layer for layer, _ in boxes}
            for layer, wire in wiring(listed, layers, tech, layout, faults):
                reached = [box for box_layer, box in boxes if box_layer == layer and touching(box, wire)]
                if reached:
                    faults.add(f"the wiring of {listed} still reaches {name}/{pin} on {layer} at "
                               f"({wire[0] / units:.3f}, {wire[1] / units:.3f})")
                    break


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


def eco_listing(level, listing, entries, retired, record, stage):
    """Text of the listing after an ECO: the spares and ties left, then every
    used spare as a '# used by STAGE' row with its row of the base listing"""
    lines = [f"# Spare cells of {level}, written by scripts/check_spares.py from {listing} and the spares that "
             f"stage {stage} used",
             "# " + "\t".join(HEADER)]
    lines += [entry["text"] for name, entry in entries.items() if name not in record]
    lines += [f"# used by {entry['stage']}\t{entry['text']}" for entry in retired.values()]
    lines += [f"# used by {stage}\t{entries[name]['text']}" for name in sorted(record, key=lambda name:
                                                                               entries[name]["line"])]
    return "\n".join(lines) + "\n"


def keep_listing(options, text, faults):
    """Write the listing after the ECO where it is missing or asked for, or
    hold the committed one to the text that this layout gives"""
    path = Path(options.eco_listing)
    if options.write_listing or not path.exists():
        if faults:
            progress(f"{path} is not written, because the layout fails")
            return
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        progress(f"wrote {path}; commit it with the layout")
        return
    committed = read_text(path, "listing").splitlines()
    expected = text.splitlines()
    if committed != expected:
        number = next((number for number, (line, other) in enumerate(zip(committed, expected), 1) if line != other),
                      min(len(committed), len(expected)) + 1)
        given = expected[number - 1][:100] if number <= len(expected) else "(end of file)"
        faults.add(f"{path}:{number} differs from the listing that this layout and record give, which has "
                   f"'{given}' there")
        return
    progress(f"{path} is the listing that this layout and record give")


def run(options, faults, lines):
    started = time.time()
    tech = {"widths": {}, "vias": {}}
    macros = read_lefs(options.lef, faults, tech)
    level, entries, retired = read_listing(options.listing, faults)
    placed = {**entries, **retired}
    layout = read_def(options.layout, faults)
    design = layout["design"]
    lines[0] = f"{design}: {lines[0]}"
    if level is not None and level != design:
        faults.add(f"{options.listing} lists the spares of {level}, the layout holds {design}")
    kind_master, clusters = check_listing(placed, macros, options.listing, faults)
    check_cells(placed, layout, options.layout, faults)
    record = {}
    if options.eco_record:
        record, rows = read_record(options.eco_record, entries, faults)
        if record is None:
            record = {}
        elif rows:
            check_record(record, entries, macros, tech, layout, options.eco_record, faults)
            progress(f"{len(record)} spares used by the ECO in {options.eco_record}")
        else:
            progress(f"{options.eco_record} records no used spare, which is valid: the ECO used none at {design}")
            lines.append(f"The ECO used no spare cell ({options.eco_record} has no rows).")
    nets = check_nets(placed, macros, layout, faults, frozenset(record) | frozenset(retired))
    progress(f"{len(entries)} listed cells in {len(clusters)} clusters, {nets} nets of spares")

    # Compare the spare area with the standard cells
    spare_area, spare_cells, cell_area, cells, macro_count, logic, sites = measure(placed, macros, layout, faults)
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

    # Count the spares left of each kind after the ECOs
    if options.eco_record or retired:
        header[3:3] = ["Used", "Left"]
        for row in rows:
            used = sum(1 for entry in [*record.values(), *retired.values()] if entry["kind"] == row[0])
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

    # Keep the listing of the layout after the ECO
    if options.eco_listing:
        keep_listing(options, eco_listing(design, options.listing, entries, retired, record, options.eco_stage),
                     faults)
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
    parser.add_argument("--eco-listing", help="listing of the layout after the ECO: checked where it exists, "
                                              "written where it is missing")
    parser.add_argument("--eco-stage", help="stage of the ECO, which the listing after it names")
    parser.add_argument("--write-listing", action="store_true", help="write the listing after the ECO over the "
                                                                     "committed one")
    options = parser.parse_args()
    if options.eco_listing and not (options.eco_record and options.eco_stage):
        parser.error("--eco-listing takes --eco-record and --eco-stage")
    if options.write_listing and not options.eco_listing:
        parser.error("--write-listing takes --eco-listing")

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
