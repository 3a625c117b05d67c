#!/usr/bin/env python3
"""Cell count of a flat netlist, by kind, threshold voltage and unit.

Registers and macros carry their unit in their names. A gate without one is counted with the unit of the
nearest named cell that its output reaches, or failing that, that feeds it.
"""
import re
import sys
from collections import Counter, defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

cells = {}
loads = defaultdict(list)
drivers = defaultdict(list)
lines = open(sys.argv[1]).read().split(";")
for statement in lines:
    match = INSTANCE.match(statement.strip("\n"))
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
        continue
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if cell.startswith(PHYSICAL):
        continue
    cells[name] = cell
    for pin, net in PIN.findall(statement):
        if not net:
            continue
        if pin in OUTPUTS or pin.startswith("rd_out"):
            drivers[net].append(name)
        else:
            loads[net].append(name)

fanout = defaultdict(list)
fanin = defaultdict(list)
for net, sources in drivers.items():
    for source in sources:
        for sink in loads.get(net, []):
            fanout[source].append(sink)
            fanin[sink].append(source)


def own_unit(name):
    return name.split(".")[0] if "." in name else None


def nearest_unit(name, edges):
    seen = {name}
    queue = deque(edges[name])
    while queue:
        other = queue.popleft()
        if other in seen:
            continue
        seen.add(other)
        unit = own_unit(other)
        if unit:
            return unit
        queue.extend(edges[other])
    return None


units, flavours, kinds = Counter(), Counter(), Counter()
macros = 0
for name, cell in cells.items():
    if cell.startswith("fakeram"):
        macros += 1
        continue
    unit = own_unit(name) or nearest_unit(name, fanout) or nearest_unit(name, fanin) or "(top)"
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
print("by unit (gates go with the registers they feed)")
for unit, count in units.most_common():
    print(f"  {unit:16s} {count:7d}")
