#!/usr/bin/env python3
"""The supply grid of a DEF must equal that of its start: grid_same.py START_DEF FINAL_DEF."""
import re
import sys


def special_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"grid: cannot read {path}: {error}")
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match or not match.group(2).strip():
        sys.exit(f"grid: {path} has no special nets")
    return int(match.group(1)), match.group(2)


start_count, start = special_nets(sys.argv[1])
final_count, final = special_nets(sys.argv[2])
if (start_count, start) != (final_count, final):
    start_lines, final_lines = start.splitlines(), final.splitlines()
    changed = sum(1 for a, b in zip(start_lines, final_lines) if a != b) + abs(len(start_lines) - len(final_lines))
    sys.exit(f"grid: the special nets of {sys.argv[2]} differ from {sys.argv[1]} in {changed} lines")
shapes = len(re.findall(r"\b(?:ROUTED|NEW) ", final))
print(f"grid: {final_count} special nets with {shapes} wires and vias, as in {sys.argv[1]}")
