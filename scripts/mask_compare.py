#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="per-layer XOR of two streams of one level")
commands = parser.add_subparsers(dest="command", required=True)
compare = commands.add_parser("compare", help="compare an old and a new stream layer by layer")
compare.add_argument("old")
compare.add_argument("new")
compare.add_argument("topcell")
compare.add_argument("table", help="TSV written with one row per layer")
compare.add_argument("--merge-old", action="append", default=[], metavar="GDS",
                     help="stream of a cell that the old top places, merged under that cell")
compare.add_argument("--merge-new", action="append", default=[], metavar="GDS",
                     help="stream of a cell that the new top places, merged under that cell")
compare.add_argument("--name", help="name in the summary lines, the top cell by default")
compare.add_argument("--fail-upper", action="store_true", help="fail on a change in Metal5 or above")
compare.add_argument("--threads", type=int, default=4)
shift = commands.add_parser("shift", help="write a copy of a stream with one standard cell moved")
shift.add_argument("gds")
shift.add_argument("topcell")
shift.add_argument("out")
shift.add_argument("--dx", type=float, default=0.48, help="um")
commands.add_parser("layers", help="list the kit's layers with the class that the comparison gives them")
arguments = parser.parse_args()

layer_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# layer classes
# front_end is every layer that the kit's layer properties list ahead of Metal1
# the ECO may change metal; Metal5 and above are flagged, and every other layer must stay as it is
metal_names = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4"]
upper_names = ["Metal5", "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"]


def fail(name, message):
    print(f"FAIL  {name}: {message}")
    sys.exit(1)


def kit_layers():
    try:
        root = ElementTree.parse(layer_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("layer map", f"cannot read the kit's layer properties: {error}")
    entries = []
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            entries.append((name, name.split(".")[0], (int(layer), int(datatype))))
    bases = [base for name, base, key in entries]
    front_end = set(bases[:bases.index("Metal1")]) if "Metal1" in bases else set()

    names = {}
    classes = {}
    for name, base, key in entries:
        names.setdefault(key, name)
        if base in metal_names:
            classes.setdefault(key, "metal")
        elif base in upper_names:
            classes.setdefault(key, "upper")
        elif base in front_end:
            classes.setdefault(key, "front_end")
        else:
            classes.setdefault(key, "other")
    if "metal" not in classes.values() or "front_end" not in classes.values():
        fail("layer map", f"{layer_file} lists no Metal1 or no layer ahead of it")
    return names, classes


def read(name, path, topcell):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(name, f"cannot read {path}: {str(error).splitlines()[0]}")
    if topcell is not None and layout.cell(topcell) is None:
        fail(name, f"{path} has no cell {topcell}")
    return layout


# merging a partition stream
# cells that the top already holds under the same name (kit cells) are taken as they are, as the level's own
# stream script does, so both sides of a comparison are merged alike
# a top that holds the partition's layout already keeps it, and that copy is compared with the stream given
def merge(name, layout, path):
    extra = read(name, path, None)
    tops = extra.top_cells()
    if len(tops) != 1:
        fail(name, f"{path} has {len(tops)} top cells, wanted one")
    source_top = tops[0]
    target = layout.cell(source_top.name)
    if target is None:
        fail(name, f"the top places no cell {source_top.name} for {path}")
    if not target.is_empty():
        return (layout, target.cell_index(), extra, source_top.cell_index()), path

    mapping = {}

    def copy_cell(index):
        if index in mapping:
            return mapping[index]
        source = extra.cell(index)
        existing = layout.cell(source.name)
        if existing is not None and index != source_top.cell_index() and not existing.is_empty():
            mapping[index] = existing.cell_index()
            return mapping[index]
        cell = existing if existing is not None else layout.create_cell(source.name)
        mapping[index] = cell.cell_index()
        for layer in extra.layer_indexes():
            cell.shapes(layout.layer(extra.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copy_cell(instance.cell_index)
            cell.insert(array)
        return mapping[index]

    copy_cell(source_top.cell_index())
    print(f"NOTE  {name}: merged {path} under {source_top.name}")
    return None


# shapes per layer counted once per cell, which orders the work largest first
def used_layers(layout, index):
    found = {}
    top = layout.cell(index)
    for child in [index] + list(top.called_cells()):
        cell = layout.cell(child)
        for layer in layout.layer_indexes():
            size = cell.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                key = (info.layer, info.datatype)
                found[key] = found.get(key, 0) + size
    return found


# one layer of one pair of cells, in a worker process forked after the streams were read
# texts become small boxes that carry their string, so a moved or renamed label is a differing shape
pairs = []


def compare_layer(task):
    pair, key = task
    old, old_index, new, new_index = pairs[pair]
    store = db.DeepShapeStore()
    store.threads = 1
    old_iterator = db.RecursiveShapeIterator(old, old.cell(old_index), old.layer(*key))
    new_iterator = db.RecursiveShapeIterator(new, new.cell(new_index), new.layer(*key))
    old_shapes = db.Region(old_iterator, store)
    new_shapes = db.Region(new_iterator, store)
    old_texts = db.Texts(old_iterator, store)
    new_texts = db.Texts(new_iterator, store)

    difference = db.Region()
    difference.insert(old_shapes ^ new_shapes)
    difference.merge()
    old_labels = old_texts.polygons(1, "text")
    new_labels = new_texts.polygons(1, "text")
    label_difference = old_labels.not_(new_labels, db.Region.SamePropertiesConstraint).count() + \
        new_labels.not_(old_labels, db.Region.SamePropertiesConstraint).count()
    return (old_shapes.count() + old_texts.count(), new_shapes.count() + new_texts.count(),
            difference.count() + label_difference, difference.area() * old.dbu * old.dbu)


def run_compare():
    name = arguments.name or arguments.topcell
    names, classes = kit_layers()
    start = time.time()

    old = read(name, arguments.old, arguments.topcell)
    new = read(name, arguments.new, arguments.topcell)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(name, f"database units differ, {old.dbu} against {new.dbu}")
    held = [merge(name, old, path) for path in arguments.merge_old] + \
        [merge(name, new, path) for path in arguments.merge_new]
    held = [entry for entry in held if entry is not None]
    old_top = old.cell(arguments.topcell)
    new_top = new.cell(arguments.topcell)

    # a placed cell without layout leaves its area out of the comparison
    old_empty = {old.cell(index).name for index in old_top.called_cells() if old.cell(index).is_empty()}
    new_empty = {new.cell(index).name for index in new_top.called_cells() if new.cell(index).is_empty()}
    for cell in sorted(old_empty ^ new_empty):
        fail(name, f"cell {cell} holds no layout in one stream only")
    if old_empty:
        print(f"NOTE  {name}: {len(old_empty)} placed cells hold no layout in either stream: "
              f"{', '.join(sorted(old_empty))}")

    pairs.append((old, old_top.cell_index(), new, new_top.cell_index()))
    pairs.extend(entry for entry, path in held)
    work = []
    for pair, (first, first_index, second, second_index) in enumerate(pairs):
        first_layers = used_layers(first, first_index)
        second_layers = used_layers(second, second_index)
        if not first_layers and not second_layers:
            fail(name, f"no shapes under {first.cell(first_index).name}")
        for key in set(first_layers) | set(second_layers):
            work.append((first_layers.get(key, 0) + second_layers.get(key, 0), (pair, key)))
    tasks = [task for size, task in sorted(work, reverse=True)]

    # layers shared out over worker processes, each with one thread
    workers = max(1, min(arguments.threads, 4))
    try:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            results = dict(zip(tasks, pool.map(compare_layer, tasks, chunksize=1)))
    except Exception as error:
        fail(name, f"comparison stopped: {error}")

    # a partition that the top holds already must be the stream that was given
    # a layer that the kit's layer map does not name makes no mask, so a difference there is only noted
    for pair, ((layout, index, extra, extra_index), path) in enumerate(held, start=1):
        differing = [key for (entry, key), result in sorted(results.items()) if entry == pair and result[2]]
        mask_layers = [f"{key[0]}/{key[1]}" for key in differing if key in classes]
        other_layers = [f"{key[0]}/{key[1]}" for key in differing if key not in classes]
        cell = layout.cell(index).name
        if mask_layers:
            fail(name, f"the top holds a layout of {cell} that differs from {path} on {', '.join(mask_layers)}")
        if other_layers:
            print(f"NOTE  {name}: the top holds {cell} already, identical to {path} but for "
                  f"{', '.join(other_layers)}, which the kit's layer map does not name")
        else:
            print(f"NOTE  {name}: the top holds {cell} already, identical to {path}")

    rows = []
    for (pair, key), (old_count, new_count, differing, area) in sorted(results.items()):
        if pair != 0:
            continue
        layer_class = classes.get(key, "unmapped")
        if differing == 0:
            verdict = "unchanged"
        elif layer_class == "metal":
            verdict = "changed"
        elif layer_class == "upper":
            verdict = "FORBIDDEN" if arguments.fail_upper else "FLAGGED"
        else:
            verdict = "FORBIDDEN"
        rows.append((names.get(key, "unmapped"), f"{key[0]}/{key[1]}", layer_class, old_count, new_count, differing,
                     area, verdict))

    try:
        with open(arguments.table, "w") as handle:
            handle.write("layer\tgds\tclass\told_shapes\tnew_shapes\tdiffering_shapes\tdifference_um2\tverdict\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row[:6]) + f"\t{row[6]:.6f}\t{row[7]}\n")
    except OSError as error:
        fail(name, f"cannot write {arguments.table}: {error}")

    # summary
    def listed(selected):
        return ", ".join(f"{row[0]} {row[1]} ({row[5]})" for row in selected)

    changed = [row for row in rows if row[7] != "unchanged"]
    forbidden = [row for row in rows if row[7] == "FORBIDDEN"]
    front_end = [row for row in forbidden if row[2] == "front_end"]
    others = [row for row in forbidden if row[2] in ("other", "unmapped")]
    upper = [row for row in changed if row[2] == "upper"]
    elapsed = time.time() - start
    print(f"mask comparison {name}: {len(rows)} layers, {len(changed)} changed, {elapsed:.1f} s")
    if upper:
        print(f"FLAG  {name}: Metal5 and above changed: {listed(upper)}")
    if front_end:
        print(f"FAIL  {name}: front-end layers changed: {listed(front_end)}")
    if others:
        print(f"FAIL  {name}: layers outside the metal stack changed: {listed(others)}")
    if upper and arguments.fail_upper:
        print(f"FAIL  {name}: Metal5 and above must stay unchanged")
    if forbidden:
        sys.exit(1)
    if changed:
        print(f"PASS  {name}: changed only {listed(changed)}")
    else:
        print(f"PASS  {name}: no layer changed")


# a standard cell with gates and a signal pin, so that the move shows on the front-end layers and no filler is taken
def run_shift():
    layout = read("shift", arguments.gds, arguments.topcell)
    top = layout.cell(arguments.topcell)
    gate = layout.find_layer(5, 0)
    label = layout.find_layer(8, 25)
    if gate is None or label is None:
        fail("shift", f"{arguments.gds} has no GatPoly or no Metal1 labels")

    def signal_pin(cell):
        return any(shape.is_text() and shape.text_string not in ("VDD", "VSS") for shape in cell.shapes(label).each())

    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sg13g2_") and not cell.shapes(gate).is_empty() and signal_pin(cell):
            chosen = instance
            break
    if chosen is None:
        fail("shift", f"no standard cell with gates and a signal pin is placed in {arguments.topcell}")

    name = chosen.cell.name
    origin = chosen.trans.disp
    chosen.transform(db.Trans(int(round(arguments.dx / layout.dbu)), 0))
    layout.update()
    layout.write(arguments.out)
    print(f"moved {name} at ({origin.x * layout.dbu:.2f}, {origin.y * layout.dbu:.2f}) by {arguments.dx} um in x, "
          f"wrote {arguments.out}")


def run_layers():
    names, classes = kit_layers()
    for key in sorted(names):
        print(f"{names[key]}\t{key[0]}/{key[1]}\t{classes[key]}")


{"compare": run_compare, "shift": run_shift, "layers": run_layers}[arguments.command]()
