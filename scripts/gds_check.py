#!/usr/bin/env python3
import os
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V6": 65, "V7": 75, "V8": 85}
BLOCK_WIRES = ["M2", "M3", "M4", "M5", "M6"]
ABOVE_BLOCKS = ["V6", "M7", "V7", "M8", "V8", "M9"]


def layer_indexes(layout, number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def has_shapes(layout, cell, number):
    for index in layer_indexes(layout, number):
        if not cell.begin_shapes_rec(index).at_end():
            return True
    return False


if len(sys.argv) != 3:
    print("usage: scripts/gds_check.py GDS TOP", file=sys.stderr)
    sys.exit(2)
gds, top_name = sys.argv[1:]
blocks = os.environ.get("HARD_BLOCKS", "").split()
memories = os.environ.get("MACROS", "").split()
if not memories:
    print("FAIL MACROS names no memory")
    sys.exit(1)

layout = db.Layout()
layout.read(gds)

if "CHECK_CASE" in os.environ:
    print(f"applying {os.path.basename(os.environ['CHECK_CASE'])}")
    with open(os.environ["CHECK_CASE"]) as case:
        exec(case.read(), {"layout": layout, "db": db})

failures = []

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(top_name)
if top is None:
    print(f"FAIL no cell {top_name} in {gds}")
    sys.exit(1)
if tops != [top_name]:
    failures.append(f"top cells are {' '.join(tops)}, not {top_name} alone")

# PLACEMENTS
# How often each cell is placed in the whole layout, through every level of the hierarchy
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    if index not in placements:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements[index] * instance.size()

# HARDENED BLOCKS
# A block streamed without its own layout keeps at most an outline and its pins: no cells and no wiring.
for name in blocks:
    block = layout.cell(name)
    if block is None or placements.get(block.cell_index(), 0) == 0:
        failures.append(f"{name} is not placed in {top_name}")
        continue
    cells = sum(1 for instance in block.each_inst()
                if not instance.cell.name.startswith("VIA") and instance.cell.name not in memories)
    print(f"{name}: {placements[block.cell_index()]} placements, {cells} cells with fill and taps")
    if cells == 0:
        failures.append(f"{name} has no cells, so the stream holds its outline rather than its layout")
    for layer in BLOCK_WIRES:
        if not has_shapes(layout, block, METALS[layer]):
            failures.append(f"{name} has no wires on {layer}")
    for layer in ABOVE_BLOCKS:
        if has_shapes(layout, block, {**METALS, **VIAS}[layer]):
            failures.append(f"{name} has shapes on {layer}, above its routing layers")

# MEMORIES
# The platform has no layout for the memories, so each one must be an empty cell.
total = 0
for name in memories:
    memory = layout.cell(name)
    if memory is None:
        continue
    count = placements.get(memory.cell_index(), 0)
    total += count
    shapes = sum(memory.shapes(index).size() for index in layout.layer_indexes())
    print(f"{name}: {count} placements, {shapes} shapes, {memory.child_instances()} instances")
    if not memory.is_empty():
        failures.append(f"{name} has layout ({shapes} shapes, {memory.child_instances()} instances)")
print(f"memories: {total} placements")

# OTHER CELLS
# Standard cells and vias come from the platform's streams and the DEF, so none may be empty.
for cell in layout.each_cell():
    if cell.name in memories or cell.name in blocks or cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        failures.append(f"{cell.name} is empty")

for failure in failures:
    print(f"FAIL {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"gds check {top_name}: {layout.cells()} cells, {len(failures)} failures: {verdict}")
sys.exit(1 if failures else 0)
