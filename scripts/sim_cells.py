"""Run-time copies of the kit's cell models for a netlist simulation, in every threshold voltage."""
import os
import re
import sys
from pathlib import Path

SOURCES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


def cell_models(folder):
    """Writes one model file for each flavour into folder and returns their paths. The kit gives RVT models
    only; LVT and SLVT cells behave alike and differ in their names alone."""
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    stdcell = platform / "verilog/stdcell"
    texts = []
    for kind in SOURCES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"sim_cells: no single {kind} model in {stdcell}")
        texts.append(found[0].read_text())
    # The kit repeats its primitives in every file: each is kept once, in the RVT copy.
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
    primitives = {}
    for text in texts:
        for match in primitive.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    text = "\n".join(primitive.sub("", text) for text in texts)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for flavour in ["R", "L", "SL"]:
        path = folder / f"cells_{flavour}.v"
        if flavour == "R":
            copy = "\n".join(primitives.values()) + "\n" + text
        else:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        path.write_text(copy)
        paths.append(str(path))
    return paths


def instances(netlist):
    """Instance name to cell name, from a flat Verilog netlist."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for cell, name in pattern.findall(Path(netlist).read_text()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = cell
    return found
