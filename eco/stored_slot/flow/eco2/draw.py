#!/usr/bin/env python3
"""Picture of the ECO design from the shapes that picture.tcl writes: whole block and the register block."""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"cell": 0xd9d9d9, "macro": 0xbab0ac, "spare": 0x4e79a7, "used": 0xedc948, "wire": 0xe15759}
WIRE_WIDTH_UM = 0.3


def um(value):
    return int(round(float(value) * 1000))


def render(layout, top, box, image, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for number, (kind, colour) in enumerate(COLOURS.items()):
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
    view.zoom_box(box.to_dtype(layout.dbu).enlarged(2.0, 2.0))
    view.save_image(image, width, int(width * box.height() / box.width()))


def build(shapes_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bfr_top")
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(COLOURS)}
    outline = None
    counts = dict.fromkeys(COLOURS, 0)
    with open(shapes_path) as shapes:
        for line in shapes:
            kind, x0, y0, x1, y1 = line.split()
            box = db.Box(um(x0), um(y0), um(x1), um(y1))
            if kind == "die":
                outline = box
                top.shapes(layout.layer(100, 0)).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.left, box.top),
                                                                 db.Point(box.right, box.top), db.Point(box.right, box.bottom),
                                                                 db.Point(box.left, box.bottom)], 300))
                continue
            if kind not in layers:
                sys.exit(f"draw: unknown kind {kind} in {shapes_path}")
            # wires are drawn wider than they are, so that they show at the picture's scale
            if kind == "wire":
                box = box.enlarged(um(WIRE_WIDTH_UM) // 2, um(WIRE_WIDTH_UM) // 2)
            top.shapes(layers[kind]).insert(box)
            counts[kind] += 1
    if outline is None or not counts["used"] or not counts["wire"]:
        sys.exit(f"draw: no outline, used spare or wire in {shapes_path}")
    return layout, top, outline, counts


def main():
    shapes_path, image, zoom_image = sys.argv[1:4]
    zoom = db.Box(*(um(value) for value in sys.argv[4:8]))
    layout, top, outline, counts = build(shapes_path)
    render(layout, top, outline, image, 800)
    layout, top, outline, counts = build(shapes_path)
    render(layout, top, zoom, zoom_image, 800)
    print("draw: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
