#!/usr/bin/env python3
"""Compare the port slacks of two timing runs of the block, port by port, and write the table by port group."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=4, action="append", required=True, metavar=("LABEL", "CHECK", "REFERENCE", "CANDIDATE"),
                    help="CHECK is setup or hold; REFERENCE and CANDIDATE are slack tables of one corner")
parser.add_argument("--reference", required=True, help="side named in the reference tables")
parser.add_argument("--candidate", required=True, help="side named in the candidate tables")
parser.add_argument("--optimistic", type=float, required=True, help="ps the candidate may exceed the reference by")
parser.add_argument("--pessimistic", type=float, required=True, help="ps the candidate may fall short by")
parser.add_argument("--unjudged", nargs="*", default=[], help="ports listed in the table but not held to the limits")
parser.add_argument("--label-columns", nargs="+", default=["Run"],
                    help="headers of the words of each label, the last taking what is left")
parser.add_argument("--table", required=True)
args = parser.parse_args()

# Port groups, as the constraints arrange them
GROUPS = [
    ("West stream in", r"rd_t(data|valid|last|user)(\[\d+\])?", "in"),
    ("West stream out", r"rd_tready", "out"),
    ("East stream in", r"pg_tready", "in"),
    ("East stream out", r"pg_t(data|valid|last|user)(\[\d+\])?", "out"),
    ("Index in", r"idx_\w+(\[\d+\])?", "in"),
    ("Index out", r"idx_\w+(\[\d+\])?", "out"),
    ("Notifications in", r"(ovw|pgm)_\w+(\[\d+\])?", "in"),
    ("Divider phase in", r"lite_phase", "in"),
    ("AXI4-Lite in", r"axil_\w+(\[\d+\])?", "in"),
    ("AXI4-Lite out", r"axil_\w+(\[\d+\])?", "out"),
    ("Scan on clk in", r"scan_in\[([0-9]|1[0-4])\]", "in"),
    ("Scan on clk out", r"scan_out\[([0-9]|1[0-4])\]", "out"),
    ("Test port in", r"scan_in\[15\]|tms|tdi", "in"),
    ("Test port out", r"scan_out\[15\]|tdo", "out"),
    ("Resets", r"rst_n|trst_n", "in"),
    ("Test controls", r"scan_en|test_mode", "in"),
]


def group_of(port, direction):
    for name, pattern, side in GROUPS:
        if side == direction and re.fullmatch(pattern, port):
            return name
    sys.exit(f"compare: port {port} ({direction}) belongs to no group")


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"compare: {where}: slack '{text}' is no number")


def load(path, side):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"compare: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(rf"slacks {side} \w+", lines[0]):
        sys.exit(f"compare: {path} does not begin with the slacks of the {side} run")
    ports = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        words = line.split()
        if ended:
            sys.exit(f"compare: {where}: text after the end line")
        if len(words) == 5 and words[0] == "port" and words[2] in ("in", "out"):
            ports[words[1]] = (words[2], slack(words[3], where), slack(words[4], where))
        elif len(words) == 4 and words[0] == "latency":
            slack(words[2], where)
            slack(words[3], where)
        elif len(words) == 3 and words[0] == "end" and words[2] == "ports":
            if int(words[1]) != len(ports):
                sys.exit(f"compare: {where}: {words[1]} ports announced, {len(ports)} read")
            ended = True
        else:
            sys.exit(f"compare: {where}: line not understood: {line}")
    if not ended:
        sys.exit(f"compare: {path} has no end line, so it is cut short")
    if not ports:
        sys.exit(f"compare: {path} holds no port")
    return ports


def text(value):
    return "none" if value is None else f"{value:.1f}"


def write_table(out, header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out.write(rule + "\n")
    out.write(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write(" ".join((cell or "none").ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")


def label_cells(label):
    words = label.split(maxsplit=len(args.label_columns) - 1)
    if len(words) != len(args.label_columns):
        sys.exit(f"compare: label '{label}' does not fill the columns {', '.join(args.label_columns)}")
    return words


rows = []
totals = []
faults = []
summary = []
bound = f"+{args.optimistic:g} / -{args.pessimistic:g}"
for label, check, reference_path, candidate_path in args.pair:
    if check not in ("setup", "hold"):
        sys.exit(f"compare: check '{check}' is neither setup nor hold")
    cells = label_cells(label) + [check]
    misses = len(faults)
    run = f"{label} {check}"
    index = 1 if check == "setup" else 2
    reference = load(reference_path, args.reference)
    candidate = load(candidate_path, args.candidate)
    if set(reference) != set(candidate):
        only = sorted(set(reference) ^ set(candidate))
        sys.exit(f"compare: {run}: the runs differ in their ports, such as {', '.join(only[:5])}")

    groups = {}
    judged = 0
    worst = (0.0, None)
    worst_flat = None
    worst_model = None
    low = None
    high = None
    outside = []
    for port in sorted(reference):
        direction = reference[port][0]
        if candidate[port][0] != direction:
            sys.exit(f"compare: {run}: {port} is {direction} in one run and {candidate[port][0]} in the other")
        flat = reference[port][index]
        model = candidate[port][index]
        entry = groups.setdefault(group_of(port, direction), {"ports": 0, "flat": None, "model": None, "low": None, "high": None})
        entry["ports"] += 1
        if flat is not None:
            entry["flat"] = flat if entry["flat"] is None else min(entry["flat"], flat)
        if model is not None:
            entry["model"] = model if entry["model"] is None else min(entry["model"], model)
        if (flat is None) != (model is None):
            faults.append(f"{run}: {port} is timed in one run only ({text(flat)} against {text(model)})")
            continue
        if flat is None:
            continue
        difference = model - flat
        entry["low"] = difference if entry["low"] is None else min(entry["low"], difference)
        entry["high"] = difference if entry["high"] is None else max(entry["high"], difference)
        if port in args.unjudged:
            continue
        judged += 1
        worst_flat = flat if worst_flat is None else min(worst_flat, flat)
        worst_model = model if worst_model is None else min(worst_model, model)
        low = difference if low is None else min(low, difference)
        high = difference if high is None else max(high, difference)
        if abs(difference) > abs(worst[0]):
            worst = (difference, port)
        if difference > args.optimistic or difference < -args.pessimistic:
            outside.append(difference)
        if difference > args.optimistic:
            faults.append(f"{run}: {port} is {difference:.1f} ps more optimistic than the {args.reference} run")
        elif difference < -args.pessimistic:
            faults.append(f"{run}: {port} is {-difference:.1f} ps more pessimistic than the {args.reference} run")
    if not judged:
        faults.append(f"{run}: no port has a slack in both runs")

    for name, _, _ in GROUPS:
        if name not in groups:
            continue
        entry = groups[name]
        both = entry["flat"] is not None and entry["model"] is not None
        spread = "" if entry["low"] is None else f"{entry['low']:.1f} to {entry['high']:.1f}"
        rows.append(cells + [name, str(entry["ports"]), text(entry["flat"]), text(entry["model"]),
                     f"{entry['model'] - entry['flat']:.1f}" if both else "", spread])
    missed = len(faults) - misses
    both = worst_flat is not None and worst_model is not None
    totals.append(cells + [str(judged), text(worst_flat), text(worst_model),
                  f"{worst_model - worst_flat:.1f}" if both else "",
                  "" if low is None else f"{low:.1f} to {high:.1f}", bound,
                  "pass" if not missed else f"miss ({missed} port{'s' if missed > 1 else ''}" +
                  (f", worst {max(outside, key=abs):+.1f})" if outside else ")")])
    summary.append(f"{run}: {judged} ports judged, largest difference {worst[0]:.1f} ps"
                   + (f" ({worst[1]})" if worst[1] else "") + f", {missed} outside the bound")

# Tables
# One row for each pair over its judged ports, then one for each port group of each pair
with open(args.table, "w") as out:
    write_table(out, args.label_columns + ["Check", "Ports judged", f"Worst slack, {args.reference} (ps)",
                                           f"Worst slack, {args.candidate} (ps)", "Difference (ps)",
                                           "Range by port (ps)", "Bound (ps)", "Result"], totals)
    out.write("\n")
    write_table(out, args.label_columns + ["Check", "Port group", "Ports", f"Slack, {args.reference} (ps)",
                                           f"Slack, {args.candidate} (ps)", "Difference (ps)",
                                           "Range by port (ps)"], rows)

for line in summary:
    print(f"compare: {line}")
for fault in faults[:20]:
    print(f"compare: FAIL {fault}")
if len(faults) > 20:
    print(f"compare: FAIL and {len(faults) - 20} more")
if faults:
    print(f"compare: {len(faults)} ports outside {args.optimistic:g} ps optimistic and {args.pessimistic:g} ps pessimistic")
    sys.exit(1)
print(f"compare: every port within {args.optimistic:g} ps optimistic and {args.pessimistic:g} ps pessimistic; table in {args.table}")
