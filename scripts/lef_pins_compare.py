#!/usr/bin/env python3
"""The pins of a macro's LEF against another LEF of the same macro: size, and every pin's direction, use and shapes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first", help="LEF of the reference, such as the base's abstract")
parser.add_argument("second", help="LEF to compare, such as the changed layout's abstract")
parser.add_argument("--macro", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {arguments.macro} pins: {message}")
    sys.exit(1)


def macro(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(arguments.macro)}\n(.*?)^END {re.escape(arguments.macro)}$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {arguments.macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    if not pins:
        fail(f"{path} holds no pin of {arguments.macro}")
    return size.group(1) if size else None, pins


first_size, first_pins = macro(arguments.first)
second_size, second_pins = macro(arguments.second)
problems = []
if first_size != second_size:
    problems.append(f"size {second_size} against {first_size}")
for name in sorted(set(first_pins) | set(second_pins)):
    if name not in second_pins:
        problems.append(f"{name} missing")
    elif name not in first_pins:
        problems.append(f"{name} added")
    elif first_pins[name] != second_pins[name]:
        differing = sum(1 for a, b in zip(first_pins[name], second_pins[name]) if a != b)
        differing += abs(len(first_pins[name]) - len(second_pins[name]))
        problems.append(f"{name} differs in {differing} lines")
for problem in problems:
    print(f"FAIL  {arguments.macro} pin {problem}")
if problems:
    sys.exit(1)
shapes = sum(sum(1 for line in lines if line.startswith(("RECT", "POLYGON"))) for lines in first_pins.values())
print(f"PASS  {arguments.macro} pins: {len(first_pins)} pins with {shapes} shapes and the size {first_size} unchanged")
