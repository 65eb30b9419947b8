#!/usr/bin/env python3
# Base of a metal-only ECO

import argparse
import hashlib
import os
import sys
from pathlib import Path


def progress(text):
    print(f"eco_base: {text}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    """Rows of a views manifest by file name, and its commit"""
    rows = {}
    commit = None
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("# commit\t"):
            commit = fields[1]
            continue
        if line.startswith("#") or not line.strip():
            continue
        if header is None:
            header = fields
            if header[:3] != ["file", "bytes", "sha256"]:
                raise ValueError(f"{path}:{number} is not the header 'file bytes sha256 ...'")
            continue
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        rows[fields[0]] = dict(zip(header, fields))
    if header is None:
        raise ValueError(f"{path} has no header")
    return rows, commit


def main():
    parser = argparse.ArgumentParser(description="Check that a rebuilt final DEF is the release's, before an ECO")
    parser.add_argument("--manifest", required=True, help="views manifest of the release")
    parser.add_argument("--level", required=True, help="name of the level")
    parser.add_argument("--stamp", help="file to write when the DEF is the release's")
    parser.add_argument("--row", help="manifest row to hold the DEF to, in place of the level's base row or its own")
    parser.add_argument("def_file", help="rebuilt final DEF")
    options = parser.parse_args()

    # Remove an old stamp first, so that a failed check leaves none
    if options.stamp and os.path.exists(options.stamp):
        os.remove(options.stamp)

    try:
        rows, commit = read_manifest(options.manifest)
    except (OSError, ValueError) as error:
        progress(f"FAIL cannot read the manifest: {error}")
        return 1

    # Take the ECO's own base row where the manifest has one
    level = options.level
    names = [options.row] if options.row else [f"{level}/{level}.base.def", f"{level}/{level}.def"]
    name = next((name for name in names if name in rows), None)
    if name is None:
        progress(f"FAIL {options.manifest} has no row {' or '.join(names)}")
        return 1
    row = rows[name]
    progress(f"{options.manifest} (commit {commit or 'not given'}), row {name}")
    progress(f"release  {row['sha256']}  {row['bytes']} bytes")

    if not os.path.isfile(options.def_file):
        progress(f"FAIL {options.def_file} is missing")
        return 1
    size = os.path.getsize(options.def_file)
    sha = digest(options.def_file)
    progress(f"rebuilt  {sha}  {size} bytes  {options.def_file}")
    if sha != row["sha256"] or str(size) != row["bytes"]:
        progress(f"FAIL {level}: the rebuilt DEF is not the release's, so no ECO can start from it")
        return 1

    if options.stamp:
        Path(options.stamp).write_text(f"{sha}  {options.def_file}\n")
        progress(f"wrote {options.stamp}")
    progress(f"PASS {level}: the rebuilt DEF is the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
