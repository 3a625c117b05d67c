#!/usr/bin/env python3
"""Cell count of a flat netlist, by kind, threshold voltage and unit, and the hold-repair buffers by what they feed.

Spare cells (spare_*) and the revision fields' tie cells with their partners are counted apart from the
design's cells.

Registers and macros carry their unit in their names. A gate without one is counted with the unit of the
nearest named cell that its output reaches, or failing that, that feeds it. A hold-repair buffer (named hold*)
is counted by the pins at the end of its chain of hold buffers: a flop's scan input, a flop's data input, an
SRAM pin, an output port or other logic. A buffer whose chain ends at pins of more than one kind counts as
mixed.
"""
import re
import sys
from collections import Counter, defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PORTS = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)")

cells = {}
loads = defaultdict(list)
load_pins = defaultdict(list)
drivers = defaultdict(list)
output_nets = set()
lines = open(sys.argv[1]).read().split(";")
for statement in lines:
    port = PORTS.match(statement.strip("\n"))
    if port:
        high, low, name = port.groups()
        if high is None:
            output_nets.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                output_nets.add(f"{name}[{bit}]")
        continue
    match = INSTANCE.match(statement.strip("\n"))
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
        continue
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if cell.startswith(PHYSICAL):
        continue
    cells[name] = cell
    connections = []
    for pin, value in PIN.findall(statement):
        value = value.strip("{} \n")
        connections += [(pin, net.strip()) for net in value.split(",") if net.strip()]
    for pin, net in connections:
        if pin in OUTPUTS or pin.startswith("rd_out"):
            drivers[net].append(name)
        else:
            loads[net].append(name)
            load_pins[net].append((name, pin))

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


# Spare cells and the revision fields' tie cells with their partners are counted apart.
SPARE = re.compile(r"^spare_")
REVISION_TIE = re.compile(r"^(revision_partner_|u_tap\.u_idcode_version\.|u_regs\.u_id_revision\.)")

units, flavours, kinds = Counter(), Counter(), Counter()
macros = 0
apart = Counter()
for name, cell in cells.items():
    if cell.startswith("fakeram"):
        macros += 1
        continue
    if SPARE.match(name):
        apart["spare cells"] += 1
        continue
    if REVISION_TIE.match(name):
        apart["revision tie cells"] += 1
        continue
    unit = own_unit(name) or nearest_unit(name, fanout) or nearest_unit(name, fanin) or "(top)"
    units[unit] += 1
    flavours[cell.rsplit("_", 1)[1]] += 1
    base = cell.split("_ASAP7")[0]
    kinds["flip-flops" if base.startswith(("DFF", "SDF")) else "clock gates" if base.startswith("ICG") else "logic"] += 1

total = sum(units.values())
print(f"cells {total + sum(apart.values())}  macros {macros}")
print(f"  {'design':18s} {total:7d}")
for kind in ("spare cells", "revision tie cells"):
    print(f"  {kind:18s} {apart[kind]:7d}")
print("design cells by kind")
for kind, count in sorted(kinds.items()):
    print(f"  {kind:12s} {count:7d}")
print("design cells by threshold voltage")
for flavour in ("L", "R", "SL"):
    print(f"  {flavour + 'VT':12s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / max(total, 1):5.1f}%")
print("by unit (gates go with the registers they feed)")
for unit, count in units.most_common():
    print(f"  {unit:16s} {count:7d}")


# Hold-repair buffers by the end of their chain
def hold_buffer(name):
    return name.startswith("hold")


output_net = {}
for net, sources in drivers.items():
    for source in sources:
        output_net[source] = net.lstrip("\\")


def chain_ends(buffer):
    ends = set()
    seen = set()
    stack = [buffer]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        net = output_net.get(name)
        if net is None:
            continue
        if net in output_nets:
            ends.add("output port")
        for sink, pin in load_pins.get(net, []) + load_pins.get("\\" + net, []):
            cell = cells.get(sink, "")
            if hold_buffer(sink) or (sink.startswith("output") and cell.startswith("BUF")):
                stack.append(sink)
            elif cell.startswith("fakeram"):
                ends.add("SRAM pin")
            elif cell.startswith(("SDF", "DFF")) and pin == "SI":
                ends.add("scan input")
            elif cell.startswith(("SDF", "DFF")) and pin == "D":
                ends.add("data input")
            else:
                ends.add("other logic")
    return ends


holds = Counter()
for name in cells:
    if hold_buffer(name):
        ends = chain_ends(name)
        holds[ends.pop() if len(ends) == 1 else "mixed" if ends else "nothing"] += 1
print(f"hold-repair buffers {sum(holds.values())}, by what their chain feeds")
for kind in ("scan input", "data input", "SRAM pin", "output port", "other logic", "mixed", "nothing"):
    print(f"  {kind:12s} {holds[kind]:7d}")
