#!/usr/bin/env python3
"""Bump map and supply feed points of mysid_gc, from the die and the M9 straps of a DEF with the power grid.

Bumps stand on a 50 um grid centred on the die, with as many rows and columns as keep each 20 um pad inside
it, VDD and VSS alternating as on a checkerboard. A bump feeds its rail through every M9 strap of that rail
under its pad, at points 4 um apart along the strap.
"""
import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 20.0
VOLTS = {"VDD": 0.7, "VSS": 0.0}


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    straps = {"VDD": [], "VSS": []}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("bumps: the DEF has no special nets")
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            width, x1, y1, x2, y2 = match.groups()
            if x2 not in ("*", x1):
                continue
            straps[net].append((int(x1) / units, int(width) / units, int(y1) / units, int(y2) / units))
    for net, found in straps.items():
        if not found:
            sys.exit(f"bumps: no upright M9 straps of {net} in {path}")
    return die, straps


def bump_array(die):
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD) // PITCH) + 1
    rows = int((height - PAD) // PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * PITCH) / 2
    y0 = die[1] + (height - (rows - 1) * PITCH) / 2
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield f"B{row}_{column}", x0 + column * PITCH, y0 + row * PITCH, net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    die, straps = read_def(args.def_file)
    out = Path(args.out_dir)
    bumps = list(bump_array(die))
    points = {"VDD": [], "VSS": []}
    lines = ["name,x_um,y_um,net,feed_points"]
    for name, x, y, net in bumps:
        fed = 0
        for centre, width, low, high in straps[net]:
            if abs(centre - x) + width / 2 > PAD / 2:
                continue
            for step in (-8, -4, 0, 4, 8):
                if low <= y + step <= high:
                    points[net].append((round(centre, 3), round(y + step, 3)))
                    fed += 1
        if not fed:
            sys.exit(f"bumps: bump {name} ({net}) has no strap of its rail under its pad")
        lines.append(f"{name},{x:.3f},{y:.3f},{net},{fed}")
    (out / "bumps.csv").write_text("\n".join(lines) + "\n")
    toml = ["[power]"]
    for net, found in points.items():
        items = ", ".join(f'["M9", {x}, {y}]' for x, y in found)
        toml.append(f"sources.{net} = [{items}]")
        (out / f"{net}.vsrc").write_text("".join(f"{x}, {y}, 1.6, {VOLTS[net]}\n" for x, y in found))
    (out / "power_sources.toml").write_text("\n".join(toml) + "\n")
    per_net = {net: sum(1 for b in bumps if b[3] == net) for net in points}
    print(f"bumps: {len(bumps)} ({per_net['VDD']} VDD, {per_net['VSS']} VSS), feed points "
          f"{len(points['VDD'])} VDD, {len(points['VSS'])} VSS")


if __name__ == "__main__":
    main()
