#!/usr/bin/env python3
"""Planning figures of the spare pool on a routed layout.

Applies the spare stage's grid rule to the rows and tap cells of a DEF, then measures how far every logic cell
is from its nearest and second nearest group, and from the centre of some units.
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

NON_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", type=Path)
parser.add_argument("--pitch", type=float, nargs=2, default=[32.0, 28.0], help="grid pitch across and up, um")
parser.add_argument("--reach", type=float, default=14.0, help="largest move from a grid point in each direction, um")
parser.add_argument("--width", type=float, default=4.968, help="width of a group's two rows, um")
parser.add_argument("--units", nargs="*", default=["u_regs", "u_update", "u_parser"])
args = parser.parse_args()

if not args.def_file.is_file():
    sys.exit(f"spare_plan: {args.def_file} is missing")
text = args.def_file.read_text()
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
if not units_match or not section or not rows:
    sys.exit(f"spare_plan: {args.def_file} has no units, components or rows")
dbu = int(units_match.group(1))
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M)

# Free stretches of each row, less the tap cells
row_height = 270 * dbu // 1000
free = defaultdict(list)
for x, y, count, step in rows:
    free[int(y)].append((int(x), int(x) + int(count) * int(step)))
taps = defaultdict(list)
for name, master, x, y in components:
    if master.startswith("TAPCELL"):
        taps[int(y)].append(int(x))
tap_width = 108 * dbu // 1000


def stretches(y):
    result = []
    for start, end in free.get(y, []):
        cuts = sorted(x for x in taps.get(y, []) if start <= x < end)
        for cut in cuts:
            if cut > start:
                result.append((start, cut))
            start = cut + tap_width
        if end > start:
            result.append((start, end))
    return result


def common(y):
    pairs = []
    for a0, a1 in stretches(y):
        for b0, b1 in stretches(y + row_height):
            if min(a1, b1) > max(a0, b0):
                pairs.append((max(a0, b0), min(a1, b1)))
    return pairs


# Grid points, each moved to the nearest free pair of rows within reach
width = round(args.width * dbu)
pitch_x, pitch_y = (round(p * dbu) for p in args.pitch)
reach = round(args.reach * dbu)
core_x0 = min(int(x) for x, _, _, _ in rows)
core_y0 = min(int(y) for _, y, _, _ in rows)
core_x1 = max(int(x) + int(c) * int(s) for x, _, c, s in rows)
core_y1 = max(int(y) for _, y, _, _ in rows) + row_height
columns = (core_x1 - core_x0) // pitch_x
grid_rows = (core_y1 - core_y0) // pitch_y
first_x = core_x0 + ((core_x1 - core_x0) - (columns - 1) * pitch_x) // 2
first_y = core_y0 + ((core_y1 - core_y0) - (grid_rows - 1) * pitch_y) // 2
site = 54 * dbu // 1000
groups = []
taken = defaultdict(list)
for row in range(grid_rows):
    for column in range(columns):
        x = first_x + column * pitch_x
        y = first_y + row * pitch_y
        best = None
        for row_y in free:
            centre_y = row_y + row_height
            if abs(centre_y - y) > reach:
                continue
            for a, b in common(row_y):
                spans = [(a, b)]
                for t0, t1 in taken[row_y] + taken[row_y + row_height]:
                    spans = [piece for s0, s1 in spans for piece in ((s0, min(s1, t0)), (max(s0, t1), s1)) if piece[1] > piece[0]]
                for s0, s1 in spans:
                    if s1 - s0 < width:
                        continue
                    spot = min(max(x - width / 2, s0), s1 - width)
                    spot = math.ceil(spot / site) * site
                    if spot + width > s1:
                        spot -= site
                    if spot < s0 or abs(spot + width / 2 - x) > reach:
                        continue
                    distance = math.hypot(spot + width / 2 - x, centre_y - y)
                    if best is None or distance < best[0]:
                        best = (distance, spot, row_y)
        if best:
            _, spot, row_y = best
            taken[row_y].append((spot, spot + width))
            taken[row_y + row_height].append((spot, spot + width))
            groups.append(((spot + width / 2) / dbu, (row_y + row_height) / dbu))
if not groups:
    sys.exit("spare_plan: no group found room")

# Spread over the logic cells
logic = [(name, int(x) / dbu, int(y) / dbu) for name, master, x, y in components if not NON_LOGIC.match(master)]
centres = np.array(groups)
points = np.array([(x, y) for _, x, y in logic])
distance = np.sort(np.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1]), axis=1)
print(f"groups {len(groups)} of {columns * grid_rows} grid points, {len(logic)} logic cells")
print(f"one group: within {distance[:, 0].max():.1f} um of every logic cell, 99% within {np.percentile(distance[:, 0], 99):.1f} um")
print(f"two groups: within {distance[:, 1].max():.1f} um of every logic cell, half within {np.median(distance[:, 1]):.1f} um")
for unit in args.units:
    chosen = [index for index, (name, _, _) in enumerate(logic) if name.lstrip("\\").startswith(unit + ".")]
    if not chosen:
        sys.exit(f"spare_plan: no cell of {unit}")
    centre = points[chosen].mean(axis=0)
    nearest = np.sort(np.hypot(centres[:, 0] - centre[0], centres[:, 1] - centre[1]))
    print(f"{unit}: centre ({centre[0]:.0f}, {centre[1]:.0f}) um, nearest groups at {nearest[0]:.1f} and {nearest[1]:.1f} um")
