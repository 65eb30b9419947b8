#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import hashlib
import os
import re
import subprocess
import sys

TEXT_SUFFIXES = (".sdc", ".lib", ".lef", ".spef", ".v", ".def")

# How a rebuild is held to each file: byte for byte, except the GDS, whose
# writer stamps the date of the run into it
COMPARISON = {".gds": "same cells and shapes (the GDS writer stamps dates)"}
MACHINE_PATHS = re.compile(rb"/(opt|var|work|root)\b")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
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


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with sizes and SHA-256")
    parser.add_argument("--root", required=True, help="folder that the listed names are relative to")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    # Check every file before listing any
    faults = []
    for path in options.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
            continue
        if path.endswith(TEXT_SUFFIXES):
            print(f"manifest: scanning {path}")
            for number, line in machine_paths(path):
                faults.append(f"{path}:{number} names a machine path: {line}")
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
    for path in options.files:
        name = os.path.relpath(path, options.root)
        rows.append((name, os.path.getsize(path), digest(path)))

    with open(options.output, "w") as out:
        out.write(f"# commit\t{commit}\n")
        out.write(f"# tree\t{state}\n")
        out.write("file\tbytes\tsha256\trebuild_compared_by\n")
        for name, size, sha in rows:
            comparison = COMPARISON.get(os.path.splitext(name)[1], "bytes")
            out.write(f"{name}\t{size}\t{sha}\t{comparison}\n")
    print(f"manifest: {len(rows)} files of commit {commit[:12]}, tree {state.split()[0]}, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
