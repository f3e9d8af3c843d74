#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

MANIFEST = "manifest.tsv"


def cannot_run(message):
    print(f"manifest: cannot run: {message}")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        cannot_run(f"git {' '.join(words)} failed: {error}")


LEVEL_DIRS = {}
CHAINS_STAGE = {"slice": "place", "engine": "place"}


def stage_run(build, level, record):
    """A layout run named by its run record, with the end it came to"""
    path = os.path.join(LEVEL_DIRS.get(level, os.path.join(build, level)), f"{record}.run.json")
    try:
        with open(path) as handle:
            end = json.load(handle).get("end", "unknown")
    except (OSError, ValueError) as error:
        cannot_run(f"cannot read the run record {path}: {error}")
    return f"{record} of qlb_{level} ({path}, end {end})"


def origin(name, build, work):
    """The run that made a file of the folder"""
    level = name.split("/")[0]
    if match := re.fullmatch(r"(slice|engine)/qlb_\1\.(gds|v|spef)", name):
        return stage_run(build, level, "finish")
    if match := re.fullmatch(r"(slice|engine)/qlb_\1_(SS|TT|FF)\.lib", name):
        return stage_run(build, level, f"abstract_{match.group(2)}")
    if name == "slice/qlb_slice.lef":
        return stage_run(build, level, "abstract_FF") + ", M7 bands opened by scripts/handoff_lef.py"
    if name == "engine/qlb_engine.lef":
        return stage_run(build, level, "abstract_FF")
    if match := re.fullmatch(r"(slice|engine)/constraints/sdc\.tcl", name):
        return "the sign-off command's SDC procedures, copied by make handoff-files"
    if match := re.fullmatch(r"(slice|engine)/constraints/(\w+\.sdc)", name):
        return f"constraints/{match.group(1)}/{match.group(2)} of the commit, copied by make handoff-files"
    if match := re.fullmatch(r"scan/qlb_(slice|engine)_chains\.txt", name):
        return stage_run(build, match.group(1), CHAINS_STAGE[match.group(1)])
    if name == "scan/tap.rst":
        return "doc/tap.rst of the commit, copied by make handoff-files"
    if match := re.fullmatch(r"timing/(slice|engine)_(\w+)_(SS|FF)\.rpt", name):
        return f"scripts/handoff_timing.tcl, mode {match.group(2)}, corner {match.group(3)} " \
               f"({work}/timing_{match.group(1)}_{match.group(2)}_{match.group(3)}.log)"
    if name == "timing/summary.txt":
        return "make handoff-timing, the summary line of each timing session"
    if name in ("power/power.txt", "power/ir.txt"):
        return f"scripts/handoff_power.py from make handoff-power ({work}/power, {work}/ir)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--build", required=True, help="build folder that the files come from")
    parser.add_argument("--work", required=True, help="folder of the hand-off's own logs")
    parser.add_argument("--record", required=True, help="sign-off record that the IR report quotes, or none")
    parser.add_argument("--slice", help="the slice's build folder, if not BUILD/slice")
    parser.add_argument("--slice-chains-stage", default="place", help="the layout stage that wrote the slice's chain definition")
    arguments = parser.parse_args()
    if arguments.slice:
        LEVEL_DIRS["slice"] = arguments.slice
    CHAINS_STAGE["slice"] = arguments.slice_chains_stage
    if not os.path.isdir(arguments.folder):
        cannot_run(f"no folder {arguments.folder}")

    # Name the commit and whether the tree differs from it
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit)"
    print(f"manifest: commit {commit}, tree {tree}")

    # List every file with its size, checksum and run
    rows = []
    unknown = []
    for root, folders, files in os.walk(arguments.folder):
        folders.sort()
        for file_name in sorted(files):
            path = os.path.join(root, file_name)
            name = os.path.relpath(path, arguments.folder)
            if name == MANIFEST:
                continue
            run = origin(name, arguments.build, arguments.work)
            if run is None:
                unknown.append(name)
                continue
            size = os.path.getsize(path)
            if size == 0:
                cannot_run(f"{name} is empty")
            rows.append((name, size, sha256(path), run))
    if unknown:
        cannot_run(f"no run is known for {', '.join(unknown)}")
    if not rows:
        cannot_run(f"{arguments.folder} holds no file")

    # Write the manifest
    with open(os.path.join(arguments.folder, MANIFEST), "w") as handle:
        handle.write(f"# commit {commit}\n# tree {tree}\n# build {os.path.realpath(arguments.build)}\n")
        handle.write(f"# sign-off record {arguments.record}\n")
        handle.write("file\tbytes\tsha256\trun\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"manifest: {len(rows)} files, {sum(row[1] for row in rows):,} bytes; "
          f"wrote {os.path.join(arguments.folder, MANIFEST)}")


if __name__ == "__main__":
    main()
