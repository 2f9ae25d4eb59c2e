#!/usr/bin/env python3
# Clock-wire comparison on copies of the base with planted faults

import argparse
import os
import shutil
import subprocess
import sys

import odb

TAG = "clock_wires_bad"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "clock_wires.py")


def leaf_clock_nets(block, count):
    """The first clock nets, by name, that drive registers and have a wire."""
    nets = sorted((net for net in block.getNets()
                   if net.getSigType() == "CLOCK" and net.getWire() is not None and "leaf" in net.getName()),
                  key=lambda net: net.getName())
    if len(nets) < count:
        sys.exit(f"{TAG}: FAIL the base has {len(nets)} routed clock leaf nets, {count} needed")
    return nets[:count]


def signal_net(block):
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if net.getSigType() == "SIGNAL" and net.getWire() is not None and not net.isSpecial():
            return net
    sys.exit(f"{TAG}: FAIL the base has no routed signal net")


def destroy_signal(block):
    net = signal_net(block)
    odb.dbWire_destroy(net.getWire())
    return []


def destroy_clock(block):
    net = leaf_clock_nets(block, 1)[0]
    odb.dbWire_destroy(net.getWire())
    return [net.getName()]


def swap_clocks(block):
    first, second = leaf_clock_nets(block, 2)
    first_wire, second_wire = first.getWire(), second.getWire()
    first_wire.detach()
    second_wire.detach()
    first_wire.attach(second)
    second_wire.attach(first)
    return [first.getName(), second.getName()]


def add_special(block):
    net = leaf_clock_nets(block, 3)[2]
    layer = block.getDataBase().getTech().findLayer("M3")
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, layer, 1000, 1000, 1018, 2000, "NONE")
    return [net.getName()]


# Each case: the edit, whether the check must pass, and the nets that it must name
CASES = [
    ("unchanged", None, True),
    ("signal wire destroyed", destroy_signal, True),
    ("clock wire destroyed", destroy_clock, False),
    ("clock wires swapped", swap_clocks, False),
    ("special wire on a clock net", add_special, False),
]


def main():
    parser = argparse.ArgumentParser(description="Expect clock_wires.py to pass or fail on edited copies of a base.")
    parser.add_argument("--odb", required=True, help="routed base database")
    parser.add_argument("--work", required=True, help="folder for the edited copies")
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    failures = 0
    for index, (name, edit, should_pass) in enumerate(CASES):
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        named = edit(db.getChip().getBlock()) if edit else []
        copy = os.path.join(args.work, f"case{index}.odb")
        odb.write_db(db, copy)
        db.destroy(db)
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", SCRIPT, "--base", args.odb,
                                 "--step", f"case={copy}"], capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
        passed = result.returncode == 0 and f"clock_wires: PASS" in output
        failed = result.returncode != 0 and f"clock_wires: FAIL" in output
        missing = [net for net in named if f"case: {net} " not in output]
        if should_pass and passed:
            print(f"{TAG}: {name}: passes, as it must")
        elif not should_pass and failed and not missing:
            print(f"{TAG}: {name}: fails naming {', '.join(named)}, as it must")
        else:
            failures += 1
            print(f"{TAG}: {name}: exit {result.returncode}, expected to {'pass' if should_pass else 'fail'}"
                  f"{', nets not named: ' + ', '.join(missing) if missing else ''}")
            print(output[-2000:])
        os.remove(copy)
    print(f"{TAG}: {'PASS' if failures == 0 else 'FAIL'}, {len(CASES) - failures} of {len(CASES)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
