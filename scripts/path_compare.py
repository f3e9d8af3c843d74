#!/usr/bin/env python3
"""Path trace of two slice databases"""

import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# Timing reports

ROW = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((.+)\)\s*$")
LINE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[v^]\s+)?(clock uncertainty|clock reconvergence pessimism|library setup time|"
                  r"library hold time|input external delay)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")


def parse_paths(path):
    """Every path of a full_clock_expanded report with slew, cap, fanout and net fields."""
    paths = []
    for block in read_text(path).split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if slack is None:
            raise CannotRun(f"{path}: no slack for the path from {start}")
        record = {"start": start, "end": end, "slack": float(slack.group(1)),
                  "launch": [], "data": [], "capture": [], "lines": {}}
        section = "launch"
        net = None
        for line in block.splitlines():
            if "data arrival time" in line:
                section = "capture"
                continue
            match = LINE.match(line)
            if match:
                record["lines"][match.group(3)] = (float(match.group(1)), float(match.group(2)))
                if match.group(3) == "input external delay":
                    section = "data"
                continue
            match = NET.match(line)
            if match:
                net = match.group(1)
                continue
            match = ROW.match(line)
            if not match:
                continue
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            row = {"pin": pin, "cell": cell, "edge": edge, "slew": float(slew), "delay": float(delay),
                   "time": float(time), "fanout": int(fanout) if fanout else None,
                   "cap": float(cap) if cap else None, "net": net}
            net = None
            record[section].append(row)
            # The launch clock of a register path ends at the start register's clock pin.
            if section == "launch" and pin.startswith(start + "/"):
                section = "data"
        if not record["data"] or not record["capture"]:
            raise CannotRun(f"{path}: the path from {start} to {end} has no data or capture rows")
        paths.append(record)
    if not paths:
        raise CannotRun(f"{path}: no path")
    return paths


def stages(rows):
    """Output pins with the delay from the previous output pin (wire and cell)."""
    result = []
    last = None
    for row in rows:
        if row["fanout"] is None:
            continue
        delay = row["time"] - last if last is not None else row["delay"]
        result.append(dict(row, stage=delay))
        last = row["time"]
    return result


def path_nets(record):
    return [row["net"] for part in ("launch", "data", "capture") for row in record[part] if row["net"]]


def read_clock(path):
    text = read_text(path)
    mean = re.search(r"^# mean\t(\S+)", text, re.M)
    reference = re.search(r"^# reference\t(\S+)", text, re.M)
    if not mean or not reference:
        raise CannotRun(f"{path}: no mean or reference line")
    arrivals = {}
    for line in text.splitlines()[3:]:
        pin, early, late = line.split("\t")
        arrivals[pin] = (float(early), float(late))
    return float(mean.group(1)), reference.group(1), arrivals


def read_hold(path):
    rows = []
    for line in read_text(path).splitlines()[1:]:
        label, start, end, slack, over, cells = line.split("\t")
        rows.append({"search": label, "start": start, "end": end, "slack": slack, "over": over, "cells": cells.split()})
    return rows


# Parasitics

def spef_nets(path, wanted):
    """Total, ground and coupling capacitance in fF of each wanted net, with its coupled nets."""
    names = {}
    found = {}
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*"):
                if line.startswith("*D_NET"):
                    _, index, total = line.split()
                    name = plain(names.get(index, index))
                    current = None
                    if name in wanted:
                        current = {"total": float(total) * 1000, "ground": 0.0, "coupling": {}}
                        found[name] = current
                    section = None
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith(("*RES", "*CONN", "*END")):
                    section = None
                elif current is None and section is None:
                    parts = line.split(maxsplit=1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1].strip()
                continue
            if current is None or section != "cap":
                continue
            parts = line.split()
            if len(parts) == 3:
                current["ground"] += float(parts[2]) * 1000
            elif len(parts) == 4:
                other = parts[2].split(":")[0]
                other = plain(names.get(other, other))
                current["coupling"][other] = current["coupling"].get(other, 0.0) + float(parts[3]) * 1000
    if not names:
        raise CannotRun(f"{path}: no name map")
    return found


def def_routes(path, wanted):
    """The text of each wanted net in the NETS section of a DEF."""
    routes = {}
    inside = False
    name = None
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                if name in wanted:
                    routes[name] = []
            if name in routes:
                routes[name].append(stripped)
    if not inside:
        raise CannotRun(f"{path}: no NETS section")
    return {key: "\n".join(value) for key, value in routes.items()}


# Liberty views

def liberty_constraints(path, ports):
    text = read_text(path)
    tables = {}
    for port in ports:
        at = text.find(f'pin("{port}")')
        if at < 0:
            raise CannotRun(f"{path}: no pin {port}")
        depth = 0
        for position in range(text.index("{", at), len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                break
        block = text[at:position]
        for timing in re.finditer(r"timing_type : (\w+);(.*?)(?=timing\(\)|\Z)", block, re.S):
            for edge, values in re.findall(r"(rise|fall)_constraint\([^)]*\) \{\s*values\((.*?)\);", timing.group(2), re.S):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                tables[(port, timing.group(1), edge)] = numbers
    return tables


# Report

def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def number(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="trace folder of the first database")
    parser.add_argument("--after", required=True, help="trace folder of the second database")
    parser.add_argument("--spef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--views", nargs=2, metavar=("BEFORE", "AFTER"), help="folders of the Liberty views")
    parser.add_argument("--ports", nargs="*", default=[], help="ports whose view constraints are compared")
    parser.add_argument("--corners", nargs="*", default=["SS", "FF"])
    parser.add_argument("--setup", default="func_SS", help="mode and corner of the setup trace")
    parser.add_argument("--hold", nargs="*", default=["func_FF"], help="modes and corners of the hold trace")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        report = compare(args)
    except CannotRun as error:
        print(f"trace: cannot run: {error}")
        return 2
    Path(args.output).write_text("\n".join(report) + "\n")
    print(f"trace: wrote {args.output}")
    return 0


def compare(args):
    before_dir, after_dir = Path(args.before), Path(args.after)
    report = [f"Path trace: {before_dir} against {after_dir}", ""]

    # Setup paths and clock arrivals
    paths = [{path["end"]: path for path in parse_paths(folder / f"setup_{args.setup}.rpt")} for folder in (before_dir, after_dir)]
    clocks = [read_clock(folder / f"clock_{args.setup}.tsv") for folder in (before_dir, after_dir)]
    common = [end for end in paths[0] if end in paths[1]]
    if not common:
        raise CannotRun("the two setup reports share no endpoint")
    worst = min(common, key=lambda end: paths[1][end]["slack"])
    old, new = paths[0][worst], paths[1][worst]

    report.append(f"Setup {args.setup}, {old['start']} to {worst}")
    launch = [path["launch"][-1] if path["launch"] else None for path in (old, new)]
    capture = [path["capture"][-1]["time"] for path in (old, new)]
    budget = [path["lines"].get("input external delay") for path in (old, new)]
    data = [path["data"][-1]["time"] - (path["lines"]["input external delay"][1] if budget[0] else path["data"][0]["time"])
            for path in (old, new)]
    figures = [("slack", [path["slack"] for path in (old, new)]),
               ("launch reference arrival", [row["time"] if row else None for row in launch]),
               ("input external delay", [value[0] if value else None for value in budget]),
               ("data start", [value[1] if value else None for value in budget]),
               ("data path from the start", data),
               ("capture clock arrival", capture),
               ("clock uncertainty", [path["lines"].get("clock uncertainty", (None,))[0] for path in (old, new)]),
               ("library setup time", [path["lines"].get("library setup time", (None,))[0] for path in (old, new)])]
    rows = [[label, number(first), number(second), number(second - first) if None not in (first, second) else "-"]
            for label, (first, second) in figures]
    report += table(["figure (ps)", "before", "after", "change"], rows)
    report.append("")
    for side, row in zip(("before", "after"), launch):
        if row:
            report.append(f"launch reference {side}: {row['pin']} ({row['cell']})")
    report.append("")

    report.append("Clock mean arrival and the port budgets' reference register")
    rows = []
    for side, (mean, reference, arrivals) in zip(("before", "after"), clocks):
        early, late = arrivals.get(reference, (None, None))
        middle = (early + late) / 2 if early is not None else None
        rows.append([side, len(arrivals), number(mean, 4), reference, number(early), number(late),
                     number(abs(middle - mean), 4) if middle is not None else "-"])
    report += table(["side", "registers", "mean", "reference", "early", "late", "off mean"], rows)
    added = sorted(set(clocks[1][2]) - set(clocks[0][2]))
    removed = sorted(set(clocks[0][2]) - set(clocks[1][2]))
    moved = [pin for pin in clocks[0][2] if pin in clocks[1][2] and clocks[0][2][pin] != clocks[1][2][pin]]
    report.append(f"registers added {len(added)}: {' '.join(added)}")
    report.append(f"registers removed {len(removed)}: {' '.join(removed)}")
    report.append(f"registers whose clock arrival moved: {len(moved)}")
    middle = [{pin: sum(times) / 2 for pin, times in clock[2].items()} for clock in clocks]
    means = [sum(side.values()) / len(side) for side in middle]
    count = len(middle[1])
    from_added = sum(middle[1][pin] - means[0] for pin in added) / count
    from_moved = sum(middle[1][pin] - middle[0][pin] for pin in moved) / count
    report.append(f"mean of the midway arrivals: {means[0]:.4f} -> {means[1]:.4f} ps ({means[1] - means[0]:+.4f}), "
                  f"of which the added registers {from_added:+.4f} and the moved arrivals {from_moved:+.4f}")
    for low, high in ((0.5, None), (0.05, 0.5), (0.0, 0.05)):
        group = [pin for pin in moved if abs(middle[1][pin] - middle[0][pin]) > low
                 and (high is None or abs(middle[1][pin] - middle[0][pin]) <= high)]
        share = sum(middle[1][pin] - middle[0][pin] for pin in group) / count
        span = f"over {low}" if high is None else f"{low} to {high}"
        report.append(f"  moved {span} ps: {len(group)} registers, {share:+.4f} ps of the mean")
    for pin in added:
        early, late = clocks[1][2][pin]
        report.append(f"  {pin} early {early:.2f} late {late:.2f}")
    shifts = sorted(moved, key=lambda pin: -abs(sum(clocks[1][2][pin]) - sum(clocks[0][2][pin])))[:10]
    for pin in shifts:
        report.append(f"  {pin} late {clocks[0][2][pin][1]:.4f} -> {clocks[1][2][pin][1]:.4f}")
    for side, (mean, reference, arrivals) in zip(("before", "after"), clocks):
        nearest = sorted(arrivals, key=lambda pin: abs(sum(arrivals[pin]) / 2 - mean))[:5]
        report.append(f"nearest the mean {side}:")
        for pin in nearest:
            early, late = arrivals[pin]
            report.append(f"  {pin} early {early:.2f} late {late:.2f} off {abs((early + late) / 2 - mean):.4f}")
    report.append("")

    report.append("Stages of the data path and of the capture clock")
    rows = []
    for part in ("data", "capture"):
        pairs = list(zip(stages(old[part]), stages(new[part])))
        if len(stages(old[part])) != len(stages(new[part])):
            report.append(f"the {part} paths differ in length; stages are listed up to the shorter")
        for first, second in pairs:
            pin = first["pin"] if first["pin"] == second["pin"] else f"{first['pin']} / {second['pin']}"
            rows.append([part, pin, first["cell"], number(first["stage"]), number(second["stage"]),
                         number(first["slew"]), number(second["slew"]), number(first["cap"], 3), number(second["cap"], 3)])
    report += table(["part", "pin", "cell", "delay before", "delay after", "slew before", "slew after",
                     "load before", "load after"], rows)
    report.append("")

    # Nets of the paths in the parasitics, and the routes of their neighbours
    hold = {tag: [read_hold(folder / f"hold_{tag}.tsv") for folder in (before_dir, after_dir)] for tag in args.hold}
    hold_paths = {}
    for tag in args.hold:
        for record in parse_paths(before_dir / f"hold_{tag}.rpt"):
            hold_paths[(tag, record["end"])] = record
    nets = []
    for net in path_nets(old) + path_nets(new) + [net for record in hold_paths.values() for net in path_nets(record)]:
        if net not in nets:
            nets.append(net)
    wanted = set(nets)
    parasitics = [spef_nets(spef, wanted) for spef in args.spef]
    neighbours = set()
    for side in parasitics:
        for values in side.values():
            neighbours.update(values["coupling"])
    routes = [def_routes(path, wanted | neighbours) for path in args.defs]
    changed_routes = {name for name in wanted | neighbours
                      if name in routes[0] and name in routes[1] and routes[0][name] != routes[1][name]}
    new_nets = {name for name in wanted | neighbours if name in routes[1] and name not in routes[0]}

    report.append("Nets of the setup path (launch clock, data, capture clock) and of the hold paths, from the parasitics (fF)")
    rows = []
    notes = []
    for net in nets:
        first, second = (side.get(net) for side in parasitics)
        if first is None or second is None:
            rows.append([net, "missing" if first is None else number(first["total"], 3),
                         "missing" if second is None else number(second["total"], 3), "-", "-", "-", "-", "-"])
            continue
        coupled = set(first["coupling"]) | set(second["coupling"])
        touched = sorted(name for name in coupled if name in changed_routes or name in new_nets)
        rows.append([net, number(first["total"], 3), number(second["total"], 3),
                     number(sum(first["coupling"].values()), 3), number(sum(second["coupling"].values()), 3),
                     len(coupled), "rerouted" if net in changed_routes else "same",
                     " ".join(touched) if touched else "none"])
        for name in touched:
            notes.append(f"{net}: neighbour {name} {'added' if name in new_nets else 'rerouted'}, coupling "
                         f"{first['coupling'].get(name, 0):.4f} -> {second['coupling'].get(name, 0):.4f} fF")
    report += table(["net", "total before", "total after", "coupling before", "coupling after", "neighbours",
                     "own route", "neighbours changed by the ECO"], rows)
    report += notes
    report.append("")

    # Hold ends behind the ports and the ends named
    report.append("Hold ends (ps)")
    for tag in args.hold:
        first, second = hold[tag]
        later = {(row["search"], row["end"]): row for row in second}
        rows = []
        for row in first:
            other = later.get((row["search"], row["end"]), {})
            masters = dict(re.match(r"^(.*)\((\S+)\)$", cell).groups() for cell in row["cells"] if cell != "-")
            added_cells = []
            for cell in other.get("cells", []):
                if cell == "-":
                    continue
                name, master = re.match(r"^(.*)\((\S+)\)$", cell).groups()
                if name not in masters:
                    added_cells.append(f"{name} {master} added")
                elif masters[name] != master:
                    added_cells.append(f"{name} {masters[name]} to {master}")
            rows.append([tag, row["search"], row["start"], row["end"], row["slack"], other.get("slack", "-"),
                         row["over"], " ".join(added_cells) if added_cells else "none"])
        report += table(["mode", "search", "start", "end", "slack before", "slack after", "over margin before",
                         "cells added or resized on the path"], rows)
    report.append("")

    # Constraints of the ports in the Liberty views
    if args.views and args.ports:
        report.append("Port constraints of the Liberty views (ps, largest change over each table)")
        rows = []
        for corner in args.corners:
            tables = [liberty_constraints(Path(folder) / f"qlb_slice_{corner}.lib", args.ports) for folder in args.views]
            for key in sorted(tables[0]):
                if key not in tables[1] or len(tables[0][key]) != len(tables[1][key]):
                    rows.append([corner, *key, "-", "-", "table missing or reshaped"])
                    continue
                changes = [after - before for before, after in zip(tables[0][key], tables[1][key])]
                widest = max(changes, key=abs)
                rows.append([corner, *key, number(tables[0][key][0]), number(tables[1][key][0]), number(widest)])
        report += table(["corner", "port", "check", "edge", "first before", "first after", "largest change"], rows)
    return report


if __name__ == "__main__":
    sys.exit(main())
