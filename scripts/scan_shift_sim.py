#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain order written by the scan stitch")
parser.add_argument("work", help="folder for the build")
parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "CHAINS"),
                    help="netlist and chain order of the partition placed in NETLIST")
parser.add_argument("--library", action="append", default=[],
                    help="Liberty of a further macro, simulated with its outputs held low")
parser.add_argument("--bypass", type=int, action="append", default=[], metavar="CHAIN",
                    help="first rewire a copy of the netlists so that the middle flop of CHAIN is skipped")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lib = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
scripts = os.path.dirname(os.path.abspath(__file__))
os.makedirs(arguments.work, exist_ok=True)


def fail(message):
    sys.exit(f"scan shift simulation failed: {message}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# chain order
# a cell is its kind, the partition instance that holds it (empty at the top) and its name
def read_chains(path):
    chains = {}
    chain = None
    with open(path) as order:
        for number, line in enumerate(order, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6:
                chain = int(fields[1])
                if fields[2:4] != [f"scan_in_i[{chain}]", f"scan_out_o[{chain}]"]:
                    fail(f"{path}:{number}: chain {chain} runs from {fields[2]} to {fields[3]}")
                chains[chain] = {"flops": int(fields[4]), "latches": int(fields[5]), "cells": []}
            elif fields[0] in ("flop", "latch") and len(fields) == 3 and chain is not None:
                chains[chain]["cells"].append((fields[0], "", fields[1].replace("\\", "")))
            else:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
    for chain, description in chains.items():
        for kind, count in (("flop", "flops"), ("latch", "latches")):
            listed = sum(1 for cell in description["cells"] if cell[0] == kind)
            if listed != description[count]:
                fail(f"{path}: chain {chain} lists {listed} {count} but counts {description[count]}")
    return chains


# netlist connectivity
def read_ports(text):
    modules = {}
    for module in re.finditer(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.M | re.S):
        ports = modules.setdefault(module.group(1), {})
        for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?"
                                r"([A-Za-z_][\w$]*)", module.group(2)):
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            ports[port.group(4)] = (port.group(1), width)
    return modules


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name for part in expression[1:-1].split(",") for name in net_names(part)]
    return [expression.replace("\\", "").strip()]


class Netlist:
    def __init__(self, path, ports):
        self.path = path
        self.text = open(path).read()
        self.module = re.search(r"^\s*module\s+(\S+?)\s*\(", self.text, re.M).group(1)
        self.ports = ports[self.module]
        self.cells = {}
        self.driver = {}
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for cell in pattern.finditer(self.text):
            master, name = cell.group(1), cell.group(2).replace("\\", "")
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if master not in ports:
                fail(f"{path}: no model for {master} ({name})")
            pins = {}
            for pin, expression in re.findall(r"\.([\w$]+)\(([^()]*)\)", cell.group(3)):
                if pin not in ports[master]:
                    fail(f"{path}: {master} has no pin {pin}")
                direction, width = ports[master][pin]
                nets = net_names(expression)
                if len(nets) != width:
                    fail(f"{path}: {name}.{pin} connects {len(nets)} bits of {width}")
                bits = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)] if width > 1 else [pin]
                for bit, net in zip(bits, nets):
                    if not net:
                        continue
                    pins[bit] = net
                    if direction == "output":
                        self.driver[net] = (name, bit)
            self.cells[name] = (master, pins)
        self.alias = {net_names(left)[0]: net_names(right)[0]
                      for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", self.text, re.M)}

    # clock root: the first net that is not driven through a buffer, an inverter or a clock gate
    def clock_root(self, net):
        inverted = False
        for depth in range(64):
            net = self.alias.get(net, net)
            if net not in self.driver:
                return net, inverted
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"]
            elif master.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted = not inverted
            elif master.startswith("sg13g2_slgcp_"):
                net = pins["CLK"]
            else:
                return net, inverted
        fail(f"{self.path}: clock of {net} is deeper than 64 cells")


# cell models
# standard cells from the typical Liberty, the front-end macro and the SRAMs with their outputs held low, since
# they are disabled in scan mode and must not drive unknown values into the chains
cells = os.path.join(arguments.work, "cells.v")
stubs = os.path.join(arguments.work, "stubs.v")
netlist_paths = [arguments.netlist] + ([arguments.partition[0]] if arguments.partition else [])
srams = sorted({master for path in netlist_paths
                for master in re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(path).read(), re.M)})
stub_libs = [os.path.join(sram_lib, f"{name}_typ_1p20V_25C.lib") for name in srams] + arguments.library
subprocess.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; "
                f"write_verilog -noattr {cells}; design -reset; "
                f"read_liberty -lib {' '.join(stub_libs)}; setattr -mod -unset blackbox =*; "
                f"setundef -zero -undriven; write_verilog -noattr {stubs}"], check=True)
gate = os.path.join(scripts, "scan_shift_sim_gate.v")
ports = {}
for path in [cells, stubs, gate] + netlist_paths:
    ports.update(read_ports(open(path).read()))

# netlists
# the partition's chains run in series through the top's links, which are traced back from each scan output
# that the top's own chain order does not list
design = Netlist(arguments.netlist, ports)
scopes = {"": design}
chains = read_chains(arguments.chains)
links = {}
if arguments.partition:
    partition = Netlist(arguments.partition[0], ports)
    partition_chains = read_chains(arguments.partition[1])
    instances = sorted(name for name, (master, pins) in design.cells.items() if master == partition.module)
    if not instances:
        fail(f"{design.path} places no {partition.module}")
    for instance in instances:
        scopes[instance] = partition
    used = set()
    for chain in range(design.ports["scan_out_o"][1]):
        if chain in chains:
            continue
        net = f"scan_out_o[{chain}]"
        segments = []
        visited = set()
        while net != f"scan_in_i[{chain}]":
            if net in visited:
                fail(f"chain {chain} loops at {net}")
            visited.add(net)
            if net in design.alias:
                net = design.alias[net]
                continue
            if net not in design.driver:
                fail(f"chain {chain} starts at {net}, wanted scan_in_i[{chain}]")
            name, pin = design.driver[net]
            master, pins = design.cells[name]
            if master == partition.module and pin.startswith("scan_out_o["):
                index = int(pin[len("scan_out_o["):-1])
                if (name, index) in used:
                    fail(f"{name} chain {index} is reached twice")
                used.add((name, index))
                segments.append(("chain", name, index))
                net = pins.get(f"scan_in_i[{index}]")
            elif master.startswith("sg13g2_sdf") and pin == "Q":
                segments.append(("flop", "", name))
                net = pins["SCD"]
            elif master.startswith("sg13g2_dll") and pin == "Q":
                segments.append(("latch", "", name))
                net = pins["D"]
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"]
            else:
                fail(f"chain {chain} passes through {master} {name}, which does not shift")
        cells_in_chain = []
        parts = []
        for segment in reversed(segments):
            if segment[0] == "chain":
                instance, index = segment[1:]
                for kind, scope, name in partition_chains[index]["cells"]:
                    cells_in_chain.append((kind, instance, name))
                parts.append(f"{instance} chain {index}")
            else:
                cells_in_chain.append(segment)
                parts.append(f"{segment[0]} {segment[2]}")
        chains[chain] = {
            "flops": sum(1 for cell in cells_in_chain if cell[0] == "flop"),
            "latches": sum(1 for cell in cells_in_chain if cell[0] == "latch"),
            "cells": cells_in_chain,
        }
        links[chain] = parts
    missing = [f"{instance} chain {index}" for instance in instances for index in partition_chains
               if (instance, index) not in used]
    if missing:
        fail(f"no top chain passes through {', '.join(missing)}")
count = design.ports["scan_out_o"][1]
if sorted(chains) != list(range(count)):
    fail(f"{count} scan outputs but chains {sorted(chains)} described")

# a clock root inside a partition instance, followed to the top through the partition's clock port
def top_clock_root(scope, root):
    if not scope:
        return root
    net, inverted = root
    if net not in scopes[scope].ports:
        fail(f"{scope}: clock {net} does not come from a port of {scopes[scope].module}")
    master, pins = design.cells[scope]
    if net not in pins:
        fail(f"{scope}: clock port {net} is not connected")
    top_net, top_inverted = design.clock_root(pins[net])
    return top_net, inverted != top_inverted


# lockup latches
# a latch adds no cycle when it is open while the clock of the flop before it is low, so that it passes the
# flop's new value half a cycle after the edge that launched it. A latch at the top after a partition's chain
# follows the partition's last flop, whose clock is traced to the top through the partition's clock port.
for chain, description in chains.items():
    previous = None
    for kind, scope, name in description["cells"]:
        netlist = scopes[scope]
        if name not in netlist.cells:
            fail(f"chain {chain}: {name} is not in {netlist.path}")
        master, pins = netlist.cells[name]
        if kind == "flop":
            if not master.startswith("sg13g2_sdf"):
                fail(f"chain {chain}: {name} is a {master}, not a rising-edge scan flop")
            if "CLK" not in pins:
                fail(f"chain {chain}: {name} has no clock")
            previous = (scope, name, pins["CLK"])
            continue
        if not master.startswith("sg13g2_dllr") or previous is None or (previous[0] != scope and scope):
            fail(f"chain {chain}: latch {name} ({master}) is not an active-low latch after a flop")
        if "GATE_N" not in pins:
            fail(f"chain {chain}: latch {name} has no gate")
        gate_root = netlist.clock_root(pins["GATE_N"])
        flop_root = top_clock_root(previous[0], scopes[previous[0]].clock_root(previous[2]))
        if gate_root != flop_root:
            fail(f"chain {chain}: latch {name} opens on {gate_root[0]}, but {previous[1]} before it is clocked from "
                 f"{flop_root[0]}")

# faulty copies
# from the middle of the chain on, the first flop that drives the next one's scan input directly is skipped, which
# makes the chain one cycle short. A partition instance with a skipped flop gets its own copy of the module, so
# that the other instances keep their chains whole.
texts = {scope: None for scope in scopes}
modules = {}
for chain in arguments.bypass:
    flops = [(scope, name) for kind, scope, name in chains[chain]["cells"] if kind == "flop"]
    middle = len(flops) // 2
    while True:
        if middle + 1 >= len(flops):
            fail(f"chain {chain} has no pair of flops joined by a plain net to skip")
        (scope, skipped), (next_scope, following) = flops[middle], flops[middle + 1]
        cells_in_scope = scopes[scope].cells
        if scope == next_scope and cells_in_scope[skipped][1]["Q"] == cells_in_scope[following][1].get("SCD"):
            break
        middle += 1
    text = texts[scope] or scopes[scope].text

    def scan_input(name):
        start = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text).end()
        return re.compile(r"\.SCD\(([^)]*)\)").search(text, start)

    source = scan_input(skipped).group(1)
    target = scan_input(following)
    texts[scope] = text[:target.start(1)] + source + text[target.end(1):]
    if scope:
        modules[scope] = f"{partition.module}_bypass_{chain}"
    prefix = scope + "." if scope else ""
    print(f"chain {chain}: {prefix}{following} now takes the scan input of {prefix}{skipped}")

sources = []
top_text = texts[""] or design.text
for scope, module in modules.items():
    instance = f"{partition.module} {verilog_name(scope)} ("
    if top_text.count(instance) != 1:
        fail(f"{design.path} does not place {scope} exactly once")
    top_text = top_text.replace(instance, f"{module} {verilog_name(scope)} (")
    text = re.sub(rf"^module {partition.module} \(", f"module {module} (", texts[scope], count=1, flags=re.M)
    sources.append(os.path.join(arguments.work, f"{module}.v"))
    with open(sources[-1], "w") as copy:
        copy.write(text)
if top_text is design.text:
    sources.append(design.path)
else:
    sources.append(os.path.join(arguments.work, "bypassed.v"))
    with open(sources[-1], "w") as copy:
        copy.write(top_text)
if arguments.partition:
    sources.append(partition.path)

# expected lengths
for chain in sorted(chains):
    description = chains[chain]
    through = f" through {', '.join(links[chain])}" if chain in links else ""
    print(f"chain {chain}: {description['flops']} flops and {description['latches']} lockup latches{through}")

# build and run
build = os.path.join(arguments.work, "obj")
defines = ["-DTOP_LEVEL"] if arguments.partition else []
subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "scan_shift_sim", "--Mdir", build, *defines,
                os.path.join(scripts, "scan_shift_sim.sv"), gate, cells, stubs, *sources],
               check=True, stdout=subprocess.DEVNULL)
lengths = [f"+length{chain}={chains[chain]['flops']}" for chain in sorted(chains)]
run = subprocess.run([os.path.join(build, "Vscan_shift_sim")] + lengths, capture_output=True, text=True)
print(run.stdout, end="")
print(run.stderr, end="", file=sys.stderr)
if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout:
    fail("at least one chain did not shift its pattern out after its own length")
