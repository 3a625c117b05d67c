#!/usr/bin/env python3
"""Shift hops before hold repair, grouped by how far below the common clock net the capture flop sits."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("hops", help="shift_hops.txt of the flow's hop report")
parser.add_argument("--margin", type=float, default=12.0, help="hold repair margin, ps")
args = parser.parse_args()

path = Path(args.hops)
if not path.is_file() or path.stat().st_size == 0:
    sys.exit(f"shift_hops: {path} is missing or empty")

groups = defaultdict(list)
half_cycle = 0
skipped = defaultdict(int)
flops = None
for number, line in enumerate(path.read_text().splitlines(), 1):
    if line.startswith("# scan flops "):
        flops = int(line.split()[-1])
        continue
    if line.startswith("#"):
        continue
    words = line.split()
    if words and words[0] == "skip" and len(words) == 3:
        skipped["buffer or inverter" if words[2].startswith(("BUF", "INV")) else words[2]] += 1
        continue
    try:
        below, slack, capture, launch, length = int(words[1]), *map(float, words[2:6])
    except (IndexError, ValueError):
        sys.exit(f"shift_hops: line {number} of {path} is not a hop: {line}")
    if not slack < 1e5:
        sys.exit(f"shift_hops: the hop into {words[0]} is not timed ({words[2]})")
    # a hop out of a falling-edge flop has half a cycle of hold slack
    if slack > 1000:
        half_cycle += 1
        continue
    groups[min(below, 6)].append((slack, capture - launch, length))
if flops is None:
    sys.exit(f"shift_hops: {path} does not give the count of scan flops, so it is cut short")
hops = sum(len(rows) for rows in groups.values())
if hops + half_cycle + sum(skipped.values()) != flops:
    sys.exit(f"shift_hops: {hops} hops, {half_cycle} half-cycle hops and {sum(skipped.values())} skipped do not make "
             f"{flops} scan flops")
if not groups:
    sys.exit(f"shift_hops: no hops in {path}")

print(f"{'Clock nets below the common one':32s} {'Hops':>6s} {'Mean slack':>11s} {'Under 0':>8s} "
      f"{'Under ' + str(args.margin):>9s} {'Mean skew':>10s} {'Mean length':>12s}")
total = [0, 0, 0.0, 0]
for below in sorted(groups):
    rows = groups[below]
    name = "0 (same leaf net)" if below == 0 else f"{below}" if below < 6 else "6 or more"
    under = sum(slack < args.margin for slack, _, _ in rows)
    negative = sum(slack < 0 for slack, _, _ in rows)
    length = sum(row[2] for row in rows)
    print(f"{name:32s} {len(rows):6d} {sum(r[0] for r in rows) / len(rows):9.1f}ps {negative:8d} {under:9d} "
          f"{sum(r[1] for r in rows) / len(rows):8.1f}ps {length / len(rows):10.1f}um")
    total[0] += len(rows)
    total[1] += under
    total[2] += length
    total[3] += negative
print(f"{'all':32s} {total[0]:6d} {'':11s} {total[3]:8d} {total[1]:9d} {'':10s} {total[2]:10.0f}um in all")
print(f"{half_cycle} hops out of falling-edge flops, with half a cycle of hold slack, left out")
print(f"scan inputs not fed straight from a flop: " +
      (", ".join(f"{count} by {kind}" for kind, count in sorted(skipped.items())) or "none"))
