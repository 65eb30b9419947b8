#!/usr/bin/env python3
# Summary of the own steps of a sign-off run

import argparse
import glob
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder with STEP.status and STEP.misses files")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--levels", nargs="+", required=True, help="levels that this run signs off")
args = parser.parse_args()

# Read every step's exit status and time
steps = {}
for path in sorted(glob.glob(os.path.join(args.folder, "*.status"))):
    name = os.path.basename(path)[: -len(".status")]
    fields = open(path).read().split()
    if len(fields) != 2:
        sys.exit(f"open_items: unreadable status file {path}")
    steps[name] = (int(fields[0]), fields[1])
if not steps:
    sys.exit(f"open_items: no step status in {args.folder}")

# Read the pending rows of own steps. Sign-off's own rows have a colon in
# their key. An own row gives the step, the level, the item and the largest
# figure that stays open, then its reason.
rows = []
errors = []
if os.path.exists(args.pending):
    for number, line in enumerate(open(args.pending), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or ":" in fields[0]:
            continue
        try:
            rows.append({"step": fields[0], "level": fields[1], "item": fields[2],
                         "figure": float(fields[3]), "line": number, "used": False})
        except (IndexError, ValueError):
            errors.append(f"{args.pending} line {number} gives no level, item and figure")
rows = [row for row in rows if row["level"] in args.levels]
for row in rows:
    if row["step"] not in steps:
        errors.append(f"{args.pending} line {row['line']} names {row['step']}, which this run has not")

# Read a failed step's list of misses. The step writes one end line for each
# level that it judged in full; a missing list or end line means that it
# could not run.
def read_misses(name):
    path = os.path.join(args.folder, f"{name}.misses")
    if not os.path.exists(path):
        return None, [f"{name} failed and listed no misses"]
    misses = []
    ended = set()
    problems = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "miss":
            try:
                misses.append((fields[1], fields[2], float(fields[3])))
                continue
            except ValueError:
                pass
        if len(fields) == 2 and fields[0] == "end":
            ended.add(fields[1])
            continue
        problems.append(f"{name}: unparsed line in {path}: {line.strip()}")
    for level in args.levels:
        if level not in ended:
            problems.append(f"{name} did not judge {level} in full")
    return misses, problems

# Take a failed step as open only where every miss has a row of its level
# and item, at no more than the row's figure
results = {}
for name, (status, seconds) in steps.items():
    if status == 0:
        results[name] = "pass"
        continue
    misses, problems = read_misses(name)
    errors.extend(problems)
    if problems or not misses:
        if misses == []:
            errors.append(f"{name} failed and listed no misses")
        results[name] = "FAIL"
        continue
    covered = True
    for level, item, figure in misses:
        match = [row for row in rows if (row["step"], row["level"], row["item"]) == (name, level, item)]
        if match and figure <= match[0]["figure"]:
            match[0]["used"] = True
            print(f"open_items: {name} {level} {item} {figure:.3f} is open under line {match[0]['line']}")
        elif match:
            errors.append(f"{name}: {level} {item} reads {figure:.3f}, over the {match[0]['figure']:.3f} that line {match[0]['line']} keeps open")
            covered = False
        else:
            errors.append(f"{name}: {level} {item} reads {figure:.3f}, and no pending row covers it")
            covered = False
    results[name] = "open" if covered else "FAIL"

# A row under which nothing fails must be removed
for row in rows:
    if row["step"] in steps and not row["used"]:
        errors.append(f"{args.pending} line {row['line']} ({row['step']} {row['level']} {row['item']}) covers nothing in this run")

# Write the summary
with open(os.path.join(args.folder, "summary.txt"), "w") as summary:
    summary.write(f"{'step':<20} {'result':<7} {'seconds':>8}\n")
    for name in sorted(steps):
        summary.write(f"{name:<20} {results[name]:<7} {steps[name][1]:>8}\n")
    for error in errors:
        summary.write(f"error: {error}\n")
print(open(os.path.join(args.folder, "summary.txt")).read(), end="")
if errors or "FAIL" in results.values():
    sys.exit(1)
