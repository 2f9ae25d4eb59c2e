#!/usr/bin/env python3
# Flow stage stamps

import argparse
import glob
import hashlib
import os
import re
import sys
import time

# Each stage's result prefix, input files and config.mk sections, in flow order
STAGES = [
    ("synth", "1_", ["rtl/*.sv", "flow/synth.tcl", "constraints/rmp_func.sdc"],
     ["Design", "Banks", "Synthesis", "Timing corners"]),
    ("floorplan", "2_", ["flow/outline.tcl", "flow/floorplan.tcl", "flow/tapcell.tcl", "flow/pdn.tcl",
                         "flow/scan_swap.tcl", "flow/keep_cells.tcl"], ["Floorplan"]),
    ("place", "3_", ["flow/spares.tcl", "flow/scan_stitch.tcl", "flow/scan_enable_tree.tcl"],
     ["Placement", "Scan and spares"]),
    ("cts", "4_", ["flow/bank_clocks_off.tcl", "flow/bank_clocks_on.tcl", "flow/register_gates_*.tcl",
                   "flow/post_cts.tcl", "flow/clock_*.tcl", "flow/scan_reorder.tcl", "flow/clock_corrections.tsv",
                   "constraints/*.sdc"], ["Clock tree", "Repair margins"]),
    ("route", "5_", ["flow/route_*.tcl"], ["Routing"]),
    ("finish", "6_", ["flow/layer_rc.tcl", "flow/final_*.tcl"], ["Final report"]),
]


# Results that the platform writes from the final report, in the order it writes them
AFTER_REPORT = ["6_final.def", "6_final.v", "6_final.odb", "6_final.spef", "6_1_merged.gds", "6_final.gds"]


def config_sections(path):
    sections = {}
    name = None
    previous = ""
    with open(path) as config:
        for line in config:
            heading = re.match(r"^# (\S.*)$", line)
            if heading and not previous.strip():
                name = heading.group(1).strip()
                sections[name] = []
            elif name is not None:
                sections[name].append(line)
            previous = line
    return sections


def stage_hashes(root):
    sections = config_sections(os.path.join(root, "flow/config.mk"))
    digest = hashlib.sha256()
    hashes = []
    for name, _, patterns, wanted in STAGES:
        for pattern in patterns:
            for path in sorted(glob.glob(os.path.join(root, pattern))):
                digest.update(os.path.relpath(path, root).encode())
                with open(path, "rb") as source:
                    digest.update(source.read())
        for section in wanted:
            if section not in sections:
                sys.exit(f"stamps: config.mk has no section '{section}'")
            digest.update("".join(sections[section]).encode())
        hashes.append((name, digest.hexdigest()))
    return hashes


def outputs(results, prefix):
    found = sorted(glob.glob(os.path.join(results, prefix + "*")))
    # The platform derives the clock period file from the SDC ahead of synthesis
    period = os.path.join(results, "clock_period.txt")
    if prefix == "1_" and found and os.path.exists(period):
        found.insert(0, period)
    return found


def logs(results, prefix):
    folder = results.replace(os.sep + "results" + os.sep, os.sep + "logs" + os.sep)
    return sorted(glob.glob(os.path.join(folder, prefix + "*")))


def main():
    parser = argparse.ArgumentParser(description="Keep or clear flow results by the content of their inputs.")
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    args = parser.parse_args()
    stamp_dir = os.path.join(args.results, "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    hashes = stage_hashes(args.root)

    stale = False
    kept = []
    for (name, prefix, _, _), (_, digest) in zip(STAGES, hashes):
        stamp = os.path.join(stamp_dir, name)
        files = outputs(args.results, prefix)
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else None
        if args.action == "record":
            if files and not stale:
                with open(stamp, "w") as out:
                    out.write(digest + "\n")
            else:
                stale = True
            continue

        # Keep a stage whose inputs are unchanged
        if not stale and files and recorded == digest:
            late = [path for name in AFTER_REPORT for path in files if os.path.basename(path) == name]
            kept += [path for path in files if path not in late] + logs(args.results, prefix) + late
            print(f"stamps: {name} kept ({len(files)} files)")
            continue

        # Clear a changed stage and everything after it
        if files or os.path.exists(stamp):
            reason = "no stamp" if recorded is None else "inputs changed" if recorded != digest else "earlier stage cleared"
            print(f"stamps: {name} cleared ({reason}, {len(files)} files)")
        for path in files:
            os.remove(path)
        if os.path.exists(stamp):
            os.remove(stamp)
        stale = True

    # Move the kept results and logs after every source, in build order
    # A new checkout gives every source the time of the checkout, which make would take as newer.
    # The platform's step names sort in build order, and the final report's log comes before the
    # files written from it.
    now = time.time()
    for rank, path in enumerate(kept):
        stamp_time = now - 0.001 * (len(kept) - rank)
        os.utime(path, (stamp_time, stamp_time))


if __name__ == "__main__":
    main()
