#!/usr/bin/env python3
"""Partition GDS for the top's merge, with the standard cells left as references."""

import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    children = sorted(f"{inst.cell.name} {inst.cplx_trans}" for inst in cell.each_inst())
    return shapes, children


parser = argparse.ArgumentParser()
parser.add_argument("partition")
parser.add_argument("output")
parser.add_argument("--library", nargs="+", required=True)
args = parser.parse_args()

# Platform cells by name
library = {}
for path in args.library:
    layout = read(path)
    for cell in layout.each_cell():
        library[cell.name] = (layout, cell)

partition = read(args.partition)
tops = partition.top_cells()
if len(tops) != 1:
    sys.exit(f"error: {args.partition} has {len(tops)} top cells")
top = tops[0]
if top.name in library:
    sys.exit(f"error: the top cell {top.name} has a platform cell's name")

# Copies that differ from the platform's
dropped = []
differ = []
for cell in partition.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in library:
        continue
    if contents(partition, cell) != contents(*library[cell.name]):
        differ.append(cell.name)
    dropped.append(cell)
if differ:
    sys.exit(f"error: {len(differ)} cells differ from the platform's: {' '.join(sorted(differ)[:10])}")
if not dropped:
    sys.exit(f"error: {args.partition} holds no platform cell")

# The writer leaves out ghost cells but keeps the references to them, so the
# merge binds each reference to the platform's cell that is already loaded.
# Were the copies kept, the merge would add their shapes to the platform's
# cells a second time, so no kit cell in the top's GDS would be the kit's own.
for cell in dropped:
    cell.clear()
    cell.ghost_cell = True
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
partition.write(args.output, options)

# Written stream
written = read(args.output)
defined = [cell.name for cell in written.each_cell() if cell.name in library and not cell.is_ghost_cell()]
if defined:
    sys.exit(f"error: {args.output} still defines {' '.join(defined[:10])}")
before = contents(partition, top)
after = contents(written, written.cell(top.name))
if before != after:
    sys.exit(f"error: {top.name} in {args.output} differs from {args.partition}")
print(f"{args.output}: {top.name} with {len(dropped)} platform cells left as references")
