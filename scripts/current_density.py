#!/usr/bin/env python3
# Current density of the supply grid

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20000


class CheckError(Exception):
    pass


def read_limits(path):
    limits = {}
    layer = None
    kind = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "END" and layer is not None and words[1:] == [layer]:
            layer = None
        elif layer is not None and words[0] == "TYPE":
            kind = words[1]
        elif layer is not None and words[0] == "DCCURRENTDENSITY":
            # Take a single average value. A table by width or cut area fails, since it isn't applied.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
            limits[layer] = (kind, float(words[2]))
    return limits


def read_shapes(path):
    units = None
    wires = defaultdict(list)
    vias = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "units":
                units = int(words[1])
            elif words[0] in ("wire", "pin") and len(words) == 7:
                net, layer = words[1], words[2]
                wires[net, layer].append(tuple(int(value) for value in words[3:7]))
            elif words[0] == "via" and len(words) == 10:
                net, cut, bottom, top = words[1:5]
                box = tuple(int(value) for value in words[5:9])
                if int(words[9]) < 1:
                    raise ValueError
                vias[net, bottom, top].append((box, cut, int(words[9])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
    if not units:
        raise CheckError(f"{path}: no units line")
    return units, wires, vias


class Index:
    """Rectangles bucketed on a square grid, each under every bucket it touches."""

    def __init__(self, items, box=lambda item: item):
        self.buckets = defaultdict(list)
        for item in items:
            x0, y0, x1, y1 = box(item)
            for i in range(x0 // BUCKET, x1 // BUCKET + 1):
                for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.buckets[i, j].append((x0, y0, x1, y1, item))

    def containing(self, x0, y0, x1, y1):
        found = []
        for bx0, by0, bx1, by1, item in self.buckets.get((x0 // BUCKET, y0 // BUCKET), ()):
            if bx0 <= min(x0, x1) and max(x0, x1) <= bx1 and by0 <= min(y0, y1) and max(y0, y1) <= by1:
                found.append(item)
        return found

    def near(self, points, reach):
        """Items within reach of any of the points, with their distance."""
        found = {}
        for x, y in points:
            for i in range((x - reach) // BUCKET, (x + reach) // BUCKET + 1):
                for j in range((y - reach) // BUCKET, (y + reach) // BUCKET + 1):
                    for bx0, by0, bx1, by1, item in self.buckets.get((i, j), ()):
                        distance = max(bx0 - x, x - bx1, by0 - y, y - by1, 0)
                        if distance <= reach and distance < found.get(id(item), (reach + 1,))[0]:
                            found[id(item)] = (distance, item)
        return list(found.values())


def wire_width(boxes, x0, y0, x1, y1):
    """Width across the segment's longer extent, as the analysis takes it."""
    if abs(x1 - x0) > abs(y1 - y0):
        return min(box[3] - box[1] for box in boxes)
    return min(box[2] - box[0] for box in boxes)


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def holding(index, x0, y0, x1, y1):
    """The shapes that hold the segment: one, or two that overlap with an end in each."""
    found = index.containing(x0, y0, x1, y1)
    if found:
        return [[box] for box in found]
    return [[first, second] for first in index.containing(x0, y0, x0, y0)
            for second in index.containing(x1, y1, x1, y1) if touching(first, second)]


def check_net(net, current_path, units, wires, vias, limits, reach):
    """Return the worst wire segment and via array of each layer, and the segments with no shape."""
    wire_index = {}
    via_index = {}
    via_current = {}
    worst = {}
    lost = []
    segments = 0
    with open(current_path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            raise CheckError(f"{current_path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                bottom, top = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[k]) * units) for k in (1, 2, 4, 5))
                current = abs(float(row[6])) * 1000.0
            except (ValueError, IndexError):
                raise CheckError(f"{current_path}:{number}: can't read '{','.join(row)}'")
            segments += 1
            where = (x0 / units, y0 / units, x1 / units, y1 / units)

            # Wire: current over the width of the widest shape that holds the segment,
            # or of the narrower of two overlapping shapes where it crosses from one to the other
            if bottom == top:
                if bottom not in wire_index:
                    wire_index[bottom] = Index(wires.get((net, bottom), []))
                found = holding(wire_index[bottom], x0, y0, x1, y1)
                width = max((wire_width(boxes, x0, y0, x1, y1) for boxes in found), default=0) / units
                if not width:
                    lost.append((bottom, where))
                    continue
                if bottom not in limits:
                    raise CheckError(f"{bottom} has no DCCURRENTDENSITY in the technology LEF")
                ratio = current / width / limits[bottom][1]
                if bottom not in worst or ratio > worst[bottom][0]:
                    worst[bottom] = (ratio, current / width, width, current, where)
                continue

            # Via: the analysis moves a via's nodes up to reach from its cuts, so
            # the segment goes to the nearest array between the same two layers
            key = (bottom, top) if (net, bottom, top) in vias else (top, bottom)
            if key not in via_index:
                via_index[key] = Index(vias.get((net, *key), []), box=lambda via: via[0])
            found = via_index[key].near([(x0, y0), (x1, y1)], reach)
            if not found:
                lost.append((f"{bottom}-{top}", where))
                continue
            _, via = min(found, key=lambda pair: (pair[0], pair[1][2]))
            via_current[id(via)] = (via, via_current.get(id(via), (via, 0.0))[1] + current)

    # Current of each array, summed over its segments, over its cuts
    for via, current in via_current.values():
        box, layer, cuts = via
        if layer not in limits:
            raise CheckError(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        ratio = current / cuts / limits[layer][1]
        if layer not in worst or ratio > worst[layer][0]:
            x = (box[0] + box[2]) / 2 / units
            y = (box[1] + box[3]) / 2 / units
            worst[layer] = (ratio, current / cuts, cuts, current, (x, y, x, y))
    return segments, worst, lost


def main():
    parser = argparse.ArgumentParser(description="Current density of each supply segment against the LEF limits")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--shapes", required=True, help="supply shapes written by check_targets.tcl")
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--fed-layer",
                        help="layer of the feed points, whose segments must carry current")
    parser.add_argument("--via-reach", type=float, default=5.0,
                        help="distance in um from a via array within which its analysis nodes may lie")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def report(ok, text):
        nonlocal passed, failed
        print(("pass " if ok else "FAIL ") + text, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        limits = read_limits(args.lef)
        units, wires, vias = read_shapes(args.shapes)
    except (OSError, CheckError) as error:
        report(False, f"current density: {error}")
        print(f"current_density: {args.level}, {passed} passed, {failed} failed")
        return 1
    print(f"current_density: {len(limits)} layer limits from {args.lef}")

    for net in args.nets:
        current_path = Path(args.currents) / f"{net}.current.csv"
        print(f"current_density: reading {current_path}", flush=True)
        try:
            segments, worst, lost = check_net(net, current_path, units, wires, vias, limits,
                                               round(args.via_reach * units))
        except (OSError, CheckError) as error:
            report(False, f"{net} current density: {error}")
            continue

        # Every segment must lie on a shape, or its density is unknown
        if not segments:
            report(False, f"{net} shapes: {current_path} holds no segments")
        elif lost:
            layer, where = lost[0]
            report(False, f"{net} shapes: {len(lost)} of {segments} segments on no supply shape, "
                          f"first {layer} ({where[0]:.2f}, {where[1]:.2f}) to ({where[2]:.2f}, {where[3]:.2f})")
        else:
            report(True, f"{net} shapes: all {segments} segments on a supply shape")

        # Worst segment of each layer
        for layer in sorted(worst, key=lambda name: list(limits).index(name)):
            ratio, density, size, current, where = worst[layer]
            kind, limit = limits[layer]
            if kind == "CUT":
                text = (f"{net} {layer}: {density:.4f} mA per cut, {current:.4f} mA over {size} cuts "
                        f"at ({where[0]:.2f}, {where[1]:.2f}), ratio {ratio:.3f} (limit {limit:g} mA per cut)")
            else:
                text = (f"{net} {layer}: {density:.4f} mA/um, {current:.4f} mA on {size:.2f} um "
                        f"at ({where[0]:.2f}, {where[1]:.2f}), ratio {ratio:.3f} (limit {limit:g} mA/um)")
            report(ratio <= 1.0, text)

        # A net fed along its whole top layer leaves that layer without current
        if args.fed_layer:
            current = worst.get(args.fed_layer, (0, 0, 0, 0.0))[3]
            report(current > 0, f"{net} feed: {args.fed_layer} carries {current:.4f} mA in its densest segment"
                   if current > 0 else f"{net} feed: {args.fed_layer} carries no current, "
                   "so the analysis did not feed the net at its feed points")

    print(f"current_density: {args.level}, {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
