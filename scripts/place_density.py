#!/usr/bin/env python3
# Placed density of a box

import argparse
import os
import re
import sys

import odb

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = re.compile(r"^spare_[a-z]+_\d+\.")
KINDS = ("logic", "spares", "fill/tap")


def say(text):
    print(f"place_density: {text}", flush=True)


def overlap(box, x0, y0, x1, y1):
    width = min(box.xMax(), x1) - max(box.xMin(), x0)
    height = min(box.yMax(), y1) - max(box.yMin(), y0)
    return width * height if width > 0 and height > 0 else 0


def kind_of(inst):
    if inst.getMaster().getName().startswith(PHYSICAL):
        return "fill/tap"
    if SPARE.match(inst.getName()):
        return "spares"
    return "logic"


# Measure one box
# Site area is the rows' area inside the box, so the banks and their keep-outs, which have no
# rows, are left out. A cell counts with the part of its area inside the box.
def measure(block, cells, name, box):
    units = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (round(value * units) for value in box)
    sites = sum(overlap(row.getBBox(), x0, y0, x1, y1) for row in block.getRows())
    areas = dict.fromkeys(KINDS, 0)
    counts = dict.fromkeys(KINDS, 0)
    for inst, kind in cells:
        part = overlap(inst.getBBox(), x0, y0, x1, y1)
        if part:
            areas[kind] += part
            counts[kind] += 1
    square = units * units
    return {
        "name": name, "box": box, "area": (x1 - x0) * (y1 - y0) / square, "sites": sites / square,
        "areas": {kind: areas[kind] / square for kind in KINDS}, "counts": counts,
    }


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over free site area in boxes of a placed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a box in um; the core is always measured")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        say(f"FAIL {arguments.odb} is missing")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None or db.getChip() is None:
        say(f"FAIL cannot read {arguments.odb}")
        return 1
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = [(inst, kind_of(inst)) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    say(f"{len(cells)} placed standard cells in {arguments.odb}")

    boxes = [("core", [core.xMin() / units, core.yMin() / units, core.xMax() / units, core.yMax() / units])]
    faults = []
    for name, *corners in arguments.box:
        try:
            boxes.append((name, [float(value) for value in corners]))
        except ValueError:
            faults.append(f"box {name} has a corner that is not a number: {' '.join(corners)}")
    results = []
    for name, box in boxes:
        if box[2] <= box[0] or box[3] <= box[1]:
            faults.append(f"box {name} is empty")
            continue
        result = measure(block, cells, name, box)
        if result["sites"] <= 0:
            faults.append(f"box {name} holds no row sites")
            continue
        results.append(result)
        say(f"{name}: {result['sites']:.1f} um2 of sites, "
            + ", ".join(f"{kind} {result['counts'][kind]} cells {result['areas'][kind]:.1f} um2" for kind in KINDS))

    core_area = results[0]["area"] if results and results[0]["name"] == "core" else 0
    lines = [
        "Placed density",
        "",
        f"Database: {arguments.odb}",
        "Sites: row area inside the box. Density: cell area inside the box over it, logic with spares",
        "and then every cell. Cells are counted when any part lies inside, with that part's area.",
        "",
        f"{'box':<12} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'area':>8} {'of core':>7} {'sites':>8} "
        f"{'logic':>13} {'spares':>12} {'fill/tap':>13} {'density':>8} {'with fill':>9}",
    ]
    for result in results:
        areas, counts = result["areas"], result["counts"]
        used = areas["logic"] + areas["spares"]
        share = f"{100 * result['area'] / core_area:.1f}%" if core_area else "-"
        lines.append(
            f"{result['name']:<12} " + " ".join(f"{value:7.2f}" for value in result["box"])
            + f" {result['area']:8.1f} {share:>7} {result['sites']:8.1f} "
            + " ".join(f"{counts[kind]:>6} {areas[kind]:6.1f}" for kind in KINDS)
            + f" {100 * used / result['sites']:7.1f}% {100 * (used + areas['fill/tap']) / result['sites']:8.1f}%")
    lines.append("")
    lines += [f"Fault: {fault}" for fault in faults]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        say(f"FAIL, {len(faults)} faults, written to {arguments.output}")
        return 1
    say(f"PASS, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
