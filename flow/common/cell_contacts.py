# Gate and diffusion contacts of the standard cells

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--layer", default="18/0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layer, datatype = (int(part) for part in args.layer.split("/"))
lines = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"cell contacts: FAIL, no layer {args.layer} in {path}")
        sys.exit(1)
    cells = 0
    for cell in layout.each_cell():
        region = db.Region(cell.begin_shapes_rec(index))
        boxes = [polygon.bbox() for polygon in region.each()]
        for box in boxes:
            # Write nanometres, the database unit of the layout's DEF
            scale = layout.dbu * 1000
            lines.append(f"{cell.name} {round(box.left * scale)} {round(box.bottom * scale)} "
                         f"{round(box.right * scale)} {round(box.top * scale)}")
        cells += bool(boxes)
    print(f"cell contacts: {cells} cells with contacts in {path}")
    if cells == 0:
        print(f"cell contacts: FAIL, no contacts in {path}")
        sys.exit(1)

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"cell contacts: wrote {len(lines)} contacts to {args.out}")
