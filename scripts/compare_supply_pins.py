#!/usr/bin/env python3
"""Supply pins of two LEF abstracts of a macro"""

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Coordinates are compared on a 0.1 nm grid, finer than any LEF database unit.
GRID = Decimal("0.0001")
SUPPLY_USES = {"POWER", "GROUND"}


class CannotRun(Exception):
    pass


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise CannotRun(f"cannot read {path}: not a text file")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def coordinate(word, path):
    try:
        return Decimal(word).quantize(GRID)
    except InvalidOperation:
        raise CannotRun(f"{path}: '{word}' is not a number")


def statement(words, at):
    """The words of one statement from at, and the position after its semicolon."""
    end = at
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise CannotRun("a statement has no closing semicolon")
    return words[at:end], end + 1


def read_port(words, at, path):
    shapes = []
    layer = None
    while at < len(words) and words[at] != "END":
        parts, at = statement(words, at)
        if not parts:
            continue
        kind = parts[0]
        values = parts[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if kind == "LAYER":
            layer = parts[1]
        elif kind in ("RECT", "POLYGON"):
            if layer is None:
                raise CannotRun(f"{path}: a {kind} before any LAYER")
            numbers = [coordinate(value, path) for value in values if value not in ("ITERATE",)]
            if kind == "RECT":
                if len(numbers) != 4:
                    raise CannotRun(f"{path}: a RECT with {len(numbers)} numbers")
                x1, y1, x2, y2 = numbers
                numbers = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, kind, tuple(numbers)))
        elif kind == "VIA":
            x, y = (coordinate(value, path) for value in values[:2])
            shapes.append((values[2] if len(values) > 2 else "?", "VIA", (x, y)))
    if at == len(words):
        raise CannotRun(f"{path}: a PORT has no END")
    return shapes, at + 1


def read_macro(path, macro):
    """SIZE and the supply pins of the macro: {pin: (use, Counter of shapes)}."""
    words = tokens(path)
    try:
        at = next(index for index in range(len(words) - 1) if words[index] == "MACRO" and words[index + 1] == macro)
    except StopIteration:
        raise CannotRun(f"{path}: no MACRO {macro}")
    at += 2
    size = None
    pins = {}
    while at < len(words):
        word = words[at]
        if word == "END" and at + 1 < len(words) and words[at + 1] == macro:
            break
        if word == "PIN":
            name = words[at + 1]
            at += 2
            use = None
            shapes = Counter()
            while at < len(words) and not (words[at] == "END" and words[at + 1:at + 2] == [name]):
                if words[at] == "PORT":
                    found, at = read_port(words, at + 1, path)
                    shapes.update(found)
                    continue
                parts, at = statement(words, at)
                if parts[:1] == ["USE"]:
                    use = parts[1]
            at += 2
            if use in SUPPLY_USES:
                pins[name] = (use, shapes)
        elif word == "OBS":
            while at < len(words) and words[at] != "END":
                at += 1
            at += 1
        else:
            parts, at = statement(words, at)
            if parts[:1] == ["SIZE"]:
                if len(parts) != 4 or parts[2] != "BY":
                    raise CannotRun(f"{path}: cannot read the SIZE of {macro}")
                size = (coordinate(parts[1], path), coordinate(parts[3], path))
    else:
        raise CannotRun(f"{path}: MACRO {macro} has no END")
    if size is None:
        raise CannotRun(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise CannotRun(f"{path}: MACRO {macro} has no supply pin (USE POWER or GROUND)")
    return size, pins


def show(value):
    return format(value.normalize(), "f")


def describe(shape):
    layer, kind, numbers = shape
    return f"{layer} {kind} {' '.join(show(value) for value in numbers)}"


def pair_moves(missing, extra):
    """Pairs each missing shape with an extra one of the same layer, kind and size, nearest first."""
    moves = []
    extra = list(extra)
    for shape in list(missing):
        layer, kind, numbers = shape
        candidates = []
        for other in extra:
            if other[0] != layer or other[1] != kind or kind != "RECT":
                continue
            if (numbers[2] - numbers[0], numbers[3] - numbers[1]) != (other[2][2] - other[2][0], other[2][3] - other[2][1]):
                continue
            distance = abs(other[2][0] - numbers[0]) + abs(other[2][1] - numbers[1])
            candidates.append((distance, other))
        if candidates:
            distance, other = min(candidates, key=lambda item: item[0])
            extra.remove(other)
            missing.remove(shape)
            moves.append((shape, other))
    return moves, missing, extra


def compare(reference, candidate, macro):
    unreadable = [path for path in (reference, candidate) if not os.access(path, os.R_OK) or not os.path.isfile(path)]
    if unreadable:
        raise CannotRun(f"cannot read {' and '.join(unreadable)}")
    reference_size, reference_pins = read_macro(reference, macro)
    candidate_size, candidate_pins = read_macro(candidate, macro)
    for label, path, size, pins in (("reference", reference, reference_size, reference_pins),
                                    ("candidate", candidate, candidate_size, candidate_pins)):
        count = sum(sum(shapes.values()) for _, shapes in pins.values())
        print(f"supply pins: {label} {path}: {macro} {show(size[0])} by {show(size[1])} um, "
              f"{len(pins)} supply pins, {count} shapes")

    differences = []
    if reference_size != candidate_size:
        differences.append(f"SIZE {show(reference_size[0])} by {show(reference_size[1])} "
                           f"became {show(candidate_size[0])} by {show(candidate_size[1])}")
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            differences.append(f"pin {name}: missing from the candidate")
            continue
        if name not in reference_pins:
            differences.append(f"pin {name}: extra in the candidate (USE {candidate_pins[name][0]})")
            continue
        use, shapes = reference_pins[name]
        other_use, other_shapes = candidate_pins[name]
        if use != other_use:
            differences.append(f"pin {name}: USE {use} became {other_use}")
        missing = list((shapes - other_shapes).elements())
        extra = list((other_shapes - shapes).elements())
        moves, missing, extra = pair_moves(missing, extra)
        for before, after in moves:
            dx = after[2][0] - before[2][0]
            dy = after[2][1] - before[2][1]
            differences.append(f"pin {name}: moved {describe(before)} by ({show(dx)}, {show(dy)}) um")
        for shape in missing:
            differences.append(f"pin {name}: missing {describe(shape)}")
        for shape in extra:
            differences.append(f"pin {name}: extra {describe(shape)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF whose supply pins must be kept")
    parser.add_argument("--candidate", required=True, help="LEF to check")
    parser.add_argument("--macro", default="qlb_slice")
    args = parser.parse_args()

    try:
        differences = compare(args.reference, args.candidate, args.macro)
    except CannotRun as error:
        print(f"supply pins: cannot run: {error}")
        return 2
    for line in differences:
        print(f"supply pins: {line}")
    if differences:
        print(f"supply pins: FAIL, {len(differences)} differences")
        return 1
    print("supply pins: PASS, supply pins and size identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
