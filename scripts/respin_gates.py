#!/usr/bin/env python3
# Spare cells taken by each step of a metal-only respin

import argparse
import os
import re
import sys
from collections import namedtuple

import odb

TAG = "respin_gates"
SPARE = re.compile(r"^spare_[a-z]+_\d+\\?\.(\w+)$")
Cell = namedtuple("Cell", "master x y orient pins inputs outputs clocks role")


def role(name, master):
    """spare gate, flop, tie or fill, or None for a cell of the design."""
    found = SPARE.match(name)
    if not found:
        return None
    if master.startswith("TIE") or found[1].startswith("tie"):
        return "tie"
    if master.startswith(("FILL", "DECAP", "TAPCELL")):
        return "fill"
    return "flop" if found[1].startswith("flop") or master.startswith(("SDF", "DFF")) else "gate"


def snapshot(path):
    """Every instance with its place and its signal pins' nets, and the ports on each net."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        pins, inputs, outputs, clocks = {}, set(), set(), set()
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = net.getName() if net else None
            if iterm.isInputSignal():
                inputs.add(mterm.getName())
            if iterm.isOutputSignal():
                outputs.add(mterm.getName())
            if mterm.getSigType() == "CLOCK":
                clocks.add(mterm.getName())
        x, y = inst.getLocation()
        master = inst.getMaster().getName()
        cells[inst.getName()] = Cell(master, x / dbu, y / dbu, inst.getOrient(), pins, inputs, outputs, clocks,
                                     role(inst.getName(), master))
    members = {}
    for name, cell in cells.items():
        for pin, net in cell.pins.items():
            members.setdefault(net, []).append(f"{name}/{pin}")
    for bterm in block.getBTerms():
        if bterm.getNet():
            members.setdefault(bterm.getNet().getName(), []).append(f"port {bterm.getName()}")
    odb.dbDatabase.destroy(db)
    return cells, members


def loads(net, members, driver):
    """Pins and ports on a net other than the driver's, the first three of them."""
    found = [member for member in members.get(net, []) if member != driver]
    return found if len(found) <= 3 else found[:3] + [f"+{len(found) - 3} more"]


def compare(step, before, after, taken, limit):
    """Spare cells taken by one step, its table rows and its problems."""
    (old, _), (new, members) = before, after
    problems = []
    for name in sorted(set(new) - set(old)):
        problems.append(f"{step}: {name} ({new[name].master}) added")
    for name in sorted(set(old) - set(new)):
        problems.append(f"{step}: {name} ({old[name].master}) removed")
    tie_nets = {net for cell in old.values() if cell.master.startswith("TIE") for net in cell.pins.values() if net}
    gates, flops, rewired, rows = [], [], 0, []
    for name in sorted(set(old) & set(new)):
        was, now = old[name], new[name]
        what = "spare" if now.role else "cell"
        if (was.x, was.y) != (now.x, now.y):
            problems.append(f"{step}: {what} {name} moved from ({was.x:.3f}, {was.y:.3f}) to ({now.x:.3f}, {now.y:.3f})")
        if was.orient != now.orient:
            problems.append(f"{step}: {what} {name} flipped from {was.orient} to {now.orient}")
        if was.master != now.master:
            problems.append(f"{step}: {what} {name} changed master from {was.master} to {now.master}")
        if not now.role:
            for pin in sorted(was.clocks):
                if was.pins.get(pin) != now.pins.get(pin):
                    problems.append(f"{step}: clock of {name}/{pin} changed from {was.pins.get(pin)} to {now.pins.get(pin)}")
        if was.pins == now.pins:
            continue
        if now.role not in ("gate", "flop"):
            rewired += not now.role
            continue
        (gates if now.role == "gate" else flops).append(name)
        if name in taken:
            problems.append(f"{step}: spare {name} was already taken by step {taken[name]}")
        taken.setdefault(name, step)
        moved = [f"{pin}={now.pins[pin]}" for pin in sorted(now.inputs)
                 if was.pins.get(pin) in tie_nets and now.pins.get(pin) != was.pins.get(pin)]
        drives = [f"{now.pins[pin]} -> {', '.join(loads(now.pins[pin], members, f'{name}/{pin}')) or 'nothing'}"
                  for pin in sorted(now.outputs) if now.pins.get(pin)]
        rows.append((name, now.master, f"({now.x:.3f}, {now.y:.3f})", " ".join(moved) or "-", "; ".join(drives) or "-"))
    if len(gates) > limit:
        problems.append(f"{step}: {len(gates)} gates, over the limit of {limit}")
    return gates, flops, rewired, rows, problems


def table(rows):
    header = ("instance", "master", "location, um", "inputs off tie", "output drives")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip(), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells each ECO step takes and hold it to the gate limit.")
    parser.add_argument("--base", required=True, help="the base's final routed database")
    parser.add_argument("--step", action="append", required=True, metavar="NAME=ODB",
                        help="database after a step, compared with the one before; in order")
    parser.add_argument("--limit", type=int, default=30, help="gates a step may use")
    args = parser.parse_args()
    paths = [args.base] + [entry.partition("=")[2] for entry in args.step]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or not all("=" in entry for entry in args.step):
        print(f"{TAG}: FAIL missing databases {missing} or a step not given as NAME=ODB", flush=True)
        return 1

    print(f"{TAG}: reading {args.base}", flush=True)
    before = snapshot(args.base)
    spares = sum(1 for cell in before[0].values() if cell.role in ("gate", "flop"))
    print(f"{TAG}: base has {len(before[0])} instances, {spares} spare gates and flops", flush=True)
    if not spares:
        print(f"{TAG}: FAIL no spare cell (spare_<kind>_<n>.*) in {args.base}", flush=True)
        return 1
    taken, problems, summary = {}, [], []
    for entry in args.step:
        step, _, path = entry.partition("=")
        print(f"{TAG}: step {step}: reading {path}", flush=True)
        after = snapshot(path)
        gates, flops, rewired, rows, found = compare(step, before, after, taken, args.limit)
        print(f"{TAG}: step {step}: {len(gates)} gates of {args.limit}, {len(flops)} spare flops, "
              f"{rewired} other cells rewired", flush=True)
        if rows:
            table(rows)
        for problem in found:
            print(f"{TAG}: FAIL {problem}", flush=True)
        problems += found
        summary.append(f"{step} {len(gates)} gates {len(flops)} flops")
        before = after
    verdict = "PASS" if not problems else f"FAIL, {len(problems)} problems"
    print(f"{TAG}: {verdict}: {', '.join(summary)}, limit {args.limit} gates a step", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
