#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser(description="compare the final layouts of two builds")
parser.add_argument("first", help="DEF of the first build")
parser.add_argument("second", help="DEF of the second build, or sha256:HEX, a recorded digest of the same kind")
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


def stream_digest(path):
    # the library and each structure carry the dates they were written, which are blanked
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        print(f"FAIL  {arguments.name}: cannot read {path}: {error}")
        sys.exit(1)
    digest = hashlib.sha256()
    position = 0
    structures = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        record = data[position:position + length]
        if record[2] in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
            structures += record[2] == 0x05
        digest.update(record)
        position += length
    return digest.hexdigest(), structures


# a recorded digest in place of the second build: the file's sha256, or for a stream the digest with dates blanked
recorded = arguments.second[len("sha256:"):] if arguments.second.startswith("sha256:") else None
if recorded is not None and not re.fullmatch(r"[0-9a-f]{64}", recorded):
    print(f"FAIL  {arguments.name}: {arguments.second} is not a full sha256 digest")
    sys.exit(1)

if arguments.first.endswith(".gds"):
    first_digest, first_structures = stream_digest(arguments.first)
    second_digest = recorded if recorded is not None else stream_digest(arguments.second)[0]
    if not first_structures:
        print(f"FAIL  {arguments.name}: {arguments.first} holds no structure")
        sys.exit(1)
    if first_digest == second_digest:
        print(f"PASS  {arguments.name}: identical but for dates, sha256 {first_digest}, {first_structures} structures")
        sys.exit(0)
    print(f"FAIL  {arguments.name}: sha256 {first_digest} against {second_digest}, dates blanked")
    sys.exit(1)

if not arguments.first.endswith(".def"):
    # any other file, a database or a netlist, by its digest alone
    if recorded is None:
        print(f"FAIL  {arguments.name}: {arguments.first} is compared only with a recorded digest")
        sys.exit(1)
    try:
        with open(arguments.first, "rb") as handle:
            first_digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"FAIL  {arguments.name}: cannot read {arguments.first}: {error}")
        sys.exit(1)
    if first_digest == recorded:
        print(f"PASS  {arguments.name}: identical, sha256 {first_digest}")
        sys.exit(0)
    print(f"FAIL  {arguments.name}: sha256 {first_digest} against {recorded}")
    sys.exit(1)

first_digest, first = sections(arguments.first)
if recorded is not None:
    second_digest, second = recorded, {}
else:
    second_digest, second = sections(arguments.second)
components = sum(1 for line in first.get("COMPONENTS", []) if line.lstrip().startswith("- "))
nets = sum(1 for line in first.get("NETS", []) if line.lstrip().startswith("- "))
if not components or not nets:
    print(f"FAIL  {arguments.name}: {arguments.first} holds {components} components and {nets} nets")
    sys.exit(1)
if first_digest == second_digest:
    print(f"PASS  {arguments.name}: identical, sha256 {first_digest}, {components} components, {nets} nets")
    sys.exit(0)
for section in sorted(set(first) | set(second)) if recorded is None else []:
    a = first.get(section, [])
    b = second.get(section, [])
    if a != b:
        differing = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
        print(f"FAIL  {arguments.name}: section {section} differs in {differing} lines")
print(f"FAIL  {arguments.name}: sha256 {first_digest} against {second_digest}")
sys.exit(1)
