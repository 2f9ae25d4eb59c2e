#!/usr/bin/env python3
# Reset check on a flop without reset

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import gate_models
import reset_x

TAG = "reset_x_bad"
MAX_DEPTH = 8


def control_bits(netlist):
    return [bit for name in reset_x.CONTROL_OUTPUTS for bit in reset_x.port_bits(netlist, name)]


def drivers(netlist, directions):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master == gate_models.BANK_MASTER:
            outputs = {"rdata_out"}
        elif master.startswith("ICG"):
            outputs = {"GCLK"}
        else:
            if master not in directions:
                sys.exit(f"{TAG}: FAIL no model of {master}")
            outputs = {pin for pin, direction in directions[master].items() if direction == "output"}
        for pin, bits in pins.items():
            if pin in outputs:
                for bit in bits:
                    found[bit] = name
    return found


def flops_behind(bit, netlist, driven_by, aliases, directions):
    """Flops that reach an output through logic alone, with the number of cells in between."""
    found = {}
    pending = [(bit, 0)]
    visited = set()
    while pending:
        net, depth = pending.pop()
        while net in aliases:
            net = aliases[net]
        if net in visited or net not in driven_by or depth > MAX_DEPTH:
            continue
        visited.add(net)
        name = driven_by[net]
        master, pins = netlist.instances[name]
        if master.startswith(("DFF", "SDF")):
            found[name] = min(depth, found.get(name, depth))
            continue
        if master == gate_models.BANK_MASTER or master.startswith("ICG"):
            continue
        for pin, bits in pins.items():
            if directions[master].get(pin) == "input":
                pending.extend((input_bit, depth + 1) for input_bit in bits)
    return found


def plant(text, flop, master, inverter):
    """Make the flop hold its own state, which no reset can then clear."""
    start = re.search(re.escape(master) + r"\s+\\?" + re.escape(flop) + r"\s*\(", text)
    if not start:
        sys.exit(f"{TAG}: FAIL cannot find {flop} in the netlist text")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    state = re.search(r"\.QN\s*\(([^()]*)\)", statement)
    if not state or not re.search(r"\.D\s*\(", statement):
        sys.exit(f"{TAG}: FAIL {flop} has no D and QN pins")
    statement = re.sub(r"\.D\s*\([^()]*\)", ".D(planted_hold)", statement)
    text = text[:start.start()] + statement + text[end:]
    header = text.index(");", text.index("module ")) + 2
    text = text[:header] + "\n  wire planted_hold;\n" + text[header:]
    hold = f"  {inverter} planted_hold_inverter (.A({state.group(1)}), .Y(planted_hold));\n"
    last = text.rindex("endmodule")
    return text[:last] + hold + text[last:]


def main():
    parser = argparse.ArgumentParser(description="Take the reset away from the flop behind one control output "
                                     "and expect reset_x to fail on that output.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database to write the netlist from (default: the latest of 6_final, 4_cts, 3_place)")
    source.add_argument("--netlist", help="gate-level netlist to plant in")
    parser.add_argument("--output", default="req_valid[0]", help="control output whose flop loses its reset")
    parser.add_argument("--work", default="build/reset_x_bad")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Write or take the netlist
    if args.netlist:
        netlist_path = args.netlist
    else:
        database = args.odb or gate_models.latest_database()
        print(f"{TAG}: database {database}", flush=True)
        netlist_path = gate_models.write_netlist(TAG, database, args.work)
    netlist = gate_models.Netlist(netlist_path)
    outputs = control_bits(netlist)
    if args.output not in outputs:
        sys.exit(f"{TAG}: FAIL {args.output} is not a control output")

    # Find a flop behind this output and no other control output
    cells = gate_models.write_cell_models(TAG, netlist_path, args.work)[0]
    directions = gate_models.pin_directions(cells)
    driven_by = drivers(netlist, directions)
    aliases = netlist.aliases()
    own = flops_behind(args.output, netlist, driven_by, aliases, directions)
    shared = set()
    for bit in outputs:
        if bit != args.output:
            shared |= set(flops_behind(bit, netlist, driven_by, aliases, directions))
    candidates = sorted((depth, name) for name, depth in own.items() if name not in shared)
    print(f"{TAG}: {len(own)} flops behind {args.output}, {len(candidates)} of them behind no other control output",
          flush=True)
    if not candidates:
        sys.exit(f"{TAG}: FAIL no flop of its own behind {args.output}")
    depth, flop = candidates[0]
    master = netlist.instances[flop][0]
    inverters = sorted(m for m, _ in netlist.instances.values() if re.match(r"INVx\d+_ASAP7", m))
    if not inverters:
        sys.exit(f"{TAG}: FAIL no inverter master in the netlist")

    # Plant the fault
    with open(netlist_path) as source:
        text = plant(source.read(), flop, master, inverters[0])
    planted = os.path.join(args.work, "planted.v")
    with open(planted, "w") as output:
        output.write(text)
    print(f"{TAG}: {flop} ({master}, {depth} cells before {args.output}) holds its own state, "
          f"written to {planted}", flush=True)

    # Run the check and expect its failure
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(reset_x.__file__)), "reset_x.py"),
               "--netlist", planted, "--work", os.path.join(args.work, "reset_x")]
    print(f"{TAG}: running reset_x on the planted netlist", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        sys.exit(f"{TAG}: FAIL reset_x timed out")
    named = [line for line in result.stdout.splitlines() if line.startswith(f"RESET FAIL {args.output} ")]
    closing = result.stdout + result.stderr
    if result.returncode != 0 and named and "reset_x: FAIL unknown control outputs" in closing:
        print(f"{TAG}: caught, exit {result.returncode}: {named[0]}", flush=True)
        print(f"{TAG}: " + closing.strip().splitlines()[-1], flush=True)
        print("1 passed, 0 failed", flush=True)
        return 0
    print(f"{TAG}: MISSED, exit {result.returncode}, no 'RESET FAIL {args.output}' line", flush=True)
    print(closing[-3000:], flush=True)
    print("0 passed, 1 failed", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
