#!/usr/bin/env python3
# Hand-off views read back

import argparse
import filecmp
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

SCRIPTS = Path(__file__).resolve().parent
FLOW = SCRIPTS.parent / "flow"
CHECKS = ("files", "lef", "gds", "liberty", "spef", "sdc")

results = []


def record(passed, view, path, tool, text):
    results.append((passed, view, path, tool, text))
    print(f"views_readback: {'PASS' if passed else 'FAIL'} {view} {path} by {tool}: {text}", flush=True)


def session(command, environment, log):
    """Run one tool session and return its readback lines, or None when it did not finish."""
    tool = command[2] if command[0] == "timeout" else command[0]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return None, f"{tool} did not start ({error}), see {log}"
    lines = [line[len("readback: "):].rstrip("\n") for line in open(log, errors="replace")
             if line.startswith("readback: ")]
    if status == 124:
        return None, f"{tool} timed out, see {log}"
    if status != 0 or not lines or lines[-1] != "done":
        return None, f"{tool} ended with status {status} before its last check, see {log}"
    return lines[:-1], ""


def take(lines, error, view, path, tool):
    """Record a session's PASS and FAIL lines and return its other lines."""
    if lines is None:
        record(False, view, path, tool, error)
        return []
    others = []
    checked = 0
    for line in lines:
        found = re.match(r"(PASS|FAIL) (.*)", line)
        if found:
            record(found.group(1) == "PASS", view, path, tool, found.group(2))
            checked += 1
        else:
            others.append(line)
    if not checked:
        record(False, view, path, tool, "the session reported no check")
    return others


def read_ports(path):
    ports = {}
    die = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "die" and len(words) == 3:
            die = (float(words[1]), float(words[2]))
        elif len(words) == 6:
            name, kind, direction, layers, edge, _ = words
            ports[name] = (kind, direction, layers.split(","), edge)
    return die, ports


def klayout_lef(path, die, ports, args):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.design:
        record(False, "LEF", path.name, "KLayout", f"top cells {[cell.name for cell in tops]}, {args.design} expected")
        return
    top = tops[0]
    size = (round(top.bbox().width() * layout.dbu, 3), round(top.bbox().height() * layout.dbu, 3))
    record(size == die, "LEF", path.name, "KLayout", f"macro {top.name} of {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")

    # Collect the pin labels and obstructions by layer
    labels = {}
    obstructed = set()
    covered = set()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        layer, _, purpose = name.partition(".")
        if purpose == "OBS" and not top.shapes(index).is_empty():
            obstructed.add(layer)
            if kdb.Region(top.shapes(index)).merged().bbox() == top.bbox():
                covered.add(layer)
        if purpose == "LABEL":
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, set()).add(layer)
    misplaced = []
    for name, (kind, _, layers, _) in sorted(ports.items()):
        expected = {args.supply_layer} if kind in ("power", "ground") else set(layers)
        if labels.get(name) != expected:
            misplaced.append(f"{name} on {','.join(sorted(labels.get(name, []))) or 'no layer'}")
    extra = sorted(set(labels) - set(ports))
    record(not misplaced and not extra, "LEF", path.name, "KLayout",
           f"{len(labels)} pin labels for {len(ports)} ports, each on its port's layer"
           + (f", faults: {'; '.join(misplaced[:5])}" if misplaced else "")
           + (f", extra: {', '.join(extra[:5])}" if extra else ""))
    missing = [layer for layer in args.signal_layers if layer not in covered]
    record(not missing and args.supply_layer not in obstructed, "LEF", path.name, "KLayout",
           f"obstructions on {' '.join(sorted(obstructed))}, over the whole macro on {' '.join(sorted(covered))}"
           + (f", short of the outline or missing on {' '.join(missing)}" if missing else "")
           + (f", {args.supply_layer} obstructed" if args.supply_layer in obstructed else ""))


def klayout_gds(path, die, args):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.design:
        record(False, "GDS", path.name, "KLayout", f"top cells {[cell.name for cell in tops]}, {args.design} expected")
        return
    top = tops[0]
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
    empty = sorted({cell.name for cell in layout.each_cell() if cell.bbox().empty()})
    size = (round(top.bbox().width() * layout.dbu, 3), round(top.bbox().height() * layout.dbu, 3))
    record(bool(layers), "GDS", path.name, "KLayout",
           f"top cell {top.name} of {size[0]} x {size[1]} um (die {die[0]} x {die[1]}), {layout.cells()} cells"
           + (f", {len(empty)} empty ({', '.join(empty[:5])})" if empty else "")
           + f", {len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="the first is the mode of the Liberty views")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks out of " + ", ".join(CHECKS))
    args = parser.parse_args()
    only = set(args.only.split(","))
    if only - set(CHECKS):
        parser.error(f"unknown checks {sorted(only - set(CHECKS))}")

    views = args.views
    work = views / "work"
    work.mkdir(parents=True, exist_ok=True)
    design = args.design
    environment = {
        "VIEWS_DESIGN": design, "VIEWS_OUTPUT": str(views), "VIEWS_DATABASE": str(args.database),
        "VIEWS_PORTS": str(work / "ports.txt"), "VIEWS_VT": " ".join(args.vt),
        "VIEWS_MACRO_LIBS": " ".join(args.macro_libs), "VIEWS_SIGNAL_LAYERS": " ".join(args.signal_layers),
        "VIEWS_SUPPLY_LAYER": args.supply_layer, "VIEWS_SCRIPTS": str(FLOW),
    }
    openroad = ["timeout", str(args.timeout), "openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)]
    sta = ["timeout", str(args.timeout), "sta", "-no_splash", "-exit", "-threads", str(args.threads)]
    lef = views / f"{design}.lef"
    gds = views / f"{design}.gds"
    netlist = views / f"{design}.v"
    libraries = {corner: views / f"{design}_{corner}.lib" for corner in args.corners}
    parasitics = {corner: views / f"{design}_{corner}.spef" for corner in args.corners}
    constraints = {(mode, corner): views / f"{design}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners}

    # Check that every view is there
    expected = [gds, lef, netlist, *libraries.values(), *parasitics.values(), *constraints.values()]
    if "files" in only:
        missing = [path.name for path in expected if not path.is_file() or path.stat().st_size == 0]
        record(not missing, "all", str(views), "file list",
               f"{len(expected) - len(missing)} of {len(expected)} views present"
               + (f", missing or empty: {', '.join(missing)}" if missing else ""))

    # Read the abstract into OpenROAD, which also lists the database's ports
    print(f"views_readback: {lef.name} by OpenROAD", flush=True)
    lines, error = session(openroad + [str(SCRIPTS / "views_readback_lef.tcl")],
                           {**environment, "VIEWS_LEF": str(lef)}, work / "readback_lef.log")
    if "lef" in only or lines is None:
        take(lines, error, "LEF", lef.name, "OpenROAD read_lef")
    if lines is None:
        print("views_readback: FAIL the database's ports are unknown, so no other view is read", flush=True)
        return finish(args, only)
    die, ports = read_ports(work / "ports.txt")

    # Read the abstract and the layout into KLayout
    for view, path, reader in (("lef", lef, lambda: klayout_lef(lef, die, ports, args)),
                               ("gds", gds, lambda: klayout_gds(gds, die, args))):
        if view not in only:
            continue
        print(f"views_readback: {path.name} by KLayout", flush=True)
        try:
            reader()
        except Exception as error:
            record(False, view.upper(), path.name, "KLayout", f"read failed: {error}")

    # Read each Liberty view alone into OpenSTA
    arcs = {}
    if "liberty" in only:
        for corner, path in libraries.items():
            print(f"views_readback: {path.name} by OpenSTA", flush=True)
            lines, error = session(sta + [str(SCRIPTS / "views_readback_sta.tcl")],
                                   {**environment, "VIEWS_CHECK": "liberty", "VIEWS_LIBERTY": str(path)},
                                   work / f"readback_liberty_{corner}.log")
            for line in take(lines, error, "Liberty", path.name, "OpenSTA read_liberty"):
                found = re.match(r"arc (\S+) to (\S+) clock to output (\S+)$", line)
                if found:
                    arcs.setdefault((found.group(1), found.group(2)), {})[corner] = float(found.group(3))
                    print(f"views_readback: {corner} {line}", flush=True)

        # Compare the corners on the same arcs
        # The same clock-to-output at two corners is the mark of a model written with several corners loaded.
        if len(args.corners) > 1:
            common = {arc: delays for arc, delays in arcs.items() if len(delays) == len(args.corners)}
            ordered = [arc for arc, delays in common.items()
                       if all(delays[slow] > delays[fast] for slow, fast in zip(args.corners, args.corners[1:]))]
            table = "; ".join(f"{source} to {sink} " + " ".join(f"{delays[corner]:.1f}" for corner in args.corners)
                              for (source, sink), delays in sorted(common.items()))
            record(bool(common) and len(ordered) == len(common), "Liberty", " ".join(path.name for path in libraries.values()),
                   "OpenSTA", f"clock to output (ps) falls from {' to '.join(args.corners)} on {len(ordered)} of {len(common)} arcs: {table}")

    # Read the netlist, each corner's parasitics and each mode's constraints into OpenSTA
    if only & {"spef", "sdc"}:
        for corner in args.corners:
            for mode in args.modes:
                spef_check = "spef" in only and mode == args.modes[0]
                if "sdc" not in only and not spef_check:
                    continue
                sdc = constraints[(mode, corner)]
                print(f"views_readback: {netlist.name} with {parasitics[corner].name} and {sdc.name} by OpenSTA", flush=True)
                lines, error = session(sta + [str(SCRIPTS / "views_readback_sta.tcl")],
                                       {**environment, "VIEWS_CHECK": "timing", "VIEWS_CORNER": corner,
                                        "VIEWS_MODE": mode, "VIEWS_SPEF_CHECK": "1" if spef_check else "0"},
                                       work / f"readback_{mode}_{corner}.log")
                if lines is None:
                    take(lines, error, "SDC", sdc.name, "OpenSTA")
                    continue
                for line in lines:
                    found = re.match(r"(PASS|FAIL) (.*)", line)
                    if not found:
                        print(f"views_readback: {mode} {corner} {line}", flush=True)
                        continue
                    text = found.group(2)
                    if text.startswith("netlist"):
                        record(found.group(1) == "PASS", "netlist", netlist.name, "OpenSTA read_verilog", text)
                    elif re.match(r"(read_spef|\d+ nets)", text):
                        record(found.group(1) == "PASS", "SPEF", parasitics[corner].name, "OpenSTA read_spef", text)
                    elif "sdc" in only:
                        record(found.group(1) == "PASS", "SDC", sdc.name, "OpenSTA read_sdc", text)

    return finish(args, only)


def finish(args, only):
    views = args.views
    notes = []
    first = views / f"{args.design}_{args.corners[0]}.spef"
    copies = [corner for corner in args.corners[1:]
              if first.is_file() and (views / f"{args.design}_{corner}.spef").is_file()
              and filecmp.cmp(first, views / f"{args.design}_{corner}.spef", shallow=False)]
    if copies:
        notes.append(f"{', '.join(f'{args.design}_{corner}.spef' for corner in copies)} equal {first.name}: the kit has "
                     "one OpenRCX rule set, so one extraction serves every corner.")
    insertion = {}
    for corner in args.corners:
        path = views / f"{args.design}_{args.modes[0]}_{corner}.sdc"
        if path.is_file():
            for line in open(path):
                found = re.match(r"#\s+(\S+)\s+\d+ registers, .* mean (\S+)$", line)
                if found:
                    insertion.setdefault(found.group(1), []).append(f"{corner} {found.group(2)}")
    if insertion:
        notes.append(f"Mean clock insertion at the registers in the {args.modes[0]} mode (ps), with the driving cell that "
                     "the constraints set: " + "; ".join(f"{clock} {', '.join(values)}" for clock, values in insertion.items())
                     + ".")
    notes.append(f"The Liberty views are written in the {args.modes[0]} mode, each in a session with only its corner "
                 "loaded and without driving cells.")
    notes.append("Each SDC holds one mode at one corner, because its port delays include that corner's clock arrival.")

    failed = sum(1 for result in results if not result[0])
    passed = len(results) - failed
    with open(views / "readback.txt", "w") as report:
        report.write(f"Read-back of the {args.design} hand-off views in {views}\n\n")
        report.write(f"Database: {args.database}\n")
        report.write(f"Checks run: {', '.join(check for check in CHECKS if check in only)}\n\n")
        for ok, view, path, tool, text in results:
            report.write(f"{'PASS' if ok else 'FAIL'}  {view:<8} {path:<24} {tool:<20} {text}\n")
        report.write("\n" + "\n".join(notes) + "\n\n")
        report.write(f"{passed} passed, {failed} failed\n")
    print(f"views_readback: written to {views / 'readback.txt'}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
