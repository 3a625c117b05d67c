#!/usr/bin/env python3
"""Power of a sign-off run by kind of cell, by unit and by threshold flavour."""
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# Output pins as declared in the ASAP7 TT Liberty files and the fakeram models. Every other pin is an input. A net
# with two drivers, or one that a cell reads and nothing drives, fails the run, so a pin missing here cannot pass.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "D1", "D3", "rd_out"}

KINDS = ("SRAM macros", "flip-flops", "clock gates", "clock tree buffers", "hold buffers", "repair buffers",
         "port buffers", "spare cells", "tie cells", "logic", "fill, tap and decap")
FILL = "fill, tap and decap"
MAPPED_KINDS = ("logic", "hold buffers", "repair buffers", "port buffers")
ENDPOINT_KINDS = ("SRAM macros", "flip-flops", "clock gates")
FLAVOURS = (("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"), ("_ASAP7_75t_SL", "SLVT"))

# Fill and macros by cell, then instance names, then the other cells
FILL_CELL = re.compile(r"FILL|TAP|DECAP")
NAME_KINDS = ((re.compile(r"spare_"), "spare cells"),
              (re.compile(r"revision_partner_"), "tie cells"),
              (re.compile(r"clkbuf|sram_clock_buffer|skew_trim"), "clock tree buffers"),
              (re.compile(r"hold"), "hold buffers"),
              (re.compile(r"rebuffer|split|load_slew"), "repair buffers"),
              (re.compile(r"input|output"), "port buffers"))
CELL_KINDS = ((re.compile(r"TIEHI|TIELO"), "tie cells"),
              (re.compile(r"SDF|DFF"), "flip-flops"),
              (re.compile(r"ICG"), "clock gates"))


def fail(message):
    sys.exit(f"power_parts: {message}")


def kind_of(instance, cell):
    if FILL_CELL.match(cell):
        return FILL
    if cell.startswith("fakeram"):
        return "SRAM macros"
    for pattern, kind in NAME_KINDS:
        if pattern.match(instance):
            return kind
    for pattern, kind in CELL_KINDS:
        if pattern.match(cell):
            return kind
    return "logic"


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if head.startswith("u_") and "." in instance else None


# Power table
def read_power(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            if not instance or not cell:
                fail(f"{path} line {number} has no instance or cell")
            try:
                values = tuple(float(fields[position]) for position in index[2:])
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-4 * abs(values[3]) + 1e-15:
                fail(f"{path} line {number} has parts that do not add up to its total")
            if instance in rows:
                fail(f"{path} lists {instance} twice")
            rows[instance] = (cell, values)
    if not rows:
        fail(f"{path} has no instances")
    return rows


# Flat netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:])|(\S)")


class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            fail(f"{path} is missing")
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.widths = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        self.tokens = [(match.lastindex, match.group(match.lastindex)) for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()
        self.connect()

    def error(self, what):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        fail(f"{self.path}: {what} at '{context}'")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}'")
        self.position += 1
        return value

    def name(self):
        group, value = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
        if group not in (1, 2):
            self.error("expected a name")
        self.position += 1
        return value

    def parse(self):
        if self.take() != "module":
            self.error("expected 'module'")
        self.name()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.error("assign statements are not handled")
            else:
                self.instance()

    def declaration(self):
        direction = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            net = self.name()
            if width:
                self.widths[net] = width
            bits = self.expand(net)
            if direction == "input":
                self.inputs.update(bits)
            elif direction == "inout":
                self.error("inout ports are not handled")
            if self.take() == ";":
                return

    def expand(self, net):
        if net not in self.widths:
            return [net]
        msb, lsb = self.widths[net]
        step = 1 if msb >= lsb else -1
        return [f"{net}[{bit}]" for bit in range(msb, lsb - step, -step)]

    def instance(self):
        cell = self.name()
        name = self.name()
        if name in self.cells:
            self.error(f"instance {name} is declared twice")
        pins = []
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins.append((pin, self.expression()))
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def expression(self):
        nets = []
        depth = 0
        while True:
            group, value = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
            if value == ")" and depth == 0:
                return nets
            if value is None or value == ";":
                self.error("unterminated connection")
            self.position += 1
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1
            elif group in (1, 2):
                if self.peek() == "[":
                    self.take()
                    bit = self.take()
                    if not bit.isdigit() or self.peek() != "]":
                        self.error("only single-bit selects are handled")
                    self.take()
                    nets.append(f"{value}[{bit}]")
                else:
                    nets.extend(self.expand(value))
            elif group == 3 or value == ",":
                continue
            else:
                self.error(f"unexpected '{value}' in a connection")

    def connect(self):
        self.driver = {net: None for net in self.inputs}
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, nets in pins:
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = name
                    else:
                        self.loads.setdefault(net, []).append(name)
        undriven = [net for net in self.loads if net not in self.driver]
        if undriven:
            fail(f"{self.path}: {len(undriven)} nets read by cells have no driver, e.g. {undriven[0]}")

    def fanout(self, name):
        return [load for pin, nets in self.pins[name] if pin in OUTPUT_PINS
                for net in nets for load in self.loads.get(net, ())]

    def fanin(self, name):
        return [self.driver[net] for pin, nets in self.pins[name] if pin not in OUTPUT_PINS
                for net in nets if self.driver[net] is not None]


def check_instances(rows, netlist, tsv_path):
    for instance, (cell, _) in rows.items():
        if kind_of(instance, cell) == FILL:
            continue
        if instance not in netlist.cells:
            fail(f"{tsv_path} lists {instance}, which {netlist.path} lacks")
        if netlist.cells[instance] != cell:
            fail(f"{instance} is a {cell} in {tsv_path} but a {netlist.cells[instance]} in {netlist.path}")
    unlisted = [name for name in netlist.cells if name not in rows]
    if unlisted:
        fail(f"{tsv_path} lacks {len(unlisted)} instances of {netlist.path}, e.g. {unlisted[0]}")


# Units of the unnamed cells
def reach(netlist, kinds, start, step):
    # Union of the endpoints found past each cell, kept per cell so that shared cones are walked once. A cell met
    # again while its own walk is open (a loop) adds nothing.
    found = {}
    empty = frozenset()
    for root in start:
        if root in found:
            continue
        stack = [(root, iter(step(root)), [])]
        found[root] = None
        while stack:
            name, neighbours, parts = stack[-1]
            for other in neighbours:
                if kinds[other] in ENDPOINT_KINDS:
                    if unit_of(other):
                        parts.append(frozenset((other,)))
                elif other not in found:
                    found[other] = None
                    stack.append((other, iter(step(other)), []))
                    break
                elif found[other]:
                    parts.append(found[other])
            else:
                stack.pop()
                if not parts:
                    found[name] = empty
                elif len(parts) == 1:
                    found[name] = parts[0]
                else:
                    found[name] = frozenset().union(*parts)
                if stack and found[name]:
                    stack[-1][2].append(found[name])
    return found


def majority(endpoints):
    votes = Counter(unit_of(name) for name in endpoints)
    return min(votes, key=lambda unit: (-votes[unit], unit))


def assign_units(netlist):
    kinds = {name: kind_of(name, netlist.cells[name]) for name in netlist.cells}
    units = {}
    ways = Counter()
    unnamed = []
    for name, kind in kinds.items():
        if kind not in MAPPED_KINDS:
            continue
        if unit_of(name):
            units[name] = unit_of(name)
            ways["by name"] += 1
        else:
            unnamed.append(name)

    forward = reach(netlist, kinds, unnamed, netlist.fanout)
    backward_start = [name for name in unnamed if not forward[name]]
    backward = reach(netlist, kinds, backward_start, netlist.fanin)
    for name in unnamed:
        if forward[name]:
            units[name] = majority(forward[name])
            ways["forward"] += 1
        elif backward[name]:
            units[name] = majority(backward[name])
            ways["backward"] += 1
        else:
            units[name] = "top"
            ways["top"] += 1
    return units, ways


# Tables
def mw(watts):
    return f"{watts * 1e3:.2f}"


def print_table(title, header, lines, groups=()):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    print(title)
    print()
    if groups:
        spans = []
        column = 1
        for label, span in groups:
            width = sum(widths[column:column + span]) + 2 * (span - 1)
            spans.append(label.rjust(width))
            column += span
        print("  ".join([" " * widths[0]] + spans).rstrip())
    for line in [header] + lines:
        cells = [str(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        print("  ".join([str(line[0]).ljust(widths[0])] + cells).rstrip())
    print()


def kind_sums(rows):
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    for instance, (cell, values) in rows.items():
        entry = sums[kind_of(instance, cell)]
        entry[0] += 1
        for position, value in enumerate(values):
            entry[position + 1] += value
    if any(sums[FILL][1:]):
        fail(f"fill, tap and decap cells draw {mw(sums[FILL][4])} mW, which must be zero")
    whole = [sum(sums[kind][position] for kind in KINDS) for position in range(5)]
    standard = [whole[position] - sums["SRAM macros"][position] for position in range(5)]
    return sums, whole, standard


def kind_line(label, entry):
    return [label, entry[0]] + [mw(value) for value in entry[1:]]


def kind_table(rows, title):
    sums, whole, standard = kind_sums(rows)
    header = ["kind", "count", "internal mW", "switching mW", "leakage mW", "total mW"]
    lines = [kind_line(kind, sums[kind]) for kind in KINDS]
    lines += [kind_line("total", whole), kind_line("standard cells", standard)]
    print_table(title, header, lines)


def compare_table(before_rows, after_rows, before_path, after_path):
    before = kind_sums(before_rows)
    after = kind_sums(after_rows)
    header = ["kind", "before", "after", "change", "before", "after", "change", "internal", "switching", "leakage"]
    groups = (("count", 3), ("total mW", 3), ("change mW", 3))
    lines = []
    for label, old, new in [(kind, before[0][kind], after[0][kind]) for kind in KINDS] + \
            [("total", before[1], after[1]), ("standard cells", before[2], after[2])]:
        line = [label, old[0], new[0], f"{new[0] - old[0]:+d}", mw(old[4]), mw(new[4])]
        line += [f"{(new[position] - old[position]) * 1e3:+.2f}" for position in (4, 1, 2, 3)]
        lines.append(line)
    print_table(f"Power by kind, before ({before_path}) and after ({after_path})", header, lines, groups)


def unit_table(rows, netlist):
    units, ways = assign_units(netlist)
    sums = {}
    for name, unit in units.items():
        entry = sums.setdefault(unit, {kind: [0, 0.0] for kind in MAPPED_KINDS})
        cell, values = rows[name]
        part = entry[kind_of(name, cell)]
        part[0] += 1
        part[1] += values[3]
    header = ["unit"]
    for kind in MAPPED_KINDS:
        header += [kind.split()[0], "mW"]
    header.append("total mW")
    lines = []
    order = sorted(unit for unit in sums if unit != "top") + (["top"] if "top" in sums else [])
    totals = {kind: [0, 0.0] for kind in MAPPED_KINDS}
    for unit in order:
        line = [unit]
        for kind in MAPPED_KINDS:
            count, watts = sums[unit][kind]
            line += [count, mw(watts)]
            totals[kind][0] += count
            totals[kind][1] += watts
        line.append(mw(sum(sums[unit][kind][1] for kind in MAPPED_KINDS)))
        lines.append(line)
    line = ["total"]
    for kind in MAPPED_KINDS:
        line += [totals[kind][0], mw(totals[kind][1])]
    line.append(mw(sum(part[1] for part in totals.values())))
    lines.append(line)
    print_table("Logic, hold, repair and port cells by unit (total power)", header, lines)
    print(f"Units: {ways['by name']} from the name, {ways['forward']} from the fanout, "
          f"{ways['backward']} from the fanin, {ways['top']} top")
    print()


def flavour_table(rows):
    sums = {label: [0, 0.0] for _, label in FLAVOURS}
    for instance, (cell, values) in rows.items():
        if kind_of(instance, cell) in ("SRAM macros", FILL):
            continue
        label = next((label for suffix, label in FLAVOURS if cell.endswith(suffix)), None)
        if label is None:
            fail(f"{instance} is a {cell}, which has no threshold flavour")
        sums[label][0] += 1
        sums[label][1] += values[2]
    count = sum(entry[0] for entry in sums.values())
    leakage = sum(entry[1] for entry in sums.values())
    lines = [[label, entry[0], f"{100.0 * entry[0] / count:.1f}", mw(entry[1]), f"{100.0 * entry[1] / leakage:.1f}"]
             for label, entry in sums.items()]
    lines.append(["total", count, "100.0", mw(leakage), "100.0"])
    print_table("Standard-cell leakage by threshold flavour (fill, tap and decap left out)",
                ["flavour", "count", "count %", "leakage mW", "leakage %"], lines)
    print(f"SLVT share: {sums['SLVT'][0]} of {count} standard cells, {100.0 * sums['SLVT'][0] / count:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist that the run read")
    parser.add_argument("--compare", help="instances.tsv of the run to compare with")
    parser.add_argument("--compare-netlist", help="final netlist of the run to compare with")
    args = parser.parse_args()
    if bool(args.compare) != bool(args.compare_netlist):
        fail("--compare and --compare-netlist go together")

    rows = read_power(args.tsv)
    netlist = Netlist(args.netlist)
    check_instances(rows, netlist, args.tsv)
    if args.compare:
        before_rows = read_power(args.compare)
        check_instances(before_rows, Netlist(args.compare_netlist), args.compare)

    print(f"Power of {args.tsv} on {args.netlist}")
    print()
    kind_table(rows, "Power by kind")
    if args.compare:
        compare_table(before_rows, rows, args.compare, args.tsv)
    unit_table(rows, netlist)
    flavour_table(rows)


if __name__ == "__main__":
    main()
