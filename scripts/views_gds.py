# Hand-off GDS

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the flow's stream
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"views_gds: {args.gds} has no cell {args.top}")
empty = {cell.name: cell for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell()}
print(f"views_gds: {layout.cells()} cells, empty: {' '.join(sorted(empty)) or 'none'}")

# Read the macro abstracts
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [args.tech_lef]
config.read_lef_with_def = False
config.produce_obstructions = False
options.lefdef_config = config

# Fill each empty cell from its abstract
# The SRAM macros have a LEF abstract and no layout in the PDK, so the flow's
# GDS holds them as empty cells. Each gets its abstract's pins, labels and
# outline, and the memory's own layout replaces it at chip assembly.
filled = []
for lef in args.lef:
    abstract = db.Layout()
    abstract.read(lef, options)
    if abs(abstract.dbu - layout.dbu) > 1e-12:
        sys.exit(f"views_gds: {lef} reads at {abstract.dbu} um, the stream at {layout.dbu}")
    for source in abstract.each_cell():
        target = empty.get(source.name)
        if target is None:
            continue
        target.copy_tree(source)
        target.ghost_cell = False
        filled.append(source.name)
        print(f"views_gds: {source.name} filled from {lef}, {source.bbox()}")

left = sorted(set(empty) - set(filled))
if left:
    sys.exit(f"views_gds: no abstract for the empty cells {' '.join(left)}")

# Write the stream
layout.write(args.out)
print(f"views_gds: wrote {args.out}")
