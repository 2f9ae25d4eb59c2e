# Gate-level simulation models

import os
import re
import subprocess
import sys

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
RESULTS = "build/flow/results/asap7/rmp/base"
BANK_MASTER = "fakeregfile_64x64"

# Integrated clock gate, which read_liberty leaves out
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def latest_database():
    for stage in ("6_final", "4_cts", "3_place"):
        path = os.path.join(RESULTS, f"{stage}.odb")
        if os.path.exists(path):
            return path
    return os.path.join(RESULTS, "3_place.odb")


def run(tag, command, log, timeout):
    print(f"{tag}: {' '.join(command[:3])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"{tag}: FAIL {command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        sys.exit(f"{tag}: FAIL {command[0]} is not on PATH")
    if result.returncode != 0:
        sys.exit(f"{tag}: FAIL {command[0]} exited with {result.returncode}, see {log}")


def write_netlist(tag, database, work):
    if not os.path.exists(database):
        sys.exit(f"{tag}: FAIL no database {database}")
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(database)}\n")
        tcl.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {os.path.abspath(netlist)}\n")
    run(tag, ["openroad", "-no_init", "-exit", "-threads", "1", script], os.path.join(work, "write_netlist.log"), 600)
    return netlist


def write_cell_models(tag, netlist, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit(f"{tag}: FAIL FLOW_HOME is not set")
    cells = os.path.join(work, "cells.v")
    gates = os.path.join(work, "clock_gates.v")

    # Read the flavours in use
    with open(netlist) as source:
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", source.read(), re.M))
    if not masters:
        sys.exit(f"{tag}: FAIL no ASAP7 cells in {netlist}")
    flavours = sorted({m.rsplit("_", 1)[1] for m in masters})

    # Model the cells from the kit's Liberty
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    libraries = []
    for flavour in flavours:
        for group in LIBRARY_GROUPS:
            found = [f for f in os.listdir(folder) if f.startswith(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_")]
            if len(found) != 1:
                sys.exit(f"{tag}: FAIL no single {group} {FLAVOURS[flavour]} SS Liberty in {folder}")
            libraries.append(os.path.join(folder, found[0]))
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libraries)
    run(tag, ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 600)

    with open(gates, "w") as output:
        for master in sorted(m for m in masters if m.startswith("ICG")):
            output.write(GATE_MODEL.format(name=master))
    return [cells, gates]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Bit names of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)]


class Netlist:
    """Flat gate-level netlist as written by yosys or OpenROAD."""

    STATEMENT = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.sources = {}
        self.assigns = []
        self.ports = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
        if text.count("\nmodule ") + text.startswith("module ") != 1:
            sys.exit(f"netlist: {path} is not a single flat module")
        body = text.split("endmodule")[0]
        for statement in body.split(";"):
            source_file = re.search(r'\(\*\s*src\s*=\s*"([^":]+)', statement)
            statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            if not statement or statement.startswith("module "):
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                self.read_port(word, statement)
                continue
            if word in ("wire", "reg"):
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((split_bits(left), split_bits(right)))
                continue
            found = self.STATEMENT.match(statement)
            if not found:
                sys.exit(f"netlist: cannot read '{statement[:80]}' in {path}")
            master, name, pins = found.groups()
            name = unescape(name)
            self.instances[name] = (master, {pin: split_bits(net) for pin, net in self.PIN.findall(pins)})
            if source_file:
                self.sources[name] = os.path.basename(source_file.group(1))

    def read_port(self, direction, statement):
        found = re.match(r"\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        high, low, names = found.groups()
        for name in names.split(","):
            name = unescape(name)
            if high is None:
                self.ports[name] = direction
            else:
                for index in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{index}]"] = direction

    def flops(self):
        return sorted(name for name, (master, _) in self.instances.items()
                      if master.startswith(("DFF", "SDF", "ASYNC_DFF")))

    def aliases(self):
        """Map every assigned bit to the bit that drives it."""
        alias = {}
        for left, right in self.assigns:
            if len(left) != len(right):
                sys.exit(f"netlist: assign of {len(right)} bits to {len(left)} in {self.path}")
            for target, driver in zip(left, right):
                alias[target] = driver
        return alias


def trace_chains(netlist, chains):
    """Follow each scan_in port through buffers and inverters from SI to QN."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((name, master, pin))
    for target, driver in netlist.aliases().items():
        loads.setdefault(driver, []).append((target, "assign", None))

    found = {}
    for chain in range(chains):
        flops = []
        inversions = 0
        error = None
        net = f"scan_in[{chain}]"
        while error is None:
            targets = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                current, inverted = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current.startswith("scan_out["):
                    targets.append(("port", current, inverted))
                for name, master, pin in loads.get(current, []):
                    if master == "assign":
                        pending.append((name, inverted))
                    elif master.startswith("SDFH") and pin == "SI":
                        targets.append(("flop", name, inverted))
                    elif master.startswith(("BUF", "HB")) and pin == "A":
                        pending.append((netlist.instances[name][1]["Y"][0], inverted))
                    elif master.startswith("INV") and pin == "A":
                        pending.append((netlist.instances[name][1]["Y"][0], inverted + 1))
            if len(targets) != 1:
                error = f"after {len(flops)} flops the path reaches {len(targets)} scan inputs or outputs, not 1"
                break
            kind, target, inverted = targets[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    error = f"ends on {target}"
                break
            if target in flops:
                error = f"loops at {target}"
                break
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][1]["QN"][0]
        found[chain] = (flops, inversions, error)
    return found


def pin_directions(cells):
    """Input and output pins of every cell model."""
    directions = {}
    master = None
    with open(cells) as source:
        for line in source:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                master = found.group(1)
                directions[master] = {}
                continue
            found = re.match(r"\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
            if found and master:
                directions[master][found.group(2)] = found.group(1)
    return directions
