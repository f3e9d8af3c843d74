#!/usr/bin/env python3
"""Hand-off abstract of the slice with the M7 bands open"""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(.*?)(?=\bNEW\b|;|$)", re.S)
POINT = re.compile(r"\(\s*(" + NUMBER + r"|\*)\s+(" + NUMBER + r"|\*)(?:\s+" + NUMBER + r")?\s*\)")


def cannot_run(message):
    print(f"handoff lef: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(r"^" + name + r"\b.*?^END " + name + r"\b", text, re.S | re.M)
    if not match:
        cannot_run(f"no {name} section in {path}")
    return match.group(0)


def tech_vias(text, layer):
    """Half sizes of each technology via's shape on the layer, in microns"""
    sizes = {}
    for name, body in re.findall(r"^VIA (\w+).*?\n(.*?)^END \1", text, re.S | re.M):
        for shapes in re.findall(r"LAYER " + layer + r"\s*;(.*?)(?=LAYER|\Z)", body, re.S):
            for x1, y1, x2, y2 in re.findall(r"RECT\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")", shapes):
                sizes[name] = (max(abs(float(x1)), abs(float(x2))), max(abs(float(y1)), abs(float(y2))))
    return sizes


def def_vias(text, layer, units):
    """Half sizes of each generated via of the DEF on the layer, in microns"""
    sizes = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", text, re.S | re.M):
        if layer not in body.split():
            continue
        numbers = lambda key, count: [int(value) for value in re.search(key + r"((?:\s+-?\d+){" + str(count) + "})", body).group(1).split()]
        try:
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
            rows, columns = numbers("ROWCOL", 2)
        except AttributeError:
            cannot_run(f"cannot read the via {name} of the DEF")
        layers = re.search(r"LAYERS\s+(\w+)\s+\w+\s+(\w+)", body).groups()
        enclosure_x, enclosure_y = (bottom_x, bottom_y) if layers[0] == layer else (top_x, top_y)
        width = columns * cut_x + (columns - 1) * space_x + 2 * enclosure_x
        height = rows * cut_y + (rows - 1) * space_y + 2 * enclosure_y
        sizes[name] = (width / 2 / units, height / 2 / units)
    return sizes


def shapes_on_layer(nets, layer, units, default_width, vias):
    """Boxes of the routed wires and vias of the layer, in microns"""
    boxes = []
    for statement in nets.split(";"):
        if "ROUTED" not in statement:
            continue
        for match in SEGMENT.finditer(statement[statement.index("ROUTED"):]):
            wire_layer, rest = match.groups()
            points = []
            for x, y in POINT.findall(rest):
                last = points[-1] if points else (None, None)
                points.append((float(last[0]) if x == "*" else float(x), float(last[1]) if y == "*" else float(y)))
            words = rest.split()
            via = next((word for word in words if word in vias), None)
            if via and points:
                half_x, half_y = vias[via]
                x, y = points[-1][0] / units, points[-1][1] / units
                boxes.append((x - half_x, y - half_y, x + half_x, y + half_y, via))
            if wire_layer != layer or len(points) < 2:
                continue
            width = default_width
            if words and re.fullmatch(r"\d+", words[0]) and int(words[0]) > 0:
                width = int(words[0]) / units
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((min(x1, x2) / units - width / 2, min(y1, y2) / units - width / 2,
                              max(x1, x2) / units + width / 2, max(y1, y2) / units + width / 2, "wire"))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the views stage")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the slice")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    layer = arguments.layer

    # Read the bands from the DEF's blockages
    design = read(arguments.def_file)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\d+) (\d+) \)\s*\(\s*(\d+) (\d+) \)", design).groups()]
    bands = sorted((float(x1) / units, float(x2) / units) for x1, y1, x2, y2 in re.findall(
        r"-\s+LAYER " + layer + r"\s+RECT\s+\(\s*(\d+) (\d+) \)\s*\(\s*(\d+) (\d+) \)", section(design, "BLOCKAGES", arguments.def_file)))
    if not bands:
        cannot_run(f"the DEF has no {layer} blockage")
    print(f"handoff lef: {len(bands)} {layer} bands from {bands[0][0]:.3f} to {bands[-1][1]:.3f} um")

    # Check that no wire or via of the layer lies in a band
    tech = read(arguments.tech)
    width_match = re.search(r"^LAYER " + layer + r"\b.*?^\s*WIDTH\s+(" + NUMBER + r")", tech, re.S | re.M)
    if not width_match:
        cannot_run(f"no width of {layer} in {arguments.tech}")
    vias = tech_vias(tech, layer)
    vias.update(def_vias(section(design, "VIAS", arguments.def_file), layer, units))
    boxes = []
    for name in ("SPECIALNETS", "NETS"):
        boxes += shapes_on_layer(section(design, name, arguments.def_file), layer, units, float(width_match.group(1)), vias)
    if not boxes:
        cannot_run(f"no {layer} shape was found in the DEF's nets")
    inside = [box for box in boxes for left, right in bands if box[0] < right and box[2] > left]
    print(f"handoff lef: {len(boxes)} {layer} wires and vias in the nets, {len(inside)} of them in a band")
    if inside:
        for box in inside[:5]:
            print(f"handoff lef: in a band: {box[4]} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        sys.exit(1)

    # Replace the layer's obstruction over the die by the strips between the bands
    abstract = read(arguments.lef)
    whole = re.compile(r"(^\s*LAYER " + layer + r" ;\n)(\s*)RECT\s+0 0 " + NUMBER + r" " + NUMBER + r" ;\n", re.M)
    block = re.search(r"^\s*OBS\b.*?^\s*END\s*$", abstract, re.S | re.M)
    if not block:
        cannot_run(f"no obstruction in {arguments.lef}")
    obstruction = block.group(0)
    found = whole.search(obstruction)
    if not found:
        cannot_run(f"the obstruction of {arguments.lef} does not cover the die on {layer}")
    strips = []
    left = die[0]
    for band_left, band_right in bands:
        if band_left > left:
            strips.append((left, band_left))
        left = max(left, band_right)
    if left < die[2]:
        strips.append((left, die[2]))
    indent = found.group(2)
    rectangles = "".join(f"{indent}RECT  {x1:.3f} {die[1]:.3f} {x2:.3f} {die[3]:.3f} ;\n" for x1, x2 in strips)
    opened = obstruction.replace(found.group(0), found.group(1) + rectangles, 1)
    pins = re.findall(r"LAYER " + layer + r" ;", abstract[:abstract.index(obstruction)])
    if pins:
        cannot_run(f"{len(pins)} pin shapes of {arguments.lef} lie on {layer}")
    with open(arguments.output, "w") as handle:
        handle.write(abstract.replace(obstruction, opened, 1))
    print(f"handoff lef: {layer} obstructed in {len(strips)} strips, open over {len(bands)} bands of "
          f"{bands[0][1] - bands[0][0]:.3f} um; wrote {arguments.output}")


if __name__ == "__main__":
    main()
