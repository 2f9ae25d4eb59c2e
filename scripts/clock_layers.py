#!/usr/bin/env python3
# Clock wires by layer

import argparse
import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_placed import wire_layers  # noqa: E402

LAYERS = [f"M{n}" for n in range(1, 8)]
TRUNK_DRIVERS = ("clock_root", "clock_centre", "clock_north_", "clock_south_", "clock_delay_")


def say(text):
    print(f"clock_layers: {text}", flush=True)


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


# Sort a clock net into the trunk, down to the tap inputs, or the region trees below the taps
def part_of(net):
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return "trunk"
    driver = net.getFirstOutput()
    if driver is not None and driver.getInst().getName().startswith(TRUNK_DRIVERS):
        return "trunk"
    return "region"


def wire_code(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


# Measure the wires of every clock and signal net
def measure(block):
    units = block.getDbUnitsPerMicron()
    lengths = {part: defaultdict(float) for part in ("trunk", "region", "signal")}
    nets = {}
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        clock = net.getSigType() == "CLOCK"
        if wire is None:
            if clock and len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        part = part_of(net) if clock else "signal"
        layer_lengths, _ = wire_layers(wire)
        for layer, length in layer_lengths.items():
            lengths[part][layer] += length / units
        if clock:
            nets[net.getName()] = (part, wire_code(net), {layer: length / units for layer, length in
                                                           layer_lengths.items()})
    return lengths, nets, unrouted


def layer_row(label, lengths):
    total = sum(lengths.values())
    cells = [f"{lengths.get(layer, 0.0):9.1f}" for layer in LAYERS]
    shares = "  ".join(f"{layer} {100 * lengths.get(layer, 0.0) / total:4.1f}%" for layer in LAYERS if total) \
        if total else "-"
    return f"{label:<22} {' '.join(cells)} {total:10.1f}   {shares}"


def main():
    parser = argparse.ArgumentParser(description="Clock wire length per layer, and the clock wires changed between two databases")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--against", help="a later database of the same design")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    faults = []
    paths = [arguments.odb] + ([arguments.against] if arguments.against else [])
    for path in paths:
        if not os.path.isfile(path):
            say(f"FAIL {path} is missing")
            return 1

    measured = []
    for path in paths:
        say(f"reading {path}")
        lengths, nets, unrouted = measure(read_block(path))
        say(f"{len(nets)} routed clock nets, {len(unrouted)} clock nets without a wire")
        if not nets:
            faults.append(f"{path} has no routed clock net")
        if unrouted:
            faults.append(f"{path} has {len(unrouted)} clock nets without a wire, first {unrouted[0]}")
        measured.append((path, lengths, nets))

    header = f"{'wires (um)':<22} " + " ".join(f"{layer:>9}" for layer in LAYERS) + f" {'total':>10}"
    lines = ["Clock wires by layer", ""]
    for path, lengths, nets in measured:
        lines += [f"Database: {path}", header]
        for part in ("trunk", "region", "signal"):
            lines.append(layer_row(f"{part} nets", lengths[part]))
        clock = defaultdict(float)
        for part in ("trunk", "region"):
            for layer, length in lengths[part].items():
                clock[layer] += length
        lines.append(layer_row("clock nets", clock))
        lines.append("")

    # Compare the same clock nets in both databases
    if len(measured) == 2:
        (_, _, before), (_, _, after) = measured
        common = sorted(set(before) & set(after))
        changed = [name for name in common if before[name][1] != after[name][1]]
        only = len(set(before) ^ set(after))
        lines.append(f"Clock nets in both: {len(common)}, wires changed: {len(changed)}, in one database only: {only}")
        for part in ("trunk", "region"):
            names = [name for name in changed if before[name][0] == part]
            lines.append(f"  {part} nets changed: {len(names)} of "
                         f"{sum(1 for name in common if before[name][0] == part)}")
        lines.append(header)
        for label, table in (("changed, before", before), ("changed, after", after)):
            sums = defaultdict(float)
            for name in changed:
                for layer, length in table[name][2].items():
                    sums[layer] += length
            lines.append(layer_row(label, sums))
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
