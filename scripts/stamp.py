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
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*(?:;.*)?$")
SETTING = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
PYTHON_IMPORT = re.compile(r"^\s*(?:from\s+(\w+)\s+import|import\s+(\w+))", re.M)
VARIABLE = re.compile(r"\$(?:\{(\w+)\}|(?:::)?env\((\w+)\)|(?:::)?(\w+))")


class Unresolved(Exception):
    pass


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


def split_words(text):
    """Tcl words of a command, with brackets and braces kept whole"""
    words, word, nesting = [], "", []
    for char in text:
        if not nesting and char.isspace():
            if word:
                words.append(word)
            word = ""
            continue
        if char in "[{":
            nesting.append("]" if char == "[" else "}")
        elif nesting and char == nesting[-1]:
            nesting.pop()
        word += char
    if nesting:
        raise Unresolved(f"[{text}] is not closed")
    if word:
        words.append(word)
    return words


class Script:
    """Values of the variables that a run of the scripts sets, as far as paths need them"""

    def __init__(self):
        self.variables = {}
        self.empty = False

    def value(self, name, env_name):
        if env_name:
            if not os.environ.get(env_name):
                raise Unresolved(f"$::env({env_name}) is not set")
            return os.environ[env_name]
        if name not in self.variables or self.variables[name] is None:
            raise Unresolved(f"${name} is not known")
        return self.variables[name]

    def substitute(self, text, script):
        """The text with its variables and commands replaced, as Tcl would"""
        if text.startswith("{") and text.endswith("}"):
            return text[1:-1]
        if text.startswith('"') and text.endswith('"'):
            text = text[1:-1]
        result, position = "", 0
        while position < len(text):
            char = text[position]
            if char == "[":
                depth, end = 0, None
                for index in range(position, len(text)):
                    depth += {"[": 1, "]": -1}.get(text[index], 0)
                    if depth == 0:
                        end = index
                        break
                if end is None:
                    raise Unresolved(f"{text} is not closed")
                result += self.command(text[position + 1:end], script)
                position = end + 1
            elif char == "$":
                match = VARIABLE.match(text, position)
                if not match:
                    raise Unresolved(f"cannot read {text}")
                value = self.value(match.group(1) or match.group(3), match.group(2))
                self.empty |= value == ""
                result += value
                position = match.end()
            else:
                result += char
                position += 1
        return result

    def command(self, text, script):
        words = [self.substitute(word, script) for word in split_words(text)]
        if not words:
            raise Unresolved("[] is empty")
        if words == ["info", "script"]:
            return script
        if words[0] == "env_or_default" and len(words) == 3:
            return os.environ.get(words[1]) or words[2]
        if words[:2] == ["file", "join"]:
            return os.path.join(*words[2:])
        if words[:2] == ["file", "dirname"] and len(words) == 3:
            return os.path.dirname(words[2])
        if words[:2] == ["file", "normalize"] and len(words) == 3:
            return os.path.abspath(words[2])
        raise Unresolved(f"[{text}] is not a path")

    def set(self, name, text, script):
        try:
            self.variables[name] = self.substitute(text, script)
        except Unresolved:
            self.variables[name] = None


def project_path(path):
    """The path from the project's root, or the absolute path of a file outside it"""
    relative = os.path.relpath(os.path.abspath(path))
    return os.path.abspath(path) if relative.startswith("..") else relative


def python_imports(path, found):
    """The script and the project's modules beside it that it imports"""
    if path in found:
        return
    found.append(path)
    with open(path) as script:
        text = script.read()
    for match in PYTHON_IMPORT.finditer(text):
        module = os.path.join(os.path.dirname(path), (match.group(1) or match.group(2)) + ".py")
        if os.path.isfile(module):
            python_imports(module, found)


def tcl_sources(path, found, run):
    """The script, the scripts that it sources, in the order of a run, and the project's files that it names"""
    # Stamp a file outside the project, such as the kit's or the sign-off command's, without following it
    if path in found:
        return
    found.append(path)
    if os.path.isabs(path):
        return
    with open(path) as script:
        text = script.read()
    for line in text.splitlines():
        setting = SETTING.match(line)
        if setting:
            run.set(setting.group(1), setting.group(2), path)
            continue
        match = SOURCE.match(line)
        if not match:
            continue
        run.empty = False
        try:
            target = run.substitute(match.group(1), path)
        except Unresolved as error:
            sys.exit(f"stamp: {path} sources {match.group(1)}, and {error}")
        # A setting left empty chooses no script, as for the grade's settings outside a grade
        if run.empty and not os.path.exists(target):
            continue
        if not os.path.exists(target):
            sys.exit(f"stamp: {path} sources {target}, which is missing")
        tcl_sources(project_path(target), found, run)
    for match in PROJECT_FILE.finditer(text):
        target = match.group(1)
        if os.path.isfile(target) and not target.startswith("build/"):
            if target.endswith(".py"):
                python_imports(target, found)
            elif target not in found:
                found.append(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--command", default="", help="the step's command or settings, as text")
    parser.add_argument("--list", action="append", default=[], help="a file that lists more inputs, one a line")
    parser.add_argument("--sources", action="append", default=[],
                        help="a Tcl script, with the scripts it sources under the settings in the environment")
    parser.add_argument("inputs", nargs="*")
    arguments = parser.parse_intermixed_args()

    # Follow the scripts in the order given, as one run that shares its variables
    followed = []
    run = Script()
    for script in arguments.sources:
        if not os.path.exists(script):
            sys.exit(f"stamp: script {script} is missing")
        tcl_sources(project_path(script), followed, run)
    inputs = list(arguments.inputs) + followed
    for listing in arguments.list:
        inputs.append(listing)
        with open(listing) as lines:
            for line in lines:
                line = line.strip()
                if line and not line.startswith(("#", "//", "+", "-")):
                    inputs.append(line)

    lines = [f"command {hashlib.sha256(arguments.command.encode()).hexdigest()}"]
    for path in dict.fromkeys(inputs):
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
