#!/usr/bin/env python3
# File list of a netlist run

import argparse
import os
import re
import sys
from pathlib import Path

CELL_PREFIXES = {"sky130": "sky130_fd_sc_hd__", "ihp": "sg13g2_"}
SRAM_FOLDERS = {"sky130": "sky130A/libs.ref/sky130_sram_macros/verilog", "ihp": "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "specify", "endspecify", "primitive", "table", "endtable"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                      re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class PrepareError(Exception):
    pass


def cell_types(path):
    text = COMMENT.sub(" ", Path(path).read_text())
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS


def defined(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(COMMENT.sub(" ", Path(path).read_text(errors="replace"))))
    return names


def kit_of(types):
    kits = {kit for kit, prefix in CELL_PREFIXES.items() if any(name.startswith(prefix) for name in types)}
    if len(kits) != 1:
        raise PrepareError(f"cannot tell the netlist's kit from its cells (found {sorted(kits) or 'none'})")
    return kits.pop()


def require(path):
    if not Path(path).is_file():
        raise PrepareError(f"{path} does not exist")
    return str(path)


def sky130_models(pdk, macros, folder):
    cells = Path(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sram = Path(pdk, SRAM_FOLDERS["sky130"])
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [require(cells / "primitives.v"), require(cells / "sky130_fd_sc_hd.v")]

    # Copy each SRAM model with VERBOSE off, because the kit's model prints a
    # line for every access and would fill the log with millions of them
    models = Path(folder, "models")
    models.mkdir(parents=True, exist_ok=True)
    for macro in sorted(macros):
        text = Path(require(sram / f"{macro}.v")).read_text()
        quiet, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1\b", r"\g<1>0", text)
        if count != 1:
            raise PrepareError(f"{sram / macro}.v has no VERBOSE parameter to turn off")
        Path(models, f"{macro}.v").write_text(quiet)
        lines.append(str(Path(models, f"{macro}.v").resolve()))
    return lines


def ihp_models(pdk, macros):
    cells = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram = Path(pdk, SRAM_FOLDERS["ihp"])
    lines = [require(cells / "sg13g2_udp.v"), require(cells / "sg13g2_stdcell.v")]
    lines += [require(sram / f"{macro}.v") for macro in sorted(macros)]
    cores = sorted(sram.glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v"))
    if macros and not cores:
        raise PrepareError(f"no behavioral SRAM cores in {sram}")
    return lines + [str(core) for core in cores]


def main():
    parser = argparse.ArgumentParser(description="Write the file list that runs the testbench on a netlist.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file, the top first and then its partitions")
    parser.add_argument("--bench", nargs="+", required=True, help="packages and testbench, in compile order")
    parser.add_argument("--out", required=True, help="folder of the run")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not pdk:
            raise PrepareError("PDK_ROOT is not set")
        for path in arguments.netlist + arguments.bench:
            require(path)

        # Split the netlist's cells into the kit's and the netlist's own modules
        types, own = set(), set()
        for path in arguments.netlist:
            types |= cell_types(path)
            own |= defined([path])
        cells = types - own
        kit = kit_of(cells)
        macros = {name for name in cells if Path(pdk, SRAM_FOLDERS[kit], f"{name}.v").is_file()}
        if kit == "sky130":
            models = sky130_models(pdk, macros, out)
        else:
            models = ihp_models(pdk, macros)

        # Require a model for every cell and macro the netlist places
        missing = cells - defined(name for name in models if not name.startswith("+"))
        if missing:
            raise PrepareError(f"no model for {len(missing)} cell types, such as {', '.join(sorted(missing)[:5])}")
    except (PrepareError, OSError) as error:
        print(f"stream: {error}")
        return 1

    # List the packages first, then the models, the netlists and the testbench
    bench = [str(Path(name).resolve()) for name in arguments.bench]
    netlists = [str(Path(name).resolve()) for name in arguments.netlist]
    listing = bench[:-1] + models + netlists + bench[-1:]
    Path(out, "sources.f").write_text("".join(line + "\n" for line in listing))
    print(f"stream: {kit} netlist, {len(cells)} cell types and {len(macros)} macro types, "
          f"{len(listing)} lines in {out / 'sources.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
