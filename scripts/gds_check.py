import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--macro", action="append", default=[], metavar="NAME=COUNT")
parser.add_argument("--fill", action="append", default=[], metavar="NAME=LAYER/DATATYPE")
parser.add_argument("--fill-optional", action="append", default=[], metavar="NAME=LAYER/DATATYPE")
arguments = parser.parse_args()

failures = 0


def verdict(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
    print(f"FAIL gds: {arguments.gds} is missing or empty")
    print("GDS CHECK FAIL")
    sys.exit(1)

layout = db.Layout()
layout.read(arguments.gds)
print(f"gds: {arguments.gds}, {layout.cells()} cells, {layout.dbu} um per unit")

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [arguments.top], f"top cell: {', '.join(tops)}")
top = layout.cell(arguments.top)
if top is None:
    print("GDS CHECK FAIL")
    sys.exit(1)

box = top.dbbox()
width, height = arguments.die
inside = box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= width + 1e-3 and box.top <= height + 1e-3
verdict(inside, f"outline: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} within the die of {width} x {height} um")

# CELLS
# A cell that the stream only references has no definition (a ghost cell), and one that is defined
# without shapes or instances is empty. Either means that a view was not merged.
ghosts = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        ghosts.append(cell.name)
    elif cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
verdict(not ghosts, f"unresolved cells: {len(ghosts)} {' '.join(sorted(ghosts)[:10])}")
verdict(not empty, f"empty cells: {len(empty)} {' '.join(sorted(empty)[:10])}")

# MACROS
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
for entry in arguments.macro:
    name, count = entry.split("=")
    cell = layout.cell(name)
    layers = 0
    if cell is not None:
        layers = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
    found = placed.get(name, 0)
    verdict(cell is not None and found == int(count) and layers > 0,
            f"macro {name}: {found} placed (planned {count}), drawn on {layers} layers")

# FILL
# Every layer given with --fill must carry fill. A layer given with --fill-optional is counted only,
# for a metal where the flow's fill finds no room.
for entry, required in [(entry, True) for entry in arguments.fill] + [(entry, False) for entry in arguments.fill_optional]:
    name, layer = entry.split("=")
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    if required:
        verdict(count > 0, f"fill {name} ({layer}): {count} shapes")
    else:
        print(f"note fill {name} ({layer}): {count} shapes, not required")

print(f"GDS CHECK {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
