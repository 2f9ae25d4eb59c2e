#!/usr/bin/env python3
# XOR of the layers below M1 between two GDS files

import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

TAG = "gds_xor"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
# Marker layers of the map, which make no mask: cell outlines, text, die area, DRC markers.
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die", "SRAMDRC"}


def layer_map(lyp, lyt):
    """Name of each (layer, datatype) in the platform's layer properties and LEF/DEF layer map."""
    names = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        if source:
            # Names read like "7    / 0     Gate drawing"
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).split(" ")[0]
            names.setdefault((int(source[1]), int(source[2])), set()).add(name)
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(lyt).read()):
        names.setdefault((int(layer), int(datatype)), set()).add(name.split(".")[0])
    return names


def below_m1(names):
    """True for a front-end layer: no metal or via from M1 up, and no marker."""
    if any(re.fullmatch(r"M\d+|V[1-9]\d*", name) or name in MARKERS for name in names):
        return False
    return bool(names - {""})


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        return cell, f"no top cell {name} in {path}" if cell is None else None
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{len(tops)} top cells in {path}: {', '.join(c.name for c in tops[:5])}; name one with --top"
    return tops[0], None


def present(layout, cell):
    """Layers with shapes under the top cell."""
    found = {}
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser(description="XOR every layer below M1 between the top cells of two GDS files.")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--top", help="top cell name (default: the only top cell of each file)")
    parser.add_argument("--lyp", default=os.path.join(PLATFORM, "asap7.lyp"))
    parser.add_argument("--lyt", default=os.path.join(PLATFORM, "asap7.lyt"))
    parser.add_argument("--tile", type=float, default=40.0, help="tile size, um")
    parser.add_argument("--threads", type=int, default=os.cpu_count())
    parser.add_argument("--show", type=int, default=5, help="differences located per layer")
    args = parser.parse_args()
    failures = []

    # List the layers below M1 from the layer map
    names = layer_map(args.lyp, args.lyt)
    checked = sorted(key for key, value in names.items() if below_m1(value))
    print(f"{TAG}: layer map {args.lyp} and {args.lyt}: {len(names)} layers, {len(checked)} below M1", flush=True)
    for layer, datatype in checked:
        print(f"{TAG}:   {layer}/{datatype} {'/'.join(sorted(names[(layer, datatype)] - {''}))}", flush=True)
    if not checked:
        failures.append("no layer below M1 in the layer map")

    # Read both files and find their top cells
    layouts = []
    for path in (args.base, args.respin):
        start = time.time()
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            failures.append(f"cannot read {path}: {error}")
            continue
        cell, error = top_cell(layout, args.top, path)
        if error:
            failures.append(error)
            continue
        layers = present(layout, cell)
        print(f"{TAG}: read {path} in {time.time() - start:.0f} s, top cell {cell.name}, "
              f"{len(layers)} layers, dbu {layout.dbu}", flush=True)
        layouts.append((path, layout, cell, layers))
    if len(layouts) < 2:
        return finish(failures)
    (_, base, base_top, base_layers), (_, respin, respin_top, respin_layers) = layouts
    if abs(base.dbu - respin.dbu) > 1e-12:
        failures.append(f"database units differ: {base.dbu} and {respin.dbu}")

    # Every layer found must be in the map, and each file must have front-end layers
    for path, _, _, layers in layouts:
        unknown = [f"{layer}/{datatype}" for layer, datatype in sorted(set(layers) - set(names))]
        if unknown:
            failures.append(f"{path}: layers not in the layer map: {', '.join(unknown)}")
        if not set(layers) & set(checked):
            failures.append(f"{path}: no layer below M1 under the top cell")
    for key in checked:
        if (key in base_layers) != (key in respin_layers):
            where = args.base if key in base_layers else args.respin
            failures.append(f"layer {key[0]}/{key[1]} is only in {where}")

    # XOR each layer, flat, in tiles
    for key in checked:
        if key not in base_layers and key not in respin_layers:
            continue
        start = time.time()
        processor = kdb.TilingProcessor()
        processor.dbu = base.dbu
        processor.tile_size(args.tile, args.tile)
        processor.threads = args.threads
        processor.input("a", base, base_top.cell_index(), base_layers.get(key, base.layer(*key)))
        processor.input("b", respin, respin_top.cell_index(), respin_layers.get(key, respin.layer(*key)))
        difference = kdb.Region()
        processor.output("o", difference)
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"XOR {key[0]}/{key[1]}")
        difference.merge()
        label = f"{key[0]}/{key[1]} {'/'.join(sorted(names[key] - {''}))}"
        print(f"{TAG}: {label}: {difference.count()} differences ({time.time() - start:.1f} s)", flush=True)
        if difference.is_empty():
            continue
        failures.append(f"layer {label}: {difference.count()} differences")
        for polygon in itertools.islice(difference.each(), args.show):
            box = polygon.bbox()
            print(f"{TAG}:   at ({box.center().x * base.dbu:.3f}, {box.center().y * base.dbu:.3f}) um, "
                  f"{box.width() * base.dbu:.3f} x {box.height() * base.dbu:.3f} um", flush=True)
    return finish(failures)


def finish(failures):
    for failure in failures:
        print(f"{TAG}: FAIL {failure}", flush=True)
    if failures:
        print(f"{TAG}: FAIL, {len(failures)} problems", flush=True)
        return 1
    print(f"{TAG}: PASS, every layer below M1 is identical", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
