#!/usr/bin/env python3
"""Windows drawn by a sign-off DRC run, from the window layouts it leaves in its drc folder.

The sign-off report names how many of the die's 10 um windows the deck ran on, but not which.
Each window's layout holds the shapes that touch the window, so the window is the cell of a grid
of equal windows of at most 10 um that the most of the small shapes touch, and at least twice as
many as any other cell. Prints one line a window and writes the set of
windows (column,row) to a file, and with --union the windows of all the given runs together.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, width, height, columns, rows):
    """The window that the most of the layout's small shapes touch."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for layer in layout.layer_indexes():
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() > width or box.height() > height:
                continue
            for column in range(max(0, int(box.left // width)), min(columns - 1, int(box.right // width)) + 1):
                for row in range(max(0, int(box.bottom // height)), min(rows - 1, int(box.top // height)) + 1):
                    counts[(column, row)] = counts.get((column, row), 0) + 1
    if not counts:
        return None, 0
    ranked = sorted(counts.values(), reverse=True)
    if len(ranked) > 1 and ranked[1] * 2 > ranked[0]:
        return None, ranked[0]
    return max(counts, key=counts.get), ranked[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', help="sign-off output folders of DRC runs")
    parser.add_argument('--def', dest='def_file', required=True, help="the level's DEF, for its die area")
    parser.add_argument('-o', '--output', required=True, help='file for the union of the drawn windows')
    args = parser.parse_args()

    # The die is cut into equal windows of at most 10 um
    die = None
    with open(args.def_file) as design:
        for line in design:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
                break
    if die is None:
        print(f'drc windows: cannot run: no DIEAREA in {args.def_file}')
        return 2
    columns = int(-(-die[0] // WINDOW_UM))
    rows = int(-(-die[1] // WINDOW_UM))
    width = die[0] / columns
    height = die[1] / rows
    union = set()
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, 'drc', 'window*.gds')))
        if not paths:
            print(f'drc windows: cannot run: no window layouts in {run}/drc')
            return 2
        drawn = set()
        unplaced = 0
        for path in paths:
            window, shapes = window_of(path, width, height, columns, rows)
            if shapes == 0:
                print(f'drc windows: cannot run: no shapes in {path}')
                return 2
            if window is None:
                # A window whose shapes split evenly between two cells is not counted as drawn
                print(f'drc windows: {path}: no cell is touched by twice the small shapes of any other; not counted')
                unplaced += 1
                continue
            drawn.add(window)
        union |= drawn
        print(f'drc windows: {run}: {len(paths)} window layouts, {len(drawn)} distinct windows placed, {unplaced} not placed')
    total = columns * rows
    print(f'drc windows: union {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)')
    with open(args.output, 'w') as out:
        for column, row in sorted(union):
            out.write(f'{column},{row}\n')
    missing = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in union]
    print(f'drc windows: {len(missing)} windows not drawn')
    return 0


if __name__ == '__main__':
    sys.exit(main())
