#!/usr/bin/env python3
"""Content stamp of a build step"""

# The stamp file is rewritten only when the content of an input, or the step's
# command, has changed. Make rules depend on the stamp, so a step reruns on a
# change of content and never on a change of date alone.

import argparse
import hashlib
import os
import re
import sys

PROJECT_FILE = re.compile(r"\$project_dir/([\w/.-]+)")
SOURCE = re.compile(r"^\s*source\s+(\$flow_dir/\S+|\$project_dir/\S+|\[file join \[file dirname \[info script\]\]([^\]]+)\])", re.M)


def digest(path):
    sha = hashlib.sha256()
    if os.path.isdir(path):
        for root, folders, files in sorted(os.walk(path)):
            folders.sort()
            for name in sorted(files):
                member = os.path.join(root, name)
                sha.update(os.path.relpath(member, path).encode())
                sha.update(digest(member).encode())
        return sha.hexdigest()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def tcl_sources(path, found):
    """The script, the project's scripts that it sources and the project's files that it names"""
    if path in found:
        return
    found.append(path)
    with open(path) as script:
        text = script.read()
    for match in SOURCE.finditer(text):
        target = match.group(1)
        if target.startswith("$flow_dir/"):
            target = os.path.join("flow", target[len("$flow_dir/"):])
        elif target.startswith("$project_dir/"):
            target = target[len("$project_dir/"):]
        else:
            target = os.path.normpath(os.path.join(os.path.dirname(path), *match.group(2).split()))
        # A path chosen by a setting (a grade's settings file) is named by the make rule instead
        if "$" in target:
            continue
        if not os.path.exists(target):
            sys.exit(f"stamp: {path} sources {target}, which is missing")
        tcl_sources(target, found)
    for match in PROJECT_FILE.finditer(text):
        target = match.group(1)
        if os.path.isfile(target) and not target.startswith("build/") and target not in found:
            found.append(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--command", default="", help="the step's command or settings, as text")
    parser.add_argument("--list", action="append", default=[], help="a file that lists more inputs, one a line")
    parser.add_argument("--sources", action="append", default=[], help="a Tcl script, with the scripts it sources")
    parser.add_argument("inputs", nargs="*")
    arguments = parser.parse_intermixed_args()

    inputs = list(arguments.inputs)
    for script in arguments.sources:
        tcl_sources(script, inputs)
    for listing in arguments.list:
        inputs.append(listing)
        with open(listing) as lines:
            for line in lines:
                line = line.strip()
                if line and not line.startswith(("#", "//", "+", "-")):
                    inputs.append(line)

    lines = [f"command {hashlib.sha256(arguments.command.encode()).hexdigest()}"]
    for path in inputs:
        if not os.path.exists(path):
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"{digest(path)} {path}")
    text = "\n".join(lines) + "\n"

    old = None
    if os.path.exists(arguments.stamp):
        with open(arguments.stamp) as stamp:
            old = stamp.read()
    if old == text:
        return
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp + ".new", "w") as stamp:
        stamp.write(text)
    os.replace(arguments.stamp + ".new", arguments.stamp)
    print(f"stamp: {arguments.stamp} changed")


if __name__ == "__main__":
    main()
