#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

# Signal layers only, drawn solid, so that the picture shows the wiring and
# the macros rather than the cells' stipples and the M8 and M9 grid.
COLOURS = {
    "M2": 0x3060ff, "M3": 0x30c030, "M4": 0xe03030, "M5": 0xf0a020,
    "M6": 0x20c0e0, "M7": 0xd040d0,
}


def main(gds_path, layer_properties, png_path, width=1600):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("no-stipple", "true")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(layer_properties)
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        words = node.name.split()
        node.visible = len(words) == 5 and words[3] in COLOURS and words[4] == "drawing"
        if node.visible:
            node.fill_color = COLOURS[words[3]]
            node.frame_color = COLOURS[words[3]]
        view.set_layer_properties(layers, node)
        layers.next()
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: gds_picture.py GDS LYP PNG [WIDTH]")
    main(*sys.argv[1:4], *[int(value) for value in sys.argv[4:]])
