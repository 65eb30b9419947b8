#!/usr/bin/env python3
# Supply feed points

import argparse
import difflib
import sys
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal2"
PIN_LAYER = "TopMetal1"
CUT_LAYER = "TopVia2"


class FeedError(Exception):
    pass


def statements(lines):
    """Yield the words of each statement of a DEF section, up to its semicolon."""
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
        elif words and line.rstrip().endswith(";"):
            words[-1] = words[-1][:-1]
            yield words
            words = []
    if words:
        raise FeedError(f"statement without its closing semicolon: {' '.join(words[:8])}")


def read_def(path):
    """Units, die, components, via layers, and the special wires and vias of the supply nets."""
    units = None
    die = None
    components = []
    via_layers = {}
    wires = defaultdict(list)
    vias = defaultdict(list)
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        raise FeedError(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = (min(points[0], points[2]), min(points[1], points[3]),
                           max(points[0], points[2]), max(points[1], points[3]))
                elif words[0] in ("COMPONENTS", "VIAS", "SPECIALNETS"):
                    section, body = words[0], []
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    components = read_components(statements(body))
                elif section == "VIAS":
                    via_layers = read_vias(statements(body))
                else:
                    read_special_nets(statements(body), wires, vias)
                section = None
                continue
            body.append(line)
    if section is not None:
        raise FeedError(f"{path}: section {section} has no END")
    if not units or die is None:
        raise FeedError(f"{path}: no UNITS or DIEAREA")
    return units, die, components, via_layers, wires, vias


def read_components(entries):
    found = []
    for words in entries:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                found.append((name, master, int(words[index + 2]), int(words[index + 3]), words[index + 5]))
                break
    return found


def read_vias(entries):
    layers = {}
    for words in entries:
        if words[0] != "-":
            continue
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers[words[1]] = words[index + 1:index + 4]
        else:
            layers[words[1]] = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
    return layers


def read_special_nets(entries, wires, vias):
    """Wire rectangles and via places of the supply nets, both in database units."""
    for words in entries:
        if words[0] != "-" or words[1] not in NETS:
            continue
        net = words[1]
        index = 2
        while index < len(words):
            word = words[index]
            if word not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                index += 1
                continue
            index += 1 if word != "SHIELD" else 2
            layer, width = words[index], int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
                if index < len(words) and words[index] not in ("(", "NEW", "+"):
                    vias[net].append((words[index], x, y))
                    index += 1
            # Special wires end flush at their points
            half = width // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    wires[net, layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                elif x0 == x1:
                    wires[net, layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    raise FeedError(f"{net}: {layer} segment ({x0}, {y0}) to ({x1}, {y1}) is not orthogonal")


def read_lef_macro(path, name, units):
    """Size, origin and supply pin rectangles of one macro, in database units."""
    size = None
    origin = (0, 0)
    pins = defaultdict(list)
    macro = pin = layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != name:
            continue
        elif words[0] == "END" and words[1:2] == [name]:
            break
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "ORIGIN":
            origin = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in NETS else None
        elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "POLYGON" and layer == PIN_LAYER:
            raise FeedError(f"{path}:{number}: a {PIN_LAYER} polygon of {pin} can't be read")
        elif pin is not None and words[0] == "RECT" and layer == PIN_LAYER:
            x0, y0, x1, y1 = (round(float(word) * units) for word in words[1:5])
            pins[pin].append((min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                              max(x0, x1) + origin[0], max(y0, y1) + origin[1]))
    if size is None:
        raise FeedError(f"{path}: no macro {name} with a SIZE")
    return size, pins


# Orientation as a matrix on the macro's own coordinates, before the shift to the placement
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


class Placement:
    def __init__(self, x, y, orientation, size):
        if orientation not in ORIENTATIONS:
            raise FeedError(f"unknown orientation {orientation}")
        self.matrix = ORIENTATIONS[orientation]
        a, b, c, d = self.matrix
        corners = [(a * px + b * py, c * px + d * py) for px in (0, size[0]) for py in (0, size[1])]
        self.shift = (x - min(corner[0] for corner in corners), y - min(corner[1] for corner in corners))

    def to_top(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y + self.shift[0], c * x + d * y + self.shift[1]

    def to_own(self, x, y):
        a, b, c, d = self.matrix
        x, y = x - self.shift[0], y - self.shift[1]
        return a * x + c * y, b * x + d * y

    def box_to_top(self, box):
        x0, y0 = self.to_top(box[0], box[1])
        x1, y1 = self.to_top(box[2], box[3])
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def unique(boxes):
    return sorted(set(boxes))


def edge_feeds(die, wires):
    """One point at each die-edge end of every strap, half the strap's width inside the die."""
    feeds = {}
    for net in NETS:
        straps = unique(wires.get((net, STRAP_LAYER), []))
        if not straps:
            raise FeedError(f"{net} has no {STRAP_LAYER} wire")
        points = set()
        inner = 0
        for x0, y0, x1, y1 in straps:
            ends = []
            if x1 - x0 >= y1 - y0:
                half, middle = (y1 - y0) // 2, (y0 + y1) // 2
                ends += [(x0 + half, middle)] if x0 <= die[0] else []
                ends += [(x1 - half, middle)] if x1 >= die[2] else []
            else:
                half, middle = (x1 - x0) // 2, (x0 + x1) // 2
                ends += [(middle, y0 + half)] if y0 <= die[1] else []
                ends += [(middle, y1 - half)] if y1 >= die[3] else []
            if not ends:
                inner += 1
            points.update(ends)
        if not points:
            raise FeedError(f"no {STRAP_LAYER} strap of {net} reaches the die edge")
        print(f"feed_points: {net}, {len(straps)} {STRAP_LAYER} straps, {len(points)} ends at the die edge, "
              f"{inner} straps inside the die left unfed", flush=True)
        feeds[net] = sorted(points, key=lambda point: (point[1], point[0]))
    return feeds


def crossing_feeds(units, components, via_layers, wires, vias, lef, macro):
    """Crossings of the top's straps with each instance's supply pins, in the macro's own coordinates."""
    size, pins = read_lef_macro(lef, macro, units)
    instances = [entry for entry in components if entry[1] == macro]
    if not instances:
        raise FeedError(f"the top has no instance of {macro}")
    cut_vias = {name for name, layers in via_layers.items() if CUT_LAYER in layers}
    sets = {}
    for name, _, x, y, orientation in instances:
        placement = Placement(x, y, orientation, size)
        points = {}
        for net in NETS:
            if not pins.get(net):
                raise FeedError(f"{macro} has no {PIN_LAYER} pin {net}")
            straps = unique(wires.get((net, STRAP_LAYER), []))
            cuts = [(vx, vy) for via, vx, vy in vias.get(net, []) if via in cut_vias]
            found = set()
            bare = 0
            for pin in pins[net]:
                for strap in straps:
                    box = overlap(placement.box_to_top(pin), strap)
                    if box is None:
                        continue
                    # A crossing feeds the pin only through the top's vias onto it
                    if not any(box[0] <= vx <= box[2] and box[1] <= vy <= box[3] for vx, vy in cuts):
                        bare += 1
                        continue
                    found.add(placement.to_own((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
            if not found:
                raise FeedError(f"{name}: no {STRAP_LAYER} strap of {net} crosses a {PIN_LAYER} pin through a via "
                                f"({bare} crossings without one)")
            print(f"feed_points: {name} {orientation} at ({x / units:g}, {y / units:g}), {net}, "
                  f"{len(found)} crossings with vias, {bare} without", flush=True)
            points[net] = sorted(found, key=lambda point: (point[1], point[0]))
        sets[name] = points
    return sets


def compare_instances(sets, units):
    """Group the instances by equal feed points, and print how far apart the groups lie."""
    groups = []
    for name, points in sets.items():
        for group in groups:
            if sets[group[0]] == points:
                group.append(name)
                break
        else:
            groups.append([name])
    print(f"feed_points: {len(groups)} distinct sets among {len(sets)} instances: "
          + "; ".join(", ".join(group) for group in groups), flush=True)
    first = sets[groups[0][0]]
    for group in groups[1:]:
        other = sets[group[0]]
        for net in NETS:
            nearest = max(min(abs(x - ox) + abs(y - oy) for ox, oy in first[net]) for x, y in other[net])
            print(f"feed_points: {net} of {group[0]} lies up to {nearest / units:g} um from {groups[0][0]}'s",
                  flush=True)
    return groups


def render(level, layer, feeds, units, header):
    lines = [f"# Feed points of {level}, written by scripts/feed_points.py (make feeds); do not edit"]
    lines += [f"# {line}" for line in header]
    lines += ["[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x / units:.3f}, {y / units:.3f}],' for x, y in feeds[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Supply feed points of each level for the drop analysis")
    parser.add_argument("level", help="name of the top, or of the partition where --lef is given")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", help="abstract of the partition, which makes the level a partition")
    parser.add_argument("--macro", help="the partition's master in the top, by default the level's name")
    parser.add_argument("--instance", help="take this instance's crossings for both nets, for a partition")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the output file, and write nothing")
    args = parser.parse_args()

    try:
        print(f"feed_points: reading {args.def_file}", flush=True)
        units, die, components, via_layers, wires, vias = read_def(args.def_file)
        if not args.lef:
            if args.macro or args.instance:
                raise FeedError("--macro and --instance need the partition's abstract (--lef)")
            feeds = edge_feeds(die, wires)
            header = [f"Each end of a {STRAP_LAYER} strap at the die edge, half the strap width inside the die"]
            layer = STRAP_LAYER
        else:
            macro = args.macro or args.level
            sets = crossing_feeds(units, components, via_layers, wires, vias, args.lef, macro)
            compare_instances(sets, units)
            feeds, header = {}, []
            for net in NETS:
                chosen = args.instance or min(sets, key=lambda name: (len(sets[name][net]), name))
                if chosen not in sets:
                    raise FeedError(f"no instance {chosen} of {macro} in the top")
                feeds[net] = sets[chosen][net]
                header.append(f"{net}: vias of the top's {STRAP_LAYER} straps onto the {PIN_LAYER} pins of {chosen}")
                print(f"feed_points: {net} takes the {len(feeds[net])} crossings of {chosen}", flush=True)
            if not args.instance:
                header.append("Points in the partition's own coordinates; each net takes the instance with the fewest crossings")
            layer = PIN_LAYER
        text = render(args.level, layer, feeds, units, header)
    except (OSError, FeedError, ValueError, IndexError) as error:
        print(f"FAIL feed_points: {error}", flush=True)
        return 1

    counts = ", ".join(f"{len(feeds[net])} {net}" for net in NETS)
    if not args.check:
        Path(args.output).write_text(text)
        print(f"feed_points: wrote {counts} feed points to {args.output}", flush=True)
        return 0
    try:
        committed = Path(args.output).read_text()
    except OSError as error:
        print(f"FAIL feed_points: {error}", flush=True)
        return 1
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.output, "generated", lineterm=""))
        print("\n".join(diff[:20]))
        print(f"FAIL feed_points: {args.output} differs from what the layout gives ({len(diff)} diff lines)", flush=True)
        return 1
    print(f"pass feed_points: {args.output} holds the {counts} feed points of the layout", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
