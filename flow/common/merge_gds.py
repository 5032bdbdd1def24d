# Layout stream with the cells' own layouts

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--pins-to-drawing", action="store_true")
args = parser.parse_args()

# Read the DEF with absolute LEF paths
# The technology's own LEF path counts from the DEF's folder, and a DEF read without its LEFs loses its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {args.def_file}, top cell {top.name}")

# Empty every cell that a LEF defines, so that only the layouts below fill them
# A cell that no LEF defines was read as a dummy, and a DEF read without the technology LEF loses its vias.
masters = set()
vias = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*(MACRO|VIA)\s+(\S+)", line)
            if found:
                (masters if found.group(1) == "MACRO" else vias).add(found.group(2))
used = {layout.cell(index).name for index in top.called_cells()}
unknown = sorted(name for name in used - masters if not name.startswith("VIA_"))
if not vias or unknown:
    print(f"merge_gds: FAIL, {len(vias)} vias in the LEFs, cells that no LEF defines: {' '.join(unknown[:10])}")
    sys.exit(1)
for name in used & masters:
    layout.cell(name).clear()
print(f"merge_gds: {len(used & masters)} cell masters to fill")

# Read the cell and block layouts into the same cells
# A cell that two files hold, such as a standard cell inside a block's layout, is replaced, not doubled.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)
    print(f"merge_gds: read {path}")

# Stop on a used cell that no layout filled, unless it may stay empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(name for name in used & masters if layout.cell(name).is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
for name in empty:
    print(f"merge_gds: {name} has no layout{'' if name in missing else ', allowed to stay empty'}")
if missing:
    print(f"merge_gds: FAIL, {len(missing)} cells without layout: {' '.join(missing)}")
    sys.exit(1)

# Copy the top cell's pin shapes to the drawing layers
# The stream puts pins on their own datatype, where a wire of the level above would stop short of them.
if args.pins_to_drawing:
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"merge_gds: {copied} pin shapes copied to drawing")

# Write the top cell and what it calls
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(args.out)
print(f"merge_gds: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")
