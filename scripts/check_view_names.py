#!/usr/bin/env python3
# Cell names of the configurations' hand-off views

import argparse
import hashlib
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db

LEF_DEFINITION = re.compile(r"^\s*(MACRO|VIA|SITE)\s+(\S+)", re.M)
LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VERILOG_MODULE = re.compile(r"^\s*(?:module|macromodule|primitive)\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
SPEF_DESIGN = re.compile(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", re.M)
SPEF_HEADER_LINES = 200
COPY_SUFFIX = re.compile(r"\$\d+$")


class CannotRun(Exception):
    pass


def progress(text):
    print(f"view-names: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def gds_cells(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    return layout, {cell.name for cell in layout.each_cell()}


def lef_names(text):
    return {f"{kind} {name}" if kind != "MACRO" else name for kind, name in LEF_DEFINITION.findall(text)}


def verilog_modules(text):
    return {name.lstrip("\\") for name in VERILOG_MODULE.findall(VERILOG_COMMENT.sub(" ", text))}


# Kit

def kit_names(folders):
    """Every cell, macro, module and via that the kit's own files define."""
    names = set()
    counts = defaultdict(int)
    for folder in folders:
        root = Path(folder)
        if not root.is_dir():
            raise CannotRun(f"kit folder {folder} does not exist")
        for path in sorted(root.rglob("*")):
            if not path.is_file():
                continue
            suffix = path.suffix.lower()
            if suffix == ".gds":
                found = gds_cells(path)[1]
            elif suffix == ".lef":
                found = lef_names(read_text(path))
            elif suffix == ".lib":
                found = set(LIBERTY_CELL.findall(read_text(path)))
            elif suffix == ".v":
                found = verilog_modules(read_text(path))
            else:
                continue
            counts[suffix] += 1
            names |= found
    for suffix in (".gds", ".lef", ".lib", ".v"):
        if not counts[suffix]:
            raise CannotRun(f"no {suffix} file in the kit folders {' '.join(folders)}")
    progress(f"kit: {len(names):,} names from " +
             ", ".join(f"{counts[suffix]} {suffix} files" for suffix in (".gds", ".lef", ".lib", ".v")))
    return names


def is_kit(name, kit):
    # The GDS merge renames a second copy of a kit cell with a $N suffix
    return name in kit or COPY_SUFFIX.sub("", name) in kit


# Views

class Views:
    def __init__(self, config):
        self.config = config
        self.definitions = defaultdict(list)
        self.libraries = defaultdict(list)
        self.layouts = {}

    def add(self, name, kind, path):
        self.definitions[name].append((kind, str(path)))

    def read(self, path):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            raise CannotRun(f"{self.config}: {path} is missing or empty")
        name = path.name
        if name.endswith(".gds"):
            layout, cells = gds_cells(path)
            self.layouts[str(path)] = layout
            found = [(cell, "GDS cell") for cell in cells]
        elif name.endswith(".lef"):
            found = [(macro, "LEF macro") for macro in lef_names(read_text(path))]
        elif name.endswith(".lib"):
            text = read_text(path)
            for library in LIBRARY.findall(text):
                self.libraries[library].append(str(path))
            found = [(cell, "Liberty cell") for cell in LIBERTY_CELL.findall(text)]
        elif name.endswith(".v"):
            found = [(module, "Verilog module") for module in verilog_modules(read_text(path))]
        elif name.endswith(".spef"):
            with open(path, errors="replace") as handle:
                header = "".join(line for _, line in zip(range(SPEF_HEADER_LINES), handle))
            found = [(design, "SPEF design") for design in SPEF_DESIGN.findall(header)]
        else:
            raise CannotRun(f"{self.config}: {path} is no view that this check reads")
        if not found:
            raise CannotRun(f"{self.config}: {path} defines nothing that this check can read")
        for definition, kind in found:
            self.add(definition, kind, path)
        return len(found)

    def gds_digest(self, name):
        """Digest of a GDS cell's shapes and placements, or None where the views define it outside GDS."""
        kinds = {kind for kind, _ in self.definitions[name]}
        if kinds != {"GDS cell"}:
            return None
        digests = set()
        for _, path in self.definitions[name]:
            layout = self.layouts[path]
            cell = layout.cell(name)
            sha = hashlib.sha256()
            for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
                shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
                if shapes:
                    sha.update(f"{layout.get_info(layer)}:{';'.join(shapes)}\n".encode())
            for instance in sorted(f"{child.cell.name} {child.trans} {child.size()}" for child in cell.each_inst()):
                sha.update(f"{instance}\n".encode())
            digests.add(sha.hexdigest())
        return digests.pop() if len(digests) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Check that no two configurations' hand-off views "
                                                 "define the same cell, module or macro.")
    parser.add_argument("--kit", nargs="+", required=True, help="kit folders whose cells every configuration shares")
    parser.add_argument("--views", nargs=2, action="append", required=True, metavar=("CONFIG", "FILES"),
                        help="configuration and its hand-off files, separated by spaces")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        if len(arguments.views) < 2:
            raise CannotRun("the check needs the views of at least two configurations")
        kit = kit_names(arguments.kit)

        # Read every configuration's views
        configs = []
        for config, files in arguments.views:
            files = files.split()
            if not files:
                raise CannotRun(f"{config}: no view files given")
            views = Views(config)
            for path in files:
                count = views.read(path)
                progress(f"{config}: {path}, {count} definitions")
            own = sorted(name for name in views.definitions if not is_kit(name, kit))
            cells = [name for name in own if {kind for kind, _ in views.definitions[name]} != {"GDS cell"}]
            progress(f"{config}: {len(views.definitions)} names, {len(own)} not the kit's, among them "
                     f"{', '.join(cells) or 'no cell outside GDS'}, and {len(views.libraries)} Liberty libraries")
            configs.append(views)
    except CannotRun as error:
        progress(f"FAIL {error}")
        progress("FAIL, the check could not run")
        return 2

    # Compare each pair of configurations
    faults = []
    shared_vias = 0
    for index, first in enumerate(configs):
        for second in configs[index + 1:]:
            pair = f"{first.config} and {second.config}"
            for name in sorted(set(first.definitions) & set(second.definitions)):
                if is_kit(name, kit):
                    continue

                # A generated via holds the same shapes under the same name in both
                digest = first.gds_digest(name)
                if digest is not None and digest == second.gds_digest(name):
                    shared_vias += 1
                    continue
                kinds = sorted({kind for kind, _ in first.definitions[name] + second.definitions[name]})
                faults.append(f"{pair} both define {name} ({', '.join(kinds)}): "
                              f"{first.definitions[name][0][1]} and {second.definitions[name][0][1]}")
            for library in sorted(set(first.libraries) & set(second.libraries)):
                faults.append(f"{pair} both name the Liberty library {library}: "
                              f"{first.libraries[library][0]} and {second.libraries[library][0]}")
            progress(f"compared {pair}")

    seconds = time.monotonic() - start
    if shared_vias:
        progress(f"{shared_vias} GDS cells outside the kit are defined alike by more than one configuration "
                 f"(vias that the layout generates)")
    for fault in faults:
        progress(f"FAIL {fault}")
    if faults:
        progress(f"FAIL, {len(faults)} name{'s' if len(faults) != 1 else ''} defined twice ({seconds:.1f} s)")
        return 1
    progress(f"PASS, {len(configs)} configurations define no name twice ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
