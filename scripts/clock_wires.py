#!/usr/bin/env python3
# Clock wires of a respin step against the base

import argparse
import sys

import odb

TAG = "clock_wires"


def clock_nets(block):
    """Nets marked as clock, and every net that reaches a clock pin."""
    nets = {net.getName(): net for net in block.getNets() if net.getSigType() == "CLOCK"}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getMTerm().getSigType() == "CLOCK":
                nets[net.getName()] = net
    return nets


def wire_shapes(net):
    """The net's wire as its encoding (opcode, operand), which holds every path point, via and
    patch, then its special-wire boxes."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        shapes = [("wire", wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName() if via is not None else "?"
            else:
                name = box.getTechLayer().getName()
            shapes.append(("special", name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def first_point(shapes, start):
    """The path point at a given entry of the encoding, in database units: the last X and Y
    before it, or the next ones where none comes before."""
    entries = [shape[1:3] for shape in shapes if shape[0] == "wire"]
    point = {4: None, 5: None}
    for index, (opcode, data) in enumerate(entries):
        code = opcode & 0x1f
        if code in point and (index <= start or point[code] is None):
            point[code] = data
    return point[4] or 0, point[5] or 0


def read(path):
    print(f"{TAG}: reading {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{TAG}: {path} holds no design")
    block = chip.getBlock()
    nets = clock_nets(block)
    rules = {name: (net.getNonDefaultRule().getName() if net.getNonDefaultRule() else "") for name, net in nets.items()}
    return {name: wire_shapes(net) for name, net in nets.items()}, rules, block.getDbUnitsPerMicron()


def compare(base, step, name):
    base_shapes, base_rules, units = base
    step_shapes, step_rules, _ = step
    differ = []
    for net in sorted(set(base_shapes) | set(step_shapes)):
        if net not in step_shapes:
            differ.append((net, "is not a clock net in the step"))
        elif net not in base_shapes:
            differ.append((net, "is a clock net only in the step"))
        elif base_rules[net] != step_rules[net]:
            differ.append((net, f"rule {base_rules[net] or 'default'} became {step_rules[net] or 'default'}"))
        elif base_shapes[net] != step_shapes[net]:
            old, new = base_shapes[net], step_shapes[net]
            start = next((k for k, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            x, y = first_point(old, start)
            differ.append((net, f"differs from entry {start} of {len(old)} in the base ({len(new)} in the step), "
                                f"near ({x / units:.3f}, {y / units:.3f})"))
    compared = len(base_shapes)
    shapes = sum(len(shapes) for shapes in base_shapes.values())
    print(f"{TAG}: {name}: {compared} clock nets with {shapes} wire entries and special boxes compared, "
          f"{len(differ)} differ")
    for net, reason in differ[:20]:
        print(f"{TAG}: {name}: {net} {reason}")
    if compared == 0 or shapes == 0:
        print(f"{TAG}: {name}: the base has no routed clock net, nothing was compared")
        return False
    return not differ


def main():
    parser = argparse.ArgumentParser(description="Compare every clock net's wires and vias with the base's.")
    parser.add_argument("--base", required=True, help="routed base database")
    parser.add_argument("--step", action="append", required=True, metavar="NAME=ODB", help="a respin step's database")
    args = parser.parse_args()

    base = read(args.base)
    passed = True
    for item in args.step:
        name, separator, path = item.partition("=")
        if not separator or not path:
            sys.exit(f"{TAG}: give each step as NAME=ODB, not {item}")
        passed = compare(base, read(path), name) and passed
    print(f"{TAG}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
