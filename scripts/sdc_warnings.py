#!/usr/bin/env python3
"""Fails on any warning or error printed while a layout log read its constraints."""
import re
import sys

inside = False
found = []
seen = False
for line in open(sys.argv[1], errors="replace"):
    if line.startswith("constraints begin:"):
        inside = seen = True
    elif line.startswith("constraints end:"):
        inside = False
    elif inside and re.search(r"warning|error", line, re.I):
        found.append(line.rstrip())
if not seen:
    sys.exit(f"sdc_warnings: {sys.argv[1]} shows no reading of constraints")
if found:
    print("\n".join(found))
    sys.exit(f"sdc_warnings: {len(found)} warnings while the constraints were read")
