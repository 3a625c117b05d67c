#!/usr/bin/env python3
"""Shift a pattern through each scan chain of the final netlist and compare what comes out."""
import argparse
import shlex
import subprocess
import sys
from pathlib import Path

from sim_cells import cell_models, instances

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain order file of the scan stitching")
parser.add_argument("--work", required=True)
parser.add_argument("--simulator", required=True, help="simulator command line")
parser.add_argument("--models", nargs="*", default=[])
args = parser.parse_args()

for path in [args.netlist, args.chains, *args.models]:
    if not Path(path).is_file():
        sys.exit(f"scan_shift: {path} is missing")

# Chains in order from scan_in to scan_out
chains = []
for line in Path(args.chains).read_text().splitlines():
    if line.startswith("chain "):
        _, index, clock, length = line.split()
        chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
    elif line.strip() and not line.startswith("#"):
        # the layout database escapes brackets in names, the netlist does not
        chains[-1]["flops"].append(line.strip().replace("\\", ""))
if len(chains) != 16:
    sys.exit(f"scan_shift: {len(chains)} chains in {args.chains}, not 16")

# Cycles from scan_in to scan_out
# The pattern changes just after a rising edge. A rising-edge flop takes it at the next rising edge, a
# falling-edge flop at the next falling edge, so a chain led by falling-edge flops delivers a bit one cycle
# sooner than its length.
cells = instances(args.netlist)
plusargs = []
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        sys.exit(f"scan_shift: chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    time = 0
    for flop in chain["flops"]:
        cell = cells.get(flop)
        if cell is None or not cell.startswith("SDF"):
            sys.exit(f"scan_shift: chain {chain['index']} names {flop}, which is no scan flop of the netlist ({cell})")
        # half cycles: rising edges at even counts, falling edges at odd ones
        edge = 0 if cell.startswith("SDFH") else 1
        time += 1
        if time % 2 != edge:
            time += 1
    if time % 2:
        sys.exit(f"scan_shift: chain {chain['index']} ends on a falling-edge flop")
    plusargs += [f"+length_{chain['index']}={chain['length']}", f"+delay_{chain['index']}={time // 2}"]

work = Path(args.work)
models = cell_models(work / "cells")
command = shlex.split(args.simulator) + models + args.models + [args.netlist, "tests/netlist/scan_shift_tb.sv",
                                                                "--top", "scan_shift_tb"] + plusargs
log = work / "scan_shift.log"
with open(log, "w") as output:
    result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
lines = log.read_text().splitlines()
for line in lines:
    if line.startswith("chain ") or "SCAN" in line:
        print(line)
if result.returncode != 0 or not any(line.strip() == "SCAN PASS" for line in lines):
    print("\n".join(lines[-20:]))
    sys.exit(f"scan_shift: failed, see {log}")
