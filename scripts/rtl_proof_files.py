#!/usr/bin/env python3
# Sources of a design file

import argparse
import json
import sys
from pathlib import Path


def fail(text):
    print(f"rtl-proof: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Print a design file's RTL below a folder.")
    parser.add_argument("design", help="design file, as in the repository")
    parser.add_argument("--root", required=True, help="folder that holds the design's rtl/")
    parser.add_argument("--defines", default="", help="defines that the proof passes, as NAME=VALUE words")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    # Stop where the design's defines differ from the ones that the proof passes
    given = dict(word.split("=", 1) for word in args.defines.split())
    listed = {name: str(value) for name, value in design.get("defines", {}).items()}
    if given != listed:
        fail(f"{args.design} defines {listed or 'nothing'}, the proof passes {given or 'nothing'}")

    files = design.get("files")
    if not isinstance(files, list) or not files:
        fail(f"{args.design} lists no files")
    paths = []
    for name in files:
        path = Path(args.root) / name
        if not path.is_file():
            fail(f"{path} of {args.design} is missing")
        paths.append(str(path))
    print(" ".join(paths))


if __name__ == "__main__":
    main()
