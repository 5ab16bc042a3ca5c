#!/usr/bin/env python3
import argparse
import re
import sys


def read_offsets(path):
    offsets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unread line {line.strip()}")
            pin, clock_pin, check, edge, offset = fields
            offsets[(pin, clock_pin, check, edge)] = None if offset == "none" else float(offset)
    return offsets


def fold(lines, offsets):
    pin = related = check = edge = None
    folded = set()
    untimed = set()
    result = []
    for line in lines:
        if match := re.match(r'\s*pin\("(.+)"\)', line):
            pin = match.group(1)
        elif match := re.match(r'\s*timing\(\)', line):
            related = check = edge = None
        elif match := re.match(r'\s*related_pin : "(.+)";', line):
            related = match.group(1)
        elif match := re.match(r'\s*timing_type : (setup|hold)_rising;', line):
            check = match.group(1)
        elif match := re.match(r'\s*(rise|fall)_constraint\(', line):
            edge = match.group(1)
        elif (match := re.match(r'(\s*values\(")(.*)("\);)', line)) and check and edge:
            key = (pin, related, check, edge)
            if key not in offsets:
                sys.exit(f"no slack for the {edge} {check} check of {pin} against {related}")
            if offsets[key] is None:
                untimed.add((pin, related, check))
                edge = None
                result.append(line)
                continue
            numbers = [float(value) + offsets[key] for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3) + "\n"
            folded.add(key)
            edge = None
        result.append(line)
    return result, folded, untimed


parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("offsets")
arguments = parser.parse_args()
with open(arguments.liberty) as view:
    lines = view.readlines()
offsets = read_offsets(arguments.offsets)
lines, folded, untimed = fold(lines, offsets)
if not folded:
    sys.exit(f"{arguments.liberty}: no constraint folded")
with open(arguments.liberty, "w") as view:
    view.writelines(lines)
largest = max(offsets[key] for key in folded)
print(f"{arguments.liberty}: {len(folded)} constraints folded, largest {largest:.3f} ns")
for pin, related, check in sorted(untimed):
    print(f"{arguments.liberty}: {check} of {pin} against {related} left as written, no mode times it")
