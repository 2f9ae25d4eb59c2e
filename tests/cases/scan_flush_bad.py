#!/usr/bin/env python3
# Scan flush on broken chains

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import gate_models

TAG = "scan_flush_bad"
CHAINS = 8
OPEN_CHAIN = 1
ENABLE_CHAIN = 2


def rewrite_pin(text, flop, master, pin, net):
    start = re.search(re.escape(master) + r"\s+\\?" + re.escape(flop) + r"\s*\(", text)
    if not start:
        sys.exit(f"{TAG}: FAIL cannot find {flop} in the netlist text")
    end = text.index(");", start.end())
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", text[start.start():end])
    if count != 1:
        sys.exit(f"{TAG}: FAIL {flop} has no {pin} pin")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Break two scan chains in the netlist and expect the flush "
                                     "to fail on exactly those chains.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database to write the netlist from (default: the latest of 6_final, 4_cts, 3_place)")
    source.add_argument("--netlist", help="stitched gate-level netlist to plant in")
    parser.add_argument("--work", default="build/scan_flush_bad")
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

    # Trace the unplanted chains and record them
    traced = gate_models.trace_chains(netlist, CHAINS)
    broken = [f"chain {c} {error}" for c, (_, _, error) in traced.items() if error]
    if broken:
        sys.exit(f"{TAG}: FAIL the unplanted netlist does not trace: {'; '.join(broken[:3])}")
    report = os.path.join(args.work, "scan_chains.txt")
    with open(report, "w") as output:
        output.write("# chain position instance x_um y_um\n")
        for chain, (flops, _, _) in traced.items():
            for position, flop in enumerate(flops):
                output.write(f"{chain} {position} {flop} - -\n")
    print(f"{TAG}: unplanted chains {[len(flops) for flops, _, _ in traced.values()]} written to {report}", flush=True)

    # Open one scan input and take one flop out of shift mode
    with open(netlist_path) as source:
        text = source.read()
    opened = traced[OPEN_CHAIN][0][len(traced[OPEN_CHAIN][0]) // 2]
    text = rewrite_pin(text, opened, netlist.instances[opened][0], "SI", "")
    print(f"{TAG}: chain {OPEN_CHAIN}: scan input of {opened} opened", flush=True)
    held = traced[ENABLE_CHAIN][0][len(traced[ENABLE_CHAIN][0]) // 3]
    text = rewrite_pin(text, held, netlist.instances[held][0], "SE", "1'b0")
    print(f"{TAG}: chain {ENABLE_CHAIN}: scan enable of {held} tied low", flush=True)
    planted = os.path.join(args.work, "planted.v")
    with open(planted, "w") as output:
        output.write(text)

    # Run the flush and expect exactly the two chains to fail
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(gate_models.__file__)), "scan_flush.py"),
               "--netlist", planted, "--chains", report, "--work", os.path.join(args.work, "scan_flush")]
    print(f"{TAG}: running scan_flush on the planted netlist", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        sys.exit(f"{TAG}: FAIL scan_flush timed out")
    mismatches = {}
    for line in result.stdout.splitlines():
        found = re.fullmatch(r"FLUSH chain (\d+): \d+ flops, \d+ bits checked, (\d+) mismatches", line)
        if found:
            mismatches[int(found.group(1))] = int(found.group(2))
            print(line, flush=True)
    failing = sorted(c for c, count in mismatches.items() if count > 0)
    if result.returncode != 0 and len(mismatches) == CHAINS and failing == [OPEN_CHAIN, ENABLE_CHAIN]:
        print(f"{TAG}: caught, exit {result.returncode}, chains {failing} fail and the others shift", flush=True)
        print("1 passed, 0 failed", flush=True)
        return 0
    print(f"{TAG}: MISSED, exit {result.returncode}, failing chains {failing}, "
          f"{len(mismatches)} chains reported", flush=True)
    print((result.stdout + result.stderr)[-3000:], flush=True)
    print("0 passed, 1 failed", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
