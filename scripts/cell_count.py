#!/usr/bin/env python3
"""Cell count of a flat netlist by unit (first instance name level) and by threshold voltage."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
SKIP = ("TAPCELL", "FILLER", "DECAP")

units, flavours, kinds = Counter(), Counter(), Counter()
macros = 0
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell.startswith("fakeram"):
            macros += 1
            continue
        if not cell.endswith(("_L", "_R", "_SL")) or cell.startswith(SKIP):
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        units[unit] += 1
        flavours[cell.rsplit("_", 1)[1]] += 1
        base = cell.split("_ASAP7")[0]
        kinds["flip-flops" if base.startswith(("DFF", "SDF")) else "clock gates" if base.startswith("ICG") else "logic"] += 1

total = sum(units.values())
print(f"cells {total}  macros {macros}")
for kind, count in sorted(kinds.items()):
    print(f"  {kind:12s} {count:7d}")
print("by threshold voltage")
for flavour in ("L", "R", "SL"):
    print(f"  {flavour + 'VT':12s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / max(total, 1):5.1f}%")
print("by unit")
for unit, count in units.most_common():
    print(f"  {unit:16s} {count:7d}")
