#!/usr/bin/env python3
# Views read-back on planted faults

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

READBACK = Path(__file__).resolve().parents[2] / "scripts" / "views_readback.py"


def plant(views, case_dir, replaced):
    """Lay out a copy of the views with links to every file but the replaced ones."""
    if case_dir.exists():
        shutil.rmtree(case_dir)
    (case_dir / "work").mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file() and path.name not in replaced and path.name != "readback.txt":
            (case_dir / path.name).symlink_to(path.resolve())
    for path in (views / "work").glob("*"):
        if path.suffix in (".ports", ".check"):
            shutil.copy(path, case_dir / "work" / path.name)


def move_pin(text, pin, layer):
    """Put the first shape of a LEF pin on another layer."""
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    body = re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", text[start:end], count=1)
    return text[:start] + body + text[end:]


def shrink_obstruction(text, layer):
    """Start a layer's obstruction 1 um above the outline's south edge."""
    head, _, obstructions = text.partition("\n  OBS\n")
    obstructions = re.sub(rf"(LAYER {layer} ;\n\s+RECT\s+\S+ )\S+", r"\g<1>1", obstructions, count=1)
    return head + "\n  OBS\n" + obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", type=Path, help="default: VIEWS_bad beside the views, outside the hand-off")
    args = parser.parse_args()
    views = args.views
    work = args.work or views.parent / f"{views.name}_bad"
    design = args.design
    mode, corner = args.modes[0], args.corners[0]
    lef = views / f"{design}.lef"
    sdc = views / f"{design}_{mode}_{corner}.sdc"
    spef = views / f"{design}_{corner}.spef"
    for path in (lef, sdc, spef, views / "work" / "ports.txt"):
        if not path.is_file():
            print(f"views_readback_bad: {path} is missing; build the views and read them back first")
            print("0 passed, 1 failed")
            return 1

    # Pick the pins, port and net to break
    ports = [line.split() for line in open(views / "work" / "ports.txt") if len(line.split()) == 6]
    signal = next(port for port in ports if port[1] == "signal" and len(port[3].split(",")) == 1)
    other_layer = next(layer for layer in args.signal_layers if layer != signal[3])
    supply = next(port for port in ports if port[1] in ("power", "ground"))
    below_supply = args.signal_layers[-1]
    sdc_text = open(sdc).read()
    output_port = re.search(r"^set_output_delay .*\[get_ports \{([^}]+)\}\]$", sdc_text, re.M).group(1)
    spef_text = open(spef).read()
    net = None
    for found in re.finditer(r"^\*D_NET (\S+) \S+\n\*CONN\n((?:\*[IP] .*\n)+)", spef_text, re.M):
        if len(found.group(2).splitlines()) >= 2:
            net = found
            break
    if net is None:
        print(f"views_readback_bad: no net with a load in {spef}")
        print("0 passed, 1 failed")
        return 1
    net_end = spef_text.index("*END\n", net.start()) + len("*END\n")

    cases = [
        ("lef_layer", f"{signal[0]} moved from {signal[3]} to {other_layer} in the LEF",
         {lef.name: move_pin(open(lef).read(), signal[0], other_layer)}, "lef",
         rf"FAIL LEF .*OpenROAD.*{re.escape(signal[0])}"),
        ("lef_supply", f"{supply[0]} moved from {args.supply_layer} to {below_supply} in the LEF",
         {lef.name: move_pin(open(lef).read(), supply[0], below_supply)}, "lef",
         rf"FAIL LEF .*OpenROAD.*{re.escape(supply[0])}"),
        ("lef_obstruction", f"the {args.signal_layers[0]} obstruction stopped 1 um short of the south edge",
         {lef.name: shrink_obstruction(open(lef).read(), args.signal_layers[0])},
         "lef", rf"FAIL LEF .*KLayout: .*short of the outline or missing on {args.signal_layers[0]}"),
        ("liberty_missing", f"{design}_{args.corners[-1]}.lib left out",
         {f"{design}_{args.corners[-1]}.lib": None}, "files,liberty",
         rf"FAIL all .*missing or empty: .*{design}_{args.corners[-1]}\.lib"),
        ("sdc_unknown", f"a load on an unknown port added to {sdc.name}",
         {sdc.name: sdc_text + "set_load 1 [get_ports {views_no_such_port}]\n"}, "sdc",
         r"FAIL SDC .*read_sdc .* 1 warnings"),
        ("sdc_unconstrained", f"the output delays of {output_port} removed from {sdc.name}",
         {sdc.name: "".join(line for line in sdc_text.splitlines(True)
                            if not (line.startswith("set_output_delay") and f"{{{output_port}}}" in line))}, "sdc",
         r"FAIL SDC .*check_setup -verbose: .*not found with the project's constraints"),
        ("spef_net", f"net {net.group(1)} removed from {spef.name}",
         {spef.name: spef_text[:net.start()] + spef_text[net_end:]}, "spef",
         r"FAIL SPEF .* [1-9]\d* unannotated drivers"),
    ]

    passed = failed = 0
    for name, fault, replaced, only, expected in cases:
        case_dir = work / name
        plant(views, case_dir, replaced)
        for file_name, text in replaced.items():
            if text is not None:
                with open(case_dir / file_name, "w") as output:
                    output.write(text)
        print(f"views_readback_bad: {name}: {fault}", flush=True)
        command = [sys.executable, str(READBACK), "--views", str(case_dir), "--design", design,
                   "--database", str(args.database), "--modes", mode, "--corners",
                   *(args.corners if name == "liberty_missing" else [corner]), "--vt", *args.vt,
                   "--macro-libs", *args.macro_libs, "--signal-layers", *args.signal_layers,
                   "--supply-layer", args.supply_layer, "--threads", str(args.threads), "--only", only]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (case_dir / "readback.log").write_text(run.stdout)
        caught = [line for line in run.stdout.splitlines() if re.search(expected, line)]
        if run.returncode != 0 and caught:
            passed += 1
            print(f"views_readback_bad: caught, exit {run.returncode}: {caught[0][:200]}", flush=True)
        else:
            failed += 1
            print(f"views_readback_bad: MISSED {name}, exit {run.returncode}, see {case_dir / 'readback.log'}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
