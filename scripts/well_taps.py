#!/usr/bin/env python3
"""Per-well tap count on a merged GDS, through every level of its hierarchy.

Each n-well is a merged polygon of the n-well layer, flattened from every
cell, hardened blocks included. A tap is an n-type diffusion inside the
n-well (active under the n-select implant), as the kit's tap cells draw it,
whatever the cell's name or threshold flavour. Every n-well must hold at
least one tap. This stands in for the sign-off command's lvs wells item at the
top (runs/wells-cut.rst).

  well_taps.py GDS                 count, and fail on an n-well without a tap
  well_taps.py GDS --probe OUT     write a copy of GDS without the taps of one
                                   n-well of the top cell's own rows
  ... --probe OUT --in CELL        the same, for one n-well inside the cell CELL
                                   (a hardened block: every copy loses them)
"""

import argparse
import sys

import klayout.db as db

# ASAP7 GDS layers (the kit's layer map): n-well, active, n-select
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)


def regions(layout, top):
    def layer(spec):
        index = layout.find_layer(*spec)
        if index is None:
            sys.exit(f"well_taps: the GDS has no layer {spec[0]}/{spec[1]}")
        return db.Region(top.begin_shapes_rec(index))

    wells = layer(NWELL).merged()
    taps = (layer(ACTIVE) & layer(NSELECT) & wells).merged()
    return wells, taps


def count(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"well_taps: {path} has {len(tops)} top cells")
    top = tops[0]
    wells, taps = regions(layout, top)
    if wells.is_empty():
        sys.exit(f"well_taps: {path} has no n-well")
    untapped = wells.not_interacting(taps)
    per_well = []
    for well in wells.each():
        per_well.append(taps.interacting(db.Region(well)).count())
    unit = layout.dbu
    print(f"well_taps: {path} ({top.name}): {wells.count()} n-wells, {taps.count()} taps, "
          f"taps per n-well {min(per_well)} to {max(per_well)}, {untapped.count()} n-wells without a tap")
    if not untapped.is_empty():
        shown = [f"({box.center().x * unit:.3f}, {box.center().y * unit:.3f}) um"
                 for box in (polygon.bbox() for polygon in untapped.each())][:10]
        print(f"well_taps: FAIL: n-wells without a tap at {', '.join(shown)}"
              + (f" and {untapped.count() - len(shown)} more" if untapped.count() > len(shown) else ""))
        return 1
    print("well_taps: pass")
    return 0


def probe(path, out, name):
    """Remove the tap cells of one n-well of the top cell's own rows, or of one
    n-well inside the cell of the given name."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0] if name is None else layout.cell(name)
    if top is None:
        sys.exit(f"well_taps: {path} has no cell {name}")
    wells, taps = regions(layout, top)
    own_taps = []
    for inst in top.each_inst():
        cell = inst.cell
        if cell.child_cells() > 0:
            continue
        local = None
        for spec in (NWELL, ACTIVE, NSELECT):
            index = layout.find_layer(*spec)
            shapes = db.Region(cell.begin_shapes_rec(index))
            local = shapes if local is None else local & shapes
        if not local.is_empty():
            own_taps.append(inst)
    if not own_taps:
        sys.exit(f"well_taps: {top.name} places no tap cell of its own")
    # The n-well of the first such tap, and every tap cell in that well
    first = own_taps[0]
    well = wells.interacting(db.Region(first.bbox())).each().__next__()
    target = db.Region(well)
    removed = [inst for inst in own_taps if not target.interacting(db.Region(inst.bbox())).is_empty()]
    centre = well.bbox().center()
    for inst in removed:
        inst.delete()
    layout.write(out)
    print(f"well_taps: wrote {out} without the {len(removed)} tap cells of the n-well at "
          f"({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um of {top.name}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--probe", metavar="OUT")
parser.add_argument("--in", dest="cell", metavar="CELL")
args = parser.parse_args()
if args.probe:
    probe(args.gds, args.probe, args.cell)
    sys.exit(0)
sys.exit(count(args.gds))
