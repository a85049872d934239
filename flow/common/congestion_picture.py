# Congestion map of a global route from gcell_usage.tcl's grid (CONGESTION_GRID, PICTURE_DEF, PICTURE_OUT)

import os

import numpy
import klayout.db as db
import klayout.lay as lay

from picture import environment, fail, lef_macros, read_def, style

# Upper bounds of usage over capacity, with the colour of each bin
BINS = [
    (0.50, 0x1b2a4a, "under 50%"),
    (0.70, 0x2456a8, "50 to 70%"),
    (0.85, 0x2aa0a0, "70 to 85%"),
    (0.95, 0x9ccc3c, "85 to 95%"),
    (0.9999, 0xf0c020, "95 to 100%"),
    (1.0001, 0xf06020, "full"),
    (float("inf"), 0xff20ff, "over capacity"),
]
SKIPPED = db.LayerInfo(1100, 0, "skipped")
OUTLINE = db.LayerInfo(1101, 0, "outline")
LABEL = db.LayerInfo(1102, 0, "label")


def read_grid(path):
    if not os.path.isfile(path):
        fail(f"missing gcell grid {path}")
    header = {}
    with open(path) as grid:
        for _ in range(6):
            words = grid.readline().split()
            if not words:
                fail(f"{path} has a short header")
            header[words[0]] = words[1:]
        rows = numpy.loadtxt(grid, dtype=int, ndmin=2)
    directions = header["directions"]
    if rows.shape[1] != 2 + 2 * len(directions):
        fail(f"{path}: {rows.shape[1]} columns for {len(directions)} layers")
    return header, rows


def busier_direction(header, rows):
    capacity = rows[:, 2::2]
    usage = rows[:, 3::2]
    ratios = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        columns = [index for index, name in enumerate(header["directions"]) if name == direction]
        if not columns:
            fail(f"no {direction.lower()} layer in the grid")
        total = capacity[:, columns].sum(axis=1)
        used = usage[:, columns].sum(axis=1)
        ratios.append(numpy.where(total > 0, used / numpy.maximum(total, 1), numpy.where(used > 0, numpy.inf, 0.0)))
    overflow = numpy.clip(usage - capacity, 0, None).sum(axis=1)
    return numpy.maximum(*ratios), overflow


def main():
    lefs = [os.path.abspath(path) for path in environment("PICTURE_LEFS").split()]
    def_path = environment("PICTURE_DEF")
    out = environment("PICTURE_OUT")
    size = int(environment("PICTURE_SIZE", "1500"))
    skip = set(os.environ.get("CONGESTION_SKIP", "").split())
    header, rows = read_grid(environment("CONGESTION_GRID"))
    ratio, overflow = busier_direction(header, rows)

    macros = lef_macros(lefs)
    placed = read_def(def_path, lefs)
    dbu_grid = 1.0 / float(header["dbu"][0])
    die = db.DBox(*(float(value) * dbu_grid for value in header["die"]))
    if abs(die.width() - placed.top_cell().dbbox().width()) > 1.0:
        fail(f"the grid's die {die} does not match the DEF's {placed.top_cell().dbbox()}")

    # Outlines of macros and hardened blocks, from their LEF size. A hardened
    # block's abstract blocks every track, so CONGESTION_SKIP greys it out.
    layout = db.Layout()
    layout.dbu = placed.dbu
    top = layout.create_cell("congestion")
    outline = db.Region()
    skipped = db.Region()
    masters = set()
    for instance in placed.top_cell().each_inst():
        master = instance.cell.name
        kind, width, height = macros.get(master, ["", 0, 0])
        if kind.startswith("BLOCK"):
            box = (instance.dcplx_trans * db.DBox(0, 0, width, height)).to_itype(layout.dbu)
            outline.insert(box)
            masters.add(master)
            if master in skip:
                skipped.insert(box)
    missing = skip - masters
    if missing:
        fail(f"no instance of {' '.join(sorted(missing))}")

    # Gcells by bin, outside the skipped blocks
    x_edges = [int(value) for value in header["x"]] + [int(header["die"][2])]
    y_edges = [int(value) for value in header["y"]] + [int(header["die"][3])]
    scale = layout.dbu * float(header["dbu"][0])
    lower = -numpy.inf
    summary = []
    for index, (upper, colour, name) in enumerate(BINS):
        chosen = (ratio >= lower) & (ratio < upper) if upper != numpy.inf else ratio >= lower
        region = db.Region()
        for x, y in rows[chosen][:, :2]:
            region.insert(db.Box(int(x_edges[x] / scale), int(y_edges[y] / scale),
                                 int(x_edges[x + 1] / scale), int(y_edges[y + 1] / scale)))
        region = (region - skipped).merged()
        layer = layout.layer(db.LayerInfo(1110 + index, 0, name))
        top.shapes(layer).insert(region)
        summary.append((name, colour, layer, int(chosen.sum())))
        lower = upper
    top.shapes(layout.layer(SKIPPED)).insert(skipped)
    top.shapes(layout.layer(OUTLINE)).insert(outline)
    top.shapes(layout.layer(OUTLINE)).insert(die.to_itype(layout.dbu))

    # Legend to the right of the die
    key = db.DBox(die.right + 0.03 * die.width(), 0, die.right + 0.06 * die.width(), 0)
    step = 0.045 * die.height()
    text = db.TextGenerator.default_generator()
    labels = db.Region()
    for position, (name, colour, layer, count) in enumerate(reversed(summary)):
        bottom = die.top - (position + 1) * step
        swatch = db.DBox(key.left, bottom, key.right, bottom + 0.7 * step)
        top.shapes(layer).insert(swatch)
        labels += text.text(name, layout.dbu, 0.45 * step).moved(
            int((key.right + 0.01 * die.width()) / layout.dbu), int((bottom + 0.12 * step) / layout.dbu))
    top.shapes(layout.layer(LABEL)).insert(labels)

    print(f"busier direction over {int((ratio > 1.0001).sum())} gcells of {len(ratio)}, "
          f"{int(overflow.sum())} tracks over capacity in all, at most {int(overflow.max())} in one gcell")
    for name, colour, layer, count in summary:
        print(f"  {name}: {count} gcells")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier_levels = 1
    for name, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "false"),
                        ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
        view.set_config(name, value)
    view.clear_layers()
    style(view, index,
          [(layout.get_info(layer), colour, colour, 0, False) for name, colour, layer, count in summary] + [
              (SKIPPED, 0x404040, 0x404040, 0, False),
              (OUTLINE, 0x000000, 0xd0d0d0, 1, False),
              (LABEL, 0xe0e0e0, 0xe0e0e0, 0, False),
          ])

    box = top.dbbox() + die
    box = db.DBox(box.left, box.bottom, box.right + 0.02 * die.width(), box.top)
    scale = size / max(box.width(), box.height())
    width = round(box.width() * scale)
    height = round(box.height() * scale)
    view.zoom_box(box)
    view.save_image_with_options(out, width, height, 0, 1, 0, box, False)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        fail(f"no picture written to {out}")
    print(f"wrote {out} ({width} x {height} px, {os.path.getsize(out)} bytes)")


if __name__ == "__main__":
    main()
