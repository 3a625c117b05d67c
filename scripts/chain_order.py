#!/usr/bin/env python3
"""Trace each scan chain of a flat netlist from its scan input to its scan output and compare it with the
chain order file."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain order file of the scan stitching")
args = parser.parse_args()

for path in [args.netlist, args.chains]:
    if not Path(path).is_file():
        sys.exit(f"chain_order: {path} is missing")

# Order file
chains = []
lengths = []
for line in Path(args.chains).read_text().splitlines():
    if line.startswith("chain "):
        words = line.split()
        if len(words) != 4 or words[1] != str(len(chains)) or not words[3].isdigit():
            sys.exit(f"chain_order: chain header not understood: {line}")
        chains.append([])
        lengths.append(int(words[3]))
    elif line.strip() and not line.startswith("#"):
        if not chains:
            sys.exit(f"chain_order: flop before the first chain in {args.chains}")
        chains[-1].append(line.strip().replace("\\", ""))
if len(chains) != 16:
    sys.exit(f"chain_order: {len(chains)} chains in {args.chains}, not 16")
for index, (order, length) in enumerate(zip(chains, lengths)):
    if len(order) != length:
        sys.exit(f"chain_order: chain {index} lists {len(order)} flops for length {length}")

# Netlist: cells, and the loads and drivers of each net
cells = {}
pins = {}
loads = defaultdict(list)
ports = set()
for statement in Path(args.netlist).read_text().split(";"):
    port = PORT.match(statement.strip())
    if port:
        if port.group(2) is None:
            ports.add(port.group(4))
        else:
            high, low = int(port.group(2)), int(port.group(3))
            ports.update(f"{port.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        continue
    match = INSTANCE.match(statement.strip())
    if not match or match.group(1) in ("module", "wire", "assign"):
        continue
    cell, name = match.group(1), match.group(2).lstrip("\\")
    cells[name] = cell
    pins[name] = {}
    for pin, value in PIN.findall(match.group(3)):
        nets = [net.strip().lstrip("\\") for net in value.strip("{} \n").split(",") if net.strip()]
        if len(nets) == 1:
            pins[name][pin] = nets[0]
            loads[nets[0]].append((name, pin))

for index in range(16):
    for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
        if name not in ports:
            sys.exit(f"chain_order: the netlist has no port {name}")


def next_stage(net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters alone. Timing repair
    can put an inverter pair on a shift hop."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net))
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name))
            elif cell.startswith(("BUF", "INV", "HB")) and pin == "A" and "Y" in pins[name]:
                stack.append(pins[name]["Y"])
    return found


failures = 0
for index, order in enumerate(chains):
    traced = []
    net = f"scan_in[{index}]"
    end = None
    while end is None:
        found = next_stage(net)
        if len(found) != 1:
            print(f"chain {index}: after {len(traced)} flops the chain reaches {len(found)} scan pins: {found[:4]}")
            break
        kind, name = found[0]
        if kind == "port":
            end = name
            break
        if name in traced or len(traced) > len(order) + 1:
            print(f"chain {index}: loops at {name}")
            break
        traced.append(name)
        net = pins[name].get("QN") or pins[name].get("Q")
        if net is None:
            print(f"chain {index}: {name} drives nothing")
            break
    if end != f"scan_out[{index}]":
        failures += 1
        continue
    if traced != order:
        first = next((position for position, (a, b) in enumerate(zip(traced, order)) if a != b), min(len(traced), len(order)))
        print(f"chain {index}: the netlist differs from the order file at flop {first} "
              f"({traced[first] if first < len(traced) else 'end'} against {order[first] if first < len(order) else 'end'})")
        failures += 1
        continue
    print(f"chain {index}: {len(traced)} flops from scan_in[{index}] to scan_out[{index}], as the order file lists")
if failures:
    sys.exit(f"chain_order: {failures} chains differ from {args.chains}")
