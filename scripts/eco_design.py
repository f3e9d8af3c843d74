#!/usr/bin/env python3
"""Design description of a patched source copy"""

# The patched copy keeps the repository's layout under its own folder. Sign-off reads paths
# from the project's root, so every source, bench and model path of the copy's description
# is moved under that folder. The specification and the flow settings stay in the repository.

import argparse
import json
import os
import sys

MOVED = ("files", "inc", "model")
MOVED_BENCH = ("files", "inc", "data")


def relocate(path, root):
    if os.path.isabs(path):
        return path
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description inside the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco design: cannot run: {error}")
        return 2

    # Move every source path into the copy
    for key in MOVED:
        if isinstance(design.get(key), list):
            design[key] = [relocate(path, args.root) for path in design[key]]
        elif isinstance(design.get(key), str):
            design[key] = relocate(design[key], args.root)
    bench = design.get("bench", {})
    for key in MOVED_BENCH:
        if key in bench:
            bench[key] = [relocate(path, args.root) for path in bench[key]]

    # Check that every moved path exists
    missing = [path for key in MOVED for path in ([design[key]] if isinstance(design.get(key), str) else design.get(key) or [])
               if not os.path.exists(path)]
    missing += [path for key in MOVED_BENCH for path in bench.get(key, []) if not os.path.exists(path)]
    if missing:
        print("eco design: cannot run: missing " + " ".join(missing))
        return 2

    text = json.dumps(design, indent=2) + "\n"
    if os.path.exists(args.output) and open(args.output).read() == text:
        return 0
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco design: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
