#!/usr/bin/env python3
"""Port timing of two Liberty views of the slice, arc by arc

Reads the pins of two timing models of the same cell (as written from a layout, one corner
each) and compares every timing table of every pin: setup and hold constraints, clock-to-output
delays and transitions. The views may index a table at different slews and loads, so a
table's change is that of its least or its greatest entry, whichever moved more. Prints the count of arcs, the arcs found in only one view, the
arcs that moved more than the threshold, and the largest changes.

Exit 0 with the report, 2 when it cannot run (a missing or unreadable view, no pin, or a
group or table that it cannot parse).
"""

import argparse
import re
import sys


def cannot_run(message):
    print(f"liberty compare: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")


def groups(text, start, end):
    """Name, argument and body of each group opened in text[start:end] at the top level"""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth, index = 1, match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            cannot_run(f"group {match.group(1)}({match.group(2)}) is not closed")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def table_values(body):
    match = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
    if not match:
        cannot_run("a timing table has no values")
    numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', match.group(1).replace("\\", " "))
    if not numbers:
        cannot_run("a timing table's values are empty")
    return [float(number) for number in numbers]


def arcs(path):
    """{(pin, related pin, timing type, table): [values]}"""
    text = read(path)
    result = {}
    pins = 0
    for name, argument, body_start, body_end in groups(text, 0, len(text)):
        if name != "library":
            continue
        for cell_name, _, cell_start, cell_end in groups(text, body_start, body_end):
            if cell_name != "cell":
                continue
            pin_groups = []
            for pin_group, pin, pin_start, pin_end in groups(text, cell_start, cell_end):
                if pin_group == "bus":
                    pin_groups += [g for g in groups(text, pin_start, pin_end) if g[0] == "pin"]
                elif pin_group == "pin":
                    pin_groups.append((pin_group, pin, pin_start, pin_end))
            for pin_group, pin, pin_start, pin_end in pin_groups:
                pins += 1
                seen = {}
                for timing_group, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                    if timing_group != "timing":
                        continue
                    body = text[timing_start:timing_end]
                    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
                    kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', body)
                    kind = kind.group(1) if kind else "combinational"
                    # Only the clock tree's own insertion arcs stand without a related pin
                    if not related and kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        cannot_run(f"an arc of {pin} has no related pin")
                    key_base = (pin, related.group(1) if related else "itself", kind)
                    # A pin may carry several arcs of one kind (under different conditions):
                    # number them in the order written
                    occurrence = seen.get(key_base, 0) + 1
                    seen[key_base] = occurrence
                    if occurrence > 1:
                        key_base = key_base[:2] + (f"{kind}#{occurrence}",)
                    for table, _, table_start, table_end in groups(text, timing_start, timing_end):
                        key = key_base + (table,)
                        if key in result:
                            cannot_run(f"arc {key} appears twice in {path}")
                        result[key] = table_values(text[table_start:table_end])
    if not pins:
        cannot_run(f"no pin in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="the earlier view")
    parser.add_argument("after", help="the new view")
    parser.add_argument("--threshold", type=float, default=5.0, help="change in ps worth listing")
    parser.add_argument("--top", type=int, default=12, help="changes to list")
    parser.add_argument("--label", default="", help="name of the comparison in the report")
    options = parser.parse_args()

    before, after = arcs(options.before), arcs(options.after)
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changes = []
    for key in sorted(set(before) & set(after)):
        # The two views may index a table at different slews and loads, so each table is taken
        # as its range: the change is that of its least or its greatest entry, whichever moved more
        a, b = before[key], after[key]
        ends = [(min(b) - min(a), min(a), min(b)), (max(b) - max(a), max(a), max(b))]
        delta, old, new = max(ends, key=lambda end: abs(end[0]))
        changes.append((delta, key, old, new))

    label = f"{options.label} " if options.label else ""
    moved = [change for change in changes if abs(change[0]) > options.threshold]
    print(f"liberty compare: {label}{len(changes)} tables in both views, {len(only_before)} only in the earlier, "
          f"{len(only_after)} only in the new, {len(moved)} moved more than {options.threshold:g} ps")
    for key in only_before[:options.top]:
        print(f"liberty compare: {label}only in the earlier: {' '.join(key)}")
    for key in only_after[:options.top]:
        print(f"liberty compare: {label}only in the new: {' '.join(key)}")
    biggest = sorted(changes, key=lambda change: -abs(change[0]))[:options.top]
    for delta, key, a, b in biggest:
        print(f"liberty compare: {label}{key[0]} from {key[1]} {key[2]} {key[3]}: {a:g} -> {b:g} ({delta:+.2f})")
    # The largest change of each port or bus, so that function and test ports read apart
    ports = {}
    for delta, key, a, b in changes:
        port = key[0].split("[")[0]
        count, largest = ports.get(port, (0, None))
        if largest is None or abs(delta) > abs(largest[0]):
            largest = (delta, key)
        ports[port] = (count + 1, largest)
    for port in sorted(ports):
        count, (delta, key) = ports[port]
        print(f"liberty compare: {label}port {port}: {count} tables, largest change {delta:+.2f} "
              f"at {key[0]} from {key[1]} {key[2]} {key[3]}")
    if changes:
        worst = biggest[0]
        print(f"liberty compare: {label}largest change {worst[0]:+.2f} at {worst[1][0]} {worst[1][2]} {worst[1][3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
