#!/usr/bin/env python3
# Clock arrival by balance region

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("ss", "tt", "ff")
REGION_COLUMNS = ("corner", "region", "tap", "registers", "min", "mean", "max", "spread")
SUMMARY_COLUMNS = ("corner", "registers", "min", "mean", "max", "spread", "means", "widest", "in")


def say(text):
    print(f"clock_regions: {text}", flush=True)


def row(values, widths):
    return " ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()


def run_corner(corner, arguments, work):
    result = os.path.join(work, f"{corner}.txt")
    log = os.path.join(work, f"{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "REGIONS_DATABASE": arguments.odb,
        "REGIONS_SPEF": "none" if arguments.estimate else getattr(arguments, f"spef_{corner}"),
        "REGIONS_CORNER": corner,
        "REGIONS_RESULT": result,
        "REGIONS_SDC": arguments.sdc,
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               "scripts/clock_regions.tcl"]
    say(f"{corner} corner started, log in {log}")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return corner, status, result, log


# Read one corner's result
def read_result(path, corner):
    regions, trunk, summary, faults, unparsed = [], [], {}, [], []
    parasitics = ""
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "region" and len(fields) == 11 and fields[1] == corner:
                regions.append([corner, fields[2], fields[3], fields[4], fields[6], fields[7], fields[8], fields[9]])
            elif fields[0] == "total" and len(fields) == 9 and fields[1] == corner:
                summary.update(registers=fields[2], min=fields[4], mean=fields[5], max=fields[6], spread=fields[7])
            elif fields[0] == "split" and len(fields) == 5 and fields[1] == corner:
                summary.update(means=fields[2], widest=fields[3], region=fields[4])
            elif fields[0] == "trunk" and len(fields) == 5 and fields[1] == corner:
                trunk.append(fields[1:])
            elif fields[0] == "parasitics":
                parasitics = " ".join(fields[2:])
            elif fields[0] == "fault":
                faults.append(" ".join(fields[1:]))
            else:
                unparsed.append(line.rstrip())
    if len(summary) != 8:
        faults.append("no total or split line")
    if not trunk:
        faults.append("no trunk buffer found")
    return regions, trunk, summary, parasitics, faults, unparsed


def report(arguments):
    inputs = [arguments.odb, arguments.sdc]
    if not arguments.estimate:
        inputs += [getattr(arguments, f"spef_{corner}") for corner in CORNERS]
    faults = [f"{path} is missing" for path in inputs if not path or not os.path.isfile(path)]
    if not os.environ.get("FLOW_HOME"):
        faults.append("FLOW_HOME is not set")
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        return 1
    work = arguments.work or os.path.splitext(arguments.output)[0] + "_work"
    os.makedirs(work, exist_ok=True)

    # Run each corner in a session of its own, because corners loaded together mix their latencies
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = list(pool.map(lambda corner: run_corner(corner, arguments, work), CORNERS))
    regions, trunks, summaries, sources = [], [], {}, {}
    for corner, status, result, log in runs:
        with open(log) as handle:
            for line in handle:
                if line.startswith("clock_regions:"):
                    print(line.rstrip(), flush=True)
        if status != 0 or not os.path.isfile(result):
            faults.append(f"{corner} session ended with status {status}, see {log}")
            continue
        found, trunk, summary, parasitics, corner_faults, unparsed = read_result(result, corner)
        faults += [f"{corner}: {fault}" for fault in corner_faults]
        faults += [f"{corner}: unparsed line '{line}' in {result}" for line in unparsed]
        regions += found
        trunks += trunk
        summaries[corner] = summary
        sources[corner] = parasitics

    # Write the tables
    lines = ["Clock arrival by balance region", "", f"Database: {arguments.odb}"]
    lines += [f"Parasitics at {corner.upper()}: {sources.get(corner, '-')}" for corner in CORNERS]
    lines += [
        f"Constraints: {arguments.sdc}",
        "Arrival: latest rising clk edge at the register clock pins below each tap (ps), propagated clocks,",
        "one corner a session. Tap: arrival at the tap's input. Means: spread of the region means.",
        "Widest: the largest spread within one region, and that region. Trunk: arrival at each trunk buffer.",
        "",
    ]
    widths = (6, 9, 8, 8, 8, 8, 8, 6)
    lines.append(row(SUMMARY_COLUMNS, widths + (8,)))
    for corner in CORNERS:
        if corner in summaries and len(summaries[corner]) == 8:
            summary = summaries[corner]
            lines.append(row([corner] + [summary[key] for key in
                                         ("registers", "min", "mean", "max", "spread", "means", "widest", "region")],
                             widths + (8,)))
    lines += ["", row(REGION_COLUMNS, (6, 8, 8, 9, 8, 8, 8, 6))]
    lines += [row(values, (6, 8, 8, 9, 8, 8, 8, 6)) for values in regions]
    lines += ["", row(("corner", "trunk", "input", "output"), (6, 18, 8, 8))]
    lines += [row(values, (6, 18, 8, 8)) for values in trunks]
    lines.append("")
    lines += [f"Fault: {fault}" for fault in faults]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        say(f"FAIL, {len(faults)} faults, written to {arguments.output}")
        return 1
    say(f"PASS, written to {arguments.output}")
    return 0


# Read a written table's region rows
def read_regions(path):
    regions, faults = {}, []
    in_regions = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["corner", "region"]:
                in_regions = True
            elif fields[:2] == ["corner", "trunk"]:
                in_regions = False
            elif line.startswith("Fault: "):
                faults.append(line[7:].rstrip())
            elif in_regions and fields:
                if len(fields) != len(REGION_COLUMNS) or fields[0] not in CORNERS:
                    faults.append(f"unparsed line '{line.rstrip()}'")
                else:
                    regions[(fields[0], fields[1])] = dict(zip(REGION_COLUMNS[2:], fields[2:]))
    if not regions:
        faults.append("no region rows")
    return regions, faults


# Print the change of each region from one table to another
def compare(arguments):
    before_path, after_path = arguments.compare
    tables, faults = [], []
    for path in (before_path, after_path):
        if not os.path.isfile(path):
            say(f"FAIL {path} is missing")
            return 1
        regions, found = read_regions(path)
        faults += [f"{path}: {fault}" for fault in found]
        tables.append(regions)
    before, after = tables
    for key in sorted(set(before) ^ set(after)):
        faults.append(f"region {key[1]} at {key[0]} is in one table only")
    widths = (6, 8, 16, 18, 8, 8, 8, 8)
    lines = [
        "Clock arrival by balance region, second table against first (ps)",
        "",
        f"First: {before_path}",
        f"Second: {after_path}",
        "",
        row(("corner", "region", "tap", "mean", "tap", "min", "mean", "max"), widths),
    ]
    for key in [key for key in before if key in after]:
        first, second = before[key], after[key]
        change = [f"{float(second[name]) - float(first[name]):+.1f}" for name in ("tap", "min", "mean", "max")]
        lines.append(row(list(key) + [f"{first['tap']} / {second['tap']}", f"{first['mean']} / {second['mean']}"]
                         + change, widths))
    lines.append("")
    lines += [f"Fault: {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    if faults:
        say(f"FAIL, {len(faults)} faults in the compared tables")
        return 1
    say("compared" + (f", written to {arguments.output}" if arguments.output else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock arrival by balance region at each corner")
    parser.add_argument("--odb")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}")
    parser.add_argument("--estimate", action="store_true", help="placement estimates, clock wires on M5")
    parser.add_argument("--output")
    parser.add_argument("--work")
    parser.add_argument("--sdc", default="constraints/rmp_func.sdc")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--compare", nargs=2, metavar=("FIRST", "SECOND"))
    arguments = parser.parse_args()
    if arguments.compare:
        return compare(arguments)
    if not arguments.odb or not arguments.output:
        parser.error("--odb and --output are needed")
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
