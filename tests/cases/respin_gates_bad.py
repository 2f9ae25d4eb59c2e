#!/usr/bin/env python3
# Respin gate count on small databases with planted faults

import argparse
import os
import re
import subprocess
import sys

import odb

TAG = "respin_gates_bad"
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "respin_gates.py")
# The gate sets and extras of flow/spares.tcl, with the names it gives them
BASE_CELLS = ["NAND2xp5", "NOR2xp33", "XOR2xp5", "AOI22xp5", "AO22x1", "INVx1"]
STRONG_CELLS = ["NAND2x1", "NOR2x1", "XOR2x1", "AOI22x1", "AO22x1", "INVx2"]
KINDS = {"NAND2": "nand", "NOR2": "nor", "XOR2": "xor", "AOI22": "aoi", "AO22": "mux", "INV": "inverter", "SDFH": "flop"}
CLUSTERS = [("hash", ["XOR2xp5"] * 4), ("stray", ["NOR2xp33"] * 5 + ["NAND2xp5"] * 2 + ["INVx1"]), ("grid", [])]


def master(db, cell):
    return db.findMaster(f"{cell}_ASAP7_75t_L")


def place(inst, x, y):
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def build(path):
    """Four keep buffers feeding four clk flops, and three spare clusters named as flow/spares.tcl names them."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(LEF, "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, os.path.join(LEF, "asap7sc7p5t_28_L_1x_220121a.lef"))
    block = odb.dbBlock.create(odb.dbChip.create(db, db.getTech()), "rmp")
    clock = odb.dbNet.create(block, "clk")
    odb.dbBTerm.create(clock, "clk").setIoType("INPUT")
    for k in range(4):
        node, keep = odb.dbNet.create(block, f"node[{k}]"), odb.dbNet.create(block, f"keep[{k}]")
        odb.dbBTerm.create(node, f"node[{k}]").setIoType("INPUT")
        buffer = odb.dbInst.create(block, master(db, "BUFx2"), f"u_core/keep_cell_{k}")
        flop = odb.dbInst.create(block, master(db, "SDFHx1"), f"u_core/hash_q_{k}")
        place(buffer, 1000 + k * 2000, 1000)
        place(flop, 1000 + k * 5000, 3000)
        buffer.findITerm("A").connect(node)
        buffer.findITerm("Y").connect(keep)
        flop.findITerm("D").connect(keep)
        flop.findITerm("CLK").connect(clock)
    for index, (kind, extras) in enumerate(CLUSTERS):
        prefix, number, tie_net, y = f"spare_{kind}_{index}", {}, None, 10000 + index * 5000
        for k, cell in enumerate(BASE_CELLS + STRONG_CELLS + extras + ["SDFHx1"]):
            name = KINDS[re.sub(r"x[^x]*$", "", cell)]
            number[name] = number.get(name, 0) + 1
            inst_name = f"{prefix}.flop" if name == "flop" else f"{prefix}.{name}_{number[name]}"
            inst = odb.dbInst.create(block, master(db, cell), inst_name)
            place(inst, 1000 + k * 1000, y)
            if tie_net is None or len(tie_net.getITerms()) > 14:
                number["tie"] = number.get("tie", 0) + 1
                tie = odb.dbInst.create(block, master(db, "TIELOx1"), f"{prefix}.tie_{number['tie']}")
                place(tie, 1000 + k * 1000, y + 2000)
                tie_net = odb.dbNet.create(block, f"{tie.getName()}.low")
                tie.findITerm("L").connect(tie_net)
            if name == "flop":
                inst.findITerm("D").connect(tie_net)
                inst.findITerm("CLK").connect(clock)
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    iterm.connect(tie_net)
    odb.write_db(db, path)


def take(block, names, step):
    """Put each spare gate between a new net and a new output net, as a rewire would."""
    for k, name in enumerate(names):
        inst = block.findInst(name)
        pin = next(i for i in inst.getITerms() if i.isInputSignal())
        pin.connect(block.findNet(f"keep[{k % 4}]"))
        output = next(i for i in inst.getITerms() if i.isOutputSignal())
        output.connect(odb.dbNet.create(block, f"{step}_{k}"))


def spare_gates(block, kind):
    return sorted(i.getName() for i in block.getInsts()
                  if i.getName().startswith(f"spare_{kind}_") and not re.search(r"\.(tie|flop)", i.getName()))


def step_hash(block):
    """Four XOR2 between the keep buffers and their flops, and the spare flop on node[0]."""
    for k, name in enumerate([name for name in spare_gates(block, "hash") if ".xor_" in name][:4]):
        inst = block.findInst(name)
        inst.findITerm("A").connect(block.findNet(f"keep[{k}]"))
        inst.findITerm("B").connect(block.findNet(f"node[{(k + 1) % 4}]"))
        hashed = odb.dbNet.create(block, f"hashed[{k}]")
        inst.findITerm("Y").connect(hashed)
        block.findInst(f"u_core/hash_q_{k}").findITerm("D").connect(hashed)
    block.findInst("spare_hash_0.flop").findITerm("D").connect(block.findNet("node[0]"))


def step_stray(block):
    take(block, [name for name in spare_gates(block, "stray") if re.search(r"\.(nor|nand)_", name)][:3], "stray")


def step_many(block):
    take(block, (spare_gates(block, "hash") + spare_gates(block, "stray") + spare_gates(block, "grid"))[:31], "many")


def step_move(block):
    step_stray(block)
    flop = block.findInst("u_core/hash_q_2")
    x, y = flop.getLocation()
    flop.setLocation(x + 216, y)


def step_add(block):
    step_stray(block)
    buffer = odb.dbInst.create(block, block.getDataBase().findMaster("BUFx2_ASAP7_75t_L"), "eco_buffer")
    place(buffer, 30000, 1000)
    buffer.findITerm("A").connect(block.findNet("keep[1]"))


def step_again(block):
    block.findInst("spare_hash_0.xor_1").findITerm("B").connect(block.findNet("keep[2]"))


def step_clock(block):
    step_stray(block)
    block.findInst("u_core/hash_q_3").findITerm("CLK").connect(block.findNet("keep[3]"))


# Each case: its steps, each made from the one before, whether respin_gates must pass, and the line it must print
CASES = [
    ("within the limit", [("hash", step_hash), ("stray", step_stray)], True,
     r"^respin_gates: PASS: hash 4 gates 1 flops, stray 3 gates 0 flops"),
    ("31 gates", [("hash", step_many)], False, r"^respin_gates: FAIL hash: 31 gates, over the limit of 30"),
    ("moved cell", [("stray", step_move)], False, r"^respin_gates: FAIL stray: cell u_core/hash_q_2 moved"),
    ("added instance", [("stray", step_add)], False, r"^respin_gates: FAIL stray: eco_buffer \(BUFx2_ASAP7_75t_L\) added"),
    ("spare taken twice", [("hash", step_hash), ("stray", step_again)], False,
     r"^respin_gates: FAIL stray: spare spare_hash_0\.xor_1 was already taken by step hash"),
    ("flop clock", [("stray", step_clock)], False, r"^respin_gates: FAIL stray: clock of u_core/hash_q_3/CLK changed"),
]


def main():
    parser = argparse.ArgumentParser(description="Build small databases with spares, take spares in steps "
                                     "and expect respin_gates to pass or fail on each case.")
    parser.add_argument("--work", default="build/respin_checks/respin_gates_bad")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    base = os.path.join(args.work, "base.odb")
    build(base)
    print(f"{TAG}: base database {base}", flush=True)

    passed = failed = 0
    for number, (name, steps, should_pass, expected) in enumerate(CASES):
        # Write each step's database from the one before
        previous, step_args = base, []
        for step, edit in steps:
            db = odb.dbDatabase.create()
            odb.read_db(db, previous)
            edit(db.getChip().getBlock())
            previous = os.path.join(args.work, f"case{number}_{step}.odb")
            odb.write_db(db, previous)
            odb.dbDatabase.destroy(db)
            step_args += ["--step", f"{step}={previous}"]

        # Run the check and expect its verdict
        command = ["openroad", "-python", "-exit", "-no_splash", SCRIPT, "--base", base] + step_args
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        if (result.returncode == 0) == should_pass and re.search(expected, output, re.M):
            passed += 1
            print(f"{TAG}: {name}: as expected, exit {result.returncode}", flush=True)
        else:
            failed += 1
            print(f"{TAG}: {name}: WRONG, exit {result.returncode}, no line matching {expected!r}", flush=True)
            print(output[-3000:], flush=True)
        for line in output.splitlines():
            if line.startswith(("respin_gates: step", "respin_gates: FAIL", "respin_gates: PASS", "  ")):
                print(f"    {line}", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
