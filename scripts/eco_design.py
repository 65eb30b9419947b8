#!/usr/bin/env python3
# Design file of the ECO's RTL

import argparse
import json
import sys
from pathlib import Path


def progress(text):
    print(f"eco-design: {text}", flush=True)


def fail(text):
    print(f"eco-design: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def map_paths(paths, rtl, where):
    if not isinstance(paths, list):
        fail(f"{where} is not a list of paths")
    mapped = []
    for path in paths:
        if isinstance(path, str) and path.startswith("rtl/"):
            path = f"{rtl}/{path[len('rtl/'):]}"
            if not Path(path).is_file():
                fail(f"{path} of {where} is missing from the patched RTL")
        mapped.append(path)
    return mapped


def main():
    parser = argparse.ArgumentParser(description="Point a design file's RTL at the patched copy.")
    parser.add_argument("design", help="design file of release 1.3")
    parser.add_argument("--rtl", required=True, help="patched copy of rtl/, relative to the project's root")
    parser.add_argument("--out", required=True, help="design file to write")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    if "files" not in design:
        fail(f"{args.design} has no files list")
    rtl = args.rtl.rstrip("/")

    # Map the sources and the bench's own list
    design["files"] = map_paths(design["files"], rtl, f"{args.design} files")
    count = sum(path.startswith(f"{rtl}/") for path in design["files"])
    if "bench" in design and "files" in design["bench"]:
        design["bench"]["files"] = map_paths(design["bench"]["files"], rtl, f"{args.design} bench files")
        count += sum(path.startswith(f"{rtl}/") for path in design["bench"]["files"])
    if count == 0:
        fail(f"{args.design} names no file under rtl/")

    # Write the design file
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    progress(f"wrote {out}, {count} paths moved to {rtl}")


if __name__ == "__main__":
    main()
