#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser(description="compare the final layouts of two builds")
parser.add_argument("first", help="DEF of the first build")
parser.add_argument("second", help="DEF of the second build")
parser.add_argument("--name", required=True)
arguments = parser.parse_args()


def sections(path):
    found = {}
    section = "HEADER"
    lines = []
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            raw = handle.read()
    except OSError as error:
        print(f"FAIL  {arguments.name}: cannot read {path}: {error}")
        sys.exit(1)
    digest.update(raw)
    for line in raw.decode().splitlines():
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|ROWS|TRACKS|VIAS|BLOCKAGES|GCELLGRID)\b", line)
        if match:
            found[section] = lines
            section = match.group(1)
            lines = []
        lines.append(line)
    found[section] = lines
    return digest.hexdigest(), found


first_digest, first = sections(arguments.first)
second_digest, second = sections(arguments.second)
components = sum(1 for line in first.get("COMPONENTS", []) if line.lstrip().startswith("- "))
nets = sum(1 for line in first.get("NETS", []) if line.lstrip().startswith("- "))
if not components or not nets:
    print(f"FAIL  {arguments.name}: {arguments.first} holds {components} components and {nets} nets")
    sys.exit(1)
if first_digest == second_digest:
    print(f"PASS  {arguments.name}: identical, sha256 {first_digest}, {components} components, {nets} nets")
    sys.exit(0)
for section in sorted(set(first) | set(second)):
    a = first.get(section, [])
    b = second.get(section, [])
    if a != b:
        differing = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
        print(f"FAIL  {arguments.name}: section {section} differs in {differing} lines")
print(f"FAIL  {arguments.name}: sha256 {first_digest} against {second_digest}")
sys.exit(1)
