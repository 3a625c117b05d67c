#!/usr/bin/env python3
"""Four-state run of the final netlist from an unknown start: every control output is known after reset."""
import argparse
import shlex
import subprocess
import sys
from pathlib import Path

from sim_cells import cell_models

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulator", required=True, help="simulator command line")
parser.add_argument("--models", nargs="*", default=[])
args = parser.parse_args()

for path in [args.netlist, *args.models]:
    if not Path(path).is_file():
        sys.exit(f"reset_x: {path} is missing")

work = Path(args.work)
models = cell_models(work / "cells")
command = shlex.split(args.simulator) + models + args.models + [args.netlist, "tests/netlist/reset_x_tb.sv",
                                                                "--top", "reset_x_tb"]
log = work / "reset_x.log"
with open(log, "w") as output:
    result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
lines = log.read_text().splitlines()
for line in lines:
    if line.startswith("unknown") or "RESET" in line:
        print(line)
if result.returncode != 0 or not any(line.strip() == "RESET PASS" for line in lines):
    print("\n".join(lines[-20:]))
    sys.exit(f"reset_x: failed, see {log}")
