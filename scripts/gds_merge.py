#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", default=f"{PLATFORM}/KLayout/asap7.lyt")
parser.add_argument("--lef", nargs="*", default=[
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    *[f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")],
    f"{PLATFORM}/lef/fakeram_256x128.lef",
    f"{PLATFORM}/lef/fakeregfile_64x64.lef",
])
parser.add_argument("--cells", nargs="*", default=[f"{PLATFORM}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")])
parser.add_argument("--allow-empty", default=r"^(fakeram|fakeregfile)")
args = parser.parse_args()

# the technology's layer map and options; its LEF paths count from the DEF's folder,
# so every LEF is named here with its full path
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# each cell's own layout replaces its LEF abstract
library = db.Layout()
for path in args.cells:
    library.read(path)
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    source = library.cell(cell.name)
    if source is None:
        if not re.search(args.allow_empty, cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print(f"ERROR no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(args.gds_file)
print(f"gds: {replaced} cells from the libraries, top {top.name}, written {args.gds_file}")
