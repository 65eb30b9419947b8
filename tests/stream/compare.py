#!/usr/bin/env python3
# Primitive streams of two runs, line for line

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

STREAM = re.compile(r"STREAM (\d+) ([0-9a-f]{16})$")
LATENCY = re.compile(r"FIGURE latency_cycles (\d+)$")
WATCHDOG = "watchdog: run did not finish"
SHOWN = 5


@dataclass
class Run:
    side: str
    stream: list = field(default_factory=list)
    bench: str = ""
    latency: str = ""
    seconds: str = "-"
    problems: list = field(default_factory=list)


def read_run(folder, side, name, seed, timeout):
    run = Run(side)
    log = Path(folder, f"{name}_{seed}.log")
    status = Path(folder, f"{name}_{seed}.status")
    if not log.is_file() or not status.is_file():
        run.problems.append(f"{side} did not run")
        return run

    # Read the exit status and time that the run script wrote
    fields = status.read_text().split()
    if len(fields) != 2 or not fields[0].isdigit():
        run.problems.append(f"{side} status unreadable")
        return run
    exit_code, run.seconds = int(fields[0]), fields[1]
    if exit_code == 124:
        run.problems.append(f"{side} timed out after {timeout} s")
    elif exit_code != 0:
        run.problems.append(f"{side} simulator exit {exit_code}")

    # Parse the stream, and count a stream line that does not parse as a failure
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line.startswith("STREAM"):
            found = STREAM.match(line)
            if not found:
                run.problems.append(f"{side} log line {number} unparsed: {line[:60]}")
                continue
            run.stream.append((int(found.group(1)), found.group(2)))
        elif line.startswith("BENCH "):
            run.bench = line
        elif LATENCY.match(line):
            run.latency = LATENCY.match(line).group(1)
        elif WATCHDOG in line:
            run.problems.append(f"{side} stopped by the testbench watchdog")
    if not run.bench:
        run.problems.append(f"{side} did not end (no BENCH line)")
    if not run.stream:
        run.problems.append(f"{side} stream empty")
    return run


def compare(reference, netlist):
    """Differences between the two streams, as short messages."""
    problems = []
    if len(reference.stream) != len(netlist.stream):
        problems.append(f"{len(reference.stream)} against {len(netlist.stream)} words")
    differing = [index for index, (one, other) in enumerate(zip(reference.stream, netlist.stream)) if one != other]
    if differing:
        problems.append(f"{len(differing)} lines differ")

        # Name a shift in time with the same words, which points at stimulus that waits on the design
        shifts = {netlist.stream[index][0] - reference.stream[index][0] for index in differing}
        same_words = all(reference.stream[index][1] == netlist.stream[index][1] for index in differing)
        if same_words and len(shifts) == 1:
            problems.append(f"same words, the netlist {shifts.pop():+d} edges off from line {differing[0] + 1}")
        for index in differing[:SHOWN]:
            (edge, word), (other_edge, other_word) = reference.stream[index], netlist.stream[index]
            print(f"    line {index + 1}: reference edge {edge} {word}, netlist edge {other_edge} {other_word}")
    if reference.latency and netlist.latency and reference.latency != netlist.latency:
        problems.append(f"latency {reference.latency} against {netlist.latency} cycles")
    for run in (reference, netlist):
        if not run.latency:
            problems.append(f"{run.side} latency not reported")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the primitive streams of the reference and netlist runs.")
    parser.add_argument("--reference", required=True, help="folder of the reference runs")
    parser.add_argument("--netlist", required=True, help="folder of the netlist runs")
    parser.add_argument("--timeout", default="?", help="time limit of each run, for the report")
    parser.add_argument("tests", nargs="+", help="TEST:SEED")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for test in arguments.tests:
        name, _, seed = test.partition(":")
        label = f"{name} seed {seed}"
        print(f"stream: comparing {label}")
        reference = read_run(arguments.reference, "reference", name, seed, arguments.timeout)
        netlist = read_run(arguments.netlist, "netlist", name, seed, arguments.timeout)
        problems = reference.problems + netlist.problems
        if reference.stream and netlist.stream:
            problems += compare(reference, netlist)
        for run in (reference, netlist):
            rows.append((label, run.side, run.seconds, len(run.stream), run.latency or "-",
                         run.bench.removeprefix("BENCH ") or "-"))
        if problems:
            print(f"stream: {label}: " + "; ".join(problems))
            failures.append(f"{label}: {problems[0]}")
        else:
            print(f"stream: {label}: {len(reference.stream)} words match, "
                  f"edges {reference.stream[0][0]} to {reference.stream[-1][0]}, latency {reference.latency} cycles")

    # Print every run, then the verdict
    print(f"\n  {'test':<20} {'side':<9} {'time (s)':>8} {'words':>6} {'latency':>7}  bench")
    for label, side, seconds, words, latency, bench in rows:
        print(f"  {label:<20} {side:<9} {seconds:>8} {words:>6} {latency:>7}  {bench}")
    print()
    if failures:
        more = f", and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"stream: FAIL ({failures[0]}{more})")
        return 1
    print(f"stream: {len(arguments.tests)} tests compared, every stream matches")
    print("stream: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
