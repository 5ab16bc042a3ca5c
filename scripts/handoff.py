import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

LEVELS = ("acq_corr", "acq_engine")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
EXTRACTION = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")


def signoff_file(config, key):
    with open(config, "rb") as source:
        return tomllib.load(source)["files"][key]


# wrapper netlist
def wrapper(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    header = re.search(r"^module (\w+) \((.*?)\);(.*?)^ wire ", text, re.S | re.M)
    if not header:
        print(f"FAIL cannot read the module header of {arguments.netlist}")
        return 1
    level = header.group(1)
    declarations = re.findall(r"^ (input|output|inout) (\[\d+:\d+\] )?(\S+);", header.group(3), re.M)
    if not declarations:
        print(f"FAIL no ports in {arguments.netlist}")
        return 1
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_wrapper ({', '.join(names)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f" {level} u_{level} ({connections});", "endmodule", ""]
    with open(arguments.target, "w") as target:
        target.write("\n".join(lines))
    print(f"{arguments.target}: {level} with {len(names)} ports")
    return 0


# port timing of the netlist against the views
# one row for each port, check and clock of the port's delay, so that a port timed against two clocks (the tracking
# link at its registers' clock and at core_clk_o) is compared at each of them
CHECKS = ("setup", "hold")


def read_ports(path):
    clocks = {}
    ports = {}
    paths = {}
    unchecked = None
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = fields[2]
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = fields[2:]
            elif fields[0] == "path" and len(fields) == 9 and fields[1] in ports and fields[2] in CHECKS:
                paths[tuple(fields[1:4])] = fields[4:]
            elif fields[0] == "unchecked" and len(fields) == 3:
                unchecked = f"{fields[1]} ({fields[2]})" if fields[1] != "0" else "none"
            elif fields[0] == "end":
                ended = True
            elif fields[0] not in ("session", "worst"):
                raise ValueError(f"line {number}: cannot parse {line.strip()!r}")
    if not ended:
        raise ValueError("no end line")
    return clocks, ports, paths, unchecked


def compare(netlist, view, clock_kinds, bound, limit):
    # a row that no port model can carry is set aside with its reason, before the view's figure is looked at
    if netlist == "none":
        return ("unconstrained" if view == "none" else "view only"), ""
    if "inside" in clock_kinds:
        return "not representable", "its clock starts inside the level"
    if bound.startswith("inside "):
        return "not representable", f"bounded by {bound[7:]}"
    if bound.startswith("latency "):
        return "not representable", f"bounded by {bound[8:]}, while a Liberty check holds the level's clock latency"
    if view == "none":
        return "FAIL", "no arc on the view"
    if float(view) - float(netlist) > limit:
        return "FAIL", "view faster"
    return "ok", ""


def ports(arguments):
    failures = 0
    rows = []
    totals = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                session = f"{level} {mode} {corner}"
                if arguments.sessions and f"{level}_{mode}_{corner}" not in arguments.sessions:
                    continue
                tables = {}
                for view in ("netlist", "liberty"):
                    path = os.path.join(arguments.folder, level, f"{view}_{mode}_{corner}.tsv")
                    try:
                        tables[view] = read_ports(path)
                    except (OSError, ValueError) as error:
                        print(f"FAIL {session}: cannot read the {view} table {path}: {error}")
                        failures += 1
                if len(tables) < 2:
                    continue
                clocks, netlist_ports, netlist, unchecked = tables["netlist"]
                _, view_ports, liberty, _ = tables["liberty"]
                if unchecked is None:
                    print(f"FAIL {session}: the netlist table has no count of the endpoints without a timing check")
                    failures += 1
                counts = dict.fromkeys(("ok", "FAIL", "not representable", "unconstrained", "view only"), 0)
                worst = None
                for port, (direction, kind) in sorted(netlist_ports.items()):
                    if kind == "clock":
                        continue
                    if port not in view_ports:
                        print(f"FAIL {session} {port}: not timed on the view")
                        failures += 1
                        continue
                    keys = {key[1:] for key in list(netlist) + list(liberty) if key[0] == port}
                    # a side with no path at all has one row without a clock, which the other side's clocks replace
                    keys -= {(check, "-") for check, port_clock in keys if port_clock != "-"
                             and all(side.get((port, check, "-"), ["none"])[0] == "none" for side in (netlist, liberty))}
                    for check, port_clock in sorted(keys, key=lambda key: (CHECKS.index(key[0]), key[1])):
                        slack, clock, start, end, bound = netlist.get((port, check, port_clock),
                                                                      ["none", "-", "-", "-", "-"])
                        view_slack = liberty.get((port, check, port_clock), ["none"])[0]
                        kinds = (clocks.get(clock), clocks.get(port_clock))
                        status, reason = compare(slack, view_slack, kinds, bound, arguments.limit)
                        difference = ""
                        if "none" not in (slack, view_slack):
                            difference = f"{float(view_slack) - float(slack):+.3f}"
                        counts[status] += 1
                        if status in ("ok", "FAIL") and difference:
                            worst = max(worst or difference, difference, key=float)
                        against = "no clock" if port_clock == "-" else port_clock
                        if status == "FAIL":
                            print(f"FAIL {session} {port} {check} against {against}: netlist {slack}, view "
                                  f"{view_slack} ({reason}), {start} to {end}")
                            failures += 1
                        elif status == "not representable":
                            print(f"not representable {session} {port} {check} against {against}: netlist {slack}, "
                                  f"view {view_slack}, {reason}")
                        rows.append([level, mode, corner, port, direction, check, port_clock, slack, view_slack,
                                     difference, status, reason or "-", clock, start, end, bound])
                compared = counts["ok"] + counts["FAIL"]
                print(f"ports {session}: {compared} compared, {counts['ok']} passed, {counts['FAIL']} failed, "
                      f"{counts['not representable']} not representable, "
                      f"{counts['unconstrained'] + counts['view only']} untimed on the netlist, "
                      f"worst view minus netlist {worst or '-'} ns, endpoints without a timing check left out "
                      f"{unchecked}")
                for key, value in counts.items():
                    totals[key] = totals.get(key, 0) + value
    with open(arguments.table, "w") as table:
        table.write(f"# written by scripts/handoff.py ports; netlist: the level's final netlist and sign-off SPEF; "
                    f"view: its LEF and Liberty in a wrapper; both on the level's constraints; one row for each port, "
                    f"check and clock of the port's delay (port_clock), with the worst path at that clock; a view may "
                    f"be faster by {arguments.limit:.3f} ns at most; a row whose register or port clock starts inside "
                    f"the level, or whose worst path an exception on inner objects or one that ignores the clock "
                    f"latency bounds, is not representable; the netlist's paths leave out endpoints without a timing "
                    f"check\n")
        table.write("\t".join(["level", "mode", "corner", "port", "direction", "check", "port_clock", "netlist_ns",
                               "view_ns", "view_minus_netlist_ns", "status", "reason", "register_clock", "startpoint",
                               "endpoint", "bound"]) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    if not totals.get("ok"):
        print("FAIL no port compared")
        failures += 1
    print(f"port timing: {len(rows)} rows, {totals.get('ok', 0) + totals.get('FAIL', 0)} compared, "
          f"{totals.get('not representable', 0)} not representable, {failures} failures, table {arguments.table}")
    return 1 if failures else 0


# stream against the database
def read_layer_map(path):
    layers = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = fields
            if name == "NAME":
                name, purposes = purposes.split("/")[0], "NAME"
            for purpose in purposes.split(","):
                layers.setdefault(name, {})[purpose] = (int(number), int(datatype))
    return layers


def via_layers(tech_lef, def_path):
    vias = {}
    with open(tech_lef) as source:
        current = None
        for line in source:
            start = re.match(r"^\s*VIA (\S+)", line)
            if start:
                current = start.group(1)
                vias[current] = set()
            elif current and re.match(rf"^\s*END {re.escape(current)}\b", line):
                current = None
            elif current:
                layer = re.match(r"^\s*LAYER (\S+)", line)
                if layer:
                    vias[current].add(layer.group(1))
    with open(def_path) as source:
        inside = False
        current = None
        for line in source:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    current = start.group(1)
                    vias[current] = set()
                stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if stack:
                    vias[current].update(stack.groups())
                vias[current].update(re.findall(r"\+ RECT (\S+)", line))
    return vias


def routing_layers(def_path, vias):
    used = set()
    section = None
    with open(def_path) as source:
        for line in source:
            opening = re.match(r"^(NETS|SPECIALNETS|PINS) \d+", line)
            if opening:
                section = opening.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if section == "PINS":
                used.update(re.findall(r"\+ LAYER (\S+)", line))
                continue
            used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) ([A-Za-z]\w*)", line))
            for token in re.findall(r"\) (\w+)", line):
                if token in vias:
                    used.update(vias[token])
    return used


def tree_layers(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.bbox(index).empty()}


def gds(arguments):
    import klayout.db as db
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    failures = 0

    masters = {}
    database = None
    with open(arguments.layout_table) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master":
                masters[fields[1]] = int(fields[2])
            elif fields[0] == "database":
                database = fields[1]
    if not masters or database is None:
        print(f"FAIL no instances in {arguments.layout_table}")
        return 1

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.level)
    if top is None:
        print(f"FAIL {arguments.gds} has no cell {arguments.level}")
        return 1

    # cell references in the top cell
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            placed[name] = placed.get(name, 0) + instance.size()
    rows = []
    for name in sorted(set(masters) | set(placed)):
        wanted, found = masters.get(name, 0), placed.get(name, 0)
        status = "ok" if wanted == found else "FAIL"
        if status == "FAIL":
            print(f"FAIL {arguments.level} cell {name}: {found} references in the stream, {wanted} instances in the database")
            failures += 1
        rows.append(["cell", name, str(wanted), str(found), status])

    # layers
    # each placed cell must bring the layers of its source view, and the routing those of the database's wires,
    # vias and pins, through the kit's layer map; any other layer in the stream is foreign
    layer_map = read_layer_map(os.path.join(platform, "sg13g2.map"))
    def_path = os.path.splitext(database)[0] + ".def"
    vias = via_layers(os.path.join(platform, "lef", "sg13g2_tech.lef"), def_path)
    routing = routing_layers(def_path, vias)
    required = set()
    allowed = set()
    for name in routing:
        if name not in layer_map:
            print(f"FAIL {arguments.level} routing layer {name} is not in the layer map")
            failures += 1
            continue
        required.add(layer_map[name].get("NET", layer_map[name].get("VIA")))
        allowed.update(layer_map[name].values())
    sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    sources += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]
    if arguments.level == "acq_engine":
        sources.append(os.path.join(os.path.dirname(os.path.dirname(arguments.gds)), "acq_corr", "acq_corr.gds"))
    views = {}
    for path in sources:
        source = db.Layout()
        source.read(path)
        for name in masters:
            cell = source.cell(name)
            if cell is not None and name not in views:
                views[name] = tree_layers(source, cell)
    front_end_lef = os.path.join(os.path.dirname(os.path.dirname(arguments.gds)), "rf_frontend", "rf_frontend.lef")
    for name in masters:
        if name in views:
            required.update(views[name])
        elif name == "rf_frontend":
            with open(front_end_lef) as source:
                for layer in set(re.findall(r"^\s*LAYER (\S+) ;", source.read(), re.M)):
                    allowed.update(layer_map.get(layer, {}).values())
        else:
            print(f"FAIL {arguments.level} cell {name} has no source view")
            failures += 1
    allowed |= required
    present = tree_layers(layout, top)
    for layer in sorted(required - present):
        print(f"FAIL {arguments.level} layer {layer[0]}/{layer[1]} is missing from the stream")
        failures += 1
    for layer in sorted(present - allowed):
        print(f"FAIL {arguments.level} layer {layer[0]}/{layer[1]} in the stream comes from no view or wire")
        failures += 1
    for layer in sorted(required | present):
        status = "ok" if layer in present and layer in allowed else "FAIL"
        rows.append(["layer", f"{layer[0]}/{layer[1]}", "required" if layer in required else "allowed",
                     "present" if layer in present else "missing", status])

    with open(arguments.table, "w") as table:
        table.write(f"# {arguments.gds} against {database}\n")
        table.write("kind\tname\tdatabase\tstream\tstatus\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"gds {arguments.level}: {sum(placed.values())} references of {len(placed)} cells, {len(present)} layers, "
          f"{failures} failures")
    return 1 if failures else 0


# manifest
def expected_files(folder):
    files = []
    for level in LEVELS:
        files += [f"{level}/{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".pg.v", "_spares.tsv")]
        files += [f"{level}/{level}_{corner}.spef" for corner in EXTRACTION]
        files += [f"{level}/{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    files += [f"acq_corr/acq_corr_{corner}.lib" for corner in CORNERS]
    files += [f"acq_engine/acq_engine_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    files += ["rf_frontend/rf_frontend.lef", "rf_frontend/rf_frontend.sv", "rf_frontend/rf_frontend_model.sv",
              "rf_frontend/rf_stim_pkg.sv"] + [f"rf_frontend/rf_frontend_{corner}.lib" for corner in CORNERS]
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        files.append(f"flat_timing/flat_timing_{session}.log")
        files += [f"flat_timing/{session}/{report}.rpt" for report in ("setup", "hold", "boundary", "check_setup")]
    files += ["port_timing.tsv", "link_window.tsv", "clock_arrivals.tsv", "gds_acq_corr.tsv", "gds_acq_engine.tsv"]
    return files


def content(path):
    name = os.path.basename(path)
    patterns = [
        (r"\.gds$", "layout stream that sign-off read"),
        (r"^acq_corr\.lef$", "abstract with pins, obstructions and the supply pins under the top's TopMetal2 straps"),
        (r"^acq_engine\.lef$", "abstract with pins, obstructions, VDD and VSS strap ends and the VDDA and VSSA feeds"),
        (r"^acq_corr_(\w+)\.lib$", "port timing at the {0} corner, both modes in one view, on-chip variation folded in"),
        (r"^acq_engine_(\w+)_(\w+)\.lib$", "port timing of mode {0} at the {1} corner, on-chip variation folded in"),
        (r"\.pg\.v$", "final netlist with supply pins"),
        (r"^acq_\w+\.v$", "final netlist"),
        (r"\.spef$", "sign-off parasitics"),
        (r"_(\w+)_(\w+)\.sdc$", "constraints of mode {0} at the {1} corner as sign-off read them"),
        (r"^rf_frontend\.lef$", "front-end macro abstract"),
        (r"^rf_frontend_(\w+)\.lib$", "front-end macro timing at the {0} corner"),
        (r"^rf_frontend\.sv$", "front-end macro stub"),
        (r"^rf_frontend_model\.sv$|^rf_stim_pkg\.sv$", "front-end macro behavioural model"),
        (r"^flat_timing_.*\.log$", "flat timing run log"),
        (r"\.rpt$", "flat timing report"),
        (r"^port_timing\.tsv$", "port timing of the netlists against the LEF and Liberty views"),
        (r"^link_window\.tsv$", "tracking link window against core_clk_o, each mode and corner"),
        (r"^clock_arrivals\.tsv$", "mean, earliest and latest clock arrival at the top's registers, func and shift, "
                                   "slow and fast"),
        (r"^gds_.*\.tsv$", "stream cells and layers against the database"),
        (r"_spares\.tsv$", "spare cells with master, location, orientation and the ties on their inputs"),
    ]
    for pattern, text in patterns:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return "hand-off file"


def manifest(arguments):
    folder = arguments.folder
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # the hand-off only reads the checkout, so git is kept from refreshing its index
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True,
                           env=dict(os.environ, GIT_OPTIONAL_LOCKS="0")).stdout.strip()
    if dirty:
        commit += "-dirty"
    failures = 0
    for name in expected_files(folder):
        if not os.path.isfile(os.path.join(folder, name)):
            print(f"FAIL missing {name}")
            failures += 1
    listed = []
    for root, directories, names in os.walk(folder):
        directories[:] = sorted(name for name in directories if os.path.join(root, name) != os.path.join(folder, "checks"))
        for name in sorted(names):
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != "manifest.tsv":
                listed.append(path)
    rows = []
    for path in listed:
        full = os.path.join(folder, path)
        size = os.path.getsize(full)
        if size == 0:
            print(f"FAIL empty {path}")
            failures += 1
        digest = hashlib.sha256()
        with open(full, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        rows.append([path, str(size), digest.hexdigest(), commit, content(path)])
    with open(os.path.join(folder, "manifest.tsv"), "w") as table:
        table.write("# the commit is the checkout's at hand-off, marked dirty where its working tree differed; "
                    "the top's Liberty is one file a mode and corner, since its port timing differs between func and "
                    "shift\n")
        table.write("file\tbytes\tsha256\tcommit\tcontent\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files, commit {commit}, {failures} failures")
    return 1 if failures else 0


# bad inputs for the negative runs
def drop_cell(arguments):
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.level)
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == arguments.cell:
            instance.delete()
            break
    else:
        print(f"FAIL no reference of {arguments.cell} in {arguments.source}")
        return 1
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    layout.delete_layer(layout.layer(number, datatype))
    layout.write(arguments.target)
    print(f"{arguments.target}: one {arguments.cell} and layer {arguments.layer} removed")
    return 0


def write_doctored(arguments, text, change):
    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"{arguments.target}: {change}")
    return 0


def drop_pins(arguments):
    with open(arguments.source) as source:
        text = source.read()
    for pin in arguments.pins:
        text, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.S | re.M)
        if count != 1:
            print(f"FAIL no pin {pin} in {arguments.source}")
            return 1
    return write_doctored(arguments, text, f"pins {' '.join(arguments.pins)} removed")


def faster_check(arguments):
    with open(arguments.source) as source:
        text = source.read()
    shifted = 0

    def shift_group(match):
        nonlocal shifted
        if "timing_type : setup_" not in match.group():
            return match.group()
        shifted += 1
        return re.sub(r"values\([^;]*\);", lambda values: re.sub(
            r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) - arguments.delay:.5f}",
            values.group()), match.group())

    def shift_pin(match):
        return re.sub(r"^([ \t]*)timing\(\) \{\n.*?^\1\}\n", shift_group, match.group(), flags=re.S | re.M)

    text = re.sub(rf'^([ \t]*)pin\("{re.escape(arguments.pin)}"\) \{{\n.*?^\1\}}\n', shift_pin, text, flags=re.S | re.M)
    if not shifted:
        print(f"FAIL no setup check on {arguments.pin} in {arguments.source}")
        return 1
    return write_doctored(arguments, text, f"{shifted} setup checks of {arguments.pin} {-arguments.delay:+.3f} ns")


def drop_arc(arguments):
    with open(arguments.source) as source:
        text = source.read()
    match = re.search(rf'^([ \t]*)pin\("{re.escape(arguments.pin)}"\) \{{\n(.*?)^\1\}}\n', text, flags=re.S | re.M)
    if not match:
        print(f"FAIL no pin {arguments.pin} in {arguments.source}")
        return 1
    body, removed = re.subn(rf'^([ \t]*)timing\(\) \{{\n[ \t]*related_pin : "{re.escape(arguments.related)}";\n.*?^\1\}}\n',
                            "", match.group(2), flags=re.S | re.M)
    if not removed:
        print(f"FAIL no arc from {arguments.related} to {arguments.pin} in {arguments.source}")
        return 1
    text = text[:match.start(2)] + body + text[match.end(2):]
    return write_doctored(arguments, text, f"{removed} arcs from {arguments.related} to {arguments.pin} removed")


# tracking link window at core_clk_o
# from the top's netlist sessions: how long after the core_clk_o edge the outputs change (their hold slack against
# core_clk_o plus the 0.5 ns that the receiver holds), how long before the next edge they are stable (setup slack plus
# the 4.0 ns budget), trk_ready_i's slacks against core_clk_o, and the clock arrivals on those paths; the edge counts
# its uncertainty and the pessimism removal as sign-off does; beside it, the worst slacks of the front-end macro's
# samples into their capture registers ("-" in shift, where the macro's clocks are held)
def link_window(arguments):
    failures = 0
    lines = ["# tracking link against core_clk_o, from the top's netlist, sign-off SPEF and constraints, with the "
             "5% derates; times in ns",
             "\t".join(["mode", "corner", "outputs_change_after_edge", "outputs_stable_before_next_edge",
                        "trk_ready_i_setup_slack", "trk_ready_i_hold_slack", "core_clk_o_edge_early_late",
                        "link_register_clock_early_late", "sample_capture_setup_slack", "sample_capture_hold_slack"])]
    for mode in MODES:
        for corner in CORNERS:
            figures = {}
            def add(key, value):
                low, high = figures.get(key, (value, value))
                figures[key] = (min(low, value), max(high, value))
            for name, endpoint in (("outputs_min", "output port"), ("outputs_max", "output port"),
                                   ("input_min", None), ("input_max", None)):
                path = os.path.join(arguments.folder, f"link_{mode}_{corner}_{name}.rpt")
                try:
                    with open(path) as report:
                        blocks = report.read().split("Startpoint:")[1:]
                except OSError as error:
                    print(f"FAIL {mode} {corner}: cannot read {path}: {error}")
                    failures += 1
                    continue
                for block in blocks:
                    slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \(", block, re.M)
                    if endpoint:
                        if "(output port clocked by core_clk_o)" not in block:
                            continue
                        data, capture = block.split("data arrival time", 1)
                        edge = re.findall(r"^\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] core_clk_o \(out\)", capture, re.M)
                        register = re.findall(r"^\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] \S+/CLK \(", data, re.M)
                        if not (slack and edge and register):
                            print(f"FAIL {mode} {corner}: unparsed path in {path}")
                            failures += 1
                            continue
                        side = "min" if name.endswith("min") else "max"
                        period = 0.0
                        if side == "max":
                            period = float(re.search(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock core_clk_o \(rise edge\)",
                                                     capture, re.M).group(1))
                        add(f"edge {side}", float(edge[0]) - period)
                        add(f"register {side}", float(register[0]))
                        add("after" if side == "min" else "before",
                            float(slack.group(1)) + (0.5 if side == "min" else 4.0))
                    else:
                        if "(input port clocked by core_clk_o)" not in block:
                            continue
                        if not slack:
                            print(f"FAIL {mode} {corner}: unparsed path in {path}")
                            failures += 1
                            continue
                        add("hold" if name.endswith("min") else "setup", float(slack.group(1)))
            for name, key in (("samples_min", "samples hold"), ("samples_max", "samples setup")):
                path = os.path.join(arguments.folder, f"link_{mode}_{corner}_{name}.rpt")
                try:
                    with open(path) as report:
                        slacks = re.findall(r"^\s+(-?[0-9.]+)\s+slack \(", report.read(), re.M)
                except OSError as error:
                    print(f"FAIL {mode} {corner}: cannot read {path}: {error}")
                    failures += 1
                    continue
                for slack in slacks:
                    add(key, float(slack))
            missing = [key for key in ("after", "before", "setup", "hold", "edge min", "edge max") if key not in figures]
            if missing:
                print(f"FAIL {mode} {corner}: no path against core_clk_o for {', '.join(missing)}")
                failures += 1
                continue
            lines.append("\t".join([mode, corner, f"{figures['after'][0]:.3f}", f"{figures['before'][0]:.3f}",
                                    f"{figures['setup'][0]:.3f}", f"{figures['hold'][0]:.3f}",
                                    f"{figures['edge max'][0]:.3f} {figures['edge min'][1]:.3f}",
                                    f"{figures['register min'][0]:.3f} {figures['register max'][1]:.3f}"]
                                   + [f"{figures[key][0]:.3f}" if key in figures else "-"
                                      for key in ("samples setup", "samples hold")]))
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"link window: {len(lines) - 2} sessions, {failures} failures, table {arguments.table}")
    return 1 if failures else 0


# clock arrivals at the top's registers
# from the top's clocks sessions at the slow and fast corners: the registers that each clock reaches, and the mean,
# earliest and latest of their arrivals. In shift the test clock muxes put ring_clk on the core and sample trees, so
# it is the only clock at the registers.
ARRIVAL_CORNERS = ("slow", "fast")
ARRIVAL_CLOCKS = {"func": ("core_clk", "sample_clk", "ring_clk"), "shift": ("ring_clk",)}


def read_arrivals(path, mode, corner):
    sources = {}
    arrivals = {}
    session = None
    ended = False
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines:
        raise ValueError("empty report")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "session" and len(fields) == 5:
            session = fields[1:]
        elif fields[0] == "clock" and len(fields) == 3:
            sources[fields[1]] = fields[2]
        elif fields[0] == "register" and len(fields) == 4 and fields[1] in sources:
            try:
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
            except ValueError:
                raise ValueError(f"line {number}: no arrival in {line!r}")
        elif fields == ["end"]:
            ended = True
        else:
            raise ValueError(f"line {number}: cannot parse {line!r}")
    if session is None or session[:3] != ["clocks", "acq_engine", mode] or not session[3].startswith(f"{corner}_"):
        raise ValueError(f"no clocks session of acq_engine in {mode} at the {corner} corner")
    if not ended:
        raise ValueError("no end line")
    return sources, arrivals


def clock_arrivals(arguments):
    failures = 0
    rows = []
    for mode, clocks in ARRIVAL_CLOCKS.items():
        for corner in ARRIVAL_CORNERS:
            path = os.path.join(arguments.folder, f"clocks_{mode}_{corner}.tsv")
            try:
                sources, arrivals = read_arrivals(path, mode, corner)
            except (OSError, ValueError) as error:
                print(f"FAIL {mode} {corner}: cannot read {path}: {error}")
                failures += 1
                continue
            for clock in clocks:
                times = arrivals.get(clock, [])
                if clock not in sources:
                    print(f"FAIL {mode} {corner}: no clock {clock} in {path}")
                    failures += 1
                    continue
                if not times:
                    print(f"FAIL {mode} {corner}: {clock} reaches no register in {path}")
                    failures += 1
                    continue
                rows.append(["acq_engine", mode, corner, clock, sources[clock], str(len(times)),
                             f"{sum(times) / len(times):.3f}", f"{min(times):.3f}", f"{max(times):.3f}"])
    lines = ["# written by scripts/handoff.py clock-arrivals; clock arrival at the top's own flops and latches after "
             "the clock's source, from the top's netlist, sign-off SPEF and constraints of each mode, each register's "
             "active edge midway between its early and late arrival with the 5% derates; in shift ring_clk reaches "
             "every register through the test clock muxes; the mean is the one that the top's port budgets of that "
             "mode count from; times in ns",
             "\t".join(["level", "mode", "corner", "clock", "source", "registers", "mean_ns", "min_ns", "max_ns"])]
    lines += ["\t".join(row) for row in rows]
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"clock arrivals: {len(rows)} rows, {failures} failures, table {arguments.table}")
    return 1 if failures else 0


# forwarded clocks in a timing model
# each line of the table names an output port that carries a generated clock and the clock port that it forwards, or
# "-" where the clock starts inside the level, with the clock path's delays and slews at the model's loads; the
# port's arcs from itself are replaced by one combinational arc from that clock port
def forward_clock(arguments):
    with open(arguments.model) as source:
        text = source.read()
    failures = 0
    with open(arguments.table) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    for fields in lines:
        port, source_port = fields[:2]
        match = re.search(rf'^([ \t]*)pin\("{re.escape(port)}"\) \{{\n(.*?)^\1\}}\n', text, flags=re.S | re.M)
        if not match:
            print(f"FAIL no pin {port} in {arguments.model}")
            failures += 1
            continue
        indent, body = match.group(1), match.group(2)
        body, removed = re.subn(rf'^([ \t]*)timing\(\) \{{\n[ \t]*related_pin : "{re.escape(port)}";\n.*?^\1\}}\n', "",
                                body, flags=re.S | re.M)
        added = "no arc"
        if source_port != "-":
            if len(fields) != 6:
                print(f"FAIL {port}: {len(fields)} fields in {arguments.table}, 6 expected")
                failures += 1
                continue
            if f'pin("{source_port}")' not in text:
                print(f"FAIL no pin {source_port} in {arguments.model}")
                failures += 1
                continue
            template = re.search(r'lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*'
                                 r'index_1\("([^"]*)"\)', text)
            if not template or len(template.group(1).split(",")) != len(fields[2].split(",")):
                print(f"FAIL {arguments.model}: no load table template_1 with {len(fields[2].split(','))} loads")
                failures += 1
                continue
            inner = indent + "  "
            tables = "".join(
                f'{inner}  {group}(template_1) {{\n{inner}    index_1("{template.group(1)}");\n'
                f'{inner}    values("{values}");\n{inner}  }}\n'
                for group, values in zip(("cell_rise", "rise_transition", "cell_fall", "fall_transition"), fields[2:]))
            body += (f'{inner}timing() {{\n{inner}  related_pin : "{source_port}";\n'
                     f'{inner}  timing_sense : positive_unate;\n{inner}  timing_type : combinational;\n{tables}'
                     f'{inner}}}\n')
            added = f"an arc from {source_port}, {fields[2].split(',')[0]} ns rising at the smallest load"
        text = text[:match.start(2)] + body + text[match.end(2):]
        print(f"{arguments.model}: {port} forwards a clock, {removed} arcs from itself removed, {added}")
    if not lines:
        print(f"FAIL no forwarded clock in {arguments.table}")
        failures += 1
    if failures:
        return 1
    with open(arguments.model, "w") as target:
        target.write(text)
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for name, run, positional in (
    ("stream", lambda arguments: print(signoff_file(arguments.config, "gds")), "config"),
    ("database", lambda arguments: print(signoff_file(arguments.config, "odb")), "config"),
    ("wrapper", wrapper, "netlist target"),
    ("ports", ports, "folder table"),
    ("gds", gds, "gds level layout_table table"),
    ("drop-cell", drop_cell, "source target level cell layer"),
    ("drop-pins", drop_pins, "source target pins+"),
    ("faster-check", faster_check, "source target pin"),
    ("forward-clock", forward_clock, "model table"),
    ("drop-arc", drop_arc, "source target pin related"),
    ("link-window", link_window, "folder table"),
    ("clock-arrivals", clock_arrivals, "folder table"),
    ("manifest", manifest, "folder"),
):
    command = commands.add_parser(name)
    for argument in positional.split():
        command.add_argument(argument.rstrip("+"), nargs="+" if argument.endswith("+") else None)
    command.set_defaults(run=run)
    if name == "ports":
        command.add_argument("--limit", type=float, default=0.030)
        command.add_argument("--sessions", nargs="+")
    if name == "faster-check":
        command.add_argument("--delay", type=float, default=0.5)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments) or 0)
