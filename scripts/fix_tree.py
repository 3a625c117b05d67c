#!/usr/bin/env python3
"""Hold the TAP's gates in front of SELECT, START and tdo to a tree of plain gates from their sources to each sink."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Sources by the registers that drive them. The synchronizer output is found from its second stage.
SOURCES = {
    "control[0]": "u_tap.control[0]$_DFFE_PP_",
    "control[1]": "u_tap.control[1]$_DFFE_PP_",
    "tap_reset_stage": "u_tap.tap_reset_stage$_DFF_P_",
    "tap_rst_n": "u_tap.tap_rst_n$_DFF_P_",
    "tdo": "u_tap.tdo$_DFF_N_",
}
SYNC_STAGE = "u_tap.u_trst_sync.second_stage$_DFF_PN0_"
SYNC_LOAD = ("u_tap.tap_reset_stage$_DFF_P_", "D")
SYNC = "tap_sync_n"

# Sinks: an instance pin, or a port given as (None, name)
SINKS = (
    ("select", ("u_mbist.u_select_sync.first_stage$_DFF_P_", "D"),
     ("control[0]", SYNC, "tap_reset_stage", "tap_rst_n")),
    ("start", ("u_mbist.u_start_sync.first_stage$_DFF_P_", "D"),
     ("control[1]", SYNC, "tap_reset_stage", "tap_rst_n")),
    ("tdo port", (None, "tdo"),
     ("tdo", SYNC, "tap_reset_stage", "tap_rst_n")),
)

GATE = re.compile(r"(AND|OR|NAND|NOR)[2-5]x|(CK)?INV(DC)?x")
BUFFER = re.compile(r"(BUF|HB[1-4])x")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|([0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([0-9]+)|(\S))")


class InputError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path, encoding="ascii", errors="replace") as file:
            for number, line in enumerate(file, start=1):
                text = line.split("//", 1)[0]
                position = 0
                while True:
                    match = TOKEN.match(text, position)
                    if match is None or match.end() == position:
                        break
                    position = match.end()
                    escaped, word, constant, digits, mark = match.groups()
                    if escaped is not None:
                        self.items.append(("name", escaped[1:], number))
                    elif word is not None:
                        self.items.append(("name", word, number))
                    elif constant is not None:
                        self.items.append(("constant", constant, number))
                    elif digits is not None:
                        self.items.append(("number", digits, number))
                    else:
                        self.items.append(("mark", mark, number))
                if text[position:].strip():
                    raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", 0)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            self.fail(item)
        self.index += 1
        return item

    def fail(self, item):
        if item[0] == "end":
            raise InputError(f"{self.path}: ends in the middle of a statement")
        with open(self.path, encoding="ascii", errors="replace") as file:
            for number, line in enumerate(file, start=1):
                if number == item[2]:
                    raise InputError(f"{self.path}:{number}: line not understood at '{item[1]}': {line.strip()}")
        raise InputError(f"{self.path}:{item[2]}: line not understood at '{item[1]}'")


def read_lefs(paths):
    """Master to pin directions and clock pins, by pin name without its bit index."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path, encoding="ascii", errors="replace") as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"pins": {}, "clocks": set()}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1].split("[")[0]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] == "CLOCK":
                    masters[macro]["clocks"].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def read_names(tokens, widths):
    """Declared names with an optional range, each bus as its bits."""
    names = []
    bits = None
    if tokens.peek()[1] == "[":
        tokens.take()
        high = int(tokens.take("number")[1])
        tokens.take("mark", ":")
        low = int(tokens.take("number")[1])
        tokens.take("mark", "]")
        bits = range(min(high, low), max(high, low) + 1)
    while True:
        name = tokens.take("name")[1]
        names.extend([f"{name}[{bit}]" for bit in bits] if bits else [name])
        if bits:
            widths[name] = [f"{name}[{bit}]" for bit in bits]
        if tokens.peek()[1] != ",":
            break
        tokens.take()
    tokens.take("mark", ";")
    return names


def read_expression(tokens, widths):
    """Nets of a connection, a bit-select, a constant or a concatenation."""
    item = tokens.peek()
    if item[1] == "{" and item[0] == "mark":
        tokens.take()
        nets = read_expression(tokens, widths)
        while tokens.peek()[1] == ",":
            tokens.take()
            nets.extend(read_expression(tokens, widths))
        tokens.take("mark", "}")
        return nets
    if item[0] == "constant":
        tokens.take()
        return [item[1]]
    name = tokens.take("name")[1]
    if tokens.peek()[1] == "[" and tokens.peek()[0] == "mark":
        tokens.take()
        bit = tokens.take("number")[1]
        tokens.take("mark", "]")
        return [f"{name}[{bit}]"]
    return list(widths.get(name, [name]))


def read_netlist(path, masters):
    netlist = Netlist()
    tokens = Tokens(path)
    widths = {}
    modules = 0
    while tokens.peek()[0] != "end":
        kind, word, line = tokens.take()
        if kind != "name":
            tokens.fail((kind, word, line))
        if word == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}:{line}: a second module, but the netlist must be flat")
            tokens.take("name")
            if tokens.peek()[1] == "(":
                tokens.take()
                while tokens.peek()[1] != ")":
                    tokens.take("name")
                    if tokens.peek()[1] != ")":
                        tokens.take("mark", ",")
                tokens.take("mark", ")")
            tokens.take("mark", ";")
        elif word in ("input", "output", "inout"):
            for name in read_names(tokens, widths):
                netlist.ports[name] = word
        elif word == "wire":
            read_names(tokens, widths)
        elif word == "assign":
            left = read_expression(tokens, widths)
            tokens.take("mark", "=")
            right = read_expression(tokens, widths)
            tokens.take("mark", ";")
            if len(left) != len(right):
                raise InputError(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
            for target, value in zip(left, right):
                netlist.aliases[target] = value
        elif word == "endmodule":
            continue
        else:
            instance = tokens.take("name")[1]
            if word not in masters:
                raise InputError(f"{path}:{line}: master {word} of {instance} is in no LEF file")
            pins = {}
            tokens.take("mark", "(")
            while tokens.peek()[1] != ")":
                tokens.take("mark", ".")
                pin = tokens.take("name")[1]
                tokens.take("mark", "(")
                nets = [] if tokens.peek()[1] == ")" else read_expression(tokens, widths)
                tokens.take("mark", ")")
                if pin not in masters[word]["pins"]:
                    raise InputError(f"{path}:{line}: {instance} connects pin {pin}, which {word} does not have")
                pins[pin] = nets
                if tokens.peek()[1] != ")":
                    tokens.take("mark", ",")
            tokens.take("mark", ")")
            tokens.take("mark", ";")
            if instance in netlist.cells:
                raise InputError(f"{path}:{line}: instance {instance} given twice")
            netlist.cells[instance] = (word, pins, line)
    if modules != 1:
        raise InputError(f"{path}: no module")

    # Drivers and loads of every net, after the assigns
    for name, direction in netlist.ports.items():
        net = netlist.net(name)
        target = netlist.drivers if direction == "input" else netlist.loads
        target.setdefault(net, []).append((None, name))
    for instance, (master, pins, _) in netlist.cells.items():
        for pin, nets in pins.items():
            direction = masters[master]["pins"][pin]
            for net in nets:
                target = netlist.drivers if direction == "OUTPUT" else netlist.loads
                target.setdefault(netlist.net(net), []).append((instance, pin))
    return netlist


def output_nets(netlist, masters, instance):
    master, pins, _ = netlist.cells[instance]
    nets = []
    for pin, connected in pins.items():
        if masters[master]["pins"][pin] == "OUTPUT":
            nets.extend(netlist.net(net) for net in connected)
    return nets


def clocked(masters, master):
    pins = masters[master]
    return bool(pins["clocks"]) or any(pin.lower() == "clk" for pin in pins["pins"])


def find_sync(netlist, masters):
    """The synchronizer output: the first net after the second stage that has more than one load cell."""
    if SYNC_STAGE not in netlist.cells:
        raise InputError(f"instance {SYNC_STAGE} not in the netlist")
    nets = output_nets(netlist, masters, SYNC_STAGE)
    if len(nets) != 1:
        raise InputError(f"{SYNC_STAGE} drives {len(nets)} nets, one expected")
    net = nets[0]
    chain = []
    while True:
        loads = {instance for instance, _ in netlist.loads.get(net, [])}
        if len(loads) != 1 or None in loads:
            break
        instance = loads.pop()
        master = netlist.cells[instance][0]
        if clocked(masters, master):
            break
        following = output_nets(netlist, masters, instance)
        if len(following) != 1:
            raise InputError(f"synchronizer chain: {instance} ({master}) drives {len(following)} nets")
        chain.append(f"{instance} ({master})")
        net = following[0]
        if len(chain) > 16:
            raise InputError(f"synchronizer chain from {SYNC_STAGE} does not fan out within 16 cells")
    if len({instance for instance, _ in netlist.loads.get(net, [])}) < 2:
        raise InputError(f"synchronizer output {net} has fewer than two load cells")

    # The output must reach the reset stage's D through buffers or inverters at most.
    load_instance, load_pin = SYNC_LOAD
    if load_instance not in netlist.cells:
        raise InputError(f"instance {load_instance} not in the netlist")
    connected = netlist.cells[load_instance][1].get(load_pin, [])
    if len(connected) != 1:
        raise InputError(f"{load_instance} pin {load_pin} is not connected")
    reached = netlist.net(connected[0])
    for _ in range(8):
        if reached == net:
            break
        driver = netlist.drivers.get(reached, [(None, None)])[0]
        if driver[0] is None:
            break
        master, pins, _ = netlist.cells[driver[0]]
        inputs = [pin for pin in pins if masters[master]["pins"][pin] == "INPUT"]
        if not (BUFFER.match(master) or re.match(r"(CK)?INV", master)) or len(inputs) != 1:
            break
        reached = netlist.net(pins[inputs[0]][0])
    if reached != net:
        raise InputError(f"synchronizer output {net} does not drive {load_instance} pin {load_pin}")
    return net, chain


class Cone:
    """One sink's cone, walked as a tree back to its sources."""

    def __init__(self, netlist, masters, stops):
        self.netlist = netlist
        self.masters = masters
        self.stops = stops
        self.entries = Counter()
        self.paths = {}
        self.cells = Counter()
        self.seen = set()
        self.failures = []

    def walk(self, net, path):
        if net in self.stops:
            source = self.stops[net]
            self.entries[source] += 1
            self.paths.setdefault(source, []).append(" > ".join([f"{net}"] + path[::-1]))
            return
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            self.failures.append(f"net {net} has {len(drivers)} drivers")
            return
        instance, pin = drivers[0]
        if instance is None:
            self.failures.append(f"reaches input port {pin}")
            return
        master, pins, line = self.netlist.cells[instance]
        if clocked(self.masters, master):
            self.failures.append(f"reaches register {instance} ({master}), which is no source of this sink")
            return
        # A cell of another kind is walked through all the same, so that the sources behind it are still counted.
        if not (GATE.match(master) or BUFFER.match(master)):
            self.failures.append(f"{instance} ({master}, line {line}) is no AND, OR, NAND, NOR, inverter or buffer")
        if instance in self.seen:
            self.failures.append(f"{instance} ({master}) is reached twice")
            return
        self.seen.add(instance)
        self.cells[master.split("_")[0]] += 1
        inputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "INPUT"]
        for name in inputs:
            nets = pins.get(name, [])
            if len(nets) != 1:
                self.failures.append(f"{instance} ({master}) pin {name} is not connected")
                continue
            if "'" in nets[0]:
                self.failures.append(f"{instance} ({master}) pin {name} is tied to {nets[0]}")
                continue
            self.walk(self.netlist.net(nets[0]), path + [f"{instance} {master.split('_')[0]}"])


def check(netlist, masters, table_path):
    failures = []

    # Sources by their output nets
    sync, chain = find_sync(netlist, masters)
    stops = {sync: SYNC}
    for label, instance in SOURCES.items():
        if instance not in netlist.cells:
            failures.append(f"source {label}: instance {instance} not in the netlist")
            continue
        nets = output_nets(netlist, masters, instance)
        if not nets:
            failures.append(f"source {label}: {instance} drives no net")
        for net in nets:
            stops[net] = label

    rows = []
    for sink, (instance, pin), required in SINKS:
        if instance is None:
            if netlist.ports.get(pin) != "output":
                failures.append(f"{sink}: no output port {pin}")
                continue
            net = netlist.net(pin)
            place = f"port {pin}"
        else:
            if instance not in netlist.cells:
                failures.append(f"{sink}: instance {instance} not in the netlist")
                continue
            nets = netlist.cells[instance][1].get(pin, [])
            if len(nets) != 1:
                failures.append(f"{sink}: {instance} pin {pin} is not connected")
                continue
            net = netlist.net(nets[0])
            place = f"{instance} {pin}"
        cone = Cone(netlist, masters, stops)
        cone.walk(net, [place])
        failures.extend(f"{sink}: {failure}" for failure in cone.failures)
        for source in required:
            if cone.entries[source] == 0:
                failures.append(f"{sink}: {source} does not enter the cone")
            elif cone.entries[source] > 1:
                failures.append(f"{sink}: {source} enters the cone {cone.entries[source]} times")
        for source in sorted(set(cone.entries) - set(required)):
            failures.append(f"{sink}: {source} enters the cone but is no source of this sink")
        cells = ", ".join(f"{count} {master}" for master, count in sorted(cone.cells.items())) or "none"
        print(f"fix tree: {sink}: {sum(cone.cells.values())} cells ({cells}), sources "
              + ", ".join(f"{source} {cone.entries[source]}" for source in required))
        for source in list(required) + sorted(set(cone.entries) - set(required)):
            for path in cone.paths.get(source, ["-"]):
                rows.append((sink, source, cone.entries[source], path))

    if table_path:
        write_table(table_path, rows, sync, chain)
    print(f"fix tree: synchronizer output {sync} after {len(chain)} cells from {SYNC_STAGE}")
    for failure in failures:
        print(f"fix tree: FAIL {failure}")
    if failures:
        print(f"fix tree: FAIL ({len(failures)} problems)")
        return 1
    print("fix tree: pass")
    return 0


def write_table(path, rows, sync, chain):
    header = ("sink", "source", "entries", "path from the source net to the sink")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    with open(path, "w") as file:
        file.write(f"Each sink's cone walked back to its sources through AND, OR, NAND, NOR, inverter and buffer cells. "
                   f"Every source must enter exactly once. The synchronizer output is {sync}, after "
                   f"{', '.join(chain) or 'no cell'}.\n\n")
        rule = "  ".join("=" * width for width in widths)
        file.write(rule + "\n")
        file.write("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip() + "\n")
        file.write(rule + "\n")
        for row in rows:
            file.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        file.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--table", type=Path)
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        netlist = read_netlist(args.netlist, masters)
        return check(netlist, masters, args.table)
    except (OSError, InputError, ValueError) as error:
        print(f"fix tree: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
