#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the layouts of its cells copied in from the kit's GDS files."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--tech", default=os.path.expandvars("$PLATFORM_DIR/KLayout/asap7.lyt"))
parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout")
parser.add_argument("-o", dest="out", required=True)
args = parser.parse_args()

# the technology's layer map, with the LEF files given by absolute path, since the file's own paths count
# from the folder of the DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

empty = []
copied = 0
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        if not re.match(args.allow_empty, cell.name):
            empty.append(cell.name)
        continue
    cell.clear_shapes()
    cell.clear_insts()
    cell.copy_tree(source)
    copied += 1

if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")
layout.write(args.out)
print(f"{args.out}: {copied} cells from {len(args.gds)} GDS files, top cell {top.name}")
