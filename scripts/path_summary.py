#!/usr/bin/env python3
"""One line per path of a timing report: slack, logic depth, startpoint and endpoint."""
import re
import sys

paths = []
current = None
for line in open(sys.argv[1]):
    if line.startswith("Startpoint:"):
        current = {"start": line.split(":", 1)[1].strip(), "depth": 0, "data": False}
        paths.append(current)
    elif current is None:
        continue
    elif line.startswith("Endpoint:"):
        current["end"] = line.split(":", 1)[1].strip()
    elif "data arrival time" in line:
        current["data"] = False
    elif re.search(r"\bslack\b", line) and "slack" not in current:
        current["slack"] = line.split()[0]
    elif re.match(r"^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+\S+/\S+ \(", line) or re.match(r"^\s*\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+\S+/\S+ \(", line):
        current["depth"] += 1
if not paths:
    sys.exit(f"path_summary: no paths in {sys.argv[1]}")
for path in paths:
    print(f"{path.get('slack', '?'):>8} ps  depth {path['depth']:3d}  {path['start']}  ->  {path.get('end', '?')}")
