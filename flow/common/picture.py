# Layout picture of a DEF over dimmed routing (PICTURE_LEFS, PICTURE_DEF, PICTURE_OUT, PICTURE_BLOCKS);
# with PICTURE_CLOCK_ONLY=1 the clock tree alone over the macro and block outlines; with
# PICTURE_SPARES=1 the spare cells, and the nets named in PICTURE_NETS, over dimmed logic

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LOGIC = db.LayerInfo(1000, 0, "logic")
CLOCK_CELL = db.LayerInfo(1001, 0, "clock_cell")
MACRO = db.LayerInfo(1002, 0, "macro")
BLOCK = db.LayerInfo(1003, 0, "block")
CLOCK_WIRE = db.LayerInfo(1004, 0, "clock_wire")
PIN = db.LayerInfo(1005, 0, "pin")
SPARE = db.LayerInfo(1006, 0, "spare")
ECO_WIRE = db.LayerInfo(1007, 0, "eco_wire")
ROUTING = [f"M{level}" for level in range(1, 10)]


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def environment(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value.strip() == "":
        fail(f"{name} is not set")
    return value


def lef_macros(lefs):
    macros = {}
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = ["", 0.0, 0.0]
                elif macro and words and words[0] == "CLASS":
                    macros[macro][0] = " ".join(word for word in words[1:] if word != ";")
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    macros[macro][1:] = [float(words[1]), float(words[3])]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not macros:
        fail("no macros in the LEFs")
    return macros


def def_nets(path):
    clocks = set()
    supplies = set()
    section = None
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section:
                if words[0] == "-":
                    name = words[1]
                if "USE" in words:
                    use = words[words.index("USE") + 1]
                    if use == "CLOCK" and section == "NETS":
                        clocks.add(name)
                    elif use in ("POWER", "GROUND"):
                        supplies.add(name)
    return clocks, supplies


def read_def(path, lefs):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def master_name(cell):
    return re.sub(r"\$\d+$", "", cell.name)


def annotate(layout, macros, nets, pin_margin, eco_nets=frozenset()):
    clock_nets, supply_nets = nets
    top = layout.top_cell()
    logic = layout.layer(LOGIC)
    clock_cell = layout.layer(CLOCK_CELL)
    macro = layout.layer(MACRO)
    clock_wire = layout.layer(CLOCK_WIRE)
    pin = layout.layer(PIN)
    layout.layer(BLOCK)

    # Cell classes by master, without fill, decap and tap cells
    spacers = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        kind, width, height = macros.get(master_name(cell), ["", 0.0, 0.0])
        outline = db.DBox(0, 0, width, height)
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            spacers.append(cell.cell_index())
        elif kind == "CORE" or kind.startswith("CORE TIE"):
            cell.shapes(logic).insert(outline)
        elif kind.startswith("BLOCK"):
            cell.shapes(macro).insert(outline)
    layout.delete_cells(spacers)

    # Clock buffers and gates, and the spare cells
    counted = 0
    spare = layout.layer(SPARE)
    eco_wire = layout.layer(ECO_WIRE)
    for instance in top.each_inst():
        name = instance.property("inst")
        master = master_name(instance.cell)
        if name is None:
            continue
        if name.startswith("spare_"):
            top.shapes(spare).insert(instance.bbox())
        # The tree builder's cells, and the trunk, root and delay cells of
        # the clock scripts
        if (name.startswith(("clkbuf", "clkload", "partition_trunk", "spine_root", "spine_middle"))
                or "clock_delay" in name or master.startswith("ICG")):
            top.shapes(clock_cell).insert(instance.bbox())
            counted += 1

    # Clock wires
    wires = 0
    for name in ROUTING:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") in clock_nets:
                top.shapes(clock_wire).insert(shape)
                wires += 1
            if shape.property("net") in eco_nets:
                top.shapes(eco_wire).insert(shape)

    # Pins, grown so that a pin edge reads as a band
    pins = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.property("net") not in supply_nets:
                    pins.insert(shape.polygon)
    top.shapes(pin).insert(pins.sized(int(pin_margin / layout.dbu)))
    return counted, wires, pins.count()


def place_block(layout, master, block_layout, size):
    cells = [cell for cell in layout.each_cell() if cell.name == master]
    if len(cells) != 1:
        fail(f"no single cell {master} in the top layout")
    target = cells[0]
    instances = [instance for instance in layout.top_cell().each_inst() if instance.cell_index == target.cell_index()]
    if not instances:
        fail(f"no instance of {master}")
    die = block_layout.find_layer(db.LayerInfo("OUTLINE"))
    if die is None:
        fail(f"{master} has no die area in its DEF")
    outline = block_layout.top_cell().dbbox_per_layer(die)
    if abs(outline.width() - size[0]) > 0.01 or abs(outline.height() - size[1]) > 0.01:
        fail(f"{master} is {size[0]} x {size[1]} in its LEF but {outline.width()} x {outline.height()} in its DEF")
    target.clear()
    target.copy_tree(block_layout.top_cell())
    target.shapes(layout.layer(BLOCK)).insert(outline)
    layout.update()

    # A mirrored instance lands in place only if the reader knew the LEF size
    boxes = [instance.dbbox() for instance in instances]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if boxes[first].overlaps(boxes[second]):
                fail(f"{master} instances overlap at {boxes[first]} and {boxes[second]}")
    return len(instances)


def style(view, layout_view_index, layers):
    for info, fill, frame, dither, transparent in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{layout_view_index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.transparent = transparent
        node.width = 1
        view.insert_layer(view.end_layers(), node)


def main():
    # The LEF/DEF reader takes relative LEF paths from the DEF's own folder
    lefs = [os.path.abspath(path) for path in environment("PICTURE_LEFS").split()]
    def_path = environment("PICTURE_DEF")
    out = environment("PICTURE_OUT")
    size = int(environment("PICTURE_SIZE", "1500"))
    clock_only = os.environ.get("PICTURE_CLOCK_ONLY", "") == "1"
    spares = os.environ.get("PICTURE_SPARES", "") == "1"
    eco_nets = frozenset()
    if spares:
        nets_path = environment("PICTURE_NETS")
        if not os.path.isfile(nets_path):
            fail(f"missing net list {nets_path}")
        eco_nets = frozenset(line.strip() for line in open(nets_path) if line.strip())
    macros = lef_macros(lefs)

    layout = read_def(def_path, lefs)
    die = layout.top_cell().bbox()
    pin_margin = 0.0018 * max(die.width(), die.height()) * layout.dbu
    counted, wires, pins = annotate(layout, macros, def_nets(def_path), pin_margin, eco_nets)
    print(f"{layout.top_cell().name}: {counted} clock cells, {wires} clock wire shapes, {pins} pins")
    if spares:
        spare_count = layout.top_cell().shapes(layout.layer(SPARE)).size()
        eco_shapes = layout.top_cell().shapes(layout.layer(ECO_WIRE)).size()
        print(f"{layout.top_cell().name}: {spare_count} spare cells, {eco_shapes} wire shapes of {len(eco_nets)} named nets")
        if spare_count == 0 or eco_shapes == 0:
            fail("no spare cells or no wires of the named nets")
    if counted == 0 or wires == 0 or pins == 0:
        fail("no clock tree or no pins found")

    # Hardened blocks drawn from their own DEF (PICTURE_BLOCKS holds MASTER=DEF pairs)
    for pair in os.environ.get("PICTURE_BLOCKS", "").split():
        master, _, block_def = pair.partition("=")
        block = read_def(block_def, lefs)
        block_margin = pin_margin * 0.5
        counted, wires, pins = annotate(block, macros, def_nets(block_def), block_margin)
        print(f"{master}: {counted} clock cells, {wires} clock wire shapes, {pins} pins")
        if counted == 0 or wires == 0 or pins == 0:
            fail(f"no clock tree or no pins found in {master}")
        kind, width, height = macros.get(master, ["", 0.0, 0.0])
        if not kind.startswith("BLOCK"):
            fail(f"no LEF macro of class BLOCK for {master}")
        placed = place_block(layout, master, block, (width, height))
        print(f"{master}: drawn in {placed} instances")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier_levels = 32
    for name, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "false"),
                        ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
        view.set_config(name, value)
    view.clear_layers()

    # Routing first, so that cells, clock tree and pins are drawn over it
    routing = [(layout.get_info(layout.find_layer(db.LayerInfo(name))), 0x2c3440, 0x2c3440, 0, False)
               for name in ROUTING if layout.find_layer(db.LayerInfo(name)) is not None]
    if clock_only:
        routing = []
    if spares:
        style(view, index, routing + [
            (LOGIC, 0x28405a, 0x28405a, 0, False),
            (MACRO, 0x1f4f3f, 0x4f8f70, 0, False),
            (BLOCK, 0x000000, 0xe0e0e0, 1, False),
            (PIN, 0xff3050, 0xff3050, 0, False),
            (SPARE, 0xffe040, 0xffe040, 0, False),
            (ECO_WIRE, 0xff40ff, 0xff40ff, 0, False),
        ])
        routing = None
    # The clock picture draws macros and partitions as outlines only
    macro_style = (MACRO, 0x000000, 0x7fe0b0, 1, False) if clock_only else (MACRO, 0x2f8f6f, 0x7fe0b0, 0, False)
    if routing is not None:
        style(view, index, routing + ([] if clock_only else [(LOGIC, 0x4f7fb0, 0x4f7fb0, 0, False)]) + [
            macro_style,
            (BLOCK, 0x000000, 0xe0e0e0, 1, False),
            (CLOCK_WIRE, 0xb89530, 0xb89530, 0, False),
            (CLOCK_CELL, 0xffb030, 0xffb030, 0, False),
            (PIN, 0xff3050, 0xff3050, 0, False),
        ])

    box = layout.top_cell().dbbox()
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
