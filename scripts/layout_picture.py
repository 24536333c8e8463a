#!/usr/bin/env python3
"""Small PNG of the final layout from its GDS, with the signal layers M3 to M7 in colour."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, datatype and colour of each layer shown, lowest first
LAYERS = [
    (30, 0, 0x40b040),   # M3
    (40, 0, 0xe0b000),   # M4
    (50, 0, 0xff5000),   # M5
    (60, 0, 0xb030d0),   # M6
    (70, 0, 0x0090d0),   # M7
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    view.clear_layers()
    for layer, datatype, colour in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    box = view.cellview(index).cell.dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, box, False)
    print(f"layout_picture: {args.output} {args.width} x {height}")


if __name__ == "__main__":
    main()
