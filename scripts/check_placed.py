#!/usr/bin/env python3
# Placed and final design check

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy
import odb

ASPECT = 1.6
DIE = (126.360, 202.176)
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 3.0
BANK_MASTER = "fakeregfile_64x64"
BANKS = 16
CHAINS = 8
CLK_CHAINS = 7
BALANCE = 2
SPARE_SHARE = 2.0
SPARE_REACH = 15.0
HASH_XORS = 16
NEAR = 20.0
UTILIZATION_CEILING = 70.0
SLVT_SHARE = 25.0
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = ("M8", "M9")
SYNCHRONIZERS = ("u_apb.preset_sync", "u_apb.acknowledge_sync", "u_regs.reset_sync", "u_regs.preset_sync",
                 "u_regs.request_sync")
PIN_RULES = [
    (re.compile(r"^(desc_|idx_|drain_)"), "west", {"M4", "M6"}),
    (re.compile(r"^(req_|ret_)"), "east", {"M4", "M6"}),
    (re.compile(r"^(apb_|scan_)|^(clk|pclk|rst_n|presetn)$"), "north", {"M5"}),
]

failures = 0


def report(rule, passed, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {rule}: {figure}", flush=True)


def bit(name, field):
    """Index of a bus bit in an escaped odb name, or None."""
    found = re.search(field + r"\\?\[(\d+)\\?\]", name)
    return int(found.group(1)) if found else None


# Kept flops take the name of the register or, after synthesis, of the port that it drives
NODE_FIELDS = ("entry_node", "head_node")
REQUEST_FIELDS = ("req_node_q", "req_node")
IDLE_FIELDS = ("idle_flag", "ret_idle")
HOLD_FIELDS = ("read_hold", "response_data")
APB_READ_FIELDS = ("read_data", "apb_rdata")


def kept_bit(name, unit, fields):
    """Bus bit of a kept flop of one unit under any of its names, or None."""
    if unit not in name:
        return None
    for field in fields:
        index = bit(name, field)
        if index is not None:
            return index
    return None


def read_settings(config, work, names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home,
               f"DESIGN_CONFIG={os.path.abspath(config)}", f"WORK_HOME={os.path.abspath(work)}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"make print failed: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(":")
        if key.strip() in names:
            settings[key.strip()] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"make printed no value for {', '.join(missing)}")
    return settings


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise RuntimeError(f"cannot read {path}")
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.insts = list(self.block.getInsts())
        self.flops = [i for i in self.insts if i.getMaster().getName().startswith("SDFH")]
        self.clock_cache = {}

    def um(self, value):
        return value / self.dbu

    def centre(self, inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)

    @staticmethod
    def pass_through(inst):
        """Input and output iterm of a one-input, one-output cell, else None."""
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def source_port(self, net, through_gates):
        """Port that drives a net through buffers, inverters and (for clocks) clock gates."""
        # Follow the chain to its end; the flow's slew repair left scan_en 69 buffers deep.
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst()
                    break
            if driver is None:
                return None
            master = driver.getMaster().getName()
            if through_gates and master.startswith("ICG"):
                net = driver.findITerm("CLK").getNet()
                continue
            pair = self.pass_through(driver)
            if pair is None:
                return None
            net = pair[0].getNet()
        return None

    def clock_of(self, inst):
        net = inst.findITerm("CLK").getNet()
        if net is None:
            return None
        key = net.getName()
        if key not in self.clock_cache:
            self.clock_cache[key] = self.source_port(net, True)
        return self.clock_cache[key]

    def scan_loads(self, net):
        """SI pins and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("SDFH"):
                    if iterm.getMTerm().getName() == "SI":
                        found.append(("flop", inst))
                    continue
                pair = self.pass_through(inst)
                if pair is not None and pair[0].getMTerm().getName() == iterm.getMTerm().getName():
                    pending.append(pair[1].getNet())
        return found

    def chain(self, c):
        """Flops of scan chain c in shift order, and the faults met on the way."""
        port = self.block.findBTerm(f"scan_in[{c}]")
        if port is None or port.getNet() is None:
            return [], [f"scan_in[{c}] missing or unconnected"]
        flops = []
        seen = set()
        net = port.getNet()
        while True:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                return flops, [f"chain {c} position {len(flops)}: {len(loads)} scan loads"]
            kind, target = loads[0]
            if kind == "port":
                if target != f"scan_out[{c}]":
                    return flops, [f"chain {c} ends on {target}"]
                return flops, []
            if target.getName() in seen:
                return flops, [f"chain {c} loops at {target.getName()}"]
            seen.add(target.getName())
            flops.append(target)
            net = target.findITerm("QN").getNet()

    @staticmethod
    def standard(inst):
        master = inst.getMaster()
        return not master.isBlock() and not master.getName().startswith(PHYSICAL_CELLS)

    @staticmethod
    def driver(net):
        outputs = [t for t in net.getITerms() if t.isOutputSignal()] if net is not None else []
        return outputs[0].getInst() if outputs else None

    def repeater(self, inst):
        """True for a buffer or inverter whose output drives a net."""
        pair = self.pass_through(inst)
        return pair is not None and pair[1].getNet() is not None

    def leaf(self, net):
        """True for a clock net driven by a buffer or inverter that drives no further one."""
        driver = self.driver(net)
        if driver is None or net.getBTerms() or not self.repeater(driver):
            return False
        # Dummy loads that balance the tree have an open output and do not count as a level.
        return not any(self.repeater(t.getInst()) for t in net.getITerms() if t.isInputSignal())

    def tree_built(self):
        """True once both clock ports drive buffers or inverters only."""
        for name in ("clk", "pclk"):
            port = self.block.findBTerm(name)
            net = port.getNet() if port is not None else None
            loads = [t.getInst() for t in net.getITerms() if t.isInputSignal()] if net is not None else []
            if not loads or not all(self.repeater(inst) for inst in loads):
                return False
        return True


def check_outline(design):
    width = design.um(design.die.dx())
    height = design.um(design.die.dy())
    ratio = height / width
    report("outline.aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"die {width:.3f} x {height:.3f} um, north-south / east-west = {ratio:.4f} (target {ASPECT} within 1%)")
    frozen = design.die.xMin() == 0 and design.die.yMin() == 0 and (round(width, 3), round(height, 3)) == DIE
    report("outline.die", frozen,
           f"die ({design.um(design.die.xMin()):.3f}, {design.um(design.die.yMin()):.3f}) to "
           f"({design.um(design.die.xMax()):.3f}, {design.um(design.die.yMax()):.3f}) um, "
           f"fixed at freeze 0 0 {DIE[0]:.3f} {DIE[1]:.3f}")


def read_utilization_target(settings, path):
    """Starting utilization in percent, from START_UTILIZATION or the outline script."""
    if settings.get("START_UTILIZATION"):
        return float(settings["START_UTILIZATION"])
    with open(path) as source:
        found = re.search(r"^\s*set\s+target\s+([0-9.]+)", source.read(), re.M)
    if not found:
        raise RuntimeError(f"no START_UTILIZATION setting and no 'set target' in {path}")
    value = float(found.group(1))
    return 100 * value if value < 1 else value


def check_utilization(design, target):
    cell_area = 0
    macro_area = 0
    for inst in design.insts:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += area
    core_area = design.core.dx() * design.core.dy()
    utilization = 100 * (cell_area + macro_area) / core_area
    report("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% (cells {cell_area / design.dbu ** 2:.0f} um2 incl. spares and taps, "
           f"banks {macro_area / design.dbu ** 2:.0f} um2, core {core_area / design.dbu ** 2:.0f} um2), "
           f"floorplan target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")


def check_cell_utilization(design):
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in design.insts if design.standard(i))
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in design.insts
                     if i.getMaster().isBlock())
    core_area = design.core.dx() * design.core.dy()
    utilization = 100 * (cell_area + macro_area) / core_area
    report("utilization.cells", 0 < utilization <= UTILIZATION_CEILING,
           f"{utilization:.1f}% (standard cells and spares {cell_area / design.dbu ** 2:.0f} um2 without taps, "
           f"fill and decap, banks {macro_area / design.dbu ** 2:.0f} um2), at most {UTILIZATION_CEILING:.0f}%")


def check_slvt(design):
    cells = [i for i in design.insts if design.standard(i)]
    slvt = sum(1 for i in cells if i.getMaster().getName().endswith("_SL"))
    share = 100 * slvt / len(cells)
    report("slvt", share <= SLVT_SHARE,
           f"{slvt} of {len(cells)} standard cells on SLVT masters (_SL) = {share:.1f}% (at most {SLVT_SHARE:.0f}%)")


def wire_layers(wire):
    """Length in um per routing layer, and the layers that the vias join."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = defaultdict(int)
    via_layers = set()
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            last = wire.getCoord(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer is not None:
                lengths[layer.getName()] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            via_layers.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            lengths.setdefault(decoder.getLayer().getName(), 0)
    return lengths, via_layers


def check_routing(design):
    # Measure the signal wires
    histogram = defaultdict(int)
    off_layer = []
    unrouted = []
    routed = 0
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        routed += 1
        lengths, via_layers = wire_layers(wire)
        for layer, length in lengths.items():
            histogram[layer] += length
        stray = (set(lengths) | via_layers) - SIGNAL_LAYERS
        if stray:
            off_layer.append(f"{net.getName()} on {'/'.join(sorted(stray))}")
    order = sorted(histogram, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    figure = ", ".join(f"{name} {design.um(histogram[name]):.0f}" for name in order)
    print(f"check_placed: signal wire length per layer (um): {figure}", flush=True)
    report("routing.signal_layers", routed > 0 and not off_layer,
           f"{routed} routed signal nets, {len(off_layer)} with a wire or via off M1-M7 {off_layer[:3]}")
    report("routing.complete", routed > 0 and not unrouted,
           f"{len(unrouted)} signal nets with two or more pins and no wire {unrouted[:3]}")

    # Find the supply straps
    missing = []
    for name in ("VDD", "VSS"):
        net = design.block.findNet(name)
        layers = set()
        for swire in net.getSWires() if net is not None else []:
            for box in swire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        missing += [f"{name} {layer}" for layer in SUPPLY_LAYERS if layer not in layers]
    report("routing.supply_layers", not missing, f"VDD and VSS special wires on M8 and M9, missing {missing}")


def check_banks(design, halo_x, halo_y):
    banks = [i for i in design.insts if i.getMaster().getName() == BANK_MASTER]
    report("banks.count", len(banks) == BANKS, f"{len(banks)} {BANK_MASTER} (expected {BANKS})")
    if not banks:
        return

    # Pins facing west
    wrong = []
    orients = defaultdict(int)
    for bank in banks:
        orients[bank.getOrient()] += 1
        box = bank.getBBox()
        for iterm in bank.getITerms():
            if not iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
                continue
            pin = iterm.getBBox()
            if pin.xMin() != box.xMin():
                wrong.append(bank.getName())
                break
    report("banks.orientation", not wrong and len(orients) == 1,
           f"orientations {dict(orients)}, banks with a pin off the west edge: {len(wrong)} {wrong[:4]}")

    # Inside the core
    core = design.core
    outside = [b.getName() for b in banks
               if not (b.getBBox().xMin() >= core.xMin() and b.getBBox().yMin() >= core.yMin()
                       and b.getBBox().xMax() <= core.xMax() and b.getBBox().yMax() <= core.yMax())]
    report("banks.inside_core", not outside, f"{len(outside)} outside the core {outside[:4]}")

    # Placement grid and M4 tracks
    row = design.block.getRows()[0]
    site_width = row.getSite().getWidth()
    row_height = row.getSite().getHeight()
    grid = design.tech.getManufacturingGrid()
    m4 = design.tech.findLayer("M4")
    track_grid = design.block.findTrackGrid(m4)
    tracks = set(track_grid.getGridY()) if track_grid else set()
    off_grid = []
    off_track = 0
    for bank in banks:
        x, y = bank.getLocation()
        if (x % grid or y % grid or (x - core.xMin()) % site_width or (y - core.yMin()) % row_height):
            off_grid.append(bank.getName())
        for iterm in bank.getITerms():
            if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
                pin = iterm.getBBox()
                if (pin.yMin() + pin.yMax()) // 2 not in tracks:
                    off_track += 1
    report("banks.grid", not off_grid and off_track == 0 and tracks,
           f"{len(off_grid)} banks off the site/row grid {off_grid[:4]}, {off_track} M4 pin shapes off track")

    # No overlaps
    overlaps = []
    for first in range(len(banks)):
        for second in range(first + 1, len(banks)):
            a = banks[first].getBBox()
            b = banks[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append((banks[first].getName(), banks[second].getName()))
    report("banks.overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    # Keep-outs free of cells
    keepouts = []
    for bank in banks:
        box = bank.getBBox()
        halo = bank.getHalo()
        if halo is not None:
            left, bottom, right, top = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
        else:
            left = right = round(halo_x * design.dbu)
            bottom = top = round(halo_y * design.dbu)
        keepouts.append((box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top))
    intruders = []
    for inst in design.insts:
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(inst.getName())
                break
    report("banks.keepout", not intruders,
           f"keep-out {halo_x} x {halo_y} um (or the bank's halo), {len(intruders)} cells inside {intruders[:4]}")


def check_pins(design):
    die = design.die
    sides = defaultdict(int)
    misses = []
    for bterm in design.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((r for r in PIN_RULES if r[0].search(name)), None)
        if rule is None:
            misses.append(f"{name} has no side")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misses.append(f"{name} unplaced")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if box.xMin() == die.xMin():
                side = "west"
            elif box.xMax() == die.xMax():
                side = "east"
            elif box.yMax() == die.yMax():
                side = "north"
            elif box.yMin() == die.yMin():
                side = "south"
            else:
                side = "inside"
            sides[side] += 1
            if side != rule[1] or layer not in rule[2]:
                misses.append(f"{name} on {side} {layer}")
    report("pins", not misses,
           f"{dict(sides)}, {len(misses)} misplaced {misses[:5]}")


def check_layers(settings):
    top = settings["MAX_ROUTING_LAYER"]
    bottom = settings["MIN_ROUTING_LAYER"]
    report("routing_layers", top == "M7" and bottom in ("M1", "M2"),
           f"signals {bottom} to {top} (MAX_ROUTING_LAYER must be M7)")


def check_scan(design):
    # Scan enable on every scan flop and clock gate
    wrong_enable = []
    enable_cache = {}
    for inst in design.insts:
        master = inst.getMaster().getName()
        if not (master.startswith("SDFH") or master.startswith("ICG")):
            continue
        net = inst.findITerm("SE").getNet()
        key = net.getName() if net else None
        if key not in enable_cache:
            enable_cache[key] = design.source_port(net, False) if net else None
        if enable_cache[key] != "scan_en":
            wrong_enable.append(inst.getName())
    report("scan.enable", not wrong_enable,
           f"{len(wrong_enable)} scan flops or clock gates whose SE is not scan_en {wrong_enable[:4]}")

    # Trace the chains
    chains = {}
    trace_errors = []
    for c in range(CHAINS):
        flops, errors = design.chain(c)
        trace_errors += errors
        port = design.block.findBTerm(f"scan_in[{c}]")
        if port is not None and port.getNet() is not None:
            chains[c] = flops
    lengths = {c: len(f) for c, f in chains.items()}
    report("scan.chains", not trace_errors and len(chains) == CHAINS,
           f"lengths {lengths}, {len(trace_errors)} trace errors {trace_errors[:4]}")

    # Clock domains
    mixed = []
    for c, flops in chains.items():
        expected = "pclk" if c == CLK_CHAINS else "clk"
        wrong = [f.getName() for f in flops if design.clock_of(f) != expected]
        if wrong:
            mixed.append(f"chain {c}: {len(wrong)} flops off {expected} ({wrong[0]})")
    report("scan.domains", not mixed and chains, f"chains 0-6 on clk, 7 on pclk; {mixed[:4]}")

    # Every flop on exactly one chain
    on_chain = defaultdict(int)
    for flops in chains.values():
        for flop in flops:
            on_chain[flop.getName()] += 1
    missing = [f.getName() for f in design.flops if on_chain[f.getName()] == 0]
    repeated = [name for name, count in on_chain.items() if count > 1]
    report("scan.coverage", not missing and not repeated,
           f"{len(design.flops)} scan flops, {len(missing)} on no chain {missing[:3]}, {len(repeated)} on two")

    # Balance
    clk_lengths = [lengths.get(c, 0) for c in range(CLK_CHAINS)]
    spread = max(clk_lengths) - min(clk_lengths)
    report("scan.balance", spread <= BALANCE,
           f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops (spread {spread}, at most {BALANCE})")

    # No chain ends on a synchronizer's first stage
    first_stages = {}
    for instance in SYNCHRONIZERS:
        pattern = re.compile(re.escape(instance) + r"\.stage1(_q)?(\$|$)")
        first_stages[instance] = [f.getName() for f in design.flops if pattern.match(f.getName())]
    lost = [instance for instance, found in first_stages.items() if len(found) != 1]
    names = {name for found in first_stages.values() for name in found}
    ends = [f"chain {c} ends on {flops[-1].getName()}" for c, flops in chains.items()
            if flops and flops[-1].getName() in names]
    report("scan.synchronizers", not ends and not lost,
           f"{len(names)} first stages of {len(SYNCHRONIZERS)} synchronizers, {len(lost)} not found exactly once "
           f"{lost[:2]}, {len(ends)} chain ends on one {ends[:2]}")
    return chains


def check_spares(design, chains, tree):
    clusters = defaultdict(list)
    for inst in design.insts:
        found = re.match(r"^(spare_[a-z]+_\d+)\.", inst.getName())
        if found:
            clusters[found.group(1)].append(inst)
    if not clusters:
        report("spares.clusters", False, "no spare cluster (spare_<kind>_<n>.*)")
        return

    # Contents of each cluster
    incomplete = []
    totals = defaultdict(int)
    for name, cells in clusters.items():
        masters = [c.getMaster().getName() for c in cells]
        for prefix in ("NAND2", "NOR2", "XOR2", "AOI22", "AO22", "INV", "SDFH", "TIELO"):
            count = sum(1 for m in masters if m.startswith(prefix))
            totals[prefix] += count
            if count == 0 and prefix != "TIELO":
                incomplete.append(f"{name} lacks {prefix}")
    report("spares.clusters", not incomplete,
           f"{len(clusters)} clusters, cells {dict(totals)} (AO22 serves as the 2:1 mux); {incomplete[:3]}")

    # Tied inputs, open outputs, dont_touch on gates only
    faults = []
    for cells in clusters.values():
        for cell in cells:
            master = cell.getMaster().getName()
            if master.startswith("SDFH"):
                if cell.isDoNotTouch():
                    faults.append(f"{cell.getName()} flop is dont_touch")
                if design.clock_of(cell) not in ("clk", "pclk"):
                    faults.append(f"{cell.getName()} has no clk or pclk clock")
                continue
            if not cell.isDoNotTouch():
                faults.append(f"{cell.getName()} not dont_touch")
            if master.startswith("TIE"):
                continue
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal():
                    drivers = [t for t in net.getITerms() if t.isOutputSignal()] if net else []
                    if not drivers or not drivers[0].getInst().getMaster().getName().startswith("TIELO"):
                        faults.append(f"{cell.getName()}/{iterm.getMTerm().getName()} not tied low")
                elif iterm.isOutputSignal() and net is not None and len(net.getITerms()) > 1:
                    faults.append(f"{cell.getName()}/{iterm.getMTerm().getName()} drives a load")
    report("spares.connections", not faults, f"{len(faults)} faults {faults[:4]}")

    # Spare flops on clock leaves and chains
    if tree:
        on_chain = {f.getName() for flops in chains.values() for f in flops}
        spare_flops = [c for cells in clusters.values() for c in cells if c.getMaster().getName().startswith("SDFH")]
        off_leaf = [f.getName() for f in spare_flops if not design.leaf(f.findITerm("CLK").getNet())]
        off_chain = [f.getName() for f in spare_flops if f.getName() not in on_chain]
        report("spares.clock_tree", bool(spare_flops) and not off_leaf and not off_chain,
               f"{len(spare_flops)} spare flops, {len(off_leaf)} off a clock-tree leaf {off_leaf[:3]}, "
               f"{len(off_chain)} on no chain {off_chain[:3]}")

    # Area share
    spare_area = sum(c.getMaster().getWidth() * c.getMaster().getHeight()
                     for cells in clusters.values() for c in cells)
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in design.insts
                    if not i.getMaster().isBlock()
                    and not i.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")))
    share = 100 * spare_area / cell_area
    report("spares.area", share >= SPARE_SHARE,
           f"{spare_area / design.dbu ** 2:.1f} um2 of {cell_area / design.dbu ** 2:.0f} um2 cells = {share:.2f}% "
           f"(at least {SPARE_SHARE}%)")

    # Coverage of the core
    centres = numpy.array([numpy.mean([design.centre(c) for c in cells], axis=0) for cells in clusters.values()])
    step = 0.5
    xs = numpy.arange(design.um(design.core.xMin()), design.um(design.core.xMax()) + step / 2, step)
    ys = numpy.arange(design.um(design.core.yMin()), design.um(design.core.yMax()) + step / 2, step)
    worst = 0.0
    where = (0.0, 0.0)
    for y in ys:
        distance = numpy.sqrt((xs[:, None] - centres[None, :, 0]) ** 2 + (y - centres[None, :, 1]) ** 2).min(axis=1)
        k = int(distance.argmax())
        if distance[k] > worst:
            worst = float(distance[k])
            where = (float(xs[k]), float(y))
    report("spares.coverage", worst <= SPARE_REACH,
           f"worst distance {worst:.1f} um at ({where[0]:.1f}, {where[1]:.1f}) on a {step} um grid (at most {SPARE_REACH})")

    # XOR2 beside the keep buffers, one each
    buffers = [i for i in design.insts if "keep_cell" in i.getName()]
    xors = [c for cells in clusters.values() for c in cells if c.getMaster().getName().startswith("XOR2")]
    bottleneck = match_bottleneck([design.centre(b) for b in buffers], [design.centre(x) for x in xors])
    report("spares.hash", len(buffers) == HASH_XORS and bottleneck is not None and bottleneck <= NEAR,
           f"{len(buffers)} keep buffers, each matched to its own spare XOR2 within "
           f"{'none' if bottleneck is None else f'{bottleneck:.1f}'} um (at most {NEAR})")

    # Stray flag resources near R1 and the registers
    idle = [f for f in design.flops if kept_bit(f.getName(), "u_return_in", IDLE_FIELDS) is not None]
    hold = [f for f in design.flops if kept_bit(f.getName(), "u_regs", HOLD_FIELDS) == 1]
    gates = [c for cells in clusters.values() for c in cells if c.getMaster().getName().startswith(("NOR2", "NAND2"))]
    spare_flops = [c for cells in clusters.values() for c in cells
                   if c.getMaster().getName().startswith("SDFH") and design.clock_of(c) == "clk"]
    near_idle = near_count(design, idle, gates)
    near_hold = near_count(design, hold, spare_flops)
    report("spares.stray", bool(idle) and bool(hold) and near_idle >= 8 and near_hold >= 1,
           f"{near_idle} spare NOR2/NAND2 within {NEAR} um of the {len(idle)} idle bits (at least 8), "
           f"{near_hold} spare clk flops within {NEAR} um of read_hold[1] (at least 1)")

    # A pclk spare flop beside the APB flops, on chain 7
    apb = [f for f in design.flops if design.clock_of(f) == "pclk" and not f.getName().startswith("spare_")]
    pclk_spares = [c for cells in clusters.values() for c in cells
                   if c.getMaster().getName().startswith("SDFH") and design.clock_of(c) == "pclk"]
    chain7 = {f.getName() for f in chains.get(CLK_CHAINS, [])}
    near_apb = [s for s in pclk_spares if s.getName() in chain7 and near_count(design, apb, [s]) == 1]
    report("spares.apb", bool(apb) and bool(near_apb),
           f"{len(pclk_spares)} pclk spare flops, {len(near_apb)} on chain 7 within {NEAR} um of the "
           f"{len(apb)} pclk flops' centre")


def near_count(design, anchors, cells):
    if not anchors:
        return 0
    x, y = numpy.mean([design.centre(a) for a in anchors], axis=0)
    return sum(1 for c in cells if math.dist(design.centre(c), (x, y)) <= NEAR)


def match_bottleneck(sources, targets):
    """Smallest distance limit under which every source gets a target of its own."""
    if not sources or len(targets) < len(sources):
        return None
    distance = [[math.dist(s, t) for t in targets] for s in sources]
    limits = sorted({d for row in distance for d in row})

    def matched(limit):
        owner = [-1] * len(targets)

        def augment(s, visited):
            for t in range(len(targets)):
                if distance[s][t] <= limit and t not in visited:
                    visited.add(t)
                    if owner[t] < 0 or augment(owner[t], visited):
                        owner[t] = s
                        return True
            return False
        return all(augment(s, set()) for s in range(len(sources)))

    low, high = 0, len(limits) - 1
    if not matched(limits[high]):
        return None
    while low < high:
        middle = (low + high) // 2
        if matched(limits[middle]):
            high = middle
        else:
            low = middle + 1
    return limits[low]


def check_respin(design):
    # Node field flops of every lane-queue entry
    entries = defaultdict(set)
    for flop in design.flops:
        name = flop.getName()
        index = kept_bit(name, "u_lane_queue", NODE_FIELDS)
        if index is not None:
            entries[bit(name, "lane")].add(index)
    counts = {lane: len(bits) for lane, bits in sorted(entries.items(), key=lambda e: str(e[0]))}
    sizes = set(counts.values())
    report("respin.queue_node", set(entries) == set(range(8)) and len(sizes) == 1 and min(sizes) % 4 == 0,
           f"entry_node flops per lane {counts} (8 lanes, 4 bits per entry)")

    # Node flops of the N2 request registers
    request = sorted(kept_bit(f.getName(), "u_node_stage", REQUEST_FIELDS) for f in design.flops
                     if kept_bit(f.getName(), "u_node_stage", REQUEST_FIELDS) is not None)
    report("respin.request_node", request == list(range(32)), f"{len(request)} req_node_q flops (expected 32)")

    # Idle-context bits of R1
    idle = sorted(kept_bit(f.getName(), "u_return_in", IDLE_FIELDS) for f in design.flops
                  if kept_bit(f.getName(), "u_return_in", IDLE_FIELDS) is not None)
    report("respin.idle_bits", idle == list(range(8)), f"{len(idle)} rmp_return_in idle_flag flops (expected 8)")

    # Reserved STATUS bit 1 on both sides
    hold = [f for f in design.flops if kept_bit(f.getName(), "u_regs", HOLD_FIELDS) == 1]
    read = [f for f in design.flops if kept_bit(f.getName(), "u_apb", APB_READ_FIELDS) == 1]
    domains = [design.clock_of(f) for f in hold] + [design.clock_of(f) for f in read]
    report("respin.status_bit", len(hold) == 1 and len(read) == 1 and domains == ["clk", "pclk"],
           f"read_hold[1] {[f.getName() for f in hold]}, APB read_data[1] {[f.getName() for f in read]}, "
           f"clocks {domains}")

    # Keep buffers
    buffers = [i for i in design.insts if "keep_cell" in i.getName()]
    wrong = [b.getName() for b in buffers
             if not b.getMaster().getName().startswith("BUF") or not b.isDoNotTouch()]
    report("respin.keep_buffers", len(buffers) == HASH_XORS and not wrong,
           f"{len(buffers)} keep buffers (expected {HASH_XORS}), {len(wrong)} not a dont_touch BUF {wrong[:3]}")

    # Node path after the buffers reaches node flops only
    strays = set()
    reached = 0
    for buffer in buffers:
        pair = design.pass_through(buffer)
        pending = [pair[1].getNet()] if pair else []
        visited = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in visited:
                continue
            visited.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.getName().startswith(("SDFH", "DFF", "ICG")) or master.isBlock():
                    if kept_bit(inst.getName(), "u_lane_queue", NODE_FIELDS) is not None:
                        reached += 1
                    else:
                        strays.add(inst.getName())
                    continue
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    report("respin.node_path", not strays and reached > 0,
           f"{reached} entry_node inputs reached from the keep buffers, {len(strays)} other registers "
           f"{sorted(strays)[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed or final database to the floorplan and scan targets.")
    parser.add_argument("--odb", default="build/flow/results/asap7/rmp/base/3_place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--outline", default="flow/outline.tcl", help="script that states the starting utilization")
    parser.add_argument("--final", action="store_true", help="apply the rules for the routed database as well")
    args = parser.parse_args()

    print(f"check_placed: reading {args.odb}", flush=True)
    checks = [
        ("settings", lambda: read_settings(args.config, args.work,
                                           ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER",
                                            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "START_UTILIZATION"])),
        ("design", lambda: Design(args.odb)),
        ("target", lambda: read_utilization_target(loaded["settings"], args.outline)),
    ]
    loaded = {}
    for name, load in checks:
        try:
            loaded[name] = load()
        except Exception as error:
            report(f"read.{name}", False, str(error))
    if len(loaded) < len(checks):
        print(f"check_placed: {failures} failed, cannot go on", flush=True)
        return 1
    design = loaded["design"]
    settings = loaded["settings"]

    # Pick the rules for the stage
    tree = design.tree_built()
    print(f"check_placed: clock tree {'built' if tree else 'not built'}, "
          f"{'routed' if args.final else 'placement'} rules", flush=True)
    steps = [("outline", lambda: check_outline(design))]
    if tree or args.final:
        print("check_placed: the starting utilization target holds for the placed database only", flush=True)
    else:
        steps.append(("utilization", lambda: check_utilization(design, loaded["target"])))
    steps += [
        ("utilization.cells", lambda: check_cell_utilization(design)),
        ("slvt", lambda: check_slvt(design)),
        ("banks", lambda: check_banks(design, float(settings["MACRO_ROWS_HALO_X"]),
                                      float(settings["MACRO_ROWS_HALO_Y"]))),
        ("pins", lambda: check_pins(design)),
        ("routing_layers", lambda: check_layers(settings)),
        ("scan", lambda: loaded.__setitem__("chains", check_scan(design))),
        ("spares", lambda: check_spares(design, loaded.get("chains", {}), tree or args.final)),
        ("respin", lambda: check_respin(design)),
    ]
    if args.final:
        steps.append(("routing", lambda: check_routing(design)))
    for name, step in steps:
        print(f"check_placed: {name}", flush=True)
        try:
            step()
        except Exception as error:
            report(f"{name}.run", False, f"{type(error).__name__}: {error}")
    print(f"check_placed: {failures} failed" if failures else "check_placed: all passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
