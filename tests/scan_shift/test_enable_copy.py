#!/usr/bin/env python3
# Netlist copy with every clock gate's test enable on scan_en

import argparse
import re
import sys
from pathlib import Path

TEST_ENABLE = re.compile(r"\.SCE\s*\(\s*[^()]*?\s*\)")
GATE_PINS = (".GATE", ".SCE", ".CLK", ".GCLK")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the test enable (SCE) of every clock gate "
                                                 "tied to the scan_en port.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    try:
        text = Path(arguments.netlist).read_text()
    except OSError as error:
        print(f"test_enable_copy: {error}")
        return 1

    # Rewire each instance statement that has the clock gate's four pins
    statements = text.split(";")
    moved = 0
    for index, statement in enumerate(statements):
        if all(re.search(re.escape(pin) + r"\s*\(", statement) for pin in GATE_PINS):
            statements[index], count = TEST_ENABLE.subn(".SCE(scan_en)", statement)
            if count != 1:
                print(f"test_enable_copy: cannot read the test enable of {statement.split()[1]}")
                return 1
            moved += 1
    if moved == 0:
        print(f"test_enable_copy: {arguments.netlist} holds no clock gate")
        return 1
    if not re.search(r"\binput\s+scan_en\s*;", text):
        print(f"test_enable_copy: {arguments.netlist} has no input scan_en")
        return 1

    Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.copy).write_text(";".join(statements))
    print(f"test_enable_copy: {arguments.copy} takes the test enable of {moved} clock gates from scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
