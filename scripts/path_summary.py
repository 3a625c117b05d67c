#!/usr/bin/env python3
"""One line per path of a timing report: slack, logic depth (gates between launch and capture), startpoint
and endpoint."""
import re
import sys

STAGE = re.compile(r"[\^v] (\S+)/(\w+) \((\w+)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

paths = []
current = None
for line in open(sys.argv[1]):
    if line.startswith("Startpoint:"):
        start = line.split(":", 1)[1].split("(")[0].strip()
        current = {"start": start, "depth": 0, "launched": False, "done": False}
        paths.append(current)
    elif current is None:
        continue
    elif line.startswith("Endpoint:"):
        current["end"] = line.split(":", 1)[1].strip()
    elif "data arrival time" in line:
        current["done"] = True
    elif re.search(r"\bslack \(", line):
        current["slack"] = line.split()[0]
    elif not current["done"]:
        stage = STAGE.search(line)
        if line.strip().endswith("(in)") and current["start"] in line:
            current["launched"] = True
        elif stage and stage.group(2) in OUTPUT_PINS:
            if current["launched"]:
                current["depth"] += 1
            elif stage.group(1) == current["start"]:
                current["launched"] = True
if not paths:
    sys.exit(f"path_summary: no paths in {sys.argv[1]}")
for path in paths:
    print(f"{path.get('slack', '?'):>8} ps  depth {path['depth']:3d}  {path['start']}  ->  {path.get('end', '?')}")
