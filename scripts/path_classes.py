#!/usr/bin/env python3
"""Classes of failing endpoints"""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["design", "mode", "corner", "check", "slack_ps", "startpoint", "endpoint", "start_clock", "end_clock",
           "arrival_ps", "required_ps", "launch_clock_ps", "capture_clock_ps"]
TRAILER = ["design", "mode", "corner", "check", "timed", "failing", "worst_ps"]
MODES = ["func", "shift", "capture", "mbist", "tap"]

# Classes in the order in which they are tried and printed
PORT_CLASSES = ["port dec_ready", "port desc_*", "port mig_*", "port to dec_*", "port desc_ready", "port mig_ready"]
ENGINE_PORT_CLASSES = ["engine port start", "engine port rst_n", "engine port ct_in", "engine port done",
                       "engine port sid_out"]
CLASSES = (["scan and capture", "BIST select"] + PORT_CLASSES + ["key path"] + ENGINE_PORT_CLASSES
           + ["engine round", "array crossing", "memory", "other"])

BIST_REGISTERS = re.compile(r"^(u_mbist\.|g_sram\[\d+\]\.u_wrap\.(select_q|ce_q|we_q|clear_q|addr_q|background_q"
                            r"|invert_q|check_|fail))")
ENGINE = re.compile(r"^(g_engine\[\d+\]\.u_engine)/")
MACRO = re.compile(r"^(g_sram\[\d+\]\.u_wrap\.u_ram)/")
KEY_REGISTER = re.compile(r"^(key|round_key)\[")
KEY_SOURCE = re.compile(r"^(u_key_store\.|u_dispatch\.engine_key\[)")
TEST_PORTS = re.compile(r"^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$")


class InputError(Exception):
    pass


def read_endpoints(path):
    """Rows and trailer of one timing session's list of failing endpoints."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}:1: not a list of failing endpoints")
    rows = []
    trailer = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# "):
            fields = line[2:].split()
            if len(fields) != 2 or fields[0] not in TRAILER or fields[0] in trailer:
                raise InputError(f"{path}:{number}: line not understood: {line}")
            trailer[fields[0]] = fields[1]
            continue
        fields = line.split("\t")
        if trailer or len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: line not understood: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            raise InputError(f"{path}:{number}: slack not a number: {row['slack_ps']}")
        if row["slack_ps"] > 0:
            raise InputError(f"{path}:{number}: endpoint listed with a positive slack")
        rows.append(row)
    missing = [key for key in TRAILER if key not in trailer]
    if missing:
        raise InputError(f"{path}: the session's summary lacks {', '.join(missing)} (cut short?)")
    if not trailer["failing"].isdigit() or int(trailer["failing"]) != len(rows):
        raise InputError(f"{path}: {len(rows)} rows where the summary says {trailer['failing']}")
    try:
        trailer["worst_ps"] = float(trailer["worst_ps"])
    except ValueError:
        raise InputError(f"{path}: worst slack not a number: {trailer['worst_ps']}")
    if rows and abs(trailer["worst_ps"] - min(row["slack_ps"] for row in rows)) > 0.1:
        raise InputError(f"{path}: the worst row differs from the summary's worst slack {trailer['worst_ps']}")
    for row in rows:
        if any(row[key] != trailer[key] for key in ("design", "mode", "corner", "check")):
            raise InputError(f"{path}: a row of {row['design']} {row['mode']} {row['corner']} in a list of "
                             f"{trailer['design']} {trailer['mode']} {trailer['corner']}")
    return rows, trailer


def unescape(name):
    return name.replace("\\", "")


def read_layout(def_path, engine_def_path, macro_lef_path, names):
    """Placed boxes of the named instances and ports of the slice, in um."""
    def read(path):
        try:
            return path.read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")

    engine_text = read(engine_def_path)
    die = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;.*?^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                    engine_text, re.M | re.S)
    if not die:
        raise InputError(f"{engine_def_path}: no units or die area")
    units, x0, y0, x1, y1 = (int(value) for value in die.groups())
    engine_size = ((x1 - x0) / units, (y1 - y0) / units)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(macro_lef_path), re.M)
    if not size:
        raise InputError(f"{macro_lef_path}: no macro size")
    macro_size = (float(size.group(1)), float(size.group(2)))

    boxes = {}
    text = read(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not components or not pins:
        raise InputError(f"{def_path}: no units, components or pins")
    scale = int(units.group(1))
    placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    for match in placed.finditer(components.group(1)):
        name = unescape(match.group(1))
        master = match.group(2)
        if name not in names and master not in ("qlb_engine", "fakeram_256x64"):
            continue
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        width, height = {"qlb_engine": engine_size, "fakeram_256x64": macro_size}.get(master, (0.0, 0.0))
        if match.group(5) not in ("N", "S", "FN", "FS"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, master)
    for match in re.finditer(r"^\s*- (\S+) \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)", pins.group(1), re.M | re.S):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        boxes[unescape(match.group(1))] = (x, y, x, y, "port")
    return boxes


class Floorplan:
    """Regions of the slice: each engine, the SRAM array (the macros' bounding box) and the rest."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.engines = {name: box for name, box in boxes.items() if box[4] == "qlb_engine"}
        macros = [box for box in boxes.values() if box[4] == "fakeram_256x64"]
        if not self.engines or not macros:
            raise InputError("the slice's layout holds no engine or no macro")
        self.array = (min(box[0] for box in macros), min(box[1] for box in macros),
                      max(box[2] for box in macros), max(box[3] for box in macros))

    def place(self, point):
        """Region and centre of a start or end point, where an engine's pins count at its centre."""
        engine = ENGINE.match(point)
        macro = MACRO.match(point)
        if engine:
            name = engine.group(1)
        elif macro:
            name = macro.group(1)
        else:
            name = point.rsplit("/", 1)[0] if "/" in point else point
        if name not in self.boxes:
            raise InputError(f"{name} is not placed in the slice's layout")
        x0, y0, x1, y1, master = self.boxes[name]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if master == "qlb_engine":
            return name, centre
        ax0, ay0, ax1, ay1 = self.array
        if ax0 <= centre[0] <= ax1 and ay0 <= centre[1] <= ay1:
            return "array", centre
        return "outside", centre


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


def classify(row, floorplan, crossing_um):
    start, end, mode = row["startpoint"], row["endpoint"], row["mode"]
    start_port = "/" not in start
    end_port = "/" not in end

    # Test paths
    if mode == "shift" or (start_port and TEST_PORTS.match(start)) or (end_port and TEST_PORTS.match(end)) \
            or (mode == "capture" and start == "rst_n") or "scan_lockup" in start or "scan_lockup" in end:
        return "scan and capture", None
    if BIST_REGISTERS.match(instance(start)) or BIST_REGISTERS.match(instance(end)):
        return "BIST select", None

    # Slice ports, ready input first
    if row["design"] == "qlb_slice":
        if start == "dec_ready":
            return "port dec_ready", None
        if start_port and start.startswith("desc_"):
            return "port desc_*", None
        if start_port and start.startswith("mig_"):
            return "port mig_*", None
        if end_port and end.startswith("dec_"):
            return "port to dec_*", None
        if end == "desc_ready":
            return "port desc_ready", None
        if end == "mig_ready":
            return "port mig_ready", None

    # Engine paths, the engine alone or one of its copies in the slice
    start_engine = ENGINE.match(start)
    end_engine = ENGINE.match(end)
    end_local = end[end_engine.end():] if end_engine else end
    engine_end = row["design"] == "qlb_engine" or end_engine
    if (engine_end and KEY_REGISTER.match(end_local)) or start.startswith("key_in[") \
            or KEY_SOURCE.match(instance(start)) or KEY_SOURCE.match(instance(end)):
        return "key path", None
    if row["design"] == "qlb_engine":
        if start_port or end_port:
            name = "engine port " + re.sub(r"\[\d+\]$", "", start if start_port else end)
            return (name if name in ENGINE_PORT_CLASSES else "other"), None
        return "engine round", None
    if start_engine and end_engine and start_engine.group(1) == end_engine.group(1):
        return "engine round", None

    # Top-level paths by where their ends lie
    start_region, (x0, y0) = floorplan.place(start)
    end_region, (x1, y1) = floorplan.place(end)
    distance = abs(x1 - x0) + abs(y1 - y0)
    place = (start_region, end_region, distance)
    if start_region != end_region or distance >= crossing_um:
        return "array crossing", place
    if MACRO.match(start) or MACRO.match(end):
        return "memory", place
    return "other", place


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+", type=Path, help="failing endpoints of each timing session (TSV)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed slice (DEF)")
    parser.add_argument("--engine-def", type=Path, required=True, help="placed engine (DEF), for its outline")
    parser.add_argument("--macro-lef", type=Path, required=True, help="SRAM macro (LEF), for its outline")
    parser.add_argument("--crossing-um", type=float, default=60.0,
                        help="start-to-end distance from which a path within one region is a crossing")
    parser.add_argument("--out", type=Path, help="every endpoint with its class (TSV)")
    args = parser.parse_args()

    # Read every session's list
    sessions = []
    try:
        for path in args.lists:
            rows, trailer = read_endpoints(path)
            sessions.append((path, rows, trailer))
            print(f"path classes: {path.name}: {trailer['design']} {trailer['mode']} {trailer['corner']} "
                  f"{trailer['check']}, {len(rows)} failing of {trailer['timed']}, worst {trailer['worst_ps']:.1f} ps")
        names = {instance(row[key]) for _, rows, _ in sessions for row in rows for key in ("startpoint", "endpoint")}
        floorplan = Floorplan(read_layout(args.def_file, args.engine_def, args.macro_lef, names))
        print(f"path classes: array x {floorplan.array[0]:.2f} to {floorplan.array[2]:.2f} um, "
              f"y {floorplan.array[1]:.2f} to {floorplan.array[3]:.2f} um, {len(floorplan.engines)} engines")

        # Sort every endpoint
        table = {}
        session_worst = {}
        listed = []
        for path, rows, trailer in sessions:
            column = (trailer["design"], trailer["mode"], trailer["corner"], trailer["check"])
            if column in table:
                raise InputError(f"{path} repeats the session {' '.join(column)}")
            table[column] = {}
            session_worst[column] = trailer["worst_ps"]
            for row in rows:
                name, place = classify(row, floorplan, args.crossing_um)
                count, worst = table[column].get(name, (0, 0.0))
                table[column][name] = (count + 1, min(worst, row["slack_ps"]))
                listed.append((row, name, place))
    except InputError as error:
        print(f"path classes: cannot run: {error}")
        return 2

    # Print a table for each design, one column per session
    totals = {column: sum(count for count, _ in cells.values()) for column, cells in table.items()}
    if sum(totals.values()) != len(listed):
        print(f"path classes: cannot run: {len(listed)} endpoints read, {sum(totals.values())} sorted")
        return 2
    width = 17
    for design in sorted({column[0] for column in table}, key=lambda name: name != "qlb_slice"):
        columns = sorted((column for column in table if column[0] == design),
                         key=lambda column: (column[2] != "SS", MODES.index(column[1]) if column[1] in MODES else 99))
        print(f"\n{design}, failing endpoints / worst slack in ps")
        print(f"{'class':22}" + "".join(f"{column[1] + ' ' + column[2] + ' ' + column[3]:>{width}}"
                                        for column in columns))
        for name in CLASSES:
            foreign = "engine port" if design == "qlb_slice" else "port "
            if name.startswith(foreign) and not any(table[column].get(name) for column in columns):
                continue
            cells = []
            for column in columns:
                count, worst = table[column].get(name, (0, None))
                cells.append(f"{count} / {worst:.1f}" if count else "0")
            print(f"{name:22}" + "".join(f"{cell:>{width}}" for cell in cells))
        print(f"{'all':22}" + "".join(f"{totals[column]:>{width}}" for column in columns))
        print(f"{'worst slack':22}" + "".join(f"{session_worst[column]:>{width}.1f}" for column in columns))

    # List every endpoint left in no class
    others = sorted(((row, place) for row, name, place in listed if name == "other"),
                    key=lambda item: (item[0]["design"], item[0]["corner"] != "SS",
                                      MODES.index(item[0]["mode"]) if item[0]["mode"] in MODES else 99,
                                      item[0]["slack_ps"]))
    print(f"\npath classes: {len(others)} endpoints in no class")
    for row, place in others:
        region = f"{place[0]} to {place[1]}, {place[2]:.1f} um" if place else ""
        print(f"  other {row['design']} {row['mode']} {row['corner']} {row['slack_ps']:.1f} ps "
              f"{row['startpoint']} -> {row['endpoint']} ({region})")

    # Write every endpoint with its class
    if args.out:
        with args.out.open("w") as out:
            out.write("\t".join(["design", "mode", "corner", "check", "slack_ps", "class", "startpoint", "endpoint",
                                 "start_region", "end_region", "distance_um"]) + "\n")
            for row, name, place in listed:
                where = [place[0], place[1], f"{place[2]:.1f}"] if place else ["-", "-", "-"]
                out.write("\t".join([row["design"], row["mode"], row["corner"], row["check"],
                                     f"{row['slack_ps']:.1f}", name, row["startpoint"], row["endpoint"]]
                                    + where) + "\n")
        print(f"path classes: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
