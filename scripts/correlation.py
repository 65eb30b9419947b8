#!/usr/bin/env python3
"""Flow against sign-off slack"""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flow", help="endpoint slacks written by the flow's report")
parser.add_argument("signoff", help="sign-off timing folder of the mode, holding CORNER/sta.tsv")
parser.add_argument("--count", type=int, default=50)
parser.add_argument("--bound", type=float, default=0.050, help="largest difference in ns")
parser.add_argument("--table", help="write the compared endpoints here")
parser.add_argument("--level", required=True, help="level name for the list of misses")
parser.add_argument("--misses", required=True, help="write the endpoints over the bound here")
args = parser.parse_args()

corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Read the flow's slacks
flow = {}
with open(args.flow) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        flow[(row["corner"], row["check"], row["endpoint"])] = float(row["slack_ns"])
if not flow:
    sys.exit(f"correlation: no endpoint in {args.flow}")

# Read sign-off's slack of each endpoint, register and port checks alike
def signoff_slacks(corner):
    found = {}
    path = f"{args.signoff}/{corners[corner]}/sta.tsv"
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            check = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold"}.get(fields[2])
            if check is None:
                continue
            key = (check, fields[5])
            found[key] = min(found.get(key, float("inf")), float(fields[4]))
    if not found:
        sys.exit(f"correlation: no slack read from {path}")
    return found

rows = []
worst = 0.0
missing = 0
for corner, check in (("slow", "setup"), ("fast", "hold")):
    signoff = signoff_slacks(corner)
    ends = sorted((slack, end) for (kind, end), slack in signoff.items() if kind == check)[: args.count]
    for slack, end in ends:
        mine = flow.get((corner, check, end))
        if mine is None:
            missing += 1
            rows.append((corner, check, end, slack, None, None))
            continue
        rows.append((corner, check, end, slack, mine, mine - slack))
        worst = max(worst, abs(mine - slack))

if args.table:
    with open(args.table, "w") as handle:
        handle.write("corner\tcheck\tendpoint\tsignoff_ns\tflow_ns\tdifference_ns\n")
        for corner, check, end, slack, mine, diff in rows:
            handle.write(f"{corner}\t{check}\t{end}\t{slack:.4f}\t"
                         + ("-\t-\n" if mine is None else f"{mine:.4f}\t{diff:+.4f}\n"))

for corner, check in (("slow", "setup"), ("fast", "hold")):
    diffs = [row[5] for row in rows if row[0] == corner and row[5] is not None]
    if diffs:
        print(f"correlation: {args.level} {check} at {corner}, {len(diffs)} endpoints, flow less sign-off "
              f"{min(diffs):+.3f} to {max(diffs):+.3f} ns, mean {sum(diffs) / len(diffs):+.3f} ns")

# An endpoint missing from the flow's list leaves the level unjudged, so the
# list of misses gets no end line
if missing:
    sys.exit(f"correlation: {args.level}: {missing} of sign-off's worst endpoints are missing from the flow's list")

# List each endpoint over the bound by its check and name, with the size of
# its difference rounded to the picosecond
over = [row for row in rows if abs(row[5]) > args.bound]
with open(args.misses, "w") as handle:
    for corner, check, end, slack, mine, diff in over:
        handle.write(f"miss {args.level} {check}/{end} {abs(diff):.3f}\n")
        print(f"correlation: {args.level} {check} at {corner}, {end}: flow less sign-off {diff:+.3f} ns")
    handle.write(f"end {args.level}\n")
if over:
    print(f"correlation: {args.level} FAIL, {len(over)} endpoints over the {args.bound:.3f} ns bound, largest {worst:.3f} ns")
    sys.exit(1)
print(f"correlation: {args.level} pass, largest difference {worst:.3f} ns")
