# Hand-off GDS read-back

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--side", type=float, required=True, help="outline side in um")
parser.add_argument("--notch", type=float, required=True, help="notch side in um")
parser.add_argument("--outline-layer", default="235/0")
args = parser.parse_args()

failures = []

# Read the stream
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: {args.gds}: {layout.cells()} cells, top {' '.join(tops)}")
if tops != [args.top]:
    failures.append(f"top cells are {tops}, expected only {args.top}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"check_gds: FAIL, no cell {args.top}")

# Find unresolved and empty cells
used = set(top.called_cells()) | {top.cell_index()}
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        failures.append(f"cell {cell.name} is referenced and never defined")
    elif cell.is_empty():
        failures.append(f"cell {cell.name} is defined empty")
instances = sum(1 for _ in top.each_inst())
print(f"check_gds: {len(used) - 1} cells under {args.top}, {instances} instances in it")

# Compare the outline with the L
# The notch is the square at the origin, as the floorplan builds it.
layer_number, datatype = (int(value) for value in args.outline_layer.split("/"))
layer = layout.find_layer(layer_number, datatype)
shapes = [] if layer is None else [shape for shape in top.shapes(layer).each() if shape.is_polygon() or shape.is_box()]
if len(shapes) != 1:
    failures.append(f"{len(shapes)} outline shapes on {args.outline_layer}, expected one")
else:
    side = round(args.side / layout.dbu)
    notch = round(args.notch / layout.dbu)
    expected = db.Region(db.Box(0, 0, side, side)) - db.Region(db.Box(0, 0, notch, notch))
    found = db.Region(shapes[0].polygon)
    points = list(shapes[0].polygon.each_point_hull())
    print(f"check_gds: outline {len(points)} points, {shapes[0].polygon.to_dtype(layout.dbu)}")
    if not (found ^ expected).is_empty():
        failures.append(f"the outline differs from the L of side {args.side} and notch {args.notch} um")
    if len(points) != 6:
        failures.append(f"the outline has {len(points)} points, an L has 6")

# Report
for failure in failures:
    print(f"check_gds: {failure}")
if failures:
    sys.exit(f"check_gds: FAIL, {len(failures)} problems")
print("check_gds: PASS")
