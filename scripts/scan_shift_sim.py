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
parser.add_argument("--bypass", type=int, metavar="CHAIN",
                    help="first rewire a copy of the netlist so that the middle flop of CHAIN is skipped")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lib = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
scripts = os.path.dirname(os.path.abspath(__file__))
os.makedirs(arguments.work, exist_ok=True)

# chain order
chains = []
with open(arguments.chains) as order:
    for line in order:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"flops": int(fields[4]), "latches": int(fields[5]), "cells": []})
        else:
            chains[-1]["cells"].append((fields[0], fields[1].replace("\\", "")))
for number, chain in enumerate(chains):
    flops = sum(1 for kind, name in chain["cells"] if kind == "flop")
    if flops != chain["flops"]:
        sys.exit(f"chain {number} lists {flops} flops but counts {chain['flops']}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# faulty copy
# the flop after the skipped one takes the skipped flop's scan input, so the chain is one cycle short
netlist = arguments.netlist
if arguments.bypass is not None:
    flops = [name for kind, name in chains[arguments.bypass]["cells"] if kind == "flop"]
    skipped = flops[len(flops) // 2]
    following = flops[len(flops) // 2 + 1]
    text = open(netlist).read()

    def scan_input(name):
        start = text.index(verilog_name(name) + " (")
        match = re.compile(r"\.SCD\(([^)]*)\)").search(text, start)
        return match

    source = scan_input(skipped).group(1)
    target = scan_input(following)
    text = text[:target.start(1)] + source + text[target.end(1):]
    netlist = os.path.join(arguments.work, "bypassed.v")
    with open(netlist, "w") as copy:
        copy.write(text)
    print(f"chain {arguments.bypass}: {following} now takes the scan input of {skipped}")

# cell models
# standard cells from the typical Liberty, SRAMs as empty shells since they are disabled in scan mode
cells = os.path.join(arguments.work, "cells.v")
srams = os.path.join(arguments.work, "srams.v")
sram_libs = " ".join(os.path.join(sram_lib, f"{name}_typ_1p20V_25C.lib")
                     for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"))
subprocess.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; "
                f"write_verilog -noattr {cells}; design -reset; "
                f"read_liberty -lib {sram_libs}; write_verilog -noattr -blackboxes {srams}"], check=True)

# build and run
build = os.path.join(arguments.work, "obj")
subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "scan_shift_sim", "--Mdir", build,
                os.path.join(scripts, "scan_shift_sim.sv"), os.path.join(scripts, "scan_shift_sim_gate.v"),
                cells, srams, netlist], check=True, stdout=subprocess.DEVNULL)
lengths = [f"+length{number}={chain['flops']}" for number, chain in enumerate(chains)]
run = subprocess.run([os.path.join(build, "Vscan_shift_sim")] + lengths, capture_output=True, text=True)
print(run.stdout, end="")
for number, chain in enumerate(chains):
    print(f"chain {number}: {chain['flops']} flops and {chain['latches']} lockup latches, "
          f"which pass data within the cycle")
if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout:
    sys.exit("scan shift simulation failed")
