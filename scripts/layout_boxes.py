# Layout boxes for the picture

import json
import re
import sys

import odb
from openroad import Design, Tech

database_path = sys.argv[1]
output_path = sys.argv[2]
# With a third argument, the routed database that this one was edited from: the nets whose
# wires differ from it are drawn as well (their wire segments, widened to show at the
# picture's scale).
base_path = sys.argv[3] if len(sys.argv) > 3 else None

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

# Collect the nets whose wires changed from the base
def wire_code(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def wire_segments(net, widen):
    """The wire's path segments as boxes, widened to show at the picture's scale"""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    segments = []
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                (x0, y0), (x1, y1) = previous, point
                segments.append([min(x0, x1) / units - widen, min(y0, y1) / units - widen,
                                 max(x0, x1) / units + widen, max(y0, y1) / units + widen])
            previous = point
    return segments


if base_path:
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base_path)
    base_block = base_db.getChip().getBlock()
    boxes["changed"] = []
    changed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        base_net = base_block.findNet(net.getName())
        if base_net is None or wire_code(base_net) != wire_code(net):
            changed += 1
            boxes["changed"].extend(wire_segments(net, 0.25))
    print(f"layout_boxes: {changed} nets with wires changed from {base_path}, {len(boxes['changed'])} segments")

with open(output_path, "w") as handle:
    json.dump(boxes, handle)
print(f"layout_boxes: {sum(len(v) for v in boxes['cells'].values())} cells, {len(boxes['macro'])} banks, {len(boxes['pins'])} pins")
