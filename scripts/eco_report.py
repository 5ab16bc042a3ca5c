#!/usr/bin/env python3
"""Nets that a metal-only change routed again, from the base's and the changed layout's DEF.

Lists every net whose pins or routed shapes differ, with its wire length before and after and the layers whose shapes
changed, and marks which nets the patch names; the rest are nets that the detailed router moved beside them. Cells
must be the same in both DEFs (name, master, place and orientation), else the report fails, since the change is then
not in metal alone.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("base", help="DEF of the base's final layout")
parser.add_argument("changed", help="DEF of the changed layout")
parser.add_argument("patch", help="the change's patch (tab-separated; nets in its third and fourth columns)")
parser.add_argument("out", help="report, tab-separated")
parser.add_argument("--name", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {arguments.name}: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def components(text, path):
    cells = {}
    for entry in section(text, "COMPONENTS", path):
        fields = entry.split()
        cells[fields[1]] = " ".join(fields[2:])
    return cells


def route_length(route):
    # sum of the segments' lengths along each wire, in database units
    length = 0
    for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD", route):
        previous = None
        for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            if previous is None:
                if point[0] == "*" or point[1] == "*":
                    previous = None
                    break
                previous = (int(point[0]), int(point[1]))
                continue
            current = (previous[0] if point[0] == "*" else int(point[0]),
                       previous[1] if point[1] == "*" else int(point[1]))
            length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
        # a RECT patch is a shape but no length
    return length


def nets(text, path):
    found = {}
    for entry in section(text, "NETS", path):
        name = entry.split()[1]
        head, _, route = entry.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
        shapes = collections.Counter(" ".join(part.split()) for part in re.split(r"\bNEW\b", route) if part.strip())
        layers = collections.Counter(shape.split()[0] for shape in shapes.elements())
        found[name] = (pins, shapes, route_length("+ ROUTED" + route) if route else 0)
    return found


def patch_nets(path):
    names = set()
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path} line {number}: {len(fields)} fields, wanted 6")
                names.update(name for name in fields[2:4] if name not in ("tie", "open"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return names


base_text, changed_text = read(arguments.base), read(arguments.changed)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base_text, re.M).group(1))
base_cells, changed_cells = components(base_text, arguments.base), components(changed_text, arguments.changed)
if base_cells != changed_cells:
    moved = sorted(name for name in set(base_cells) | set(changed_cells) if base_cells.get(name) != changed_cells.get(name))
    fail(f"{len(moved)} cells differ in name, master, place or orientation, first {moved[:3]}")
base_nets, changed_nets = nets(base_text, arguments.base), nets(changed_text, arguments.changed)
named = patch_nets(arguments.patch)
missing = sorted(name for name in named if name not in changed_nets)
if missing:
    fail(f"nets of the patch missing from {arguments.changed}: {missing[:3]}")

empty = ((), collections.Counter(), 0)
rows = []
layer_shapes = collections.Counter()
for name in sorted(set(base_nets) | set(changed_nets)):
    before, after = base_nets.get(name, empty), changed_nets.get(name, empty)
    if before == after:
        continue
    difference = (before[1] - after[1]) + (after[1] - before[1])
    layers = collections.Counter(shape.split()[0] for shape in difference.elements())
    if not layers and before[0] == after[0]:
        continue
    layer_shapes.update(layers)
    # a net whose pins changed is the patch's, whether named (a logic net) or not (a spare group's tie net)
    by = "patch" if name in named or before[0] != after[0] else "router"
    rows.append((name, by, before[2] / units, after[2] / units,
                 ",".join(f"{layer}:{count}" for layer, count in sorted(layers.items())),
                 "yes" if before[0] != after[0] else "no"))

with open(arguments.out, "w") as handle:
    handle.write(f"# generated by scripts/eco_report.py from {arguments.base} and {arguments.changed}\n")
    handle.write("net\tby\tlength_before_um\tlength_after_um\tshapes_changed_per_layer\tpins_changed\n")
    for name, by, before, after, layers, pins in rows:
        handle.write(f"{name}\t{by}\t{before:.2f}\t{after:.2f}\t{layers}\t{pins}\n")

by_patch = [row for row in rows if row[1] == "patch"]
by_router = [row for row in rows if row[1] == "router"]
change = sum(row[3] - row[2] for row in rows)
print(f"{arguments.name}: {len(rows)} nets routed again, {len(by_patch)} named by the patch and {len(by_router)} moved by "
      f"the router; wire length {change:+.1f} um; shapes changed per layer "
      + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_shapes.items())))
print(f"PASS  {arguments.name}: cells identical ({len(base_cells)}), report in {arguments.out}")
