#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="hold each rail's static drop to its share at both levels and in sum")
parser.add_argument("partition", help="sign-off output of the partition")
parser.add_argument("top", help="sign-off output of the top")
parser.add_argument("--partition-limits", default="signoff/acq_corr.limits.toml")
parser.add_argument("--top-limits", default="signoff/acq_engine.limits.toml")
parser.add_argument("--instances", nargs="+", default=["u_corr0", "u_corr1", "u_corr2", "u_corr3"],
                    help="the partition's instances in the top")
arguments = parser.parse_args()

total_limit = 3.0
digital_rails = ["VDD", "VSS"]
analog_rails = ["VDDA", "VSSA"]
analog_current = 0.015
failures = []


def verdict(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def share(path):
    with open(path, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def read_level(folder, rails):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        verdict(False, f"{path}: no report")
        return None
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        verdict(False, f"{path}: the ir check did not run")
        return None
    drops = {}
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV", item["text"])
        if not match:
            verdict(False, f"{path}: unparsed item {item['name']}: {item['text']}")
            continue
        drops[item["name"][5:]] = float(match.group(1))
    for rail in rails:
        if rail not in drops:
            verdict(False, f"{path}: no drop figure for {rail}")
    print(f"{path}: ir {ir['status']}, " + ", ".join(f"{rail} {drop:.4f}%" for rail, drop in drops.items()))
    for note in ir.get("notes", []):
        print(f"  {note}")
    return {"report": report, "drops": drops, "folder": folder}


def solver(folder, rail):
    figures = {}
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        verdict(False, f"{path}: no solver log")
        return None
    with open(path) as handle:
        text = handle.read()
    for key, label in (("power", "Total power"), ("drop", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*([0-9.eE+-]+)", text, re.MULTILINE)
        if not match:
            verdict(False, f"{path}: no line '{label}'")
            return None
        figures[key] = float(match.group(1))

    # the solver's own script gives the corner's supply and each instance's power
    path = os.path.join(folder, "ir", f"{rail}.tcl")
    if not os.path.isfile(path):
        verdict(False, f"{path}: no solver script")
        return None
    with open(path) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.MULTILINE)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.MULTILINE)
    if not volts or not watts:
        verdict(False, f"{path}: no supply or instance powers")
        return None
    figures["volts"] = float(volts.group(1))
    words = re.findall(r'"([^"]*)"', watts.group(1))
    figures["watts"] = dict(zip(words[0::2], (float(word) for word in words[1::2])))
    return figures


partition_share = share(arguments.partition_limits)
top_share = share(arguments.top_limits)
verdict(partition_share + top_share <= total_limit,
        f"shares: {partition_share}% in the partition and {top_share}% at the top, {total_limit}% in all")

partition = read_level(arguments.partition, digital_rails)
top = read_level(arguments.top, digital_rails + analog_rails)
if partition is None or top is None:
    sys.exit(f"drop split not measured: {len(failures)} faults")

# partition loads at the top
# the top's drop on the digital rails counts only when its solver carried the partitions' own power
partition_power = partition["report"].get("figures", {}).get("power_mw")
own = "no figure" if partition_power is None else f"{partition_power:.2f} mW"
for rail in digital_rails:
    figures = solver(top["folder"], rail)
    if figures is None:
        continue
    for instance in arguments.instances:
        milliwatts = figures["watts"].get(instance, 0.0) * 1e3
        verdict(milliwatts > 0.0,
                f"{rail} at the top: {instance} draws {milliwatts:.3f} mW in the solver, "
                f"{own} in the partition's own run")

# digital rails
for rail in digital_rails:
    if rail not in partition["drops"] or rail not in top["drops"]:
        continue
    inside = partition["drops"][rail]
    outside = top["drops"][rail]
    verdict(inside <= partition_share, f"{rail} in the partition: {inside:.4f}%, share {partition_share}%")
    verdict(outside <= top_share, f"{rail} at the top: {outside:.4f}%, share {top_share}%")
    verdict(inside + outside <= total_limit, f"{rail} in all: {inside + outside:.4f}%, limit {total_limit}%")

# analog rails
# the macro's Liberty power stands in for its load in sign-off's solver, so the drop is scaled to the 15 mA that
# the macro draws. The network is linear and the macro is the rail's only load, and the solver draws power over the
# corner's supply on ground rails too
for rail in analog_rails:
    if rail not in top["drops"]:
        continue
    figures = solver(top["folder"], rail)
    if figures is None:
        continue
    loads = [instance for instance, watts in figures["watts"].items() if watts > 0.0]
    solved = figures["power"] / figures["volts"]
    if len(loads) != 1 or solved <= 0.0:
        verdict(False, f"{rail} at the top: {len(loads)} loads and {solved * 1e3:.6f} mA in the solver, "
                "wanted the macro alone")
        continue
    scaled = 100.0 * figures["drop"] * analog_current / solved / figures["volts"]
    verdict(top["drops"][rail] <= top_share, f"{rail} at the top: {top['drops'][rail]:.4f}% at "
            f"{solved * 1e3:.6f} mA into {loads[0]} in sign-off, share {top_share}%")
    verdict(scaled <= top_share,
            f"{rail} at the top: {scaled:.4f}% at {analog_current * 1e3:.0f} mA, share {top_share}%")
    verdict(scaled <= total_limit, f"{rail} in all: {scaled:.4f}%, none in the partition, limit {total_limit}%")

if failures:
    sys.exit(f"drop split failed: {len(failures)} faults")
