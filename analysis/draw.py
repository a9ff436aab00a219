#!/usr/bin/env python3
"""Pictures of the routed design from the outlines and clock lines that pictures.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

# colour of each kind, in the order in which the layers are drawn
UNIT_COLOURS = {
    "added": 0x505050,
    "front_end": 0x4e79a7,
    "phase_aligner": 0xf28e2b,
    "corner_turn": 0xe15759,
    "butterfly_0": 0x76b7b2,
    "butterfly_1": 0x59a14f,
    "transform_control": 0xedc948,
    "egress": 0xb07aa1,
    "registers": 0xff9da7,
    "macro": 0xbab0ac,
    "blockage": 0x9c755f,
}
CLOCK_COLOURS = {"core_clk": 0x4e79a7, "gated": 0x59a14f, "mac_clk": 0xe15759}
CLOCK_WIDTH_UM = 0.15


def um(value):
    return int(round(float(value) * 1000))


def render(layout, top, colours, outline, image, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for number, (kind, colour) in enumerate(colours.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(outline.to_dtype(layout.dbu).enlarged(2.0, 2.0))
    height = int(width * outline.height() / outline.width())
    view.save_image(image, width, height)


def main():
    cells_path, clock_path, units_image, clock_image = sys.argv[1:5]
    width = 800

    units = db.Layout()
    units.dbu = 0.001
    units_top = units.create_cell("bfr_top")
    layers = {kind: units.layer(number + 1, 0) for number, kind in enumerate(UNIT_COLOURS)}
    outline_layer = units.layer(100, 0)
    outline = None
    with open(cells_path) as cells:
        for line in cells:
            kind, x0, y0, x1, y1 = line.split()
            box = db.Box(um(x0), um(y0), um(x1), um(y1))
            if kind == "die":
                outline = box
                units_top.shapes(outline_layer).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.left, box.top),
                                                                db.Point(box.right, box.top), db.Point(box.right, box.bottom),
                                                                db.Point(box.left, box.bottom)], 300))
                continue
            if kind not in layers:
                sys.exit(f"draw: unknown kind {kind} in {cells_path}")
            units_top.shapes(layers[kind]).insert(box)
    if outline is None:
        sys.exit(f"draw: no die outline in {cells_path}")
    render(units, units_top, UNIT_COLOURS, outline, units_image, width)

    clocks = db.Layout()
    clocks.dbu = 0.001
    clocks_top = clocks.create_cell("bfr_top")
    macro_layer = clocks.layer(len(CLOCK_COLOURS) + 1, 0)
    clock_layers = {kind: clocks.layer(number + 1, 0) for number, kind in enumerate(CLOCK_COLOURS)}
    clock_outline = clocks.layer(100, 0)
    clocks_top.shapes(clock_outline).insert(db.Path([db.Point(outline.left, outline.bottom), db.Point(outline.left, outline.top),
                                                     db.Point(outline.right, outline.top), db.Point(outline.right, outline.bottom),
                                                     db.Point(outline.left, outline.bottom)], 300))
    with open(cells_path) as cells:
        for line in cells:
            kind, x0, y0, x1, y1 = line.split()
            if kind in ("macro", "blockage"):
                clocks_top.shapes(macro_layer).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    count = 0
    with open(clock_path) as lines:
        for line in lines:
            kind, x0, y0, x1, y1 = line.split()
            if kind not in clock_layers:
                sys.exit(f"draw: unknown clock {kind} in {clock_path}")
            clocks_top.shapes(clock_layers[kind]).insert(
                db.Path([db.Point(um(x0), um(y0)), db.Point(um(x1), um(y1))], um(CLOCK_WIDTH_UM)))
            count += 1
    if count == 0:
        sys.exit(f"draw: no clock line in {clock_path}")
    colours = dict(CLOCK_COLOURS)
    colours["macro"] = 0xd0d0d0
    render(clocks, clocks_top, colours, outline, clock_image, width)


if __name__ == "__main__":
    main()
