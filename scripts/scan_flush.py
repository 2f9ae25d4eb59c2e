#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Integrated clock gate, which read_liberty leaves out
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, timeout):
    print(f"scan_flush: {' '.join(command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        sys.exit(f"scan_flush: {command[0]} failed with exit {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched netlist.")
    parser.add_argument("--odb", default="build/flow/results/asap7/rmp/base/3_place.odb")
    parser.add_argument("--chains", default="build/flow/reports/asap7/rmp/base/scan_chains.txt")
    parser.add_argument("--work", default="build/scan_flush")
    parser.add_argument("--bank-model", default="model/fakeregfile_64x64.sv")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("scan_flush: FLOW_HOME is not set")
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "netlist.v")
    cells = os.path.join(args.work, "cells.v")
    gates = os.path.join(args.work, "clock_gates.v")

    # Read the chain lengths
    lengths = Counter()
    with open(args.chains) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"scan_flush: cannot read '{line.strip()}' in {args.chains}")
            lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(8)):
        sys.exit(f"scan_flush: {args.chains} lists chains {sorted(lengths)}, not 0 to 7")
    print(f"scan_flush: chain lengths {dict(sorted(lengths.items()))}", flush=True)

    # Write the netlist
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(args.odb)}\n")
        tcl.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {os.path.abspath(netlist)}\n")
    run(["openroad", "-no_init", "-exit", script], os.path.join(args.work, "write_netlist.log"), 600)

    # Model the cells from the kit's Liberty
    with open(netlist) as source:
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", source.read(), re.M))
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters})
    libraries = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
            found = [f for f in os.listdir(folder) if f.startswith(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_")]
            if len(found) != 1:
                sys.exit(f"scan_flush: no single {group} {FLAVOURS[flavour]} SS Liberty in {folder}")
            libraries.append(os.path.join(folder, found[0]))
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(args.work, "cells.log"), 600)
    with open(gates, "w") as output:
        for master in sorted(m for m in masters if m.startswith("ICG")):
            output.write(GATE_MODEL.format(name=master))

    # Simulate
    simulation = os.path.join(args.work, "scan_flush.vvp")
    here = os.path.dirname(os.path.abspath(__file__))
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_flush_tb", os.path.join(here, "scan_flush_tb.sv"),
         netlist, cells, gates, args.bank_model], os.path.join(args.work, "compile.log"), 1800)
    plusargs = [f"+length{c}={lengths[c]}" for c in range(8)] + [f"+seed={args.seed}"]
    log = os.path.join(args.work, "simulation.log")
    print(f"scan_flush: simulating (log {log})", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(["vvp", "-n", simulation] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=3600)
        output.write(result.stdout)
    summary = [line for line in result.stdout.splitlines() if line.startswith("FLUSH") or " passed, " in line]
    for line in summary:
        print(line, flush=True)
    closing = [line for line in summary if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if result.returncode != 0 or not closing or not closing[-1].endswith(" 0 failed"):
        sys.exit("scan_flush: FAIL")
    print("scan_flush: every chain shifts", flush=True)


if __name__ == "__main__":
    main()
