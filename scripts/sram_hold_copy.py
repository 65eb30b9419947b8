#!/usr/bin/env python3
# Netlist copy with every SRAM write enable held low while scan_mode is high

import argparse
import re
import sys
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
WRITE_ENABLE = re.compile(r"\.A_WEN\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with a mux in front of the A_WEN pin of every "
                                                 "coefficient and history SRAM, selecting 0 while scan_mode is high.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    try:
        text = Path(arguments.netlist).read_text()
    except OSError as error:
        print(f"sram_hold_copy: {error}")
        return 1
    if not re.search(r"\binput\s+scan_mode\s*;", text):
        print(f"sram_hold_copy: {arguments.netlist} has no input scan_mode")
        return 1

    # Gate each macro's write enable through a mux of its own
    statements = text.split(";")
    added = []
    for index, statement in enumerate(statements):
        words = statement.split()
        if not words or words[0] not in MACROS:
            continue
        match = WRITE_ENABLE.search(statement)
        if match is None or not match.group(1).strip():
            print(f"sram_hold_copy: cannot read the write enable of {words[1]}")
            return 1
        gated = f"sram_write_hold_copy_{len(added)}"
        statements[index] = statement[:match.start()] + f".A_WEN({gated})" + statement[match.end():]
        added.append((gated, f"\n  sg13g2_mux2_1 {gated}_mux (.A0({match.group(1)}), .A1(1'b0), "
                            f".S(scan_mode), .X({gated}))"))
    if not added:
        print(f"sram_hold_copy: {arguments.netlist} holds no SRAM")
        return 1

    # Declare the new nets after the module's header, ahead of their first
    # use, and put the muxes at the end of the module
    if not statements[0].lstrip().startswith("module") and "\nmodule" not in statements[0]:
        print(f"sram_hold_copy: {arguments.netlist} does not begin with a module header")
        return 1
    statements[0] += ";" + ";".join(f"\n  wire {gated}" for gated, _ in added)
    copy = ";".join(statements)
    end = copy.rfind("endmodule")
    if end < 0:
        print(f"sram_hold_copy: {arguments.netlist} has no endmodule")
        return 1
    copy = copy[:end] + ";".join(mux for _, mux in added) + ";\n" + copy[end:]
    Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.copy).write_text(copy)
    print(f"sram_hold_copy: {arguments.copy} holds the write enables of {len(added)} SRAMs low in scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
