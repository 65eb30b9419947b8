#!/usr/bin/env python3
"""Hold buffers and delay cells of a routed DEF."""

import argparse
import collections
import re
import sys

DELAY_CELLS = re.compile(r"sg13g2_dlygate4sd[0-9]_[0-9]+$")
HOLD_NAME = re.compile(r"hold[0-9]+$")


def components(path):
    """Yield (instance, master) of every component in a DEF."""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1], fields[2]
    raise ValueError(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="LEVEL=DEF pairs")
    parser.add_argument("--table", help="write the counts as a tab-separated table")
    args = parser.parse_args()

    rows = []
    for pair in args.defs:
        if "=" not in pair:
            sys.exit(f"hold_cells: {pair} is not LEVEL=DEF")
        level, path = pair.split("=", 1)
        print(f"hold_cells: reading {path}")
        masters = collections.Counter()
        hold_buffers = 0
        delay_cells = 0
        for name, master in components(path):
            if HOLD_NAME.match(name):
                hold_buffers += 1
                masters[master] += 1
            if DELAY_CELLS.match(master):
                delay_cells += 1
        mix = ", ".join(f"{count} {master}" for master, count in masters.most_common())
        print(f"hold_cells: {level}: {hold_buffers} hold buffers ({mix or 'none'}), {delay_cells} delay cells")
        rows.append((level, hold_buffers, delay_cells))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("level\thold_buffers\tdelay_cells\n")
            for level, hold_buffers, delay_cells in rows:
                handle.write(f"{level}\t{hold_buffers}\t{delay_cells}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
