#!/usr/bin/env python3
"""Prints a flat Verilog netlist with the named output ports turned into plain wires."""
import re
import sys

path, names = sys.argv[1], set(sys.argv[2:])
text = open(path).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_ports: no module header in {path}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if re.sub(r"^\\|\s.*$", "", port) not in names]
if len(kept) == len(ports):
    sys.exit(f"drop_ports: {path} has none of the ports {sorted(names)}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for name in names:
    text, count = re.subn(rf"\boutput(\s+\[\d+:\d+\])?\s+{re.escape(name)}\s*;", rf"wire\1 {name};", text)
    if not count:
        sys.exit(f"drop_ports: no output declaration of {name}")
print(text, end="")
