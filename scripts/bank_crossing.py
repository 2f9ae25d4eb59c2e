#!/usr/bin/env python3
# Nets across the bank columns

import argparse
import re
import sys
from collections import defaultdict

# Bank frame of the floorplan (um): column x ranges with keep-outs, slice-row y ranges
COLUMNS = [(39.906 - 1.08 + 18.576 * k, 39.906 + 8.36 + 1.08 + 18.576 * k) for k in range(4)]
ROWS = {"south": (38.880, 94.960), "north": (101.520, 157.600)}
M6_PITCH = 0.064


def main():
    parser = argparse.ArgumentParser(description="Count the nets whose global-route guides cross each bank column.")
    parser.add_argument("guides", help="route.guide of the global route")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    crossings = defaultdict(set)
    net = None
    boxes = 0
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\w+)$")
    with open(args.guides) as guides:
        for line in guides:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            found = pattern.match(line)
            if not found:
                if net is not None:
                    sys.exit(f"bank_crossing: unparsed line in {net}: {line}")
                net = line
                continue
            x0, y0, x1, y1 = (int(value) / args.dbu for value in found.groups()[:4])
            layer = found.group(5)
            boxes += 1
            for row, (bottom, top) in ROWS.items():
                if y1 <= bottom or y0 >= top:
                    continue
                for column, (west, east) in enumerate(COLUMNS):
                    if x0 <= west and x1 >= east:
                        crossings[(row, column, layer)].add(net)
    if not boxes:
        sys.exit("bank_crossing: no guides read")

    tracks = int((ROWS["south"][1] - ROWS["south"][0]) / M6_PITCH)
    print(f"bank_crossing: {boxes} guide boxes read, {tracks} M6 tracks over each 56 um slice row")
    print("row    column  layer  nets")
    for key in sorted(crossings):
        row, column, layer = key
        print(f"{row:6s} {column:6d}  {layer:5s}  {len(crossings[key])}")


if __name__ == "__main__":
    main()
