#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map, and put the cells' own layouts in."""
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="mysid_gc")
args = parser.parse_args()

platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
flavours = ["L", "R", "SL"]
lef_files = [platform / "lef/asap7_tech_1x_201209.lef"]
lef_files += [platform / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
lef_files += [platform / "lef/fakeram_256x128.lef", platform / "lef/fakeram_256x64.lef"]
gds_files = [platform / f"gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours]
for path in lef_files + gds_files + [Path(args.def_file)]:
    if not path.is_file():
        sys.exit(f"gds_merge: {path} is missing")

# Layer map and reader settings from the platform's technology
# The technology names its LEF files relative to the DEF's folder, which loses every via of a DEF read from
# elsewhere, so the LEF files are given with full paths.
technology = db.Technology()
technology.load(str(platform / "KLayout/asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(path.resolve()) for path in lef_files]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {args.top}")

# Cell layouts
# Cells that the libraries draw lose their LEF abstracts and take the drawn layout. The SRAMs have no
# layout in the platform and keep their abstract (pins and outline).
library_cells = set()
for path in gds_files:
    library = db.Layout()
    library.read(str(path))
    library_cells.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name for index in top.called_cells()}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in library_cells:
        cell.clear()
for path in gds_files:
    layout.read(str(path))

missing = [name for name in sorted(used)
           if layout.cell(name).is_empty() and not name.startswith("fakeram_")]
if missing:
    sys.exit(f"gds_merge: {len(missing)} cells have no layout, such as {missing[:5]}")

vias = sum(1 for name in used if name.upper().startswith("VIA"))
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds_merge: {len(used)} cells under {args.top}, {vias} via cells, written to {args.out}")
