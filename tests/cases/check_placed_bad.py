#!/usr/bin/env python3
# Placed check on planted faults

import argparse
import os
import subprocess
import sys

import odb


def rotate_bank(block):
    bank = next(i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64")
    x, y = bank.getLocation()
    bank.setPlacementStatus("PLACED")
    bank.setOrient("MY")
    bank.setLocation(x, y)
    return f"bank {bank.getName()} mirrored to MY, pins facing east"


def move_pin(block):
    tech = block.getDataBase().getTech()
    port = next(b for b in block.getBTerms() if b.getName().startswith("ret_data"))
    bpin = port.getBPins()[0]
    box = bpin.getBoxes()[0]
    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(port)
    odb.dbBox.create(bpin, tech.findLayer("M5"), *shape)
    bpin.setPlacementStatus("PLACED")
    return f"pin {port.getName()} moved to M5"


def break_chain(block):
    flops = sorted(i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    flop = block.findInst(flops[len(flops) // 2])
    flop.findITerm("SI").disconnect()
    return f"scan input of {flop.getName()} opened"


FAULTS = [
    ("bank", rotate_bank, "FAIL banks.orientation"),
    ("pin", move_pin, "FAIL pins"),
    ("chain", break_chain, "FAIL scan.chains"),
]


def main():
    parser = argparse.ArgumentParser(description="Plant faults in copies of the placed database and expect check_placed to fail.")
    parser.add_argument("--odb", default="build/flow/results/asap7/rmp/base/3_place.odb")
    parser.add_argument("--output", default="build/check_placed")
    parser.add_argument("check_args", nargs="*", help="extra arguments for scripts/check_placed.py")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    passed = 0
    failed = 0
    for name, plant, expected in FAULTS:
        # Plant the fault in a copy
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None:
            print(f"check_placed_bad: cannot read {args.odb}", flush=True)
            return 1
        what = plant(db.getChip().getBlock())
        copy = os.path.join(args.output, f"planted_{name}.odb")
        odb.write_db(db, copy)
        print(f"check_placed_bad: {what}, written to {copy}", flush=True)

        # Run the check and expect its failure
        result = subprocess.run(["openroad", "-python", "-exit", "scripts/check_placed.py", "--odb", copy]
                                + args.check_args, capture_output=True, text=True, timeout=1200)
        lines = [line for line in result.stdout.splitlines() if line.startswith(expected)]
        if result.returncode != 0 and lines:
            passed += 1
            print(f"check_placed_bad: caught, exit {result.returncode}: {lines[0]}", flush=True)
        else:
            failed += 1
            print(f"check_placed_bad: MISSED, exit {result.returncode}, no '{expected}' line", flush=True)
            print(result.stdout[-2000:] + result.stderr[-2000:], flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
