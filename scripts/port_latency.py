#!/usr/bin/env python3
# Port-register clock latency

import argparse
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("ss", "tt", "ff")
COLUMNS = ("corner", "group", "clock", "ports", "registers", "timed", "min", "mean", "max", "spread", "offset")


def say(text):
    print(f"port_latency: {text}", flush=True)


def read_config(path, seen=None):
    seen = seen or set()
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    entries = []
    for name in included:
        entries += read_config(name, seen)
    return entries + config.get("timing", {}).get("port", [])


# List the budgeted port groups of a mode
# Entries without a budget (the catch-all "*" of drivers and loads) form no group.
def port_groups(config, mode):
    groups = []
    for entry in read_config(config):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        label = ",".join(names)
        if label not in [existing for existing, _ in groups]:
            groups.append((label, names))
    return groups


def run_corner(corner, arguments, groups, work):
    result = os.path.join(work, f"{corner}.txt")
    log = os.path.join(work, f"{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "LATENCY_DATABASE": arguments.odb,
        "LATENCY_SPEF": getattr(arguments, f"spef_{corner}"),
        "LATENCY_CORNER": corner,
        "LATENCY_RESULT": result,
        "LATENCY_SDC": arguments.sdc,
        "LATENCY_GROUPS": " ".join("{%s} {%s}" % (label, " ".join(names)) for label, names in groups),
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               "scripts/port_latency.tcl"]
    say(f"{corner} corner started, log in {log}")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return corner, status, result, log


# Read the rows and faults of one corner's result
def read_result(path, corner):
    rows, faults, unparsed = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "group" and len(fields) == 12 and fields[1] == corner:
                rows.append(fields[1:])
            elif fields[0] == "fault":
                faults.append(" ".join(fields[1:]))
            elif fields[0] != "parasitics":
                unparsed.append(line.rstrip())
    return rows, faults, unparsed


def report(arguments):
    faults = []
    for path in [arguments.odb, arguments.sdc, arguments.config] + [getattr(arguments, f"spef_{c}") for c in CORNERS]:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
    if not os.environ.get("FLOW_HOME"):
        faults.append("FLOW_HOME is not set")
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        return 1
    groups = port_groups(arguments.config, arguments.mode)
    if not groups:
        say(f"FAIL no budgeted port group in {arguments.config} for mode {arguments.mode}")
        return 1
    for label, _ in groups:
        say(f"group {label}")
    work = arguments.work or os.path.splitext(arguments.output)[0] + "_work"
    os.makedirs(work, exist_ok=True)

    # Run each corner in a session of its own, because corners loaded together mix their latencies
    rows = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = list(pool.map(lambda corner: run_corner(corner, arguments, groups, work), CORNERS))
    for corner, status, result, log in runs:
        with open(log) as handle:
            for line in handle:
                if line.startswith("port_latency:"):
                    print(line.rstrip(), flush=True)
        if status != 0 or not os.path.isfile(result):
            faults.append(f"{corner} session ended with status {status}, see {log}")
            continue
        found, corner_faults, unparsed = read_result(result, corner)
        faults += [f"{corner}: {fault}" for fault in corner_faults]
        faults += [f"{corner}: unparsed line '{line}' in {result}" for line in unparsed]
        if not found:
            faults.append(f"{corner}: no rows in {result}")
        rows += found

    # Write the table
    widths = (6, 36, 6, 6, 10, 6, 8, 8, 8, 7, 7)
    lines = [
        "Port-register clock latency",
        "",
        f"Database: {arguments.odb}",
    ]
    lines += [f"Parasitics at {corner.upper()}: {getattr(arguments, f'spef_{corner}')}" for corner in CORNERS]
    lines += [
        f"Constraints: {arguments.sdc}, mode {arguments.mode}, groups from the budgeted port entries of {arguments.config}",
        "Latency: latest rising clock arrival at each register clock pin (ps), propagated clocks, one corner a session.",
        "Registers: first registers after a group's inputs and last before its outputs, banks left out.",
        "Spread: max - min. Offset: largest distance of a register from the row's mean.",
        "",
        " ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip(),
    ]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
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


# Read a written table
def read_table(path):
    rows, faults, unparsed = {}, [], []
    in_table = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["corner"]:
                in_table = True
            elif line.startswith("Fault: "):
                faults.append(line[7:].rstrip())
            elif in_table and fields:
                if len(fields) != len(COLUMNS) or fields[0] not in CORNERS:
                    unparsed.append(line.rstrip())
                else:
                    rows[tuple(fields[:3])] = dict(zip(COLUMNS[3:], fields[3:]))
    if not in_table:
        unparsed.append("no table header")
    return rows, faults, unparsed


def difference(before, after):
    try:
        return f"{float(after) - float(before):+.1f}"
    except ValueError:
        return "-"


def compare(arguments):
    base_path, respin_path = arguments.compare
    tables, faults = [], []
    for path in (base_path, respin_path):
        if not os.path.isfile(path):
            say(f"FAIL {path} is missing")
            return 1
        rows, found, unparsed = read_table(path)
        faults += [f"{path}: {fault}" for fault in found]
        faults += [f"{path}: unparsed line '{line}'" for line in unparsed]
        if not rows:
            faults.append(f"{path}: no rows")
        tables.append(rows)
    base, respin = tables
    for key in sorted(set(base) ^ set(respin)):
        faults.append(f"{' '.join(key)} is in {'the base' if key in base else 'the respin'} only")

    widths = (6, 36, 6, 12, 16, 8, 8, 8, 8, 8)
    header = ("corner", "group", "clock", "registers", "mean", "min", "mean", "max", "spread", "offset")
    lines = [
        "Port-register clock latency, respin against base (ps)",
        "",
        f"Base: {base_path}",
        f"Respin: {respin_path}",
        "Registers and mean as base / respin, then the respin's change of each figure, from the tables' 0.1 ps figures.",
        "",
        " ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(),
    ]
    for key in [key for key in base if key in respin]:
        before, after = base[key], respin[key]
        values = list(key) + [
            f"{before['registers']} / {after['registers']}",
            f"{before['mean']} / {after['mean']}",
        ] + [difference(before[figure], after[figure]) for figure in ("min", "mean", "max", "spread", "offset")]
        lines.append(" ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip())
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
    parser = argparse.ArgumentParser(description="Clock latency of the port registers, or two tables compared")
    parser.add_argument("--odb")
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}")
    parser.add_argument("--output")
    parser.add_argument("--work")
    parser.add_argument("--config", default="signoff/rmp.toml")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--sdc", default="constraints/rmp_func.sdc")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--compare", nargs=2, metavar=("BASE", "RESPIN"))
    arguments = parser.parse_args()
    if arguments.compare:
        return compare(arguments)
    missing = [name for name in ["odb", "output"] + [f"spef_{c}" for c in CORNERS] if not getattr(arguments, name)]
    if missing:
        parser.error("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
