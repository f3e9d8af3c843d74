#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

# Targets of the specification and the floorplan
MAX_ASPECT = 1.2
MAX_UTILIZATION = 0.75
CHAIN_COUNT = {"engine": 4, "slice": 24}
CHAIN_SPREAD = 2
M7_SHARE = 1 / 3

PIN_RULES = {
    "engine": [
        (("clk", "rst_n", "start", "ct_in[*", "key_in[*"), "left", None),
        (("done", "sid_out[*"), "top", None),
        (("scan_en", "scan_in[*", "scan_out[*"), "bottom", None),
    ],
    "slice": [
        (("desc_*",), "left", None),
        (("dec_*",), "right", None),
        (("mig_*",), "bottom", "west"),
        (("clk", "rst_n"), "bottom", None),
        (("tck", "trst_n", "tms", "tdi", "tdo", "scan_*", "test_mode"), "bottom", "east"),
    ],
}
SUPPLY_PIN_LAYER = {"engine": "M5", "slice": "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def report(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
    if not ok:
        failures.append(name)


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def plain(name):
    return name.replace("\\", "")


# Read the flow's settings: plain "set name value" lines with literal values
def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^set (\w+) (.+)$", line.strip())
        if not found or "$" in found.group(2) or "[" in found.group(2):
            continue
        value = found.group(2).strip().strip("{}").strip('"')
        try:
            settings[found.group(1)] = float(value)
        except ValueError:
            settings[found.group(1)] = value
    return settings


def read_limits(path):
    limits = {}
    section = ""
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line.startswith("["):
            section = line.strip("[]")
            continue
        found = re.match(r'^(\w+)\s*=\s*"([^"]*)"', line)
        if found:
            limits[f"{section}.{found.group(1)}"] = found.group(2)
    return limits


# Read the sizes and pins of every master from the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = ""
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# Read the parts of a DEF file that the checks need
class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.units = float(found.group(1))
        found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in found.groups())
        self.rows = [
            (int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        ]
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
            self.tracks.setdefault((layer, axis), (int(start) / self.units, int(count), int(step) / self.units))
        self.vias = self.read_vias(self.section(text, "VIAS"))
        self.components = {}
        for statement in self.statements(self.section(text, "COMPONENTS")):
            found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                words = statement.split()
                self.components[words[1]] = (words[2], None, None, None, "UNPLACED")
        self.pins = {}
        for statement in self.statements(self.section(text, "PINS")):
            name = statement.split()[1]
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "shapes": [(layer, *(int(v) / self.units for v in box)) for layer, *box in shapes],
                "place": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
            }
        self.blockages = []
        for statement in self.statements(self.section(text, "BLOCKAGES")):
            found = re.match(r"- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if found:
                layer, *box = found.groups()
                self.blockages.append((layer, *(int(v) / self.units for v in box)))
        self.special_shapes = self.read_wiring(self.section(text, "SPECIALNETS"), special=True)
        self.connections = {}
        self.net_of = {}
        self.signal_shapes = []
        for statement in self.statements(self.section(text, "NETS")):
            head, _, wiring = statement.partition(" + ")
            words = head.split()
            net = words[1]
            pairs = re.findall(r"\( (\S+) (\S+) \)", head)
            self.connections[net] = pairs
            for pair in pairs:
                self.net_of[pair] = net
            if "ROUTED" in wiring:
                self.signal_shapes.extend(self.read_wiring("- x + " + wiring, special=False))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    @staticmethod
    def statements(section):
        return [statement.strip() for statement in section.split(";") if statement.strip().startswith("-")]

    def read_vias(self, section):
        vias = {}
        for statement in self.statements(section):
            name = statement.split()[1]
            extents = {}
            for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = [int(v) / self.units for v in box]
                extents[layer] = (box[2] - box[0], box[3] - box[1])
            rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+).*ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", statement)
            if rule:
                cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
                array_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / self.units
                array_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / self.units
                extents[bottom] = (array_x + 2 * int(bx) / self.units, array_y + 2 * int(by) / self.units)
                extents[top] = (array_x + 2 * int(tx) / self.units, array_y + 2 * int(ty) / self.units)
            vias[name] = extents
        return vias

    # Return (layer, x0, y0, x1, y1, kind) for every wire and via pad of the wiring
    def read_wiring(self, section, special):
        shapes = []
        for statement in self.statements(section):
            for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
                words = part.split()
                layer = words[0]
                width = int(words[1]) / self.units if special and words[1].isdigit() else 0.0
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x) / self.units, last[1] if y == "*" else int(y) / self.units))
                after = part.split(")")[-1].split()
                via = after[0] if after and after[0] in self.vias else None
                for first, second in zip(points, points[1:]):
                    half = width / 2
                    shapes.append((layer, min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                   max(first[0], second[0]) + half, max(first[1], second[1]) + half, "wire"))
                if via and points:
                    x, y = points[-1]
                    for via_layer, (size_x, size_y) in self.vias[via].items():
                        shapes.append((via_layer, x - size_x / 2, y - size_y / 2, x + size_x / 2, y + size_y / 2, "via"))
        return shapes


def overlaps(a, b, tolerance=1e-4):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def instance_box(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    aspect = max(width, height) / min(width, height)
    report(aspect <= MAX_ASPECT, "outline", f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (at most {MAX_ASPECT})")


def core_box(design):
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27)


def check_utilization(design, masters, halo):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        kind = masters[component[0]]["class"]
        width, height = masters[component[0]]["size"]
        if kind.startswith("BLOCK"):
            macro_area += (width + 2 * halo) * (height + 2 * halo)
        elif "SPACER" not in kind:
            cell_area += width * height
    share = (cell_area + macro_area) / core_area
    report(share <= MAX_UTILIZATION, "utilization",
           f"{share:.1%} of the core ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros with halos, "
           f"core {core_area:.0f} um2; at most {MAX_UTILIZATION:.0%})")


def check_keepouts(design, masters, halo):
    core = core_box(design)
    macros = {name: instance_box(c, masters) for name, c in design.components.items()
              if masters[c[0]]["class"].startswith("BLOCK")}
    faults = []
    for name, box in macros.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{plain(name)} leaves the core")
        for other, other_box in macros.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"{plain(name)} overlaps {plain(other)}")
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros.values()]
    unplaced = 0
    intruders = 0
    for name, component in design.components.items():
        if name in macros:
            continue
        if component[1] is None:
            unplaced += 1
            continue
        box = instance_box(component, masters)
        if any(overlaps(box, keepout) for keepout in halos):
            intruders += 1
            if intruders <= 5:
                faults.append(f"{plain(name)} lies in a macro halo")
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")
    report(not faults and intruders == 0, "keep-outs",
           f"{len(macros)} macros inside the core, {intruders} cells within {halo} um of a macro"
           + ("; " + "; ".join(faults) if faults else ""))


def check_macros(design, masters, settings):
    srams = {}
    engines = {}
    for name, component in design.components.items():
        found = re.search(r"g_(sram|engine)\\?\[(\d+)\\?\]", name)
        if found and masters[component[0]]["class"].startswith("BLOCK"):
            (srams if found.group(1) == "sram" else engines)[int(found.group(2))] = component
    faults = []
    expected = int(settings["sram_columns"] * settings["sram_rows"])
    if sorted(srams) != list(range(expected)):
        faults.append(f"SRAM indices {sorted(srams)}, expected 0 to {expected - 1}")
    if not engines:
        faults.append("no engine found")
    for index, component in srams.items():
        if component[3] not in ("N", "FN"):
            faults.append(f"g_sram[{index}] is {component[3]}; only R0 (N) and MY (FN) are allowed")
    for index, component in engines.items():
        if component[3] != "N":
            faults.append(f"g_engine[{index}] is {component[3]}, not R0")

    # Server table in the lowest row
    server = [component[2] for index, component in srams.items() if index < 8]
    affinity = [component[2] for index, component in srams.items() if index >= 8]
    if server and affinity and max(server) >= min(affinity):
        faults.append("the server-table macros are not all below the affinity macros")

    # Back-to-back pairs with their pin edges on channels
    channel = settings["sram_channel"]
    boxes = {index: instance_box(component, masters) for index, component in srams.items()}
    for index, component in srams.items():
        box = boxes[index]
        same_row = [(other, boxes[other]) for other in boxes if other != index and abs(boxes[other][1] - box[1]) < 0.01]
        back_x = box[2] if component[3] == "N" else box[0]
        partner = [other for other, other_box in same_row
                   if abs((other_box[0] if component[3] == "N" else other_box[2]) - back_x) < 0.01]
        if len(partner) != 1 or srams[partner[0]][3] == component[3]:
            faults.append(f"g_sram[{index}] has no mirrored partner against its back")
        if component[3] == "N":
            gaps = [box[0] - other_box[2] for other, other_box in same_row if other_box[2] <= box[0] + 0.01]
        else:
            gaps = [other_box[0] - box[2] for other, other_box in same_row if other_box[0] >= box[2] - 0.01]
        if gaps and min(gaps) < channel - 0.05:
            faults.append(f"g_sram[{index}] faces a channel of {min(gaps):.2f} um, under {channel} um")
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    report(not faults, "macros",
           f"{len(srams)} SRAMs in {len(rows)} rows of back-to-back pairs, {len(engines)} engines"
           + ("; " + "; ".join(faults[:8]) if faults else ""))


def pin_edge(design, pin):
    left, bottom, right, top = design.die
    x, y = pin["place"]
    distances = {"left": x - left, "right": right - x, "bottom": y - bottom, "top": top - y}
    return min(distances, key=distances.get)


def check_pins(design, level, settings, limits):
    allowed = set(str(settings["engine_pin_layer_horizontal" if level == "engine" else "pin_layers_horizontal"]).split())
    allowed |= set(str(settings["engine_pin_layer_vertical" if level == "engine" else "pin_layers_vertical"]).split())
    top_layer = limits.get("routing.top_layer", "")
    middle = (design.die[0] + design.die[2]) / 2
    faults = []
    counts = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in pin["shapes"]}
            if layers != {SUPPLY_PIN_LAYER[level]}:
                faults.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER[level]}")
            continue
        bare = plain(name)
        rule = next((rule for rule in PIN_RULES[level] if any(matches(bare, p) for p in rule[0])), None)
        if rule is None:
            faults.append(f"{bare} has no side in the floorplan")
            continue
        if pin["place"] is None:
            faults.append(f"{bare} is not placed")
            continue
        edge = pin_edge(design, pin)
        if edge != rule[1]:
            faults.append(f"{bare} on the {edge} edge, not {rule[1]}")
        if rule[2] == "west" and pin["place"][0] >= middle or rule[2] == "east" and pin["place"][0] <= middle:
            faults.append(f"{bare} not in the {rule[2]} half")
        for layer, *_ in pin["shapes"]:
            if layer not in allowed or LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                faults.append(f"{bare} on {layer}")
        counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    report(not faults, "pins", f"{summary}; layers {sorted(allowed)}" + ("; " + "; ".join(faults[:8]) if faults else ""))


# Follow every chain from its scan input through flops, lockup latches and engine segments
def trace_chains(design, masters, segment_lengths):
    def kind(component_name, pin):
        if component_name == "PIN":
            return "out" if plain(pin).startswith("scan_out[") else None
        master = design.components[component_name][0]
        if master.startswith("SDFH") and pin == "SI":
            return "flop"
        if master.startswith("DLL") and pin == "D":
            return "latch"
        if plain(pin).startswith("scan_in[") and masters[master]["class"].startswith("BLOCK"):
            return "segment"
        if re.match(r"(BUF|INV|HB)", master) and pin == "A":
            return "buffer"
        return None

    chains = {}
    problems = []
    seen = set()
    ports = sorted((plain(name) for name in design.pins if plain(name).startswith("scan_in[")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    for port in ports:
        index = int(re.search(r"\d+", port).group())
        net = design.net_of.get(("PIN", next(n for n in design.pins if plain(n) == port)))
        length = 0
        segments = 0
        latches = 0
        end = None
        while net is not None and end is None:
            frontier = [net]
            steps = []
            visited_nets = set()
            while frontier:
                current = frontier.pop()
                if current in visited_nets:
                    continue
                visited_nets.add(current)
                for component_name, pin in design.connections.get(current, []):
                    role = kind(component_name, pin)
                    if role == "buffer":
                        frontier.append(design.net_of.get((component_name, "Y")))
                    elif role:
                        steps.append((role, component_name, pin))
            frontier = [n for n in frontier if n]
            if len(steps) != 1:
                problems.append(f"{port}: {len(steps)} next elements after {length} flops")
                break
            role, component_name, pin = steps[0]
            if (component_name, pin) in seen:
                problems.append(f"{port}: loops at {plain(component_name)}")
                break
            seen.add((component_name, pin))
            if role == "flop":
                length += 1
                net = design.net_of.get((component_name, "QN"))
            elif role == "latch":
                latches += 1
                net = design.net_of.get((component_name, "Q"))
            elif role == "segment":
                segment = int(re.search(r"\d+", plain(pin)).group())
                if segment not in segment_lengths:
                    problems.append(f"{port}: no length known for segment {segment} of {plain(component_name)}")
                    break
                length += segment_lengths[segment]
                segments += 1
                net = design.net_of.get((component_name, pin.replace("scan_in", "scan_out")))
            else:
                end = int(re.search(r"\d+", plain(pin)).group())
        if end is None and not problems[-1:] or net is None:
            problems.append(f"{port}: ends without reaching a scan output")
        chains[index] = {"length": length, "segments": segments, "latches": latches, "end": end}
    flops = sum(1 for c in design.components.values() if c[0].startswith("SDFH"))
    stitched = sum(1 for role in seen if design.components.get(role[0], ("",))[0].startswith("SDFH"))
    return chains, problems, flops, stitched


def check_chains(design, masters, level, engine_def):
    segment_lengths = {}
    if level == "slice":
        engine_chains, engine_problems, _, _ = trace_chains(engine_def, masters, {})
        if engine_problems:
            report(False, "chains", "the engine's own chains are broken: " + "; ".join(engine_problems[:4]))
            return
        segment_lengths = {index: chain["length"] for index, chain in engine_chains.items()}
    chains, problems, flops, stitched = trace_chains(design, masters, segment_lengths)
    faults = list(problems)
    if len(chains) != CHAIN_COUNT[level]:
        faults.append(f"{len(chains)} chains, expected {CHAIN_COUNT[level]}")
    for index, chain in chains.items():
        if chain["end"] is not None and chain["end"] != index:
            faults.append(f"scan_in[{index}] ends at scan_out[{chain['end']}]")
        if level == "slice" and chain["segments"] != 1:
            faults.append(f"chain {index} passes {chain['segments']} engine segments")
    if stitched != flops:
        faults.append(f"{flops - stitched} of {flops} scan flops are on no chain")
    lengths = [chain["length"] for chain in chains.values()] or [0]
    spread = max(lengths) - min(lengths)
    if spread > CHAIN_SPREAD:
        faults.append(f"lengths differ by {spread} flops, more than {CHAIN_SPREAD}")
    latches = sum(chain["latches"] for chain in chains.values())
    report(not faults, "chains",
           f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches, "
           f"{stitched} of {flops} scan flops stitched" + ("; " + "; ".join(faults[:8]) if faults else ""))


def layer_top(layer_range):
    return str(layer_range).split("-")[-1]


def check_layers(design, level, settings, limits):
    faults = []
    top_layer = limits.get("routing.top_layer")
    top_supply = limits.get("routing.top_supply_layer")
    if not top_layer or not top_supply:
        report(False, "routing layers", "the limits file gives no [routing] top_layer and top_supply_layer")
        return
    signal_range = settings[f"{level}_signal_layers"]
    clock_range = settings[f"clock_layers_{level}"]
    if layer_top(signal_range) != top_layer:
        faults.append(f"signals route up to {layer_top(signal_range)}, the limit is {top_layer}")
    if LAYER_ORDER.index(layer_top(clock_range)) > LAYER_ORDER.index(top_layer):
        faults.append(f"clocks route up to {layer_top(clock_range)}")
    supply_layers = {shape[0] for shape in design.special_shapes if shape[0] in LAYER_ORDER}
    above = sorted(layer for layer in supply_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply))
    if above:
        faults.append(f"supply shapes on {above}, above {top_supply}")
    signal_layers = {shape[0] for shape in design.signal_shapes if shape[0] in LAYER_ORDER}
    high = sorted(layer for layer in signal_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer))
    if high:
        faults.append(f"signal wires on {high}, above {top_layer}")
    report(not faults, "routing layers",
           f"signals {signal_range}, clocks {clock_range}, supply on {sorted(supply_layers)}, "
           f"{len(design.signal_shapes)} routed signal shapes" + ("; " + "; ".join(faults) if faults else ""))


def check_m7(design):
    left, bottom, right, top = design.die
    bands = sorted(b[1:] for b in design.blockages if b[0] == "M7")
    faults = []
    if not bands:
        report(False, "M7 reservation", "no M7 obstruction found")
        return
    for band in bands:
        if band[1] > bottom + 1e-6 or band[3] < top - 1e-6:
            faults.append(f"band at x {band[0]:.3f} does not span the die height")
    inner = [band for band in bands if band[0] > left + 1e-6 and band[2] < right - 1e-6]
    widths = {round(band[2] - band[0], 3) for band in inner}
    pitches = {round(second[0] - first[0], 3) for first, second in zip(inner, inner[1:])}
    if len(widths) > 1 or len(pitches) > 1:
        faults.append(f"bands are not evenly spaced (widths {sorted(widths)}, pitches {sorted(pitches)})")
    start, count, step = design.tracks[("M7", "X")]
    tracks = [start + i * step for i in range(count)]
    reserved = sum(1 for x in tracks if any(band[0] <= x <= band[2] for band in bands))
    share = reserved / len(tracks)
    if share < M7_SHARE:
        faults.append(f"{share:.1%} of the tracks reserved, under a third")

    # M7 carries no supply strap, and no supply or signal shape lies in a band
    for layer, x0, y0, x1, y1, shape_kind in design.special_shapes:
        if layer != "M7":
            continue
        if shape_kind == "wire":
            faults.append(f"supply wire on M7 at x {x0:.3f}")
        if any(x0 < band[2] and band[0] < x1 for band in bands):
            faults.append(f"supply via on M7 in a band at ({x0:.3f}, {y0:.3f})")
    signal_intrusions = sum(1 for layer, x0, y0, x1, y1, _ in design.signal_shapes
                            if layer == "M7" and any(x0 < band[2] and band[0] < x1 for band in bands))
    if signal_intrusions:
        faults.append(f"{signal_intrusions} signal shapes on M7 in a band")
    pitch_text = f"{sorted(pitches)[0]:.3f}" if pitches else "n/a"
    report(not faults, "M7 reservation",
           f"{len(bands)} bands, width {sorted(widths)[0] if widths else 0:.3f} um, pitch {pitch_text} um, "
           f"{reserved} of {len(tracks)} tracks ({share:.1%})" + ("; " + "; ".join(faults[:6]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["engine", "slice"])
    parser.add_argument("--build", required=True, type=Path, help="the level's build folder")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout to check (default: BUILD/placed.def)")
    parser.add_argument("--engine-def", type=Path, help="placed engine, for its chain lengths (default: BUILD/../engine/placed.def)")
    parser.add_argument("--engine-lef", type=Path, help="engine abstract (default: BUILD/../engine/views/qlb_engine.lef)")
    parser.add_argument("--settings", type=Path, default=PROJECT / "flow" / "settings.tcl")
    parser.add_argument("--grade-settings", type=Path, help="a grade's settings file, read over the flow's")
    parser.add_argument("--platform", type=Path, default=PLATFORM)
    args = parser.parse_args()

    design_name = f"qlb_{args.level}"
    def_file = args.def_file or args.build / "placed.def"
    limits_file = PROJECT / "signoff" / f"{design_name}.limits.toml"
    lefs = [args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(args.platform / "lef" / "fakeram_256x64.lef")
    engine_def = None
    if args.level == "slice":
        lefs.append(args.engine_lef or args.build.parent / "engine" / "views" / "qlb_engine.lef")
        engine_def_file = args.engine_def or args.build.parent / "engine" / "placed.def"
    for path in [def_file, limits_file, args.settings, *([args.grade_settings] if args.grade_settings else []), *lefs] + ([engine_def_file] if args.level == "slice" else []):
        if not Path(path).exists():
            print(f"FAIL inputs: {path} is missing")
            return 1

    print(f"check_floorplan: {design_name} from {def_file}", flush=True)
    settings = read_settings(args.settings)
    if args.grade_settings:
        settings.update(read_settings(args.grade_settings))
    limits = read_limits(limits_file)
    masters = read_lef(lefs)
    design = Def(def_file)
    if args.level == "slice":
        print(f"check_floorplan: engine chains from {engine_def_file}", flush=True)
        engine_def = Def(engine_def_file)
    unknown = sorted({c[0] for c in design.components.values() if c[0] not in masters})
    if unknown:
        print(f"FAIL inputs: masters without LEF: {unknown[:5]}")
        return 1

    halo = settings["macro_halo"]
    check_outline(design)
    check_utilization(design, masters, halo)
    check_keepouts(design, masters, halo)
    if args.level == "slice":
        check_macros(design, masters, settings)
    check_pins(design, args.level, settings, limits)
    check_chains(design, masters, args.level, engine_def)
    check_layers(design, args.level, settings, limits)
    if args.level == "slice":
        check_m7(design)

    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        sys.exit(1)
