#!/usr/bin/env python3
"""Nets of a metal-only ECO: what changed between the base DEF and the ECO DEF."""

import argparse
import sys


def read_nets(path):
    """Return {name: (text, is_clock, wire_um)} for the NETS section of a DEF."""
    nets = {}
    units = None
    in_nets = False
    name = None
    lines = []

    def close():
        if name is None:
            return
        text = "".join(lines)
        nets[name] = (text, "+ USE CLOCK" in text, wire_length(text, units))

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                close()
                in_nets = False
                name = None
            elif in_nets:
                if line.startswith("    - "):
                    close()
                    name = line.split()[1]
                    lines = [line]
                else:
                    lines.append(line)
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not nets:
        raise ValueError(f"{path}: no nets read")
    return nets


def wire_length(text, units):
    """Sum the lengths of the routed segments, in um; vias and patches count nothing."""
    total = 0.0
    for statement in text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split("NEW")[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                x = points[-1][0] if x == "*" else float(x)
                y = points[-1][1] if y == "*" else float(y)
                points.append((x, y))
                index = close + 1
            elif words[index] == "RECT":
                break
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
    return total / units if units else 0.0


def read_column(path, column):
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("instance\t") or not line.strip():
                continue
            names.add(line.rstrip("\n").split("\t")[column])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--level", required=True)
    parser.add_argument("--moves", required=True, help="the ECO's moves: pin, from net, to net, distance")
    parser.add_argument("--widened", help="the ECO's widened clock nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"eco-nets: {args.level}: reading {args.base} and {args.eco}")
    base = read_nets(args.base)
    eco = read_nets(args.eco)
    touched = (read_column(args.moves, 1) | read_column(args.moves, 2)) - {"-"}

    # A net may be new only where the ECO's moves name it, as the output of a spare
    added_nets = set(eco) - set(base)
    if set(base) - set(eco) or added_nets - read_column(args.moves, 2):
        print(f"eco-nets: {args.level}: FAIL, the net names differ "
              f"({len(set(base) - set(eco))} only in the base, {len(added_nets)} only in the ECO, "
              f"{len(added_nets - read_column(args.moves, 2))} of them not in the moves)")
        return 1
    for name in added_nets:
        base[name] = ("", eco[name][1], 0.0)
    widened = read_column(args.widened, 0) if args.widened else set()
    rows = []
    counts = {}
    for name in sorted(base):
        if base[name][0] == eco[name][0]:
            continue
        if name in added_nets:
            kind = "added"
        elif name in widened:
            kind = "widened"
        elif name in touched:
            kind = "rewired"
        else:
            kind = "neighbour"
        use = "clock" if eco[name][1] else "signal"
        added = eco[name][2] - base[name][2]
        rows.append((name, kind, use, base[name][2], eco[name][2], added))
        counts[(kind, use)] = counts.get((kind, use), 0) + 1

    missing = sorted(name for name in touched | widened if name not in {row[0] for row in rows})
    with open(args.output, "w") as out:
        out.write("# net\tkind\tuse\tbase_um\teco_um\tadded_um\n")
        for row in rows:
            out.write("%s\t%s\t%s\t%.2f\t%.2f\t%+.2f\n" % row)

    for name, kind, use, before, after, added in rows:
        print(f"eco-nets: {args.level}: {name} {kind} {use} {before:.1f} -> {after:.1f} um ({added:+.1f})")
    summary = ", ".join(f"{count} {kind} {use}" for (kind, use), count in sorted(counts.items()))
    total = sum(row[5] for row in rows)
    print(f"eco-nets: {args.level}: {len(rows)} of {len(base)} nets changed ({summary}), "
          f"{total:+.1f} um of wire, list in {args.output}")
    if missing:
        print(f"eco-nets: {args.level}: FAIL, nets that the ECO names but whose wiring did not change: "
              + " ".join(missing))
        return 1
    print(f"eco-nets: {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
