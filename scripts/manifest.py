#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import hashlib
import os
import re
import subprocess
import sys

TEXT_SUFFIXES = (".sdc", ".lib", ".lef", ".spef", ".v", ".def")
HEADER = ["file", "bytes", "sha256", "rebuild_compared_by"]

# How a rebuild is held to each file: byte for byte, except the GDS, whose
# writer stamps the date of the run into it, and the parasitics, whose header
# carries the date of the extraction. The SHA-256 of a parasitics file is
# taken over every line but its *DATE line, and that of a GDS over its cells'
# instances and shapes, layer by layer, as the layout reader gives them.
BYTES = "bytes"
GDS = "cells and shapes: SHA-256 over each cell's instances and shapes by layer (the GDS writer stamps dates)"
SPEF = "bytes but the *DATE line (the extractor stamps the date)"
BASE_DEF = "base of the metal-only ECO, bytes"
ECO_DEF = "base of the second metal-only ECO, bytes"
COMPARISON = {".gds": GDS, ".spef": SPEF}
SAME_SHA = {BYTES, SPEF, BASE_DEF, ECO_DEF, GDS}
SAME_SIZE = {BYTES, BASE_DEF, ECO_DEF}

# Rule of the GDS rows up to release 1.4, whose SHA-256 is the file's own and
# so differs with every write
GDS_FILE_ONLY = "same cells and shapes (the GDS writer stamps dates)"
MACHINE_PATHS = re.compile(rb"/(opt|var|work|root)\b")
DATE_LINE = re.compile(rb"^\*DATE\b")


def digest(path, skip_date=False):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        if not skip_date:
            for block in iter(lambda: file.read(1 << 20), b""):
                sha.update(block)
            return sha.hexdigest()
        dated = False
        for line in file:
            if not dated and DATE_LINE.match(line):
                dated = True
                continue
            sha.update(line)
    return sha.hexdigest()


def gds_digest(path, cells=None):
    """SHA-256 over every cell of a GDS by name: its instances, and its shapes
    on each layer in sorted order, with their properties. Where cells is a
    list, it takes one row for each cell and layer, to find a difference."""
    try:
        import klayout.db as db
    except ImportError:
        raise ValueError(f"{sys.executable} has no klayout module, which reads the GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {error}")
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    sha = hashlib.sha256(f"dbu {layout.dbu:.9g}\n".encode())
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        parts = []
        instances = []
        for instance in cell.each_inst():
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
            properties = sorted(map(str, layout.properties_hash(instance.prop_id).items())) if instance.prop_id else []
            instances.append(f"{instance.cell.name} {instance.cplx_trans}{array} {properties}")
        if instances:
            parts.append(("instances", len(instances), sorted(instances)))
        for layer, datatype, index in layers:
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                texts = sorted(shape.to_s() for shape in shapes.each())
                parts.append((f"{layer}/{datatype}", len(texts), texts))
        for what, count, texts in parts:
            part = hashlib.sha256("\n".join(texts).encode()).hexdigest()
            sha.update(f"{cell.name} {what} {count} {part}\n".encode())
            if cells is not None:
                cells.append((cell.name, what, count, part))
    return sha.hexdigest()


def machine_paths(path):
    """First lines of a text view that name a folder of the build machine."""
    found = []
    with open(path, "rb") as file:
        for number, line in enumerate(file, 1):
            if MACHINE_PATHS.search(line):
                found.append((number, line.decode(errors="replace").strip()[:160]))
                if len(found) == 3:
                    break
    return found


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True, check=True)
    return result.stdout


def read_manifest(path):
    rows = {}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if header is None:
                if fields != HEADER:
                    raise ValueError(f"{path}:{number} is not the header '{' '.join(HEADER)}'")
                header = fields
                continue
            if len(fields) != len(HEADER) or fields[0] in rows:
                raise ValueError(f"{path}:{number} does not parse or repeats a file: {line[:120]}")
            rows[fields[0]] = dict(zip(HEADER, fields))
    if header is None:
        raise ValueError(f"{path} has no header")
    if not rows:
        raise ValueError(f"{path} lists no file")
    return rows


def compare(first, second, require_gds=False):
    """Compare two manifests row by row, each by its rule. A GDS row of a
    manifest before release 1.5 holds the file's own SHA-256, which no rebuild
    matches, so that row can't be compared: it is named, and fails only where
    every GDS must be compared."""
    try:
        rows = [read_manifest(first), read_manifest(second)]
    except (OSError, ValueError) as error:
        print(f"manifest: FAIL cannot read a manifest: {error}", file=sys.stderr)
        return 1
    print(f"manifest: comparing {first} with {second}")
    differ = []
    equal = 0
    unmatched = []
    for name in list(rows[0]) + [name for name in rows[1] if name not in rows[0]]:
        row, other = rows[0].get(name), rows[1].get(name)
        rules = {row["rebuild_compared_by"], other["rebuild_compared_by"]} if row and other else set()
        if row is None or other is None:
            verdict = f"only in {first if other is None else second}"
        elif GDS_FILE_ONLY in rules and rules <= {GDS, GDS_FILE_ONLY}:
            older = " and ".join(path for path, side in ((first, row), (second, other))
                                 if side["rebuild_compared_by"] == GDS_FILE_ONLY)
            print(f"manifest: {name}: NOT COMPARED, {older} gives the GDS file's own SHA-256 and no digest of "
                  f"its cells and shapes")
            unmatched.append(name)
            continue
        elif row["rebuild_compared_by"] != other["rebuild_compared_by"]:
            verdict = f"compared by '{row['rebuild_compared_by']}' in one, '{other['rebuild_compared_by']}' " \
                      f"in the other"
        elif row["rebuild_compared_by"] not in SAME_SHA:
            verdict = f"the rule '{row['rebuild_compared_by']}' is not known"
        elif row["sha256"] != other["sha256"]:
            verdict = f"SHA-256 {row['sha256'][:16]} against {other['sha256'][:16]}"
        elif row["rebuild_compared_by"] in SAME_SIZE and row["bytes"] != other["bytes"]:
            verdict = f"{row['bytes']} bytes against {other['bytes']}"
        else:
            print(f"manifest: {name}: same, by {row['rebuild_compared_by']}")
            equal += 1
            continue
        print(f"manifest: {name}: DIFFERS, {verdict}")
        differ.append(name)
    summary = f"{equal} files the same, {len(differ)} differ"
    if unmatched:
        summary += f", {len(unmatched)} GDS not compared, for want of a digest of cells and shapes"
    if differ or (unmatched and require_gds):
        print(f"manifest: FAIL, {summary}", file=sys.stderr)
        return 1
    print(f"manifest: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with sizes and SHA-256, or compare two lists")
    parser.add_argument("--root", help="folder that the listed names are relative to")
    parser.add_argument("--output")
    parser.add_argument("--base-def", action="append", default=[], metavar="LEVEL=PATH",
                        help="final DEF that a level's metal-only ECO started from, once a level")
    parser.add_argument("--eco-def", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF of the first metal-only ECO, which the second started from, once a level")
    parser.add_argument("--compare", nargs=2, metavar=("A", "B"), help="compare two manifests, each row by its rule")
    parser.add_argument("--gds", action="store_true",
                        help="with --compare, fail where a GDS row has no digest of cells and shapes to compare")
    parser.add_argument("--cells", metavar="GDS", help="list the digest of each cell and layer of a GDS")
    parser.add_argument("files", nargs="*")
    options = parser.parse_args()
    if options.cells:
        cells = []
        try:
            total = gds_digest(options.cells, cells)
        except ValueError as error:
            print(f"manifest: FAIL {error}", file=sys.stderr)
            return 1
        for row in cells:
            print("\t".join(str(field) for field in row))
        print(f"manifest: {options.cells}: {len(cells)} cell layers, digest {total}")
        return 0
    if options.compare:
        if options.files or options.root or options.output or options.base_def or options.eco_def:
            parser.error("--compare takes two manifests and nothing else")
        return compare(*options.compare, require_gds=options.gds)
    if options.gds:
        parser.error("--gds goes with --compare")
    if not options.root or not options.output or not options.files:
        parser.error("give --root, --output and the files")

    # Name the base DEF of each ECO level
    listed = []
    for path in options.files:
        name = os.path.relpath(path, options.root)
        listed.append((path, name, COMPARISON.get(os.path.splitext(name)[1], BYTES)))
    for item in options.base_def:
        level, equal, path = item.partition("=")
        if not level or not equal or not path:
            parser.error(f"--base-def {item} is not LEVEL=PATH")
        listed.append((path, f"{level}/{level}.base.def", BASE_DEF))
    for item in options.eco_def:
        level, equal, path = item.partition("=")
        if not level or not equal or not path:
            parser.error(f"--eco-def {item} is not LEVEL=PATH")
        listed.append((path, f"{level}/{level}.eco.def", ECO_DEF))

    # Check every file before listing any
    faults = []
    for path, name, _ in listed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
            continue
        if path.endswith(TEXT_SUFFIXES):
            print(f"manifest: scanning {path}")
            for number, line in machine_paths(path):
                faults.append(f"{path}:{number} names a machine path: {line}")
    names = [name for _, name, _ in listed]
    faults += [f"{name} is listed twice" for name in sorted(set(names)) if names.count(name) > 1]
    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        print(f"manifest: FAIL, {len(faults)} faults", file=sys.stderr)
        return 1

    # Record the commit and whether the tree matched it
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    state = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit or are untracked)"

    rows = []
    for path, name, comparison in listed:
        if comparison == GDS:
            print(f"manifest: reading the cells and shapes of {path}")
            try:
                sha = gds_digest(path)
            except ValueError as error:
                print(f"manifest: FAIL {error}", file=sys.stderr)
                return 1
        else:
            sha = digest(path, comparison == SPEF)
        rows.append((name, os.path.getsize(path), sha, comparison))

    with open(options.output, "w") as out:
        out.write(f"# commit\t{commit}\n")
        out.write(f"# tree\t{state}\n")
        out.write("\t".join(HEADER) + "\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"manifest: {len(rows)} files of commit {commit[:12]}, tree {state.split()[0]}, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
