#!/usr/bin/env python3
"""Build files of a sign-off configuration"""

import argparse
import glob
import os
import re
import sys
import tomllib

VARIABLE = re.compile(r"\$(\w+)")


# Exit 2 on a missing file too, since the sign-off run cannot run without it
def cannot_run(message):
    print(f"signoff inputs: cannot run: {message}")
    sys.exit(2)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for member in value.values():
            yield from strings(member)
    elif isinstance(value, list):
        for member in value:
            yield from strings(member)


def load(path, loaded):
    """The configuration and each file that it includes, in order"""
    if path in loaded:
        return
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    try:
        with open(path, "rb") as text:
            data = tomllib.load(text)
    except tomllib.TOMLDecodeError as error:
        cannot_run(f"{path} does not parse: {error}")
    loaded[path] = data
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        load(name, loaded)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--later", action="append", default=[],
                        help="a folder that a later step writes, such as a lower level's sign-off record")
    arguments = parser.parse_args()

    loaded = {}
    load(arguments.config, loaded)
    variables = {}
    for data in loaded.values():
        variables.update({name: value for name, value in data.get("vars", {}).items() if isinstance(value, str)})

    # Collect the paths under build/, with the entries of [vars] put in
    wanted = []
    for data in loaded.values():
        for text in strings(data):
            path = VARIABLE.sub(lambda match: variables.get(match.group(1), match.group(0)), text)
            if path.startswith("build/") and path not in wanted:
                wanted.append(path)
    if not wanted:
        cannot_run(f"{arguments.config} names no build file")

    later = [os.path.normpath(folder) + os.sep for folder in arguments.later]
    present, deferred, missing = [], [], []
    for path in wanted:
        if "$" in path:
            cannot_run(f"{path} holds a variable that {arguments.config} does not set")
        if any(path.startswith(folder) for folder in later):
            deferred.append(path)
        elif glob.glob(path):
            present.append(path)
        else:
            missing.append(path)

    name = os.path.splitext(os.path.basename(arguments.config))[0]
    for path in deferred:
        print(f"signoff inputs: {name}: {path} is left to a later step")
    if missing:
        for path in missing:
            print(f"signoff inputs: {name}: {path} is missing")
        cannot_run(f"{len(missing)} of {len(wanted)} build files of {arguments.config} are missing")
    print(f"signoff inputs: {name}: {len(present)} build files present")


if __name__ == "__main__":
    main()
