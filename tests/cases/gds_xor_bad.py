#!/usr/bin/env python3
# GDS XOR on a shifted gate shape

import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import gds_xor  # noqa: E402

TAG = "gds_xor_bad"
UM = 4000


def find_layer(names, wanted, below):
    """The drawing layer of that name, which gds_xor must check (below) or skip (a metal)."""
    keys = [key for key, value in names.items() if wanted in value and key[1] == 0]
    if not keys or gds_xor.below_m1(names[keys[0]]) != below:
        sys.exit(f"{TAG}: FAIL {wanted} is {'not ' if below else ''}a layer below M1 in the map")
    return keys[0]


def write_gds(path, layers, gate_shift=0, metal_shift=0, extra=None):
    """A top cell rmp with four inverter-like cells, a gate and an active shape of its own and an M2 wire."""
    layout = kdb.Layout()
    layout.dbu = 1 / UM
    cell = layout.create_cell("INV")
    for name, box in (("Gate", (400, 0, 464, 1080)), ("Active", (100, 200, 700, 880)), ("M1", (200, 300, 272, 780))):
        cell.shapes(layout.layer(*layers[name])).insert(kdb.Box(*box))
    top = layout.create_cell("rmp")
    for column in range(4):
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(column * 864, 0)))
    top.shapes(layout.layer(*layers["Gate"])).insert(kdb.Box(4000 + gate_shift, 0, 4064 + gate_shift, 1080))
    top.shapes(layout.layer(*layers["Active"])).insert(kdb.Box(3800, 200, 4400, 880))
    top.shapes(layout.layer(*layers["M2"])).insert(kdb.Box(metal_shift, 500, 4000 + metal_shift, 572))
    if extra:
        top.shapes(layout.layer(*layers[extra])).insert(kdb.Box(0, 0, 4400, 1080))
    layout.write(path)
    return path


def run(base, respin):
    command = [sys.executable, os.path.join(SCRIPTS, "gds_xor.py"), base, respin, "--threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Build small GDS pairs and expect gds_xor to pass or fail on each.")
    parser.add_argument("--work", default="build/respin_checks/gds_xor_bad")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Take the layers from the map that gds_xor reads
    names = gds_xor.layer_map(os.path.join(gds_xor.PLATFORM, "asap7.lyp"), os.path.join(gds_xor.PLATFORM, "asap7.lyt"))
    layers = {name: find_layer(names, name, True) for name in ("Gate", "Active", "SLVT")}
    layers.update({name: find_layer(names, name, False) for name in ("M1", "M2")})
    print(f"{TAG}: gate {layers['Gate']}, active {layers['Active']}, SLVT {layers['SLVT']}", flush=True)
    base = write_gds(os.path.join(args.work, "base.gds"), layers)

    # Each pair: respin, whether gds_xor must pass, and the line it must print
    shifted = 216  # one gate pitch, 54 nm
    cases = [
        ("metal only", write_gds(os.path.join(args.work, "metal.gds"), layers, metal_shift=216), True,
         r"^gds_xor: PASS"),
        ("shifted gate", write_gds(os.path.join(args.work, "gate.gds"), layers, gate_shift=shifted), False,
         r"^gds_xor: FAIL layer 7/0 \S+: 2 differences"),
        ("new SLVT layer", write_gds(os.path.join(args.work, "slvt.gds"), layers, extra="SLVT"), False,
         r"^gds_xor: FAIL layer 97/0 is only in"),
    ]
    passed = failed = 0
    for name, respin, should_pass, expected in cases:
        code, output = run(base, respin)
        lines = [line for line in output.splitlines() if re.search(r"FAIL|PASS|  at ", line)]
        if (code == 0) == should_pass and re.search(expected, output, re.M):
            passed += 1
            print(f"{TAG}: {name}: as expected, exit {code}", flush=True)
        else:
            failed += 1
            print(f"{TAG}: {name}: WRONG, exit {code}, no line matching {expected!r}", flush=True)
            lines = output.splitlines()[-20:]
        for line in lines:
            print(f"    {line}", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
