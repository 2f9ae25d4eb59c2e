#!/usr/bin/env python3
# Gate-level reset from unknown state

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import gate_models

TAG = "reset_x"

# Outputs that must be 0 or 1 on every checked cycle, with their clock
CONTROL_OUTPUTS = {
    "desc_ready": "clk",
    "idx_ready": "clk",
    "drain_valid": "clk",
    "req_valid": "clk",
    "apb_ready": "pclk",
    "apb_slverr": "pclk",
}

# The drain beat register has no reset, so its write enables and last flag are checked only while
# drain_valid is high.
QUALIFIED_OUTPUTS = {
    "drain_we": "drain_valid",
    "drain_last": "drain_valid",
}


def port_bits(netlist, name):
    if name in netlist.ports:
        return [name]
    bits = [port for port in netlist.ports if re.fullmatch(re.escape(name) + r"\[\d+\]", port)]
    return sorted(bits, key=lambda bit: int(bit.rsplit("[", 1)[1][:-1]))


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def flop_groups(netlist, synthesis):
    """Hierarchy prefix of every flop, or its source module where synthesis left it unnamed."""
    sources = dict(synthesis.sources) if synthesis else {}
    sources.update(netlist.sources)
    groups = {}
    for flop in netlist.flops():
        path = flop.replace("\\", "")
        if "." in path:
            prefix = re.sub(r"\[\d+\]", "[*]", path.rsplit(".", 1)[0])
            groups[flop] = re.sub(r"_\d+(?=\.|$)", "_*", prefix)
        elif flop in sources:
            groups[flop] = f"unnamed in {sources[flop].removesuffix('.sv')}"
        else:
            groups[flop] = "unnamed"
    return groups


def write_checks(path, netlist, groups):
    lines = []
    output_bits = 0

    # Control outputs by clock
    for clock in ("clk", "pclk"):
        lines.append(f"  task automatic check_{clock}_outputs(input int cycle);")
        for name, domain in CONTROL_OUTPUTS.items():
            if domain != clock:
                continue
            for bit in port_bits(netlist, name):
                lines.append("    checked_bits++;")
                lines.append(f"    if ($isunknown({bit})) unknown({output_bits}, \"{bit}\", {bit}, \"{clock}\", cycle);")
                output_bits += 1
        for name, qualifier in QUALIFIED_OUTPUTS.items():
            if CONTROL_OUTPUTS[qualifier] != clock:
                continue
            for bit in port_bits(netlist, name):
                lines.append(f"    if ({qualifier} === 1'b1 && $isunknown({bit})) "
                             f"unknown({output_bits}, \"{bit}\", {bit}, \"{clock}\", cycle);")
                output_bits += 1
        lines.append("  endtask")
        lines.append("")

    # Unknown data and qualified outputs
    data = defaultdict(list)
    for port, direction in netlist.ports.items():
        base = port.split("[", 1)[0]
        if direction == "output" and base not in CONTROL_OUTPUTS:
            data[base].append(port)
    lines.append("  task automatic count_data_outputs();")
    lines.append("    int count;")
    for base in sorted(data):
        lines.append("    count = 0;")
        for bit in data[base]:
            lines.append(f"    count += $isunknown({bit});")
        lines.append(f"    $display(\"RESET data output %s: %0d of %0d bits unknown\", \"{base}\", count, {len(data[base])});")
    lines.append("  endtask")
    lines.append("")

    # Unknown flops by hierarchy prefix
    names = sorted(set(groups.values()))
    index = {name: number for number, name in enumerate(names)}
    lines.append("  task automatic count_flops();")
    lines.append(f"    int unknown_flops [{len(names)}];")
    lines.append(f"    int total_flops [{len(names)}];")
    lines.append("    int all_unknown;")
    lines.append("    all_unknown = 0;")
    for name in names:
        lines.append(f"    unknown_flops[{index[name]}] = 0;")
    for flop, group in sorted(groups.items()):
        pins = netlist.instances[flop][1]
        output = "QN" if "QN" in pins else "Q"
        lines.append(f"    unknown_flops[{index[group]}] += $isunknown(dut.{reference(flop)}.{output});")
    for name in names:
        total = sum(1 for group in groups.values() if group == name)
        lines.append(f"    total_flops[{index[name]}] = {total};")
        lines.append(f"    all_unknown += unknown_flops[{index[name]}];")
        lines.append(f"    $display(\"RESET flops in %s: %0d of %0d unknown\", \"{name}\", "
                     f"unknown_flops[{index[name]}], total_flops[{index[name]}]);")
    lines.append(f"    $display(\"RESET flops in all: %0d of %0d unknown\", all_unknown, {len(groups)});")
    lines.append("  endtask")

    header = [f"  localparam int OUTPUT_BITS = {output_bits};", "  int unknown_samples [OUTPUT_BITS];", ""]
    with open(path, "w") as output:
        output.write("\n".join(header + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Reset the gate-level netlist from an unknown state and check "
                                     "that no control output is unknown afterwards.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database to write the netlist from (default: the latest of 6_final, 4_cts, 3_place)")
    source.add_argument("--netlist", help="gate-level netlist to use as it is")
    parser.add_argument("--synthesis", default=os.path.join(gate_models.RESULTS, "1_2_yosys.v"),
                        help="synthesis netlist that names the module of each flop")
    parser.add_argument("--work", default="build/reset_x")
    parser.add_argument("--bank-model", default="model/fakeregfile_64x64.sv")
    parser.add_argument("--cycles", type=int, default=1200, help="clk cycles checked after the release")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Write or take the netlist
    if args.netlist:
        netlist_path = args.netlist
    else:
        database = args.odb or gate_models.latest_database()
        print(f"{TAG}: database {database}", flush=True)
        netlist_path = gate_models.write_netlist(TAG, database, args.work)
    if not os.path.exists(netlist_path):
        sys.exit(f"{TAG}: FAIL no netlist {netlist_path}")
    print(f"{TAG}: reading {netlist_path}", flush=True)
    netlist = gate_models.Netlist(netlist_path)

    # Check the output list against the ports
    for name in list(CONTROL_OUTPUTS) + list(QUALIFIED_OUTPUTS):
        if not port_bits(netlist, name):
            sys.exit(f"{TAG}: FAIL {name} is not an output of {netlist_path}")
        if any(netlist.ports[bit] != "output" for bit in port_bits(netlist, name)):
            sys.exit(f"{TAG}: FAIL {name} is not an output of {netlist_path}")

    # Name the module of each flop
    synthesis = None
    if not netlist.sources and os.path.exists(args.synthesis):
        if os.path.getmtime(args.synthesis) > os.path.getmtime(netlist_path if args.netlist else database):
            print(f"{TAG}: {args.synthesis} is newer than the netlist, flops are named by path only", flush=True)
        else:
            print(f"{TAG}: flop modules from {args.synthesis}", flush=True)
            synthesis = gate_models.Netlist(args.synthesis)
    groups = flop_groups(netlist, synthesis)
    if not groups:
        sys.exit(f"{TAG}: FAIL no flops in {netlist_path}")
    checks = os.path.join(args.work, "reset_x_checks.svh")
    write_checks(checks, netlist, groups)
    print(f"{TAG}: {len(groups)} flops, checks in {checks}", flush=True)

    # Compile
    models = gate_models.write_cell_models(TAG, netlist_path, args.work)
    simulation = os.path.join(args.work, "reset_x.vvp")
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "reset_x_tb.sv")
    gate_models.run(TAG, ["iverilog", "-g2012", "-I", args.work, "-o", simulation, "-s", "reset_x_tb",
                          testbench, netlist_path] + models + [args.bank_model],
                    os.path.join(args.work, "compile.log"), 1800)

    # Simulate
    log = os.path.join(args.work, "simulation.log")
    print(f"{TAG}: simulating (log {log})", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", simulation, f"+cycles={args.cycles}"], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        sys.exit(f"{TAG}: FAIL simulation timed out")
    with open(log, "w") as output:
        output.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESET")]
    for line in lines:
        print(line, flush=True)

    # Judge
    unknown = sorted({line.split()[2] for line in lines if line.startswith("RESET FAIL")})
    closing = [line for line in lines if re.fullmatch(r"RESET done, \d+ failures", line)]
    if result.returncode != 0 or not closing:
        sys.exit(f"{TAG}: FAIL the simulation did not finish, see {log}")
    if unknown or not closing[-1].endswith(" 0 failures"):
        sys.exit(f"{TAG}: FAIL unknown control outputs: {' '.join(unknown)}")
    print(f"{TAG}: every control output is known", flush=True)


if __name__ == "__main__":
    main()
