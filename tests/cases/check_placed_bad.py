#!/usr/bin/env python3
# Placed check on planted faults

import argparse
import math
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_placed import CLK_CHAINS, Design, SLVT_SHARE, SYNCHRONIZERS, UTILIZATION_CEILING  # noqa: E402


def rotate_bank(design):
    bank = next(i for i in design.block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64")
    x, y = bank.getLocation()
    bank.setPlacementStatus("PLACED")
    bank.setOrient("MY")
    bank.setLocation(x, y)
    return f"bank {bank.getName()} mirrored to MY, pins facing east"


def move_pin(design):
    tech = design.block.getDataBase().getTech()
    port = next(b for b in design.block.getBTerms() if b.getName().startswith("ret_data"))
    bpin = port.getBPins()[0]
    box = bpin.getBoxes()[0]
    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(port)
    odb.dbBox.create(bpin, tech.findLayer("M5"), *shape)
    bpin.setPlacementStatus("PLACED")
    return f"pin {port.getName()} moved to M5"


def break_chain(design):
    flops = sorted(i.getName() for i in design.block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    flop = design.block.findInst(flops[len(flops) // 2])
    flop.findITerm("SI").disconnect()
    return f"scan input of {flop.getName()} opened"


def float_enable(design):
    flops = sorted(i.getName() for i in design.block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    flop = design.block.findInst(flops[len(flops) // 3])
    net = odb.dbNet.create(design.block, "planted_enable")
    pin = flop.findITerm("SE")
    # The scan_en tree is dont_touch, and the database refuses to cut a pin from it
    pin.getNet().setDoNotTouch(False)
    pin.disconnect()
    pin.connect(net)
    return f"scan enable of {flop.getName()} moved to an undriven net"


def swap_to_slvt(design):
    cells = [i for i in design.insts if design.standard(i)]
    slvt = sum(1 for i in cells if i.getMaster().getName().endswith("_SL"))
    needed = int(len(cells) * (SLVT_SHARE + 5) / 100) - slvt
    swapped = 0
    for inst in cells:
        if swapped >= needed:
            break
        name = inst.getMaster().getName()
        if inst.isDoNotTouch() or not re.search(r"_(L|R)$", name) or name.startswith(("SDFH", "ICG", "TIE")):
            continue
        twin = design.db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return f"{swapped} cells swapped to their SLVT twins"


def shrink_core(design):
    core = design.core
    cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in design.insts
                if design.standard(i) or i.getMaster().isBlock())
    scale = math.sqrt(cells / (core.dx() * core.dy()) / ((UTILIZATION_CEILING + 3) / 100))
    top = core.yMin() + int(core.dy() * scale)
    right = core.xMin() + int(core.dx() * scale)
    banks = [i.getBBox() for i in design.insts if i.getMaster().isBlock()]
    if not any(box.xMax() > right or box.yMax() > top for box in banks):
        design.block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), right, top))
        return f"core cut to {scale:.2f} of its width and height from the north-east corner"

    # Where the banks stand in the way, cut the north and east sides up to the banks by the same
    # share of their room. The south-west corner stays, since the bank grid counts from it.
    low_x = 0
    low_y = 0
    high_x = core.xMax() - max(b.xMax() for b in banks)
    high_y = core.yMax() - max(b.yMax() for b in banks)
    wanted = cells / ((UTILIZATION_CEILING + 3) / 100)
    for step in range(1, 101):
        share = step / 100
        box = odb.Rect(core.xMin() + int(low_x * share), core.yMin() + int(low_y * share),
                       core.xMax() - int(high_x * share), core.yMax() - int(high_y * share))
        if box.dx() * box.dy() <= wanted:
            design.block.setCoreArea(box)
            return f"core cut on the north and east sides by {step}% of the room beside the banks"
    raise RuntimeError("the banks leave no room to shrink the core")


def widen_die(design):
    die = design.die
    design.block.setDieArea(odb.Rect(die.xMin(), die.yMin() - design.dbu * 54 // 100, die.xMax(), die.yMax()))
    return "die grown by 0.54 um to the south, where no pin stands, aspect still within 1%"


def spare_off_leaf(design):
    flops = [i for i in design.insts if i.getName().startswith("spare_") and i.getMaster().getName().startswith("SDFH")]
    for flop in flops:
        pin = flop.findITerm("CLK")
        buffer = design.driver(pin.getNet())
        pair = design.pass_through(buffer) if buffer is not None else None
        parent = pair[0].getNet() if pair else None
        if parent is None or parent.getBTerms():
            continue
        pin.disconnect()
        pin.connect(parent)
        return f"clock pin of {flop.getName()} moved to {parent.getName()}, which drives {buffer.getName()}"
    raise RuntimeError("no spare flop below a second tree level")


def end_on_synchronizer(design):
    # Find the first stage and the chain that holds it
    chains = {c: design.chain(c)[0] for c in range(CLK_CHAINS)}
    pattern = re.compile(re.escape(SYNCHRONIZERS[-1]) + r"\.stage1")
    home = next(c for c, flops in chains.items() if any(pattern.match(f.getName()) for f in flops))
    position = next(n for n, f in enumerate(chains[home]) if pattern.match(f.getName()))
    stage = chains[home][position]
    follower = chains[home][position + 1]

    # Close the gap that it leaves
    follower_pin = follower.findITerm("SI")
    follower_pin.disconnect()
    follower_pin.connect(stage.findITerm("SI").getNet())

    # Hang it behind the last flop of the shortest other chain
    target = min((c for c in chains if c != home), key=lambda c: len(chains[c]))
    last = chains[target][-1]
    stage_pin = stage.findITerm("SI")
    stage_pin.disconnect()
    stage_pin.connect(last.findITerm("QN").getNet())
    port = design.block.findBTerm(f"scan_out[{target}]")
    port.disconnect()
    port.connect(stage.findITerm("QN").getNet())
    return f"{stage.getName()} moved from chain {home} to the end of chain {target}"


def signal_on_m8(design):
    net = next(n for n in design.block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is not None
               and n.getITerms())
    box = net.getITerms()[0].getBBox()
    x, y = box.xCenter(), box.yCenter()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(design.tech.findLayer("M8"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2 * design.dbu, y)
    encoder.end()
    return f"2 um of M8 added to {net.getName()}"


def open_route(design):
    net = next(n for n in design.block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is not None)
    odb.dbWire.destroy(net.getWire())
    return f"wire of {net.getName()} removed"


def strip_supply(design):
    removed = 0
    for swire in design.block.findNet("VDD").getSWires():
        for box in list(swire.getWires()):
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                odb.dbSBox.destroy(box)
                removed += 1
    if removed == 0:
        raise RuntimeError("VDD has no M9 special wire to remove")
    return f"{removed} VDD special wires removed from M9"


# Name, planting, rules expected to fail, what the database must hold
# An opened scan input also leaves the rest of its chain on no chain and the chain short.
FAULTS = [
    ("bank", rotate_bank, {"banks.orientation"}, None),
    ("pin", move_pin, {"pins"}, None),
    ("chain", break_chain, {"scan.chains", "scan.coverage", "scan.balance"}, None),
    ("enable", float_enable, {"scan.enable"}, None),
    ("slvt", swap_to_slvt, {"slvt"}, None),
    ("core", shrink_core, {"utilization.cells"}, None),
    ("die", widen_die, {"outline.die"}, None),
    ("synchronizer", end_on_synchronizer, {"scan.synchronizers"}, None),
    ("spare_clock", spare_off_leaf, {"spares.clock_tree"}, "tree"),
    ("m8_wire", signal_on_m8, {"routing.signal_layers"}, "wires"),
    ("open_route", open_route, {"routing.complete"}, "wires"),
    ("supply", strip_supply, {"routing.supply_layers"}, "wires"),
]


def run_check(path, check_args):
    """Exit code and the set of failed rules."""
    command = ["openroad", "-python", "-exit", "-threads", "1", "scripts/check_placed.py", "--odb", path]
    result = subprocess.run(command + check_args, capture_output=True, text=True, timeout=1200)
    failed = set(re.findall(r"^FAIL (\S+):", result.stdout, re.M))
    closed = re.search(r"^check_placed: (all passed|\d+ failed)", result.stdout, re.M)
    if closed is None:
        failed.add("(no closing line)")
        print(result.stdout[-2000:] + result.stderr[-2000:], flush=True)
    return result.returncode, failed


def main():
    parser = argparse.ArgumentParser(description="Plant faults in copies of the placed database and expect check_placed to fail.")
    parser.add_argument("--odb", default="build/flow/results/asap7/rmp/base/3_place.odb")
    parser.add_argument("--output", default="build/check_placed")
    parser.add_argument("--final", action="store_true", help="the database is routed; plant the routing faults too")
    parser.add_argument("check_args", nargs="*", help="extra arguments for scripts/check_placed.py")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    check_args = args.check_args + (["--final"] if args.final else [])

    # Check the unplanted database
    passed = 0
    failed = 0
    skipped = 0
    print(f"check_placed_bad: unplanted {args.odb}", flush=True)
    code, baseline = run_check(args.odb, check_args)
    if code == 0 and not baseline:
        passed += 1
        print("check_placed_bad: unplanted database passes", flush=True)
    else:
        failed += 1
        print(f"check_placed_bad: unplanted database FAILS, exit {code}: {sorted(baseline)}", flush=True)

    for name, plant, expected, needs in FAULTS:
        # Plant the fault in a copy
        design = Design(args.odb)
        if needs == "tree" and not design.tree_built():
            skipped += 1
            print(f"check_placed_bad: {name} skipped, the database has no clock tree", flush=True)
            continue
        if needs == "wires" and not args.final:
            skipped += 1
            print(f"check_placed_bad: {name} skipped, the database is not routed (no --final)", flush=True)
            continue
        try:
            what = plant(design)
        except Exception as error:
            failed += 1
            print(f"check_placed_bad: {name} not planted, {type(error).__name__}: {error}", flush=True)
            continue
        if name == "core" and not (args.final or design.tree_built()):
            expected = expected | {"utilization"}
        # Once the tree is built, a spare flop beyond the break is on no chain either
        optional = {"spares.clock_tree"} if name == "chain" and design.tree_built() else set()
        copy = os.path.join(args.output, f"planted_{name}.odb")
        odb.write_db(design.db, copy)
        print(f"check_placed_bad: {what}, written to {copy}", flush=True)

        # Run the check and expect exactly the new failure
        code, found = run_check(copy, check_args)
        if code != 0 and expected <= found - baseline <= expected | optional and not expected & baseline:
            passed += 1
            print(f"check_placed_bad: caught, exit {code}: FAIL {', '.join(sorted(expected))}", flush=True)
        else:
            failed += 1
            print(f"check_placed_bad: MISSED, exit {code}, expected FAIL {sorted(expected)} alone, "
                  f"new failures {sorted(found - baseline)}", flush=True)
    print(f"{passed} passed, {failed} failed, {skipped} skipped", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
