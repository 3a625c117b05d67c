#!/usr/bin/env python3
"""SLVT share, utilization, clock skew and insertion delay of the final layout."""
import argparse
import os
import re
import statistics
import sys
from pathlib import Path

SLVT_SHARE_PCT = 32.0
UTILIZATION_PCT = 53.0
UTILIZATION_BAND = 2.0
# Skew between flops on one free branch, and across gated and free branches with the SRAMs, as the
# specification's cycle budget allows for them.
FREE_SKEW_PS = 30.0
TREE_SKEW_PS = 80.0
# The chip's tree meets the block's mean clock arrival at the clk port; beyond this the top's own tree would
# have to make up more than a third of the cycle.
INSERTION_PS = {"slow": 350.0, "typical": 350.0, "fast": 350.0}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
parser.add_argument("--final", required=True, help="DEF of the final layout")
parser.add_argument("--clocks", required=True, help="folder of the clock reports, clock_CORNER.txt")
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
args = parser.parse_args()

platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
misses = []


def result(ok, text):
    print(("ok   " if ok else "MISS ") + text)
    if not ok:
        misses.append(text)


def need(path):
    if not Path(path).is_file():
        sys.exit(f"check_targets: {path} is missing")
    return Path(path)


def master_sizes():
    sizes = {}
    for lef in sorted(platform.glob("lef/*.lef")):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    """Components and the core area, as the bounding box of the rows (0.27 um high), in um2."""
    text = need(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not section:
        sys.exit(f"check_targets: {path} has no rows or no components")
    x_min = min(int(x) for x, _, _, _ in rows)
    y_min = min(int(y) for _, y, _, _ in rows)
    x_max = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    y_max = max(int(y) for _, y, _, _ in rows) + 270 * units // 1000
    core = (x_max - x_min) * (y_max - y_min) / units / units
    return re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M), core


sizes = master_sizes()

# SLVT share
components, _ = read_def(args.final)
cells = [master for _, master in components if not PHYSICAL.match(master) and not master.startswith("fakeram")]
slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
share = 100.0 * slvt / len(cells)
result(share <= SLVT_SHARE_PCT, f"SLVT {slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE_PCT:.0f}%)")

# Utilization
# Cells and macros over the core at the floorplan, taps left out; the final figure counts taps as sign-off
# does, and is given for the record.
for label, path in [("floorplan", args.floorplan), ("final layout", args.final)]:
    components, core = read_def(path)
    missing = sorted({master for _, master in components if master not in sizes})
    if missing:
        sys.exit(f"check_targets: no size for {missing[:5]}")
    keep = (lambda master: not master.startswith(("TAPCELL", "FILLER", "DECAP"))) if label == "floorplan" \
        else (lambda master: not master.startswith(("FILLER", "DECAP")))
    used = sum(sizes[master] for _, master in components if keep(master))
    utilization = 100.0 * used / core
    if label == "floorplan":
        result(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND,
               f"utilization at the floorplan {utilization:.1f}% (within {UTILIZATION_BAND:.0f} points of {UTILIZATION_PCT:.0f}%)")
    else:
        print(f"     utilization of the final layout {utilization:.1f}%, taps included")

# Skew and insertion delay
for corner in args.corners:
    sinks = []
    for line in need(Path(args.clocks) / f"clock_{corner}.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        port, branch, kind, name, early, late = line.split()
        sinks.append((port, branch, kind, name, float(early), float(late)))
    for port in ["clk", "tck"]:
        flops = [sink for sink in sinks if sink[0] == port and sink[2] == "flop"]
        if not flops:
            sys.exit(f"check_targets: no {port} flops at corner {corner}")
        free = [sink[5] for sink in flops if sink[1] == "free"]
        tree = [sink[5] for sink in sinks if sink[0] == port]
        if free:
            skew = max(free) - min(free)
            result(skew <= FREE_SKEW_PS, f"{corner} {port}: skew {skew:.1f} ps over {len(free)} flops on free branches (at most {FREE_SKEW_PS:.0f})")
        skew = max(tree) - min(tree)
        result(skew <= TREE_SKEW_PS, f"{corner} {port}: skew {skew:.1f} ps over all {len(tree)} sinks, gated branches and SRAMs included (at most {TREE_SKEW_PS:.0f})")
        mean = statistics.mean(sink[5] for sink in flops)
        result(mean <= INSERTION_PS[corner], f"{corner} {port}: insertion delay {mean:.1f} ps mean, {max(sink[5] for sink in flops):.1f} ps most (mean at most {INSERTION_PS[corner]:.0f})")

if misses:
    sys.exit(f"check_targets: {len(misses)} targets missed")
print("check_targets: all targets met")
