# Layout boxes for the picture

import json
import re
import sys

import odb
from openroad import Design, Tech

database_path = sys.argv[1]
output_path = sys.argv[2]

# Read the database
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Sort instances by unit
groups = [
    ("spare", re.compile(r"^spare_")),
    ("request", re.compile(r"^(u_desc_in|u_agu|lane\[\d\]\.u_lane_queue|u_node_stage)\.")),
    ("return", re.compile(r"^(u_return_in|lane\[\d\]\.u_return_lane)\.")),
    ("drain", re.compile(r"^u_drain\.")),
    ("registers", re.compile(r"^(u_regs|u_apb)\.")),
]


def unit_of(name):
    for group, pattern in groups:
        if pattern.search(name):
            return group
    return "other"


def box_of(shape):
    return [shape.xMin() / units, shape.yMin() / units, shape.xMax() / units, shape.yMax() / units]


die = block.getDieArea()
boxes = {"die": box_of(die), "macro": [], "cells": {}, "pins": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        boxes["macro"].append(box_of(inst.getBBox()))
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    boxes["cells"].setdefault(unit_of(inst.getName()), []).append(box_of(inst.getBBox()))

# Collect pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            boxes["pins"].append(box_of(shape))

with open(output_path, "w") as handle:
    json.dump(boxes, handle)
print(f"layout_boxes: {sum(len(v) for v in boxes['cells'].values())} cells, {len(boxes['macro'])} banks, {len(boxes['pins'])} pins")
