#!/usr/bin/env python3
"""Power by block and cell kind, from sign-off's power/instances.tsv.

Sums each instance's internal, switching and leakage power (watts in the table) by the block
that its name starts with (lane[k] taken together) and by the kind of cell: register, clock
gate, clock-tree buffer, hold buffer, bank, fill and taps, other logic. With --groups, the
registers whose names start with each listed prefix are summed apart as well (the registers
that release 1.1 gates, under their names in either release). A table without the expected
columns, an unread line or a missing instance name fails.
"""

import argparse
import re
import sys
from collections import defaultdict

TAG = "power_groups"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def kind(instance, cell):
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("fakeregfile"):
        return "banks"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(clkbuf_|clkload|clock_|register_gate_delay_|clknet_)", instance):
        return "clock tree"
    return "logic"


def block(instance):
    name = instance.replace("\\", "")
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return "(top)"
    top = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[k]", top)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--groups", nargs="*", default=[], metavar="NAME=PREFIX[,PREFIX]")
    args = parser.parse_args()
    groups = []
    for spec in args.groups:
        if "=" not in spec:
            fail(f"group {spec} is not NAME=PREFIX")
        name, prefixes = spec.split("=", 1)
        groups.append((name, tuple(prefixes.split(","))))
    by_kind = defaultdict(float)
    by_block = defaultdict(float)
    by_group = defaultdict(float)
    flops_in_group = defaultdict(int)
    total = 0.0
    try:
        handle = open(args.table)
    except OSError as error:
        fail(f"cannot read {args.table}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{args.table} has columns {header}, not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0]:
                fail(f"{args.table}:{number}: unread line")
            try:
                watts = float(fields[5])
            except ValueError:
                fail(f"{args.table}:{number}: unread power {fields[5]}")
            instance, cell = fields[0], fields[1]
            k = kind(instance, cell)
            by_kind[k] += watts
            if k != "banks":
                by_block[block(instance)] += watts
            total += watts
            plain = instance.replace("\\", "")
            for name, prefixes in groups:
                if plain.startswith(prefixes):
                    if k == "registers":
                        by_group[name] += watts
                        flops_in_group[name] += 1
                    elif k == "clock gates":
                        by_group[name + " gates"] += watts
    print(f"{TAG}: {args.table}")
    print(f"{TAG}: total {total * 1e3:.2f} mW, standard cells {(total - by_kind['banks']) * 1e3:.2f} mW")
    for k in sorted(by_kind, key=lambda k: -by_kind[k]):
        print(f"{TAG}: kind  {k:<22} {by_kind[k] * 1e3:8.3f} mW")
    for b in sorted(by_block, key=lambda b: -by_block[b]):
        print(f"{TAG}: block {b:<22} {by_block[b] * 1e3:8.3f} mW")
    for name, _ in groups:
        print(f"{TAG}: group {name:<22} {by_group[name] * 1e3:8.3f} mW in {flops_in_group[name]} registers,"
              f" gates {by_group[name + ' gates'] * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
