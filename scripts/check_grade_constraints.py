#!/usr/bin/env python3
"""Grade constraints against the release's"""

import argparse
import difflib
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"(?<![\w.])-?\d+(?:\.\d+)?(?![\w.])")

# Shares of the period that a file may carry: the period itself and the scan budget (20%)
# Figures are written rounded (148 for 148.14 ps), so a share matches within half a picosecond.
SHARES = (1.0, 0.2)
TOLERANCE_PS = 0.5


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def share_of(value, period):
    """The share of the period that a figure is, or None."""
    for share in SHARES:
        if abs(value - share * period) <= TOLERANCE_PS:
            return share
    return None


def compare_line(release, grade, release_period, grade_period):
    """Why two lines differ in more than the period, or None when they do not."""
    if NUMBER.sub("#", release) != NUMBER.sub("#", grade):
        return "text differs"
    for old, new in zip(NUMBER.findall(release), NUMBER.findall(grade)):
        if old == new:
            continue
        share = share_of(float(old), release_period)
        if share is None or share_of(float(new), grade_period) != share:
            return f"{old} became {new}, which is not the period or a share of it"
    figures = left_at_release(grade, release_period)
    if figures:
        return f"still at the release period ({', '.join(figures)})"
    return None


def left_at_release(line, release_period):
    return [number for number in NUMBER.findall(line) if share_of(float(number), release_period) is not None]


def compare_folders(release_dir, grade_dir, release_period, grade_period, twins):
    """Faults of one grade folder against its release twin."""
    for folder in (release_dir, grade_dir):
        if not folder.is_dir():
            raise InputError(f"{folder} is not a folder")
    faults = []
    grade_files = sorted(path for path in grade_dir.iterdir())
    release_names = {path.name for path in release_dir.glob("*.sdc")}
    for path in grade_files:
        if path.suffix != ".sdc" or not path.is_file():
            faults.append(f"{path}: not an SDC file of the release")
    for name in sorted(release_names - {path.name for path in grade_files}):
        faults.append(f"{grade_dir / name}: missing, the release has {release_dir / name}")

    for path in grade_files:
        if path.suffix != ".sdc" or not path.is_file():
            continue
        twin = twins.get(path.resolve(), release_dir / path.name)
        if path.resolve() in twins and not twin.is_file():
            raise InputError(f"{twin}, named as the twin of {path}, is not a file")
        if not twin.exists():
            faults.append(f"{path}: no twin in {release_dir}")
            continue
        release = read_lines(twin)
        grade = read_lines(path)
        changed = 0
        matcher = difflib.SequenceMatcher(a=release, b=grade, autojunk=False)
        for tag, a0, a1, b0, b1 in matcher.get_opcodes():
            if tag == "equal":
                for offset in range(a1 - a0):
                    figures = left_at_release(grade[b0 + offset], release_period)
                    if figures:
                        faults.append(f"{path}:{b0 + offset + 1}: still at the release period ({', '.join(figures)})")
                continue
            if tag == "insert":
                faults.append(f"{path}:{b0 + 1}: {b1 - b0} lines that {twin} lacks")
                continue
            if tag == "delete":
                faults.append(f"{path}:{b0 + 1}: lacks lines {a0 + 1} to {a1} of {twin}")
                continue
            if a1 - a0 != b1 - b0:
                faults.append(f"{path}:{b0 + 1}: lines {b0 + 1} to {b1} stand for lines {a0 + 1} to {a1} of {twin}")
                continue
            for offset in range(a1 - a0):
                reason = compare_line(release[a0 + offset], grade[b0 + offset], release_period, grade_period)
                if reason:
                    faults.append(f"{path}:{b0 + offset + 1}: {reason}")
                changed += 1
        print(f"grade constraints: {path}: {changed} of {len(grade)} lines changed against {twin}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="pairs of folders: release, then grade")
    parser.add_argument("--release-period", type=float, required=True, help="release clk period in ps")
    parser.add_argument("--grade-period", type=float, required=True, help="grade clk period in ps")
    parser.add_argument("--twin", action="append", default=[], metavar="GRADE_FILE=TWIN",
                        help="compare a grade file with this twin in place of its release folder's file")
    args = parser.parse_args()
    if len(args.folders) % 2:
        parser.error("folders come in pairs, release then grade")
    twins = {}
    for pair in args.twin:
        grade_file, separator, twin = pair.partition("=")
        if not separator or not grade_file or not twin:
            parser.error(f"--twin takes GRADE_FILE=TWIN, not {pair}")
        twins[Path(grade_file).resolve()] = Path(twin)

    faults = []
    try:
        for release_dir, grade_dir in zip(args.folders[::2], args.folders[1::2]):
            faults += compare_folders(release_dir, grade_dir, args.release_period, args.grade_period, twins)
    except InputError as error:
        print(f"grade constraints: cannot run: {error}")
        return 2

    for fault in faults:
        print(f"grade constraints: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"grade constraints: {len(args.folders) // 2} folder pairs, {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
