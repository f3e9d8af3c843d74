#!/usr/bin/env python3
"""Pin, band and bump tables of the slice from its hand-off abstract"""

import argparse
import collections
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
EDGE_ORDER = {"west": 0, "east": 1, "south": 2, "north": 3}


def cannot_run(message):
    print(f"pin table: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")


def bit_list(bits):
    """Bits as ranges, or as an arithmetic run with its step"""
    bits = sorted(bits)
    if len(bits) > 2:
        steps = {b - a for a, b in zip(bits, bits[1:])}
        if len(steps) == 1 and steps != {1}:
            return f"{bits[0]} to {bits[-1]}, step {steps.pop()}"
    ranges = []
    for bit in bits:
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in ranges)


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off abstract of the slice")
    parser.add_argument("--sources", required=True, help="supply feed points that the floorplan writes")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-offset", type=float, default=25.0)
    parser.add_argument("--band-layer", default="M7")
    parser.add_argument("--run", required=True, help="the run whose layout the abstract comes from")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        cannot_run("no run is named for the layout")

    # Read the outline and the pins
    text = read(arguments.lef)
    size = re.search(r"SIZE\s+(" + NUMBER + r")\s+BY\s+(" + NUMBER + r")", text)
    if not size:
        cannot_run(f"no SIZE in {arguments.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if not pins:
        cannot_run(f"no pin in {arguments.lef}")

    # Group the signal pins by bus, edge and layer
    groups = collections.defaultdict(list)
    supplies = {}
    for name, body in pins:
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        shapes = re.findall(r"LAYER (\w+) ;\s*((?:RECT\s+[^;]+;\s*)+)", body)
        if not shapes:
            cannot_run(f"pin {name} has no shape")
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = shapes
            continue
        layer, rects = shapes[0]
        x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects).groups())
        if x1 <= 0.0:
            edge, position = "west", (y1 + y2) / 2
        elif x2 >= width:
            edge, position = "east", (y1 + y2) / 2
        elif y1 <= 0.0:
            edge, position = "south", (x1 + x2) / 2
        elif y2 >= height:
            edge, position = "north", (x1 + x2) / 2
        else:
            cannot_run(f"pin {name} lies on no edge")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        groups[(edge, base, layer, direction)].append((bit, position))
    signal_count = sum(len(members) for members in groups.values())

    # Pin rows, each edge in order along it
    rows = []
    for (edge, base, layer, direction), members in sorted(
            groups.items(), key=lambda item: (EDGE_ORDER[item[0][0]], min(p for _, p in item[1]), item[0][1])):
        positions = sorted(position for _, position in members)
        bits = [bit for bit, _ in members if bit is not None]
        if len(positions) == 1:
            span, pitch = f"{positions[0]:.3f}", "-"
        else:
            span = f"{positions[0]:.3f} to {positions[-1]:.3f}"
            pitch = f"{min(b - a for a, b in zip(positions, positions[1:])):.3f}"
        rows.append([edge, f"``{base}``" + (f" [{bit_list(bits)}]" if bits else ""), direction, layer,
                     str(len(members)), span, pitch])

    # Bands left open on the band layer, from the gaps in its obstruction
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obstruction:
        cannot_run(f"no obstruction in {arguments.lef}")
    layer_shapes = re.search(r"LAYER " + arguments.band_layer + r" ;\s*((?:RECT\s+[^;]+;\s*)+)", obstruction.group(1))
    if not layer_shapes:
        cannot_run(f"no {arguments.band_layer} obstruction in {arguments.lef}")
    strips = sorted((float(x1), float(x2)) for x1, _, x2, _ in
                    re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", layer_shapes.group(1)))
    bands = [(left[1], right[0]) for left, right in zip(strips, strips[1:]) if right[0] > left[1]]
    if not bands:
        cannot_run(f"{arguments.band_layer} is obstructed over the whole slice in {arguments.lef}")
    open_share = sum(right - left for left, right in bands) / width

    # Supply straps on the pins' top layer
    supply_rows = []
    for net in sorted(supplies):
        for layer, rects in supplies[net]:
            boxes = [tuple(float(value) for value in box) for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects)]
            widths = sorted({round(x2 - x1, 3) for x1, _, x2, _ in boxes})
            supply_rows.append([f"``{net}``", layer, str(len(boxes)), ", ".join(f"{value:.3f}" for value in widths),
                                f"{min(b[0] for b in boxes):.3f} to {max(b[2] for b in boxes):.3f}"])
    if not supply_rows:
        cannot_run(f"no supply pin in {arguments.lef}")

    # Bumps from the feed points, three on the strap under each bump
    bumps = []
    for net, body in re.findall(r"^sources\.(\w+) = \[(.*)\]$", read(arguments.sources), re.M):
        points = [(float(x), float(y)) for _, x, y in re.findall(r'\["(\w+)", (' + NUMBER + r"), (" + NUMBER + r")\]", body)]
        if not points:
            cannot_run(f"no feed point of {net} in {arguments.sources}")
        for x, y in points:
            column = round((x - arguments.bump_offset) / arguments.bump_pitch)
            row = round((y - arguments.bump_offset) / arguments.bump_pitch)
            centre = (arguments.bump_offset + column * arguments.bump_pitch, arguments.bump_offset + row * arguments.bump_pitch)
            if abs(centre[0] - x) > arguments.bump_pitch / 4 or abs(centre[1] - y) > arguments.bump_pitch / 4:
                cannot_run(f"feed point ({x}, {y}) of {net} is not under a bump of the grid")
            bumps.append((centre[1], centre[0], net))
    bump_map = {}
    for y, x, net in bumps:
        if bump_map.get((x, y), net) != net:
            cannot_run(f"the bump at ({x}, {y}) is fed as two nets")
        bump_map[(x, y)] = net
    if not bump_map:
        cannot_run(f"no bump in {arguments.sources}")
    columns = sorted({x for x, _ in bump_map})
    bump_rows = []
    for y in sorted({y for _, y in bump_map}, reverse=True):
        bump_rows.append([f"{y:.0f}"] + [bump_map.get((x, y), "-") for x in columns])

    # Write the tables
    lines = [
        ".. This file is generated by scripts/handoff_pin_table.py (make handoff-pins); do not edit it.",
        "",
        f"The tables below are generated from the hand-off abstract of {arguments.run}. The slice "
        f"measures {width:.3f} x {height:.3f} um, and positions are in um from its lower left corner, "
        "along the edge (y on the west and east edges, x on the south and north edges).",
        "",
    ]
    lines += table(["Edge", "Pins", "Direction", "Layer", "Count", "Position", "Least pitch"], rows)
    lines += ["", f"There are {signal_count} signal pins in all.", ""]
    lines += [f"The {arguments.band_layer} obstruction leaves {len(bands)} vertical bands open over the whole "
              f"height of the slice, {open_share * 100:.1f}% of its width:", ""]
    lines += table(["Band", "From x", "To x", "Width"],
                   [[str(index), f"{left:.3f}", f"{right:.3f}", f"{right - left:.3f}"] for index, (left, right) in enumerate(bands)])
    lines += ["", "The supply pins are straps over the whole height of the slice:", ""]
    lines += table(["Pin", "Layer", "Straps", "Widths", "From x to x"], supply_rows)
    lines += ["", "The bumps that feed the slice's mesh, by row (y of the bump centre) and column (x):", ""]
    lines += table(["y \\\\ x"] + [f"{x:.0f}" for x in columns], bump_rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin table: {signal_count} signal pins in {len(rows)} rows, {len(bands)} bands, "
          f"{len(bump_map)} bumps; wrote {arguments.output}")


if __name__ == "__main__":
    main()
