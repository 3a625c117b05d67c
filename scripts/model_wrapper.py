#!/usr/bin/env python3
"""Write a wrapper netlist that holds one instance of a block, with a port for each pin of its Liberty view."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lib).read()
start = text.find(f'cell ("{args.cell}")')
if start < 0:
    start = text.find(f"cell ({args.cell})")
if start < 0:
    sys.exit(f"wrapper: no cell {args.cell} in {args.lib}")

# Pins and their directions
directions = {}
for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[start:]):
    directions[match.group(1)] = match.group(2)
if not directions:
    sys.exit(f"wrapper: no pins found for {args.cell}")

# Buses from their bits
buses = defaultdict(dict)
for name, direction in directions.items():
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bit:
        buses[bit.group(1)][int(bit.group(2))] = direction
    elif re.fullmatch(r"\w+", name):
        buses[name][None] = direction
    else:
        sys.exit(f"wrapper: pin name {name} not understood")

declarations = []
for name in sorted(buses):
    bits = buses[name]
    kinds = set(bits.values())
    if len(kinds) != 1:
        sys.exit(f"wrapper: bus {name} mixes directions")
    kind = kinds.pop()
    if None in bits:
        declarations.append(f"  {kind} {name};")
        continue
    high = max(bits)
    if sorted(bits) != list(range(high + 1)):
        sys.exit(f"wrapper: bus {name} has missing bits")
    declarations.append(f"  {kind} [{high}:0] {name};")

names = sorted(buses)
with open(args.out, "w") as out:
    out.write(f"// Wrapper of {args.cell}, written from {args.lib}\n")
    out.write(f"module {args.top} ({', '.join(names)});\n")
    out.write("\n".join(declarations) + "\n\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    out.write(f"  {args.cell} u_block (\n    {connections}\n  );\nendmodule\n")
print(f"wrapper: {len(names)} ports, {len(directions)} pins")
