#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout of their own")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The reader takes LEF paths relative to the DEF's folder, and a DEF whose LEF it does not find
# loses its vias and cells with warnings only. The LEF files are given as absolute paths here.
lefs = [os.path.abspath(path) for path in args.lef]
for path in lefs + [os.path.abspath(path) for path in args.gds]:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: no file {path}")
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# every via on the wires of the DEF must have come out as a cell, which the reader names with a
# prefix; in the wiring a via is the name that follows a point
with open(args.def_file) as def_file:
    text = def_file.read()
used = set()
for section in ("SPECIALNETS", "NETS"):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}", start)
    if start >= 0:
        used.update(re.findall(r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b)([A-Za-z_]\w*)", text[start:end]))
lost = sorted(name for name in used if not layout.has_cell(f"VIA_{name}"))
if lost:
    sys.exit(f"merge_gds: vias {', '.join(lost)} were not built, check the LEF files")

macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# cells of the LEF libraries lose their abstract shapes and take their layout from the GDS files
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# The partition's GDS holds the kit's cells too, and a second copy of a cell would be added to the
# first shape by shape, so each read replaces a cell of the same name.
gds_options = kdb.LoadLayoutOptions()
gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

# library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
    layout.delete_cell_rec(index)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout, allowed")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

layout.write(args.out)
print(f"merge_gds: wrote {args.out}, {len(top.called_cells())} cells under {args.top}")
