# ------------------------------------------------------------------------------
# handoff_gds.py    Hand-off GDS with its macros' layouts put in
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def fail(message):
    print(f"handoff_gds: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds} has top cells {tops}, not {args.top}")
top = layout.cell(args.top)

# ==============================================================================
# Macros
# ==============================================================================

# Each macro's layout replaces the cell of its name, so that the hand-off
# holds exactly the macro's own hand-off GDS.
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.macro:
    macro = db.Layout()
    macro.read(path)
    name = macro.top_cell().name
    own = shape_count(macro, macro.top_cell())
    cell = layout.cell(name)
    if cell is None:
        fail(f"{args.gds} has no cell {name}")
    before = shape_count(layout, cell)
    state = "same shape count, already merged" if before == own else "replaced"
    print(f"macro {name}: {before} shapes in {args.gds}, {own} in {path}: {state}")
    layout.read(path, replace)

# ==============================================================================
# Black boxes and fill
# ==============================================================================

users = {}
for instance in top.each_inst():
    name = instance.cell.name
    users[name] = users.get(name, 0) + 1

empty = []
for cell in layout.each_cell():
    if cell.child_cells() == 0 and shape_count(layout, cell) == 0:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            fail(f"cell {cell.name} has no layout")
        empty.append(cell.name)
for name in sorted(empty):
    print(f"black box {name}: no layout in the kit, {len(list(layout.cell(name).each_parent_inst()))} placements")

fill = sum(count for name, count in users.items() if name.startswith(("FILLER", "DECAP")))
print(f"fill and decap cells in {args.top}: {fill}")

layout.write(args.out)
print(f"wrote {args.out}: {len(tops)} top cell, {layout.cells()} cells")
