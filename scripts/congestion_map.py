#!/usr/bin/env python3
"""Congestion map of a placed or routed level as a PNG.

Shades the standard-cell density in 2.16 um bins, outlines the macros and engines, and marks
every gcell edge that the router's congestion report lists. Needs only the standard library.
"""

import argparse
import glob
import re
import struct
import sys
import zlib

BIN_UM = 2.16
PIXEL_UM = 0.25


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r'MACRO (\S+)', line)
                if match:
                    name = match.group(1)
                match = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    die = None
    cells = []
    blocks = []
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = re.match(r'\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if not match:
                    continue
                master = match.group(2)
                if master not in sizes:
                    raise SystemExit(f'congestion map: no size for {master}')
                width, height = sizes[master]
                if match.group(6) in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                x = int(match.group(4)) / 1000
                y = int(match.group(5)) / 1000
                if match.group(3) == 'FIXED' and width * height > 50:
                    blocks.append((master, x, y, x + width, y + height))
                elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
                    cells.append((x, y, width * height))
    if die is None:
        raise SystemExit(f'congestion map: no DIEAREA in {path}')
    return die, cells, blocks


def read_markers(path):
    markers = []
    unparsed = 0
    with open(path) as report:
        for line in report:
            match = re.match(r'\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
            if match:
                markers.append(tuple(float(v) for v in match.groups()))
            elif line.strip() and not re.match(r'\s*(violation type:|srcs:|comment:)', line):
                unparsed += 1
    if unparsed:
        raise SystemExit(f'congestion map: {unparsed} unparsed lines in {path}')
    return markers


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n')
        png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        png.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('report', help="the router's congestion report")
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--lef', action='append', default=[], help='LEF of the macros and engines')
    parser.add_argument('--platform', default='/opt/orfs/flow/platforms/asap7')
    args = parser.parse_args()

    cell_lefs = glob.glob(f'{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef')
    if not cell_lefs:
        raise SystemExit('congestion map: no cell LEF found')
    sizes = read_cell_sizes(cell_lefs + [f'{args.platform}/lef/fakeram_256x64.lef'] + args.lef)
    die, cells, blocks = read_def(args.def_file, sizes)
    markers = read_markers(args.report)
    print(f'congestion map: {len(cells)} cells, {len(blocks)} macros and engines, {len(markers)} overflow markers')

    # Bin the cell area
    columns = int(die[0] / BIN_UM) + 1
    rows = int(die[1] / BIN_UM) + 1
    area = [0.0] * (columns * rows)
    for x, y, cell_area in cells:
        area[int(y / BIN_UM) * columns + int(x / BIN_UM)] += cell_area

    # Shade density from white (empty) to dark grey (full)
    width = int(die[0] / PIXEL_UM)
    height = int(die[1] / PIXEL_UM)
    pixels = bytearray(width * height * 3)
    for py in range(height):
        y = (height - 1 - py) * PIXEL_UM
        for px in range(width):
            x = px * PIXEL_UM
            density = min(1.0, area[int(y / BIN_UM) * columns + int(x / BIN_UM)] / BIN_UM ** 2)
            shade = int(255 - 200 * density)
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes((shade, shade, shade))

    def fill(x0, y0, x1, y1, colour, outline_only=False):
        left = max(0, int(x0 / PIXEL_UM))
        right = min(width - 1, int(x1 / PIXEL_UM))
        top = max(0, height - 1 - int(y1 / PIXEL_UM))
        bottom = min(height - 1, height - 1 - int(y0 / PIXEL_UM))
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                edge = px - left < 3 or right - px < 3 or py - top < 3 or bottom - py < 3
                if outline_only and not edge:
                    continue
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Outline the memories in blue and the engines in green
    for master, x0, y0, x1, y1 in blocks:
        fill(x0, y0, x1, y1, (40, 90, 200) if 'fakeram' in master else (30, 150, 60), outline_only=True)

    # Mark each overflowing gcell edge in red, grown to 2 um so that it shows
    for x0, y0, x1, y1 in markers:
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        fill(centre_x - 1.0, centre_y - 1.0, centre_x + 1.0, centre_y + 1.0, (220, 20, 20))

    write_png(args.output, pixels, width, height)
    print(f'congestion map: wrote {args.output} ({width} x {height} pixels)')


if __name__ == '__main__':
    sys.exit(main())
