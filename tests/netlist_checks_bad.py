#!/usr/bin/env python3
"""The final-layout checks must fail on a broken chain, a wrong chain order, an unknown control output and a late
flop."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--floorplan", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--models", nargs="*", default=[])
args = parser.parse_args()

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
netlist = Path(args.netlist).read_text()
failures = []


def must_fail(name, command, symptom):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode == 0:
        failures.append(f"{name}: the check passed a bad input")
    elif symptom not in output:
        failures.append(f"{name}: the check failed, but without '{symptom}'")
        print(output[-2000:])
    else:
        print(f"{name}: the check failed on the bad input, as it must")


def instance_text(name):
    start = netlist.index(f"\\{name} ") if f"\\{name} " in netlist else netlist.index(f" {name} (")
    return start, netlist.index(");", start)


# Scan: the flop in the middle of chain 3 takes a constant on its scan input
flops = []
chain = None
for line in Path(args.chains).read_text().splitlines():
    if line.startswith("chain "):
        chain = int(line.split()[1])
    elif chain == 3 and line.startswith("  "):
        flops.append(line.strip().replace("\\", ""))
start, end = instance_text(flops[len(flops) // 2])
broken = netlist[:start] + re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end]) + netlist[end:]
(work / "broken_chain.v").write_text(broken)
must_fail("broken scan chain",
          ["python3", "scripts/scan_shift.py", "--netlist", str(work / "broken_chain.v"), "--chains", args.chains,
           "--work", str(work / "scan"), "--simulator", args.simulator, "--models", *args.models],
          "chain 3 cycle")

# Chain order: two neighbours of chain 5 swapped in the order file
lines = Path(args.chains).read_text().splitlines()
chain = None
for index, line in enumerate(lines):
    if line.startswith("chain "):
        chain = int(line.split()[1])
    elif chain == 5 and line.startswith("  ") and lines[index + 1].startswith("  "):
        lines[index], lines[index + 1] = lines[index + 1], lines[index]
        break
(work / "swapped_chains.txt").write_text("\n".join(lines) + "\n")
must_fail("swapped chain order",
          ["python3", "scripts/chain_order.py", "--netlist", args.netlist, "--chains", str(work / "swapped_chains.txt")],
          "chain 5: the netlist differs from the order file at flop 0")

# Reset: the port buffer of rd_tready reads a net that nothing drives
port = netlist.index(".Y(rd_tready));")
pin = netlist.rindex(".A(", 0, port)
floating = netlist[:pin] + ".A(undriven_rd_tready)" + netlist[netlist.index(")", pin) + 1:]
(work / "floating_ready.v").write_text(floating)
must_fail("unknown rd_tready",
          ["python3", "scripts/reset_x.py", "--netlist", str(work / "floating_ready.v"), "--work", str(work / "reset"),
           "--simulator", args.simulator, "--models", *args.models],
          "unknown after reset: rd_tready")

# Targets: one free flop 40 ps later than the latest at the slow corner
clocks = work / "clocks"
clocks.mkdir(exist_ok=True)
lines = (Path(args.clocks) / "clock_slow.txt").read_text().splitlines()
latest = max(float(line.split()[5]) for line in lines if not line.startswith("#"))
for index, line in enumerate(lines):
    words = line.split()
    if not line.startswith("#") and words[0] == "clk" and words[1] == "free" and words[2] == "flop":
        words[5] = f"{latest + 40:.1f}"
        lines[index] = " ".join(words)
        break
(clocks / "clock_slow.txt").write_text("\n".join(lines) + "\n")
must_fail("late flop",
          ["python3", "scripts/check_targets.py", "--floorplan", args.floorplan, "--final", args.final,
           "--clocks", str(clocks), "--corners", "slow"],
          "MISS slow clk: skew")

if failures:
    sys.exit("\n".join(failures))
