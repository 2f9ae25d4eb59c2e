#!/usr/bin/env python3
# Die windows that sampled DRC runs checked

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

TAG = "drc_windows"
BOUNDARY = (235, 0)
# V1 to V7: small shapes of the routing, which the window files hold only where they reach the
# window, unlike cells, which come whole with every shape
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]
WINDOW_UM = 10.0


def window_cell(path, columns, rows, width, height):
    """The grid cell of one window file. The file holds the vias that reach its window, so the
    window spans at least from the lowest right edge to the highest left edge of its vias, in
    each direction, and its cell is the one whose centre lies nearest the middle of that span."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    pitch = (width / columns, height / rows)
    die = None
    low = [math.inf, math.inf]
    high = [-math.inf, -math.inf]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            die = top.dbbox_per_layer(index)
            continue
        if (info.layer, info.datatype) not in VIAS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            low = [min(low[0], box.right), min(low[1], box.top)]
            high = [max(high[0], box.left), max(high[1], box.bottom)]
            shapes.next()
    if die is None or abs(die.width() - width) > 1e-3 or abs(die.height() - height) > 1e-3:
        sys.exit(f"{TAG}: {path} has no die boundary of {width} x {height} um")
    if math.isinf(low[0]):
        sys.exit(f"{TAG}: {path} holds no via")
    cell = []
    for axis in (0, 1):
        middle = (low[axis] + high[axis]) / 2
        index = int(middle // pitch[axis])
        if abs(middle - (index + 0.5) * pitch[axis]) > pitch[axis] / 4:
            sys.exit(f"{TAG}: {path} spans {low[axis]:.3f} to {high[axis]:.3f} um, which fits no window of the grid")
        cell.append(index)
    return tuple(cell)


def main():
    parser = argparse.ArgumentParser(description="List the windows that each sampled DRC run checked.")
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a sign-off output folder holding drc/")
    parser.add_argument("--width", type=float, default=126.360, help="die width, um")
    parser.add_argument("--height", type=float, default=202.176, help="die height, um")
    parser.add_argument("--changed", help="boxes file of scripts/layout_boxes.py, whose changed wires are "
                        "counted against the windows checked")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    rows = math.ceil(args.height / WINDOW_UM)
    total = columns * rows
    covered = {}
    for item in args.runs:
        name, separator, folder = item.partition("=")
        if not separator:
            sys.exit(f"{TAG}: give each run as NAME=FOLDER, not {item}")
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not files:
            sys.exit(f"{TAG}: {folder}/drc holds no window files")
        cells = [window_cell(path, columns, rows, args.width, args.height) for path in files]
        if len(set(cells)) != len(cells):
            sys.exit(f"{TAG}: {name} places two window files in one window")
        new = [cell for cell in cells if cell not in covered]
        for cell in cells:
            covered.setdefault(cell, []).append(name)
        print(f"{TAG}: {name}: {len(cells)} windows, {len(new)} not checked by an earlier run, "
              f"{len(covered)} of {total} covered so far ({100 * len(covered) / total:.1f}%)")
    print(f"{TAG}: {len(covered)} of the {columns} x {rows} = {total} windows covered "
          f"({100 * len(covered) / total:.1f}% of the die) by {len(args.runs)} runs")

    # Count the windows that the changed wires touch
    changed = set()
    if args.changed:
        with open(args.changed) as handle:
            boxes = json.load(handle).get("changed")
        if not boxes:
            sys.exit(f"{TAG}: {args.changed} lists no changed wires")
        pitch = (args.width / columns, args.height / rows)
        for left, bottom, right, top in boxes:
            for column in range(max(0, int(left // pitch[0])), min(columns - 1, int(right // pitch[0])) + 1):
                for row in range(max(0, int(bottom // pitch[1])), min(rows - 1, int(top // pitch[1])) + 1):
                    changed.add((column, row))
        missed = sorted(cell for cell in changed if cell not in covered)
        print(f"{TAG}: changed wires touch {len(changed)} windows, {len(changed) - len(missed)} of them checked, "
              f"{len(missed)} not (x in the map)")

    for row in reversed(range(rows)):
        marks = ["#" if (column, row) in covered else "x" if (column, row) in changed else "."
                 for column in range(columns)]
        print(f"{TAG}: row {row:2d} " + "".join(marks))


if __name__ == "__main__":
    main()
