#!/usr/bin/env python3
"""Planted changes against the layout stamps"""

# Seen to fail once, with release 1.2's stamp.py given as STAMP_SCRIPT: the grade's stamps
# stayed fresh under a change to flow/grade_1500.tcl and to its pin table, and the ECO's
# finish stamp under a change to constraints/slice/ports.sdc.

import argparse
import fnmatch
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PLANTED = b"\n# planted change\n"


def cannot_run(message):
    print(f"stamp cases: cannot run: {message}")
    sys.exit(2)


def copy_tree(tree, scratch):
    """A copy of the tree without its history, its build folder or the scratch folder"""
    def ignored(folder, names):
        skipped = []
        for name in names:
            path = os.path.abspath(os.path.join(folder, name))
            if name == ".git" or path == os.path.join(tree, "build") or scratch.startswith(path + os.sep) or path == scratch:
                skipped.append(name)
        return skipped
    shutil.rmtree(scratch, ignore_errors=True)
    shutil.copytree(tree, scratch, ignore=ignored, symlinks=True)
    os.makedirs(os.path.join(scratch, "build"))


def read_cases(path):
    """The levels judged, and each planted file with the patterns of its readers"""
    levels, cases = None, []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if ":" not in line:
                cannot_run(f"{path}:{number} has no colon")
            planted, patterns = line.split(":", 1)
            if planted == "levels":
                levels = patterns.split()
            else:
                cases.append((planted.strip(), patterns.split()))
    if not levels or not cases:
        cannot_run(f"{path} lists no levels or no case")
    return levels, cases


def list_stamps(scratch):
    """Each layout stamp of the copy's make file, with its environment and arguments"""
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    listing = subprocess.run(["make", "-s", "--no-print-directory", "-C", scratch, "stamp-list", "BUILD=build"],
                             env=environment, capture_output=True, text=True)
    if listing.returncode:
        cannot_run(f"make stamp-list failed: {listing.stderr.strip()}")
    stamps = []
    for line in listing.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].startswith("build/") or not fields[0].endswith(".stamp"):
            cannot_run(f"unparsed line from make stamp-list: {line}")
        settings = dict(setting.split("=", 1) for setting in fields[1].split())
        name = fields[0][len("build/"):-len(".stamp")]
        stamps.append((name, fields[0], settings, shlex.split(fields[2])))
    if not stamps:
        cannot_run("make stamp-list names no stamp")
    return stamps


def place_inputs(scratch, stamps):
    """An empty stand-in for every build file that a stamp reads"""
    for _, _, _, arguments in stamps:
        for argument in arguments:
            path = os.path.join(scratch, argument)
            if argument.startswith("build/") and not os.path.exists(path):
                os.makedirs(os.path.dirname(path), exist_ok=True)
                with open(path, "w") as stand_in:
                    stand_in.write(f"stand-in for {argument}\n")


def run_stamps(scratch, stamps, script):
    """Run every stamp on the copy and return the text of each"""
    def run(stamp):
        name, path, settings, arguments = stamp
        environment = dict(os.environ, **settings)
        # Leave out the site packages, whose start-up takes most of each run
        result = subprocess.run([sys.executable, "-S", script, path] + arguments, cwd=scratch, env=environment,
                                capture_output=True, text=True)
        if result.returncode:
            cannot_run(f"the stamp of {name} failed: {(result.stderr or result.stdout).strip()}")
        with open(os.path.join(scratch, path)) as text:
            return name, text.read()
    with ThreadPoolExecutor(4) as pool:
        return dict(pool.map(run, stamps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", required=True, help="folder for the copy of the tree, emptied first")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--stamp-script", help="stamp script to run on the copy; the copy's own by default")
    arguments = parser.parse_args()

    tree = os.path.abspath(".")
    scratch = os.path.abspath(arguments.scratch)
    levels, cases = read_cases(arguments.cases)
    print(f"stamp cases: copying the tree to {arguments.scratch}")
    copy_tree(tree, scratch)
    script = os.path.abspath(arguments.stamp_script) if arguments.stamp_script else os.path.join(scratch, "scripts", "stamp.py")
    if not os.path.isfile(script):
        cannot_run(f"stamp script {script} is missing")

    # Write every stamp of the levels judged once, on stand-ins for the build files
    listed = list_stamps(scratch)
    stamps = [stamp for stamp in listed if stamp[0].split("/")[0] in levels]
    unjudged = [stamp[0] for stamp in listed if stamp not in stamps]
    missing = sorted(set(levels) - {stamp[0].split("/")[0] for stamp in stamps})
    if missing:
        cannot_run(f"no stamp of the levels {' '.join(missing)}")
    if unjudged:
        print(f"stamp cases: not judged, outside the levels of the cases: {' '.join(unjudged)}")
    names = [stamp[0] for stamp in stamps]
    place_inputs(scratch, stamps)
    fresh = run_stamps(scratch, stamps, script)
    print(f"stamp cases: {len(stamps)} layout stamps written")

    failures = []

    # Rerun unchanged, then with every file's date moved on
    for label in ("unchanged tree", "dates moved on"):
        if label == "dates moved on":
            for folder, _, files in os.walk(scratch):
                for name in files:
                    os.utime(os.path.join(folder, name))
        again = run_stamps(scratch, stamps, script)
        rewritten = sorted(name for name in names if again[name] != fresh[name])
        if rewritten:
            failures.append((label, f"rewritten: {' '.join(rewritten)}"))
        print(f"stamp cases: {label}: {len(names) - len(rewritten)} of {len(names)} stamps kept")

    # Plant each change in turn, then take it out again
    for planted, patterns in cases:
        path = os.path.join(scratch, planted)
        if not os.path.isfile(path):
            cannot_run(f"{planted} is not in the tree")
        for pattern in patterns:
            if not fnmatch.filter(names, pattern):
                cannot_run(f"{pattern} matches no stamp")
        expected = {name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)}
        with open(path, "rb") as original:
            content = original.read()
        with open(path, "ab") as changed:
            changed.write(PLANTED)
        after = run_stamps(scratch, stamps, script)
        with open(path, "wb") as restored:
            restored.write(content)
        for name, text in fresh.items():
            with open(os.path.join(scratch, "build", name + ".stamp"), "w") as stamp:
                stamp.write(text)
        stale = {name for name in names if after[name] != fresh[name]}
        missed = sorted(expected - stale)
        extra = sorted(stale - expected)
        if missed:
            failures.append((planted, f"fresh, though the stage reads it: {' '.join(missed)}"))
        if extra:
            failures.append((planted, f"stale, though the stage does not read it: {' '.join(extra)}"))
        verdict = "as expected" if not missed and not extra else "NOT as expected"
        print(f"stamp cases: {planted}: {len(stale)} stale, {len(names) - len(stale)} fresh, {verdict}")

    for label, failure in failures:
        print(f"stamp cases: FAIL {label}: {failure}")
    failed = len({label for label, _ in failures})
    print(f"stamp cases: {len(cases) + 2 - failed} passed, {failed} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
