#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="antenna check of a GDS with the kit's deck made strict about diodes")
commands = parser.add_subparsers(dest="command", required=True)
layout_arguments = argparse.ArgumentParser(add_help=False)
layout_arguments.add_argument("gds")
layout_arguments.add_argument("topcell")
layout_arguments.add_argument("out", help="folder of the deck copy, the log and the report")
layout_arguments.add_argument("--cell", action="append", default=[], metavar="NAME=COUNT",
                              help="a cell that must be placed exactly COUNT times under the top cell")
check = commands.add_parser("check", parents=[layout_arguments], help="run the strict deck and judge its report")
check.add_argument("--timeout", type=float, default=14400, help="seconds")
commands.add_parser("judge", parents=[layout_arguments], help="judge the report of an earlier check again")
case = commands.add_parser("case", help="write a small GDS with known antennas")
case.add_argument("gds")
arguments = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
decks = os.path.join(kit, "libs.tech", "klayout", "tech", "drc", "rule_decks")
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_ratios = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_ratios = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# the technology LEF's limit on the cumulative metal ratio without a diode (the deck's Ant.b); every net that the
# strict copy reports fails, since it reports none under the limit
metal_limit = 200.0


def make_case(path):
    layout = db.Layout()
    layout.read(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell("sg13g2_antennanp").cell_index()
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)

    # each row is an inverter whose input (pin A, 0.24 um2 of gate) takes a Metal1 wire west
    # no diode, 300 um: ratio about 410, fails
    # no diode, 150 um: ratio about 206, just over the limit, fails
    # diode on the wire's Metal1: clean
    # diode joined only through Metal2: fails here, while the kit's own deck passes it
    # the last row sits in a block placed twice, so the report holds it under a cell of its own
    top = layout.create_cell("antenna_case")
    block = layout.create_cell("antenna_block")
    rows = [(top, 0.0, 300.0, None), (top, 20.0, 150.0, None), (top, 40.0, 300.0, "Metal1"),
            (block, 0.0, 300.0, "Metal2")]
    for cell, y, length, joined in rows:
        cell.insert(db.DCellInstArray(inverter, db.DTrans(0.0, y)))
        cell.shapes(metal1).insert(box(-length, y + 1.52, 0.625, y + 1.85))
        if joined is None:
            continue
        x = -length - 10.0
        cell.insert(db.DCellInstArray(diode, db.DTrans(x, y)))
        if joined == "Metal1":
            cell.shapes(metal1).insert(box(x + 0.38, y + 1.52, -length + 0.1, y + 1.85))
        else:
            cell.shapes(metal2).insert(box(x + 0.38, y + 1.52, -length + 0.3, y + 1.85))
            cell.shapes(via1).insert(box(-length + 0.05, y + 1.59, -length + 0.24, y + 1.78))
            cell.shapes(via1).insert(box(x + 0.41, y + 1.59, x + 0.60, y + 1.78))
    for y in (60.0, 80.0):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0.0, y)))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(path)
    print(f"wrote {path}")


if arguments.command == "case":
    make_case(arguments.gds)
    sys.exit(0)

failures = []


def verdict(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def finish():
    if failures:
        print(f"strict antenna {arguments.topcell}: fail, failures {len(failures)}")
        sys.exit(1)
    print(f"strict antenna {arguments.topcell}: pass")
    sys.exit(0)


# layout and its partitions
if not os.path.isfile(arguments.gds):
    verdict(False, f"{arguments.gds}: no such file")
    finish()
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    verdict(False, f"{arguments.gds}: {error}")
    finish()
top = layout.cell(arguments.topcell)
if top is None:
    verdict(False, f"{arguments.gds}: no cell {arguments.topcell}")
    finish()
for wanted in arguments.cell:
    name, _, count = wanted.partition("=")
    cell = layout.cell(name)
    placements = 0
    if cell is not None:
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targets = [cell.cell_index()]
        iterator.max_depth = 8
        placements = sum(1 for _ in iterator.each())
    empty = cell is None or cell.is_empty() or cell.bbox().empty()
    verdict(placements == int(count) and not empty,
            f"cell {name}: {placements} placements under {arguments.topcell}, wanted {count}"
            + (", no layout" if empty else ""))
if failures:
    finish()


# strict deck copy
# the diode flag is held at 0, and a net's ratio at each layer is zeroed only where a diode joins it on that layer
# or below, so a diode that only a higher metal reaches protects nothing under it
def run_deck(report):
    deck = os.path.join(arguments.out, "strict.drc")
    log = os.path.join(arguments.out, "klayout.log")
    for path in (deck, report):
        if os.path.exists(path):
            os.remove(path)
    edits = ["-e", 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; '
                   's/area(#{var})/area(d) > 0.16 ? 0 : &/',
             "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|"]
    with open(deck, "w") as handle:
        status = subprocess.run(["sed"] + edits + [os.path.join(decks, "antenna.drc")], stdout=handle).returncode
    with open(deck) as handle:
        text = handle.read()
    expected = ["put('has_diode', 0)", '{ "d" => diode, var => eval(layer.to_s) }',
                "area(d) > 0.16 ? 0 : area(#{var}) / area", f"script_dir = '{decks}'"]
    for line in expected:
        verdict(status == 0 and text.count(line) == 1, f"deck copy {deck}: {line}")
    if failures:
        finish()

    # one thread, since the deck's net evaluation runs on one core anyway
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.topcell}", "-rd", f"report={os.path.abspath(report)}", "-rd", "threads=1"]
    print(" ".join(command))
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            verdict(False, f"klayout stopped after {arguments.timeout:.0f} s, see {log}")
            finish()
    verdict(status == 0, f"klayout exit {status} after {(time.time() - start) / 60:.1f} min, see {log}")
    if failures:
        finish()


report = os.path.join(arguments.out, "antenna.lyrdb")
if arguments.command == "check":
    os.makedirs(arguments.out, exist_ok=True)
    run_deck(report)
if not os.path.isfile(report):
    verdict(False, f"{report}: no report")
    finish()

# report
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    verdict(False, f"{report}: {error}")
    finish()
categories = [entry.findtext("name", "").strip("'") for entry in root.iterfind("categories/category")]
sections = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{rule}_{metal}" for metal in metals for rule in "be"] + \
    [f"Ant.{rule}_{via}" for via in vias for rule in "df"]
for section in sections:
    if section not in categories:
        verdict(False, f"{report}: no section {section}")

# every placement of a cell in the top cell
# the report keeps one example reference of a cell, so the placements are taken from the layout
layout_names = {entry.findtext("name"): entry.findtext("layout-name") or entry.findtext("name")
                for entry in root.iterfind("cells/cell")}


def placements(cell):
    if cell == arguments.topcell:
        return [db.DCplxTrans()]
    target = layout.cell(layout_names.get(cell, cell))
    if target is None:
        return []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [target.cell_index()]
    return [element.dtrans() * element.inst_dtrans() for element in iterator.each()]


geometry = re.compile(r"(polygon|box|edge-pair|edge|path): (.*)")
prop = re.compile(r"\[#(\w+)\] float: ([0-9.eE+-]+|nan|inf)")
parse = {"polygon": db.DPolygon.from_s, "box": db.DBox.from_s, "edge-pair": db.DEdgePair.from_s,
         "edge": db.DEdge.from_s, "path": db.DPath.from_s}
per_category = collections.defaultdict(list)
for item in root.iterfind("items/item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    shape = None
    values = {}
    for value in item.iterfind("values/value"):
        text = (value.text or "").strip()
        match = geometry.fullmatch(text) or prop.fullmatch(text)
        if match is None:
            verdict(False, f"{report}: unparsed value in {category}: {text}")
            continue
        if match.re is geometry:
            shape = parse[match.group(1)](match.group(2))
        else:
            values[match.group(1)] = float(match.group(2))
    if shape is None:
        verdict(False, f"{report}: item of {category} in {cell} without a shape")
        continue
    ratio = None
    layer = category.partition("_")[2]
    if category.startswith(("Ant.b_", "Ant.e_")) and layer in metals:
        names = metal_ratios[:metals.index(layer) + 1]
    elif category.startswith(("Ant.d_", "Ant.f_")) and layer in vias:
        names = via_ratios[:vias.index(layer) + 1]
    else:
        names = []
    if names:
        missing = [name for name in names if name not in values]
        if missing:
            verdict(False, f"{report}: item of {category} in {cell} without {', '.join(missing)}")
            continue
        ratio = sum(values[name] for name in names)
    # a net is told by its cell and its per-layer ratios, which every gate shape of the net carries alike
    net = (cell, tuple(values.get(name) for name in metal_ratios + via_ratios))
    per_category[category].append({"cell": cell, "net": net, "ratio": ratio, "box": shape.bbox()})

# one line per category
nets = {}
for category in categories:
    entries = per_category.get(category, [])
    if not entries:
        continue
    for entry in entries:
        if category.startswith("Ant.b_") and entry["ratio"] is not None and entry["ratio"] < metal_limit - 1e-6:
            verdict(False, f"{category}: ratio {entry['ratio']:.2f} in {entry['cell']} is under the deck's limit,"
                           " so the report is not understood")
        record = nets.setdefault(entry["net"], {"cell": entry["cell"], "box": entry["box"], "categories": [],
                                                "worst": None})
        if category not in record["categories"]:
            record["categories"].append(category)
        if entry["ratio"] is not None and (record["worst"] is None or entry["ratio"] > record["worst"][0]):
            record["worst"] = (entry["ratio"], category)
    ratios = [entry["ratio"] for entry in entries if entry["ratio"] is not None]
    worst = f"worst ratio {max(ratios):.2f}" if ratios else "no ratio"
    distinct = len({entry["net"] for entry in entries})
    print(f"{category}: {len(entries)} gate shapes on {distinct} nets, {worst}")
print(f"{len(categories)} sections in {report}, {len(per_category)} with violations")


# categories of a net, with runs of layers shortened
def spans(names):
    layers = collections.defaultdict(list)
    for name in names:
        rule, _, layer = name.partition("_")
        layers[rule].append(layer)
    text = []
    for rule, found in layers.items():
        order = metals if found[0] in metals else vias if found[0] in vias else []
        if len(found) > 2 and all(layer in order for layer in found) and \
                order[order.index(found[0]):order.index(found[0]) + len(found)] == found:
            text.append(f"{rule}_{found[0]} to {rule}_{found[-1]}")
        else:
            text.extend(f"{rule}_{layer}" if layer else rule for layer in found)
    return " ".join(text)


# nets over the limit, worst first
for record in sorted(nets.values(), key=lambda record: -(record["worst"] or (0.0, ""))[0]):
    center = record["box"].center()
    where = [transform * center for transform in placements(record["cell"])]
    if not where:
        verdict(False, f"{report}: cell {record['cell']} is not placed under {arguments.topcell}")
        continue
    at = ", ".join(f"({point.x:.2f}, {point.y:.2f})" for point in where)
    if record["cell"] != arguments.topcell:
        at = f"({center.x:.2f}, {center.y:.2f}), placed at {at}"
    worst = f"ratio {record['worst'][0]:.2f} on {record['worst'][1]}" if record["worst"] else "no ratio"
    text = f"net in {record['cell']} at {at}: {worst}, over on {spans(record['categories'])}"
    verdict(False, text)
finish()
