#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

import gate_models

CHAINS = 8
TAG = "scan_flush"


def read_chain_report(path):
    lengths = Counter()
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{TAG}: FAIL cannot read '{line.strip()}' in {path}")
            lengths[int(fields[0])] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched netlist.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database to write the netlist from (default: the latest of 6_final, 4_cts, 3_place)")
    source.add_argument("--netlist", help="gate-level netlist to use as it is")
    parser.add_argument("--chains", help="chain report of the stitch (default: scan_chains.txt in the database's "
                        "reports folder, traced from the netlist when that file is missing)")
    parser.add_argument("--work", default="build/scan_flush")
    parser.add_argument("--bank-model", default="model/fakeregfile_64x64.sv")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Write or take the netlist
    if args.netlist:
        netlist_path = args.netlist
        default_chains = None
    else:
        database = args.odb or gate_models.latest_database()
        print(f"{TAG}: database {database}", flush=True)
        netlist_path = gate_models.write_netlist(TAG, database, args.work)
        reports = os.path.dirname(os.path.abspath(database)).replace("/results/", "/reports/")
        default_chains = os.path.join(reports, "scan_chains.txt")
    if not os.path.exists(netlist_path):
        sys.exit(f"{TAG}: FAIL no netlist {netlist_path}")
    netlist = gate_models.Netlist(netlist_path)

    # Trace the chains in the netlist
    traced = gate_models.trace_chains(netlist, CHAINS)
    for chain, (flops, inversions, error) in traced.items():
        state = f"stops, {error}" if error else f"{len(flops)} flops, {inversions} inversions"
        print(f"{TAG}: chain {chain} traced: {state}", flush=True)

    # Take the lengths from the stitch report, or else from the trace
    chains_path = args.chains or default_chains
    if args.chains and not os.path.exists(args.chains):
        sys.exit(f"{TAG}: FAIL no chain report {args.chains}")
    if chains_path and os.path.exists(chains_path):
        print(f"{TAG}: chain lengths from {chains_path}", flush=True)
        lengths = read_chain_report(chains_path)
    else:
        print(f"{TAG}: no chain report, lengths from the trace", flush=True)
        broken = [f"chain {c} {error}" for c, (_, _, error) in traced.items() if error]
        if broken:
            for line in broken:
                print(f"{TAG}: FAIL {line}", flush=True)
            sys.exit(f"{TAG}: FAIL {len(broken)} chains cannot be traced, so there is nothing to flush")
        lengths = Counter({c: len(flops) for c, (flops, _, _) in traced.items()})
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{TAG}: FAIL chains {sorted(lengths)} listed, not 0 to {CHAINS - 1}")
    print(f"{TAG}: chain lengths {dict(sorted(lengths.items()))}", flush=True)

    # Take the inversions from the trace where it agrees
    plusargs = [f"+length{c}={lengths[c]}" for c in range(CHAINS)] + [f"+seed={args.seed}"]
    for chain, (flops, inversions, error) in traced.items():
        if not error and len(flops) == lengths[chain]:
            plusargs.append(f"+invert{chain}={inversions % 2}")
        else:
            print(f"{TAG}: chain {chain} does not match its trace, one inversion per flop is expected", flush=True)

    # Compile
    models = gate_models.write_cell_models(TAG, netlist_path, args.work)
    simulation = os.path.join(args.work, "scan_flush.vvp")
    here = os.path.dirname(os.path.abspath(__file__))
    gate_models.run(TAG, ["iverilog", "-g2012", "-o", simulation, "-s", "scan_flush_tb",
                          os.path.join(here, "scan_flush_tb.sv"), netlist_path] + models + [args.bank_model],
                    os.path.join(args.work, "compile.log"), 1800)

    # Simulate
    log = os.path.join(args.work, "simulation.log")
    print(f"{TAG}: simulating (log {log})", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", simulation] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        sys.exit(f"{TAG}: FAIL simulation timed out")
    with open(log, "w") as output:
        output.write(result.stdout)
    summary = [line for line in result.stdout.splitlines() if line.startswith("FLUSH") or " passed, " in line]
    for line in summary:
        print(line, flush=True)
    closing = [line for line in summary if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if result.returncode != 0 or not closing or not closing[-1].endswith(" 0 failed"):
        sys.exit(f"{TAG}: FAIL")
    print(f"{TAG}: every chain shifts", flush=True)


if __name__ == "__main__":
    main()
