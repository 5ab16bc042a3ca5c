#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

VIEWS = {"liberty": "Liberty", "netlist": "flat"}
SESSIONS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]
INTERFACES = ["broadcast", "record", "ring", "scan", "reset"]


def read_pins(path, view, mode, check):
    if not os.path.exists(path):
        raise ValueError("no file")
    pins = {}
    ended = False
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["view", view, mode] or header[-1] != check:
            raise ValueError(f"header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 2:
                if int(fields[1]) != len(pins):
                    raise ValueError(f"{len(pins)} pins read, {fields[1]} written")
                ended = True
            elif fields[0] in INTERFACES and len(fields) == 3 and fields[2] == "none":
                pins[fields[1]] = (fields[0], None, "", "")
            elif fields[0] in INTERFACES and len(fields) == 5:
                pins[fields[1]] = (fields[0], float(fields[2]), fields[3], fields[4])
            else:
                raise ValueError(f"line {number} unread: {line.strip()}")
    if not ended:
        raise ValueError("no end line, the session did not finish")
    return pins


def worst(pins, interface):
    timed = [(slack, start, end) for kind, slack, start, end in pins.values() if kind == interface and slack is not None]
    return min(timed) if timed else None


def path_text(path):
    return f"``{path[1]}`` to ``{path[2]}``" if path else "no path"


def table(arguments):
    failures = []
    rows = []
    for mode, role, check in SESSIONS:
        if f"{mode}_{role}" not in arguments.sessions:
            continue
        label = f"{mode} {role} {check}"
        sessions = {}
        for view in VIEWS:
            path = os.path.join(arguments.folder, f"{view}_{mode}_{role}", "pins.tsv")
            try:
                sessions[view] = read_pins(path, view, mode, check)
            except ValueError as error:
                failures.append(f"FAIL {label}: cannot read the {view} view's {path}: {error}")
        if len(sessions) < 2:
            continue
        liberty, flat = sessions["liberty"], sessions["netlist"]
        if liberty.keys() != flat.keys():
            failures.append(f"FAIL {label}: the two views time different partition pins")
            continue

        # a pin timed in one view alone
        for pin in liberty:
            if (liberty[pin][1] is None) != (flat[pin][1] is None):
                lacking = "Liberty" if liberty[pin][1] is None else "flat"
                failures.append(f"FAIL {label}: no path through {pin} in the {lacking} view")

        # pins apart by more than the limit, for the record
        apart = [(flat[pin][1] - liberty[pin][1], pin) for pin in liberty
                 if liberty[pin][1] is not None and flat[pin][1] is not None]
        over = [entry for entry in apart if abs(entry[0]) > arguments.limit]
        if over:
            difference, pin = max(over, key=lambda entry: abs(entry[0]))
            print(f"boundary {label}: {len(over)} of {len(apart)} pins apart by more than {arguments.limit:.3f} ns, "
                  f"largest {difference:+.3f} ns at {pin}")

        for interface in INTERFACES:
            on_liberty, on_flat = worst(liberty, interface), worst(flat, interface)
            difference = None
            if on_liberty and on_flat:
                difference = on_flat[0] - on_liberty[0]
                # the top signs off on the Liberty, so only a view that reads a path faster than flat fails
                message = (f"{label} {interface}: flat {on_flat[0]:+.3f} ns, Liberty {on_liberty[0]:+.3f} ns, "
                           f"{difference:+.3f} ns apart, over {arguments.limit:.3f} ns "
                           f"(flat {on_flat[1]} to {on_flat[2]})")
                if difference < -arguments.limit:
                    failures.append(f"FAIL {message}")
                elif difference > arguments.limit:
                    print(f"note: the Liberty is pessimistic, {message}")
            elif on_liberty or on_flat:
                failures.append(f"FAIL {label} {interface}: a path in one view only")
            rows.append((f"{mode}, {check} ({role})", interface, on_liberty, on_flat, difference))

    def slack(path):
        return f"{path[0]:+.3f}" if path else "none"

    lines = [".. list-table:: Worst paths through the partition pins, the top on the partition's Liberty and flat",
             "   :header-rows: 1", "",
             "   * - Mode, check", "     - Interface", "     - Liberty (ns)", "     - Flat (ns)",
             "     - Difference (ns)", "     - Path on the Liberty", "     - Path flat"]
    for session, interface, on_liberty, on_flat, difference in rows:
        lines += [f"   * - {session}", f"     - {interface}", f"     - {slack(on_liberty)}", f"     - {slack(on_flat)}",
                  f"     - {difference:+.3f}" if difference is not None else "     -",
                  f"     - {path_text(on_liberty)}", f"     - {path_text(on_flat)}"]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.folder, "table.rst"), "w") as output:
        output.write(text)
    print(text)

    for failure in failures:
        print(failure)
    if failures:
        print(f"boundary compare: FAIL, {len(failures)} failures")
        return 1
    print("boundary compare: pass")
    return 0


# the doctored Liberty for the negative run: on every pin that matches, the clock-to-output arcs are made slower and
# the hold checks shorter, so that the view's hold looks better than it is
def slow_arc(arguments):
    pin_start = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
    depth = None
    table_kind = ""
    timing_type = ""
    changed = 0
    lines = []
    with open(arguments.source) as source:
        for line in source:
            start = pin_start.match(line)
            if depth is None and start and fnmatch.fnmatchcase(start.group(1), arguments.pin):
                depth = 0
            if depth is not None:
                kind = re.match(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(",
                                line)
                if kind:
                    table_kind = kind.group(1)
                check = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
                if check:
                    timing_type = check.group(1)
                values = re.match(r'^(\s*values\(")([^"]*)("\);.*)$', line, re.S)
                offset = 0.0
                if table_kind in ("cell_rise", "cell_fall"):
                    offset = arguments.delay
                elif timing_type.startswith("hold") and table_kind in ("rise_constraint", "fall_constraint"):
                    offset = -arguments.delay
                if values and offset:
                    doctored = ",".join(f"{float(value) + offset:.5f}" for value in values.group(2).split(","))
                    line = values.group(1) + doctored + values.group(3)
                    changed += 1
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    depth = -1
            if depth == -1:
                depth = None
                table_kind = ""
                timing_type = ""
            lines.append(line)
    if changed == 0:
        print(f"FAIL no clock-to-output or hold table of {arguments.pin} in {arguments.source}")
        return 1
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"{arguments.target}: {changed} tables of {arguments.pin} {arguments.delay:.3f} ns better for hold")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
table_command = commands.add_parser("table")
table_command.add_argument("folder")
table_command.add_argument("--limit", type=float, default=float(os.environ.get("BOUNDARY_LIMIT", "0.030")))
table_command.add_argument("--sessions", nargs="+", default=[f"{mode}_{role}" for mode, role, _ in SESSIONS])
table_command.set_defaults(run=table)
slow_command = commands.add_parser("slow-arc")
slow_command.add_argument("source")
slow_command.add_argument("target")
slow_command.add_argument("pin")
slow_command.add_argument("--delay", type=float, default=0.1)
slow_command.set_defaults(run=slow_arc)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
